--- a/tb/bchd_tb.sv
+++ b/tb/bchd_tb.sv
@@ -28,13 +28,15 @@ module bchd_tb;
 
   // Timing of the ordering cases, taken from the design's path latencies in simulation. A clean sector's status
   // record leaves its engine 168 cycles sooner after its frame end than a solver sector's, and a frame that starts
-  // 10 cycles after the clean frame's end writes its tag as the records meet at the ring. A two-word frame's record
-  // reaches the ring about 144 cycles after the frame end. A drift in these latencies makes a case miss its aim
-  // without failing, so the threshold windows must show both outcomes and the other cases keep a margin.
+  // 10 cycles after the clean frame's end writes its tag as the records meet at the ring. A drift in these latencies
+  // makes a case miss its aim without failing, so the cases keep a margin. The threshold windows are offsets from
+  // a status write: a solver sector's as threshold writes find it, since that latency is not the same for every
+  // solver sector, and a two-word frame's as IRQ_STATUS reads find it. The solver sector's window must show both
+  // outcomes.
   localparam int CLEAN_AFTER_SOLVER = 168;
   localparam int TAG_GAP = 10;
-  localparam int THRESHOLD_WINDOW_FIRST = 137;
-  localparam int THRESHOLD_WINDOW_LAST = 151;
+  localparam int THRESHOLD_WINDOW_FIRST = -7;
+  localparam int THRESHOLD_WINDOW_LAST = 7;
 
   // Configured Chien width in bits per cycle, a parameter of the design and not a measurement
   localparam int CHIEN_BITS = 8;
@@ -386,7 +388,8 @@ module bchd_tb;
     return axi_close_last + 2;
   endfunction
 
-  // Threshold history, so a sector may carry any threshold that was in force during its life
+  // Threshold history. A sector may carry any threshold in force from the end of its frame, before which the
+  // decoder cannot have its record, until the egress first offers it with its flags.
   logic [3:0] threshold_history [MAX_THRESHOLD_CHANGES];
   int threshold_version;
   logic [2:0] enable_model;
@@ -402,6 +405,11 @@ module bchd_tb;
     return threshold_history[threshold_version];
   endfunction
 
+  // An uncorrectable sector is read again by the buffer manager, so it never asks for a refresh
+  function automatic bit refresh_due(input bit uncorrectable, input logic [3:0] count, input logic [3:0] threshold);
+    return threshold != 4'd0 && !uncorrectable && count >= threshold;
+  endfunction
+
   // Ingress driver
   typedef struct packed {
     logic [15:0] record;
@@ -521,7 +529,7 @@ module bchd_tb;
   logic [3:0] expect_count [MAX_SECTORS];
   int expect_record [MAX_SECTORS];
   bit expect_resolved [MAX_SECTORS];
-  int threshold_version_in [MAX_SECTORS];
+  int threshold_version_at_end [MAX_SECTORS];
   longint in_first_edge [MAX_SECTORS];
   longint out_first_edge [MAX_SECTORS];
   bit delivered_refresh [MAX_SECTORS];
@@ -550,6 +558,8 @@ module bchd_tb;
   logic egress_uncorrectable;
   logic egress_refresh;
   bit egress_stalled;
+  bit head_offered;
+  int threshold_version_offered;
   longint egress_sampled_at;
   logic [51:0] stalled_outputs;
 
@@ -570,6 +580,7 @@ module bchd_tb;
       egress_abandoned = 1'b1;
     sectors_discarded += started - head;
     head = started;
+    head_offered = 1'b0;
     frame_open = 1'b0;
     pad_until = 0;
     status_model = 3'b000;
@@ -627,13 +638,14 @@ module bchd_tb;
       expect_record[frame_seq] = driver_record;
       expect_resolved[frame_seq] = 1'b0;
       in_first_edge[frame_seq] = edge_index;
-      threshold_version_in[frame_seq] = threshold_version;
     end
     if (driver_record != frame_record || driver_word != frame_first_word + frame_length)
       fail("bench: the ingress monitor lost track of the driver's words");
     if (driver_word < record_length(driver_record) && in_data != frame_word(driver_record, driver_word))
       fail("bench: the driver sent a word that differs from its vector record");
     frame_length++;
+    if (frame_length == CODEWORD_WORDS || (in_last && frame_length < CODEWORD_WORDS))
+      threshold_version_at_end[frame_seq] = threshold_version;
     if (in_last)
       close_frame(edge_index);
     else if (frame_length == CODEWORD_WORDS)
@@ -668,15 +680,16 @@ module bchd_tb;
     bit may_clear;
     may_set = 1'b0;
     may_clear = 1'b0;
-    for (int v = threshold_version_in[seq]; v <= threshold_version; v++) begin
-      if (threshold_history[v] != 4'd0 && expect_count[seq] >= threshold_history[v])
+    for (int v = threshold_version_at_end[seq]; v <= threshold_version_offered; v++) begin
+      if (refresh_due(expect_uncorrectable[seq], expect_count[seq], threshold_history[v]))
         may_set = 1'b1;
       else
         may_clear = 1'b1;
     end
     if (out_refresh ? !may_set : !may_clear)
-      fail($sformatf("sector %0d (tag %03h, count %0d): out_refresh is %0d, threshold %0d", seq, expect_tag[seq],
-                     expect_count[seq], out_refresh, threshold_history[threshold_version]));
+      fail($sformatf("sector %0d (tag %03h, count %0d, uncorrectable %0d): out_refresh is %0d, threshold %0d", seq,
+                     expect_tag[seq], expect_count[seq], expect_uncorrectable[seq], out_refresh,
+                     threshold_history[threshold_version_offered]));
   endfunction
 
   function automatic void egress_header(input longint edge_index);
@@ -700,6 +713,7 @@ module bchd_tb;
                      seq, expect_tag[seq], expect_record[seq], out_uncorrectable, out_error_count,
                      expect_uncorrectable[seq], expect_count[seq]));
     check_refresh(seq);
+    head_offered = 1'b0;
     egress_open = 1'b1;
     egress_abandoned = 1'b0;
     egress_seq = seq;
@@ -759,6 +773,10 @@ module bchd_tb;
       if (out_valid)
         fail("out_valid is high while the core domain is in reset");
     end else begin
+      if (out_valid && out_first && !head_offered) begin
+        head_offered = 1'b1;
+        threshold_version_offered = threshold_version;
+      end
       if (egress_stalled && egress_sampled_at == edge_index - 1) begin
         if (!out_valid)
           fail("out_valid fell without a transfer");
@@ -887,8 +905,9 @@ module bchd_tb;
       default: ;
     endcase
 
-    // A write accepted after the reset pin fell is undone when the domain enters reset
-    if (!axi_rst_n && axi_reset_last == NEVER) begin
+    // A write accepted after the reset pin fell is undone when the domain enters reset, also when a short pulse has
+    // already ended by the write's edge
+    if (clk_edge <= axi_close_first) begin
       if (address[7:2] == 6'h01)
         threshold_changed(THRESHOLD_RESET);
       enable_model = 3'b000;
@@ -1431,7 +1450,7 @@ module bchd_tb;
     logic [31:0] value;
     longint expected_edge;
     int short_seq;
-    watchdog_limit = 150000;
+    watchdog_limit = 250000;
     axi_write(ADDR_THRESHOLD, 32'd5);
     axi_write(ADDR_IRQ_ENABLE, 32'd7);
     queue_sector(next_record(CLASS_UNCORRECTABLE));
@@ -2308,59 +2327,87 @@ module bchd_tb;
     end
   endtask
 
+  // One sector whose frame ends offset cycles before REFRESH_THRESHOLD changes from old_threshold to new_threshold,
+  // by a write or by an AXI4-Lite reset. IRQ_STATUS is cleared before the sector, so its bit 1 must match the
+  // sector's out_refresh.
+  task automatic timed_threshold_change(input int record, input int length, input bit by_reset, input int offset,
+                                        input logic [3:0] old_threshold, input logic [3:0] new_threshold,
+                                        output int seq);
+    logic [31:0] value;
+    longint change_edge;
+    longint end_edge;
+    string what;
+    wait_quiet();
+    axi_write(ADDR_IRQ_STATUS, 32'h7);
+    axi_write(ADDR_THRESHOLD, 32'(old_threshold));
+    change_edge = next_axi_edge_after(clk_edge + 20 + CODEWORD_WORDS + longint'(offset));
+    end_edge = change_edge - longint'(offset);
+    seq = started;
+    queue_sector(record, length, end_edge);
+    if (by_reset) begin
+      // The domain is in reset from the second axi_clk edge after the pin falls
+      wait_edge(change_edge - 5 + longint'(random_below(2)));
+      assert_axi_reset(1'b1);
+      if (axi_reset_first != change_edge + 2)
+        fail("bench: an AXI4-Lite reset missed its edge");
+      wait_cycles(3 + random_below(4));
+      release_axi_reset(1'b1);
+      wait_axi_ready();
+    end else begin
+      axi_timed(change_edge, ADDR_THRESHOLD, 32'(new_threshold), -1, 8'h00, value);
+    end
+    wait_quiet();
+    if (last_frame_end_edge != end_edge || head <= seq)
+      fail("bench: a timed frame end of the threshold sweep missed its edge");
+    what = $sformatf("%s %0d cycles after the frame end of a %0d-word frame", by_reset ? "AXI4-Lite reset"
+                     : "threshold write", offset, length < 0 ? CODEWORD_WORDS : length);
+    axi_read(ADDR_IRQ_STATUS, value);
+    if (value[1] != delivered_refresh[seq])
+      fail($sformatf("IRQ_STATUS bit 1 is %0d but the sector left with out_refresh %0d (%s)", value[1],
+                     delivered_refresh[seq], what));
+    check_status(what);
+  endtask
+
   // A status record reaches the ring while REFRESH_THRESHOLD changes, by a write or by an AXI4-Lite reset, at each
-  // cycle of a window around it. The sector is a two-word frame, so its count is 15, and the thresholds 0 and 15 (or
-  // 8 after a reset) disagree about it. IRQ_STATUS bit 1 and out_refresh must come from the same threshold.
+  // cycle of a window around it. The first sector is one solver codeword with one or two errors, so a threshold equal
+  // to its count and one of 0 (or 8 after a reset) disagree about it. The window's offsets count from the first frame
+  // end offset at which a threshold write misses the record. IRQ_STATUS bit 1 and out_refresh must come from the
+  // same threshold. A two-word frame then takes the same window around its own record, which no threshold may make a
+  // refresh sector.
   task automatic threshold_sweep(input bit by_reset, input int first_offset, input int last_offset);
     int new_count;
     int old_count;
     int flip;
+    int write_flip;
+    int malformed_flip;
+    int record;
+    int malformed;
+    logic [3:0] count;
     flip = -1;
     new_count = 0;
     old_count = 0;
-    for (int offset = first_offset; offset <= last_offset; offset++) begin
-      logic [31:0] value;
+    record = next_record(CLASS_SOLVER);
+    count = record_count_field(record);
+    find_threshold_flip(record, write_flip);
+
+    // Solver sector
+    for (int offset = write_flip + first_offset; offset <= write_flip + last_offset; offset++) begin
       logic [3:0] old_threshold;
       logic [3:0] new_threshold;
-      longint change_edge;
-      longint end_edge;
       int seq;
       bit new_applies;
-      wait_quiet();
-      if (by_reset || offset % 2 == 0) begin
+      if (by_reset) begin
+        old_threshold = count;
+        new_threshold = THRESHOLD_RESET;
+      end else if (offset % 2 == 0) begin
         old_threshold = 4'd0;
-        new_threshold = by_reset ? THRESHOLD_RESET : 4'd15;
+        new_threshold = count;
       end else begin
-        old_threshold = 4'd15;
+        old_threshold = count;
         new_threshold = 4'd0;
       end
-      axi_write(ADDR_IRQ_STATUS, 32'h7);
-      axi_write(ADDR_THRESHOLD, 32'(old_threshold));
-      change_edge = next_axi_edge_after(clk_edge + 20 + last_offset);
-      end_edge = change_edge - longint'(offset);
-      seq = started;
-      queue_sector(next_record(CLASS_CLEAN), 2, end_edge);
-      if (by_reset) begin
-        // The domain is in reset from the second axi_clk edge after the pin falls
-        wait_edge(change_edge - 5 + longint'(random_below(2)));
-        assert_axi_reset(1'b1);
-        if (axi_reset_first != change_edge + 2)
-          fail("bench: an AXI4-Lite reset missed its edge");
-        wait_cycles(3 + random_below(4));
-        release_axi_reset(1'b1);
-        wait_axi_ready();
-      end else begin
-        axi_timed(change_edge, ADDR_THRESHOLD, 32'(new_threshold), -1, 8'h00, value);
-      end
-      wait_quiet();
-      if (last_frame_end_edge != end_edge || head <= seq)
-        fail("bench: a timed two-word frame missed its edge");
-      axi_read(ADDR_IRQ_STATUS, value);
-      if (value[1] != delivered_refresh[seq])
-        fail($sformatf("IRQ_STATUS bit 1 is %0d but the sector left with out_refresh %0d (%s %0d cycles after %s)",
-                       value[1], delivered_refresh[seq], by_reset ? "AXI4-Lite reset" : "threshold write", offset,
-                       "its frame end"));
-      new_applies = delivered_refresh[seq] == (new_threshold != 4'd0);
+      timed_threshold_change(record, -1, by_reset, offset, old_threshold, new_threshold, seq);
+      new_applies = delivered_refresh[seq] == refresh_due(1'b0, count, new_threshold);
       if (new_applies) begin
         if (old_count > 0)
           fail($sformatf("%s %0d cycles after a frame end applied to its sector, one changed earlier did not",
@@ -2374,11 +2421,25 @@ module bchd_tb;
     end
     if (new_count < 2 || old_count < 2)
       fail($sformatf("bench: the %s window %0d to %0d does not reach two cycles past the record's arrival %s",
-                     by_reset ? "reset" : "write", first_offset, last_offset, "on both sides"));
+                     by_reset ? "reset" : "write", write_flip + first_offset, write_flip + last_offset,
+                     "on both sides"));
     if (by_reset)
       $display("an AXI4-Lite reset from %0d cycles after the frame end leaves the sector with the old threshold", flip);
     else
       $display("a threshold write from %0d cycles after the frame end leaves the sector with the old threshold", flip);
+
+    // Two-word frame
+    malformed = next_record(CLASS_CLEAN);
+    find_malformed_flip(record, write_flip, malformed, malformed_flip);
+    $display("a two-word frame's status is written %0d cycles after its frame end, by IRQ_STATUS reads",
+             malformed_flip);
+    for (int offset = malformed_flip + first_offset; offset <= malformed_flip + last_offset; offset++) begin
+      int seq;
+      if (by_reset || offset % 2 == 0)
+        timed_threshold_change(malformed, 2, by_reset, offset, 4'd0, by_reset ? THRESHOLD_RESET : 4'd15, seq);
+      else
+        timed_threshold_change(malformed, 2, by_reset, offset, 4'd15, 4'd0, seq);
+    end
     axi_write(ADDR_THRESHOLD, 32'(THRESHOLD_RESET));
     axi_write(ADDR_IRQ_STATUS, 32'h7);
   endtask
@@ -2446,49 +2507,57 @@ module bchd_tb;
   endtask
 
   // A core reset at each of the last cycles before a status record is written into the ring, with the record on
-  // each engine in turn. The record is a two-word frame's, so if it outlived the reset it would show as an
-  // uncorrectable refresh sector in the counters, IRQ_STATUS and irq. The window is placed from the record's write
-  // as a threshold change finds it, because a fixed offset from the frame end moves with every stage added to the
-  // reset pipeline or the status transport. Lone sectors bring the engine rotation round to the engine wanted
+  // each engine in turn, first a solver sector's and then a two-word frame's. With the threshold 1, either record
+  // would show in the counters, IRQ_STATUS and irq if it outlived the reset. The window is placed from the record's
+  // write as a threshold change finds it, because a fixed offset from the frame end moves with every stage added to
+  // the reset pipeline or the status transport. Lone sectors bring the engine rotation round to the engine wanted
   // before each timed frame.
   task automatic record_reset_engines(input int cycles_before);
     logic [3:0] threshold;
-    int record;
-    int flip;
+    int records [2];
+    int lengths [2];
+    int flips [2];
     threshold = threshold_now();
-    record = next_record(CLASS_CLEAN);
-    find_threshold_flip(record, flip, 2);
-    axi_write(ADDR_THRESHOLD, 32'(THRESHOLD_RESET));
-    $display("a two-word frame's status is written %0d cycles after its frame end, by threshold changes", flip);
-    for (int role = 0; role < 4; role++) begin
-      for (int offset = flip - cycles_before; offset <= flip; offset++) begin
-        logic [31:0] value;
-        longint end_edge;
-        int engine;
-        string what;
-        do
-          lone_sector(next_record(CLASS_CLEAN), engine);
-        while (engine != (role + 3) % 4);
-
-        // Registers are reset just after the fifth edge after the pin falls
-        wait_quiet();
-        end_edge = clk_edge + 20;
-        queue_sector(record, 2, end_edge);
-        wait_edge(end_edge + longint'(offset) - 6);
-        assert_core_reset(1'b1);
-        wait_cycles(2 + random_below(3));
-        release_core_reset(1'b1);
-        wait_core_ready();
-        wait_cycles(40);
-        if (last_frame_end_edge != end_edge)
-          fail("bench: a timed two-word frame missed its edge");
-
-        what = $sformatf("core reset %0d cycles after the frame end of a record for engine %0d", offset, role);
-        axi_read(ADDR_IRQ_STATUS, value);
-        if (value != 32'd0)
-          fail($sformatf("IRQ_STATUS is %08h after a %s", value, what));
-        check_irq(what);
-        check_cleared(what);
+    records[0] = next_record(CLASS_SOLVER);
+    records[1] = next_record(CLASS_CLEAN);
+    lengths = '{CODEWORD_WORDS, 2};
+    find_threshold_flip(records[0], flips[0]);
+    find_malformed_flip(records[0], flips[0], records[1], flips[1]);
+    axi_write(ADDR_THRESHOLD, 32'd1);
+    $display("a solver sector's status is written %0d cycles after its frame end, by threshold changes", flips[0]);
+    $display("a two-word frame's status is written %0d cycles after its frame end, by IRQ_STATUS reads", flips[1]);
+    foreach (records[r]) begin
+      for (int role = 0; role < 4; role++) begin
+        for (int offset = flips[r] - cycles_before; offset <= flips[r]; offset++) begin
+          logic [31:0] value;
+          longint end_edge;
+          int engine;
+          string what;
+          do
+            lone_sector(next_record(CLASS_CLEAN), engine);
+          while (engine != (role + 3) % 4);
+
+          // Registers are reset just after the fifth edge after the pin falls
+          wait_quiet();
+          end_edge = clk_edge + 20 + lengths[r];
+          queue_sector(records[r], lengths[r], end_edge);
+          wait_edge(end_edge + longint'(offset) - 6);
+          assert_core_reset(1'b1);
+          wait_cycles(2 + random_below(3));
+          release_core_reset(1'b1);
+          wait_core_ready();
+          wait_cycles(40);
+          if (last_frame_end_edge != end_edge)
+            fail($sformatf("bench: a timed %0d-word frame missed its edge", lengths[r]));
+
+          what = $sformatf("core reset %0d cycles after the frame end of a %0d-word frame for engine %0d", offset,
+                           lengths[r], role);
+          axi_read(ADDR_IRQ_STATUS, value);
+          if (value != 32'd0)
+            fail($sformatf("IRQ_STATUS is %08h after a %s", value, what));
+          check_irq(what);
+          check_cleared(what);
+        end
       end
     end
     axi_write(ADDR_THRESHOLD, 32'(threshold));
@@ -2631,7 +2700,7 @@ module bchd_tb;
 
   // Refresh flag of a lone sector whose frame ends offset cycles before REFRESH_THRESHOLD changes from 0 to 1. It is
   // 0 when the sector's status was written before the change.
-  task automatic threshold_probe(input int record, input int offset, output bit new_applied, input int length = -1);
+  task automatic threshold_probe(input int record, input int offset, output bit new_applied);
     logic [31:0] value;
     longint change_edge;
     longint end_edge;
@@ -2641,7 +2710,7 @@ module bchd_tb;
     change_edge = next_axi_edge_after(clk_edge + 200 + longint'(offset));
     end_edge = change_edge - longint'(offset);
     seq = started;
-    queue_sector(record, length, end_edge);
+    queue_sector(record, -1, end_edge);
     axi_timed(change_edge, ADDR_THRESHOLD, 32'd1, -1, 8'h00, value);
     wait_quiet();
     if (last_frame_end_edge != end_edge || head <= seq)
@@ -2650,22 +2719,22 @@ module bchd_tb;
   endtask
 
   // The least frame-end offset at which a threshold change comes after the lone sector's status write
-  task automatic find_threshold_flip(input int record, output int flip, input int length = -1);
+  task automatic find_threshold_flip(input int record, output int flip);
     bit new_applied;
     int low;
     int high;
     low = 1;
     high = 1025;
-    threshold_probe(record, low, new_applied, length);
+    threshold_probe(record, low, new_applied);
     if (!new_applied)
       fail("a threshold written one cycle after a frame end did not apply to its sector");
-    threshold_probe(record, high, new_applied, length);
+    threshold_probe(record, high, new_applied);
     if (new_applied)
       fail($sformatf("a threshold written %0d cycles after a frame end applied to its sector", high));
     while (high - low > 1) begin
       int middle;
       middle = (low + high) / 2;
-      threshold_probe(record, middle, new_applied, length);
+      threshold_probe(record, middle, new_applied);
       if (new_applied)
         low = middle;
       else
@@ -2674,6 +2743,64 @@ module bchd_tb;
     flip = high;
   endtask
 
+  // IRQ_STATUS read offset cycles after a lone sector's frame end, with the threshold 1 and IRQ_STATUS cleared
+  // before the sector
+  task automatic status_probe(input int record, input int length, input int offset, output logic [2:0] status);
+    logic [31:0] value;
+    longint read_edge;
+    longint end_edge;
+    int seq;
+    wait_quiet();
+    axi_write(ADDR_THRESHOLD, 32'd1);
+    axi_write(ADDR_IRQ_STATUS, 32'h7);
+    read_edge = next_axi_edge_after(clk_edge + 200 + longint'(offset));
+    end_edge = read_edge - longint'(offset);
+    seq = started;
+    queue_sector(record, length, end_edge);
+    axi_timed(-1, 8'h00, 32'd0, read_edge, ADDR_IRQ_STATUS, value);
+    wait_quiet();
+    if (last_frame_end_edge != end_edge || head <= seq)
+      fail("bench: a timed frame end missed its edge");
+    status = value[2:0];
+  endtask
+
+  // The least frame-end offset at which an IRQ_STATUS read finds the given bit set by the lone sector's status write
+  task automatic find_status_flip(input int record, input int length, input int status_bit, output int flip);
+    logic [2:0] status;
+    int low;
+    int high;
+    low = 1;
+    high = 1025;
+    status_probe(record, length, low, status);
+    if (status[status_bit])
+      fail($sformatf("IRQ_STATUS bit %0d was set one cycle after a frame end", status_bit));
+    status_probe(record, length, high, status);
+    if (!status[status_bit])
+      fail($sformatf("IRQ_STATUS bit %0d was not set %0d cycles after a frame end", status_bit, high));
+    while (high - low > 1) begin
+      int middle;
+      middle = (low + high) / 2;
+      status_probe(record, length, middle, status);
+      if (status[status_bit])
+        high = middle;
+      else
+        low = middle;
+    end
+    flip = high;
+  endtask
+
+  // The frame-end offset at which a threshold change first misses a two-word frame's status write. No threshold
+  // makes that record a refresh sector, so its write is found by IRQ_STATUS bit 0 instead. The solver record's
+  // write, found both by the threshold and by IRQ_STATUS bit 1, gives the lag of the read behind the threshold.
+  task automatic find_malformed_flip(input int solver_record, input int solver_flip, input int record,
+                                     output int flip);
+    int solver_seen;
+    int seen;
+    find_status_flip(solver_record, -1, 1, solver_seen);
+    find_status_flip(record, 2, 0, seen);
+    flip = solver_flip + seen - solver_seen;
+  endtask
+
   // Status records of two engines that reach the ring in the same cycle are written one after the other, in
   // round-robin order from the engine after the one written last. A threshold change between the two writes shows
   // the order, since the first record takes the old threshold and the second the new one. Each record's write is
@@ -2852,6 +2979,222 @@ module bchd_tb;
     check_registers("after the deep-buffer run");
   endtask
 
+  // Refresh rule
+  function automatic int record_with_count(input int count);
+    foreach (class_records[CLASS_CODEWORD][i]) begin
+      int record;
+      record = class_records[CLASS_CODEWORD][i];
+      if (!record_uncorrectable(record) && int'(record_count_field(record)) == count)
+        return record;
+    end
+    fail($sformatf("bench: the vectors hold no correctable codeword with %0d errors", count));
+    return 0;
+  endfunction
+
+  function automatic longint counter_change(input logic [31:0] counters [4], input logic [31:0] baseline [4]);
+    longint change;
+    change = 0;
+    for (int e = 0; e < 4; e++)
+      change += longint'(counters[e] - baseline[e]);
+    return change;
+  endfunction
+
+  // IRQ_STATUS is cleared before the sector, so its bits are the sector's own
+  task automatic refresh_lone(input int record, input int length);
+    logic [3:0] threshold;
+    logic [3:0] count;
+    bit malformed;
+    bit uncorrectable;
+    bit refresh;
+    int seq;
+    string what;
+    threshold = threshold_now();
+    malformed = length != CODEWORD_WORDS;
+    uncorrectable = malformed || record_uncorrectable(record);
+    count = uncorrectable ? 4'd15 : record_count_field(record);
+    refresh = refresh_due(uncorrectable, count, threshold);
+    what = $sformatf("threshold %0d, %0d-word frame, %s, count %0d", threshold, length,
+                     uncorrectable ? "uncorrectable" : "correctable", count);
+    wait_quiet();
+    clear_status();
+    seq = started;
+    single_sector(record, length);
+    if (expect_uncorrectable[seq] != uncorrectable || expect_count[seq] != count)
+      fail($sformatf("bench: the scoreboard disagrees about the sector (%s)", what));
+    if (delivered_refresh[seq] != refresh)
+      fail($sformatf("%s: out_refresh is %0d, expected %0d", what, delivered_refresh[seq], refresh));
+    expect_register(ADDR_IRQ_STATUS, 32'({malformed, refresh, uncorrectable}), what);
+    check_status(what);
+  endtask
+
+  // Counts 0, one below the threshold, the threshold and 12, then an uncorrectable codeword and a codeword with 12
+  // errors cut short and sent too long
+  task automatic refresh_threshold_case(input logic [3:0] threshold, input int short_length, input int long_length);
+    int counts [4];
+    bit sent [13];
+    axi_write(ADDR_THRESHOLD, 32'(threshold));
+    counts = '{0, int'(threshold) - 1, int'(threshold), 12};
+    foreach (sent[i])
+      sent[i] = 1'b0;
+    foreach (counts[i]) begin
+      if (counts[i] >= 0 && counts[i] <= 12 && !sent[counts[i]]) begin
+        sent[counts[i]] = 1'b1;
+        refresh_lone(record_with_count(counts[i]), CODEWORD_WORDS);
+      end
+    end
+    refresh_lone(next_record(CLASS_UNCORRECTABLE), CODEWORD_WORDS);
+    refresh_lone(record_with_count(12), short_length);
+    refresh_lone(record_with_count(12), long_length);
+  endtask
+
+  // A batch whose threshold changes either once every record is in the ring, with the egress held off, or while the
+  // third frame is still arriving. The counters tell when the records are in. Held sectors keep the old threshold,
+  // whose IRQ_STATUS bits are set before any of them leaves. The others all take the new one.
+  task automatic refresh_batch_case(input logic [3:0] old_threshold, input logic [3:0] new_threshold, input bit held);
+    int records [6];
+    int lengths [6];
+    logic [31:0] sectors_before [4];
+    logic [31:0] corrected_before [4];
+    logic [31:0] uncorrectable_before [4];
+    logic [31:0] counts [4];
+    logic [3:0] threshold;
+    logic [2:0] status_old;
+    logic [2:0] status_new;
+    longint corrected;
+    longint uncorrectable;
+    longint give_up;
+    int first;
+    string what;
+    records[0] = record_with_count(12);
+    records[1] = record_with_count(11);
+    records[2] = record_with_count(1);
+    records[3] = next_record(CLASS_UNCORRECTABLE);
+    records[4] = record_with_count(0);
+    records[5] = record_with_count(12);
+    lengths = '{CODEWORD_WORDS, CODEWORD_WORDS, CODEWORD_WORDS, CODEWORD_WORDS, CODEWORD_WORDS, 66};
+    what = $sformatf("threshold %0d changed to %0d %s", old_threshold, new_threshold,
+                     held ? "with the records in the ring and the egress held off"
+                          : "before the records reached the ring");
+
+    // Expected bits and counter changes
+    status_old = 3'b000;
+    status_new = 3'b000;
+    corrected = 0;
+    uncorrectable = 0;
+    foreach (records[i]) begin
+      bit sector_uncorrectable;
+      logic [3:0] count;
+      sector_uncorrectable = lengths[i] != CODEWORD_WORDS || record_uncorrectable(records[i]);
+      count = sector_uncorrectable ? 4'd15 : record_count_field(records[i]);
+      if (lengths[i] != CODEWORD_WORDS) begin
+        status_old[2] = 1'b1;
+        status_new[2] = 1'b1;
+      end
+      if (sector_uncorrectable) begin
+        status_old[0] = 1'b1;
+        status_new[0] = 1'b1;
+        uncorrectable++;
+      end else begin
+        corrected += longint'(count);
+      end
+      if (refresh_due(sector_uncorrectable, count, old_threshold))
+        status_old[1] = 1'b1;
+      if (refresh_due(sector_uncorrectable, count, new_threshold))
+        status_new[1] = 1'b1;
+    end
+
+    wait_quiet();
+    clear_status();
+    axi_write(ADDR_THRESHOLD, 32'(old_threshold));
+    read_counters();
+    sectors_before = counter_sectors;
+    corrected_before = counter_corrected;
+    uncorrectable_before = counter_uncorrectable;
+    first = started;
+    out_ready_hold = held;
+    foreach (records[i])
+      queue_sector(records[i], lengths[i]);
+
+    if (held) begin
+      give_up = clk_edge + 10000;
+      do begin
+        wait_cycles(50);
+        read_sector_counts(counts);
+      end while (counter_change(counts, sectors_before) != longint'($size(records)) && clk_edge < give_up);
+      if (counter_change(counts, sectors_before) != longint'($size(records)))
+        fail($sformatf("%0d of %0d records reached the ring with the egress held off",
+                       counter_change(counts, sectors_before), $size(records)));
+      expect_register(ADDR_IRQ_STATUS, 32'(status_old), {what, ", before any sector left"});
+      axi_write(ADDR_THRESHOLD, 32'(new_threshold));
+      out_ready_hold = 1'b0;
+      threshold = old_threshold;
+    end else begin
+      give_up = clk_edge + 2000;
+      while (!(frame_open && frame_seq == first + 2 && frame_length >= 40)) begin
+        @(posedge clk);
+        if (clk_edge > give_up)
+          fail("bench: the third frame of a batch never started");
+      end
+      axi_write(ADDR_THRESHOLD, 32'(new_threshold));
+      if (!frame_open || frame_seq != first + 2)
+        fail("bench: the third frame of a batch ended before the threshold write was answered");
+
+      // A record that the counters still miss after the write was written after it
+      read_sector_counts(counts);
+      if (counter_change(counts, sectors_before) != 0)
+        fail("bench: a record of the batch was in the ring before the threshold write");
+      threshold = new_threshold;
+    end
+
+    // Flags, IRQ_STATUS and counters once the batch has left
+    wait_quiet();
+    foreach (records[i]) begin
+      int seq;
+      seq = first + i;
+      if (delivered_refresh[seq] != refresh_due(expect_uncorrectable[seq], expect_count[seq], threshold))
+        fail($sformatf("%s: sector %0d of the batch (count %0d, uncorrectable %0d) left with out_refresh %0d",
+                       what, i, expect_count[seq], expect_uncorrectable[seq], delivered_refresh[seq]));
+    end
+    expect_register(ADDR_IRQ_STATUS, 32'(held ? status_old : status_new), what);
+    read_counters();
+    if (counter_change(counter_sectors, sectors_before) != longint'($size(records))
+        || counter_change(counter_corrected, corrected_before) != corrected
+        || counter_change(counter_uncorrectable, uncorrectable_before) != uncorrectable)
+      fail($sformatf("%s: counters moved by %0d sectors, %0d corrected, %0d uncorrectable, expected %0d, %0d, %0d",
+                     what, counter_change(counter_sectors, sectors_before),
+                     counter_change(counter_corrected, corrected_before),
+                     counter_change(counter_uncorrectable, uncorrectable_before), $size(records), corrected,
+                     uncorrectable));
+    check_status(what);
+  endtask
+
+  task automatic test_refresh_rule();
+    logic [3:0] thresholds [5];
+    int short_lengths [5];
+    int long_lengths [5];
+    watchdog_limit = 100000;
+    thresholds = '{4'd0, 4'd1, 4'd12, 4'd13, 4'd15};
+    short_lengths = '{1, 66, 132, 2, 131};
+    long_lengths = '{134, 160, 140, 147, 135};
+
+    // irq follows the refresh bit alone
+    axi_write(ADDR_IRQ_ENABLE, 32'd2);
+
+    // Lone sectors at each threshold
+    foreach (thresholds[i])
+      refresh_threshold_case(thresholds[i], short_lengths[i], long_lengths[i]);
+
+    // Threshold changed after the status writes
+    refresh_batch_case(4'd12, 4'd1, 1'b1);
+    refresh_batch_case(4'd1, 4'd15, 1'b1);
+
+    // Threshold changed before the status writes
+    refresh_batch_case(4'd0, 4'd1, 1'b0);
+    refresh_batch_case(4'd1, 4'd13, 1'b0);
+    refresh_batch_case(4'd15, 4'd12, 1'b0);
+    check_registers("after the refresh cases");
+  endtask
+
   // Main sequence
   initial begin : main
     int seed;
@@ -2939,6 +3282,8 @@ module bchd_tb;
     egress_uncorrectable = 1'b0;
     egress_refresh = 1'b0;
     egress_stalled = 1'b0;
+    head_offered = 1'b0;
+    threshold_version_offered = 0;
     egress_sampled_at = 0;
     stalled_outputs = '0;
     status_model = 3'b000;
@@ -2974,12 +3319,17 @@ module bchd_tb;
       "core_reset": test_core_reset();
       "axi_reset": test_axi_reset();
       "registers": test_registers();
-      "errors": test_errors();
+      // The refresh cases also run after the error cases, since the sign-off bench takes at most 12 runs
+      "errors": begin
+        test_errors();
+        test_refresh_rule();
+      end
       "random": test_random();
       "ordering": test_ordering();
       "long": test_long();
       "corrected": test_corrected();
       "deep_buffer": test_deep_buffer();
+      "refresh_rule": test_refresh_rule();
       default: fail($sformatf("bench: unknown test '%s'", test_name));
     endcase
 
