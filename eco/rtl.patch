--- a/rtl/bchd_ring.sv
+++ b/rtl/bchd_ring.sv
@@ -144,7 +144,8 @@
   // The sector of a slot is the one in flight, at most 15 ahead of the head
   assign slot_offset = record_slot - head_sequence[3:0];
   assign record_sequence = head_sequence + {4'd0, slot_offset};
-  assign record_refresh = refresh_threshold != 4'd0 && (record_uncorrectable || record_count >= refresh_threshold);
+  // An uncorrectable sector is retried by the buffer manager, never refreshed
+  assign record_refresh = refresh_threshold != 4'd0 && !record_uncorrectable && record_count >= refresh_threshold;
 
   always_ff @(posedge clk or negedge rst_n)
     if (!rst_n) begin
