// Codeword buffer monitor, bound into every engine by the project's own bench builds. The sign-off command's
// benches see the design only at its pins, so this view of the slots and banks stays out of them. Its lines start
// with "monitor:" and a failure prints BENCH FAIL.
module buffer_monitor (
  input logic       clk,
  input logic       reset_n,
  input logic       allocate,
  input logic [2:0] allocate_slot,
  input logic [6:0] free,
  input logic       chien_read,
  input logic [2:0] chien_slot,
  input logic       stream_read,
  input logic       stream_grant,
  input logic [2:0] stream_slot
);

  string test;
  bit all_slots;
  int slot_limit;
  bit [6:0] seen;
  int most_held;
  int chien_words;
  int stream_words;
  int both_cycles;
  int failures;
  bit reset_seen;

  // Runs that must take every slot and read bank 1 from both streams at once, and a limit on the slot number for
  // the top's runs, where no engine holds more than four codewords
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "";
    all_slots = $test$plusargs("all_slots") || test == "bank1";
    if (!$value$plusargs("slot_limit=%d", slot_limit))
      slot_limit = 7;
  end

  function automatic string slot_list(input bit [6:0] mask);
    string text = "";
    for (int s = 0; s < 7; s++)
      if (mask[s])
        text = {text, $sformatf(" %0d", s)};
    return (text == "") ? " none" : text;
  endfunction

  // Judged from the first reset on, since the registers hold nothing meaningful before it
  always @(posedge clk) begin
    if (!reset_n) begin
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      if (allocate) begin
        if (allocate_slot > 3'd6 || int'(allocate_slot) >= slot_limit) begin
          $display("monitor: BENCH FAIL %m: buffer slot %0d allocated at %0t, the limit is %0d", allocate_slot, $time,
                   slot_limit < 7 ? slot_limit : 7);
          failures++;
        end else begin
          seen[allocate_slot] = 1'b1;
        end
      end
      if (7 - $countones(free) > most_held)
        most_held = 7 - $countones(free);

      // Bank 1 reads of each stream, and cycles with both streams on bank 1
      if (chien_read && chien_slot[2])
        chien_words++;
      if (stream_grant && stream_slot[2])
        stream_words++;
      if (chien_read && chien_slot[2] && stream_read && stream_slot[2])
        both_cycles++;
    end
  end

  final begin
    $display("monitor: %m: slots allocated:%s, at most %0d held, bank 1 words read %0d by the Chien search and %0d by the other stream, %0d cycles with both",
             slot_list(seen), most_held, chien_words, stream_words, both_cycles);
    if (all_slots && seen != 7'h7f)
      $display("monitor: BENCH FAIL %m: buffer slots never allocated:%s", slot_list(~seen));
    if (all_slots && both_cycles == 0)
      $display("monitor: BENCH FAIL %m: no cycle with both streams reading bank 1");
  end

endmodule

bind engine_buffer buffer_monitor u_buffer_monitor (.*);
