// Self-checking bench of one decoder engine, driven as the distributor and drained as the crossbar and ring
`timescale 1ns/1ps

module engine_tb;

  localparam int RECORD_WORDS = 296;
  localparam int FRAME_WORDS = 160;
  localparam int CODE_WORDS = 133;
  localparam int DATA_WORDS = 128;
  localparam int CODE_BITS = 4252;
  localparam int DATA_BITS = 4096;
  localparam int LAST_WORD_BIT = 4224;
  localparam int FILE_RECORDS = 256;
  localparam int POOL_SIZE = 1024;
  localparam int SLOTS = 16;
  localparam int SEQUENCES = 4096;
  localparam int SETS = 5;
  localparam int CLEAN_LATENCY_LIMIT = 8;
  localparam int STALL_LIMIT = 3000;
  localparam int FREE_WAIT_LIMIT = 5000;
  localparam int ERROR_LIMIT = 20;

  localparam int PATH_CLEAN = 0;
  localparam int PATH_SOLVER = 1;
  localparam int PATH_FULL = 2;
  localparam int PATH_MALFORMED = 3;

  localparam int SET_CLEAN = 0;
  localparam int SET_SOLVER = 1;
  localparam int SET_FULL = 2;
  localparam int SET_UNCORRECTABLE = 3;
  localparam int SET_MALFORMED = 4;

  // Clock and reset
  real period_ns;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Engine pins
  logic cw_valid;
  logic [31:0] cw_data;
  logic cw_last;
  logic cw_malformed;
  logic [3:0] cw_slot;
  logic dec_ready;
  logic stat_ready;
  wire cw_free;
  wire [2:0] cw_slots_free;
  wire [1:0] cw_full_queued;
  wire dec_valid;
  wire [31:0] dec_data;
  wire [3:0] dec_slot;
  wire [6:0] dec_index;
  wire stat_valid;
  wire [3:0] stat_slot;
  wire stat_uncorrectable;
  wire [3:0] stat_error_count;
  wire [1:0] scan_out;

  bchd_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out),
    .cw_valid(cw_valid),
    .cw_data(cw_data),
    .cw_last(cw_last),
    .cw_malformed(cw_malformed),
    .cw_slot(cw_slot),
    .cw_free(cw_free),
    .cw_slots_free(cw_slots_free),
    .cw_full_queued(cw_full_queued),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .dec_slot(dec_slot),
    .dec_index(dec_index),
    .stat_valid(stat_valid),
    .stat_ready(stat_ready),
    .stat_slot(stat_slot),
    .stat_uncorrectable(stat_uncorrectable),
    .stat_error_count(stat_error_count)
  );

  // Errors
  int errors;
  longint unsigned edges;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at edge %0d (%0t): %s", edges, $time, message);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors", errors);
      $fatal(1, "engine_tb stopped at the error limit");
    end
  endfunction

  function automatic void abandon(input string message);
    $display("ERROR at edge %0d (%0t): %s", edges, $time, message);
    $display("BENCH FAIL");
    $fatal(1, "engine_tb stopped");
  endfunction

  // Sector records, from the vector files and derived from them
  logic [31:0] pool_frame [POOL_SIZE][FRAME_WORDS];
  logic [31:0] pool_expect [POOL_SIZE][DATA_WORDS];
  int pool_length [POOL_SIZE];
  bit pool_malformed [POOL_SIZE];
  bit pool_uncorrectable [POOL_SIZE];
  int pool_count [POOL_SIZE];
  int pool_path [POOL_SIZE];
  int pool_records;
  int no_bits[$];
  int set_first [SETS];
  int set_records [SETS];
  string set_names [SETS] = '{"clean", "solver", "full", "uncorrectable", "malformed"};
  logic [31:0] raw [1 + FILE_RECORDS * RECORD_WORDS];

  function automatic int data_differences(input int record);
    int total = 0;
    for (int w = 0; w < DATA_WORDS; w++)
      total += $countones(pool_frame[record][w] ^ pool_expect[record][w]);
    return total;
  endfunction

  function automatic void load_set(input int set);
    string path;
    int records;
    path = {"tests/cases/", set_names[set], ".hex"};
    for (int i = 0; i < $size(raw); i++)
      raw[i] = 32'hffff_ffff;
    $readmemh(path, raw);
    if (raw[0] == 32'hffff_ffff)
      abandon({"cannot read ", path, " (run make cases)"});
    records = raw[0];
    if (records < 1 || records > FILE_RECORDS)
      abandon($sformatf("%s holds %0d records, expected 1 to %0d", path, records, FILE_RECORDS));
    if (pool_records + records > POOL_SIZE)
      abandon("record pool too small");
    set_first[set] = pool_records;
    set_records[set] = records;
    for (int r = 0; r < records; r++) begin
      int base = 1 + r * RECORD_WORDS;
      int record = pool_records;
      logic [31:0] meta = raw[base];
      if (raw[base + RECORD_WORDS - 1] !== 32'h0)
        abandon($sformatf("%s record %0d is cut short", path, r));
      for (int w = 0; w < FRAME_WORDS; w++)
        pool_frame[record][w] = raw[base + 1 + w];
      for (int w = 0; w < DATA_WORDS; w++)
        pool_expect[record][w] = raw[base + 1 + FRAME_WORDS + w];
      pool_length[record] = int'(meta[7:0]);
      pool_malformed[record] = meta[8];
      pool_uncorrectable[record] = meta[9];
      pool_count[record] = int'(meta[13:10]);
      pool_path[record] = int'(meta[15:14]);

      // Record consistency
      if (pool_length[record] < 1 || pool_length[record] > FRAME_WORDS
          || pool_malformed[record] != (pool_length[record] != CODE_WORDS)
          || (pool_path[record] == PATH_MALFORMED) != pool_malformed[record]
          || (pool_malformed[record] && !pool_uncorrectable[record])
          || (pool_uncorrectable[record] && pool_count[record] != 15)
          || (!pool_uncorrectable[record] && pool_count[record] > 12)
          || (!pool_uncorrectable[record] && data_differences(record) > pool_count[record]))
        abandon($sformatf("%s record %0d is inconsistent (meta %08x)", path, r, meta));
      pool_records++;
    end
  endfunction

  function automatic int expected_path(input int weight);
    if (weight == 0)
      return PATH_CLEAN;
    if (weight <= 2)
      return PATH_SOLVER;
    return PATH_FULL;
  endfunction

  // A clean record with the given stream bits flipped, and optionally pad bits: at most 12 flips stay correctable
  function automatic int derive(input int base, input int bits[$], input logic [3:0] pad);
    int record = pool_records;
    if (record >= POOL_SIZE)
      abandon("record pool too small");
    if (pool_path[base] != PATH_CLEAN || pool_length[base] != CODE_WORDS || bits.size() > 12)
      abandon($sformatf("derived record needs a clean base and at most 12 errors (base %0d, %0d bits)", base,
                        bits.size()));
    for (int w = 0; w < FRAME_WORDS; w++)
      pool_frame[record][w] = pool_frame[base][w];
    for (int w = 0; w < DATA_WORDS; w++)
      pool_expect[record][w] = pool_expect[base][w];
    foreach (bits[i])
      pool_frame[record][bits[i] / 32][31 - bits[i] % 32] ^= 1'b1;
    pool_frame[record][CODE_WORDS - 1][3:0] ^= pad;
    pool_length[record] = CODE_WORDS;
    pool_malformed[record] = 1'b0;
    pool_uncorrectable[record] = 1'b0;
    pool_count[record] = bits.size();
    pool_path[record] = expected_path(bits.size());
    pool_records++;
    return record;
  endfunction

  function automatic void pick_bits(inout int bits[$], input int count, input int low, input int high);
    while (bits.size() < count) begin
      int bit_index = $urandom_range(high, low);
      bit taken = 1'b0;
      foreach (bits[i])
        if (bits[i] == bit_index)
          taken = 1'b1;
      if (!taken)
        bits.push_back(bit_index);
    end
  endfunction

  function automatic int clean_base();
    return set_first[SET_CLEAN] + $urandom_range(set_records[SET_CLEAN] - 1);
  endfunction

  function automatic int derive_random(input int weight, input int low, input int high);
    int bits[$];
    pick_bits(bits, weight, low, high);
    return derive(clean_base(), bits, ($urandom_range(3) == 0) ? 4'($urandom) : 4'h0);
  endfunction

  // A whole codeword marked malformed, as the distributor sends a long frame cut at word 132
  function automatic int derive_malformed(input int base);
    int record = derive(base, no_bits, 4'h0);
    pool_length[record] = CODE_WORDS + 1;
    pool_frame[record][CODE_WORDS] = $urandom;
    pool_malformed[record] = 1'b1;
    pool_uncorrectable[record] = 1'b1;
    pool_count[record] = 15;
    pool_path[record] = PATH_MALFORMED;
    return record;
  endfunction

  function automatic int set_record(input int set, input int index);
    return set_first[set] + index;
  endfunction

  function automatic int random_record(input int set);
    return set_first[set] + $urandom_range(set_records[set] - 1);
  endfunction

  function automatic bit counts_as_full(input int record);
    return pool_path[record] == PATH_FULL || pool_malformed[record];
  endfunction

  // Scoreboard, keyed by reorder slot
  bit slot_busy [SLOTS];
  int slot_record [SLOTS];
  int slot_sequence [SLOTS];
  bit slot_started [SLOTS];
  bit slot_received [SLOTS];
  longint slot_first_edge [SLOTS];
  longint slot_last_edge [SLOTS];
  int slot_words [SLOTS];
  bit slot_status [SLOTS];
  int slots_in_use;

  int sequence_record [SEQUENCES];
  longint sequence_start_edge [SEQUENCES];
  longint sequence_last_edge [SEQUENCES];
  longint sequence_out_edge [SEQUENCES];
  longint sequence_done_edge [SEQUENCES];
  int sequence_latency [SEQUENCES];
  bit sequence_idle_start [SEQUENCES];
  int sequences;

  longint recent_done_edge [$];
  bit recent_done_full [$];

  int words_taken;
  int records_taken;
  int sectors_done;
  int worst_clean_latency;
  int worst_solver_latency;
  int clean_latency_samples;
  int solver_latency_samples;
  int worst_reset_to_free;
  int idle_slots;
  int max_full_queued;
  int min_slots_free;

  // Distributor state
  int reset_epoch;
  int sending_word;
  bit sending;

  // Back-pressure settings
  int dec_ready_percent;
  int stat_ready_percent;
  bit dec_hold_low;
  bit stat_hold_low;
  bit ready_waits_for_valid;

  task automatic drive_idle();
    cw_valid = 1'b0;
    cw_data = $urandom;
    cw_last = 1'($urandom);
    cw_malformed = 1'($urandom);
    cw_slot = 4'($urandom);
  endtask

  task automatic initialize_driver();
    cw_valid = 1'b0;
    cw_data = '0;
    cw_last = 1'b0;
    cw_malformed = 1'b0;
    cw_slot = '0;
    dec_ready = 1'b1;
    stat_ready = 1'b1;
    dec_ready_percent = 100;
    stat_ready_percent = 100;
    dec_hold_low = 1'b0;
    stat_hold_low = 1'b0;
    ready_waits_for_valid = 1'b0;
    reset_epoch = 0;
    sending = 1'b0;
    sending_word = -1;
  endtask

  // Readies change on the falling edge, like every other input. A consumer may also raise a ready only while it
  // sees the matching valid, so no output may wait for its ready before it is offered.
  always @(negedge clk) begin
    dec_ready <= !dec_hold_low && ($urandom_range(99) < dec_ready_percent) && (dec_valid || !ready_waits_for_valid);
    stat_ready <= !stat_hold_low && ($urandom_range(99) < stat_ready_percent)
                  && (stat_valid || !ready_waits_for_valid);
  end

  // Monitor
  bit reset_sampled;
  bit was_in_reset;
  int edges_since_release;
  bit free_seen_since_release;
  bit hold_dec;
  logic [31:0] held_dec_data;
  logic [3:0] held_dec_slot;
  logic [6:0] held_dec_index;
  bit hold_stat;
  logic [3:0] held_stat_slot;
  logic held_stat_uncorrectable;
  logic [3:0] held_stat_error_count;
  bit free_without_slot;
  bit started_since_release;
  int first_word_since_release;
  int free_rise_since_release;
  int dec_held_cycles;
  int stat_held_cycles;
  int stall_cycles;
  longint max_edges;

  task automatic initialize_monitor();
    errors = 0;
    edges = 0;
    reset_sampled = 1'b0;
    was_in_reset = 1'b0;
    edges_since_release = 0;
    free_seen_since_release = 1'b0;
    hold_dec = 1'b0;
    hold_stat = 1'b0;
    free_without_slot = 1'b0;
    started_since_release = 1'b1;
    first_word_since_release = -1;
    free_rise_since_release = 0;
    dec_held_cycles = 0;
    stat_held_cycles = 0;
    stall_cycles = 0;
    max_edges = 400000;
    slots_in_use = 0;
    sequences = 0;
    words_taken = 0;
    records_taken = 0;
    sectors_done = 0;
    worst_clean_latency = -1;
    worst_solver_latency = -1;
    clean_latency_samples = 0;
    solver_latency_samples = 0;
    worst_reset_to_free = -1;
    idle_slots = -1;
    max_full_queued = 0;
    min_slots_free = 8;
    pool_records = 0;
    for (int s = 0; s < SLOTS; s++)
      slot_busy[s] = 1'b0;
  endtask

  function automatic void release_slot(input int slot);
    int sequence_index = slot_sequence[slot];
    slot_busy[slot] = 1'b0;
    slots_in_use--;
    sequence_done_edge[sequence_index] = edges;
    sectors_done++;
    recent_done_edge.push_back(edges);
    recent_done_full.push_back(counts_as_full(slot_record[slot]));
  endfunction

  function automatic void discard_all();
    for (int s = 0; s < SLOTS; s++)
      slot_busy[s] = 1'b0;
    slots_in_use = 0;
    recent_done_edge.delete();
    recent_done_full.delete();
    hold_dec = 1'b0;
    hold_stat = 1'b0;
  endfunction

  function automatic bit slot_in_use(input int slot);
    return slot_busy[slot] && slot_started[slot];
  endfunction

  function automatic void take_word();
    int slot = int'(dec_slot);
    int record = slot_record[slot];
    int latency;
    if (!slot_in_use(slot)) begin
      fail($sformatf("dec_ word for slot %0d, which holds no sector (index %0d)", slot, dec_index));
      return;
    end
    if (slot_words[slot] >= DATA_WORDS) begin
      fail($sformatf("dec_ word %0d for slot %0d after all 128 words", dec_index, slot));
      return;
    end
    if (int'(dec_index) != slot_words[slot])
      fail($sformatf("slot %0d: dec_index %0d, expected %0d", slot, dec_index, slot_words[slot]));
    else if (!pool_uncorrectable[record] && dec_data !== pool_expect[record][slot_words[slot]])
      fail($sformatf("slot %0d record %0d word %0d: dec_data %08x, expected %08x", slot, record,
                     slot_words[slot], dec_data, pool_expect[record][slot_words[slot]]));
    if (slot_words[slot] == 0) begin
      sequence_out_edge[slot_sequence[slot]] = edges;
      if (slot_received[slot] && sequence_idle_start[slot_sequence[slot]]) begin
        latency = int'(edges - slot_last_edge[slot]);
        sequence_latency[slot_sequence[slot]] = latency;
        if (pool_path[record] == PATH_CLEAN) begin
          clean_latency_samples++;
          if (latency > worst_clean_latency)
            worst_clean_latency = latency;
        end else if (pool_path[record] == PATH_SOLVER && !pool_uncorrectable[record]) begin
          solver_latency_samples++;
          if (latency > worst_solver_latency)
            worst_solver_latency = latency;
        end
      end
    end
    slot_words[slot]++;
    words_taken++;
    if (slot_words[slot] == DATA_WORDS && slot_status[slot])
      release_slot(slot);
  endfunction

  function automatic void take_record();
    int slot = int'(stat_slot);
    int record = slot_record[slot];
    int count;
    if (!slot_in_use(slot)) begin
      fail($sformatf("stat_ record for slot %0d, which holds no sector", slot));
      return;
    end
    if (slot_status[slot]) begin
      fail($sformatf("second stat_ record for slot %0d", slot));
      return;
    end
    count = pool_uncorrectable[record] ? 15 : pool_count[record];
    if (stat_uncorrectable !== pool_uncorrectable[record] || int'(stat_error_count) != count)
      fail($sformatf("slot %0d record %0d: stat_uncorrectable %0d stat_error_count %0d, expected %0d and %0d",
                     slot, record, stat_uncorrectable, stat_error_count, pool_uncorrectable[record], count));
    slot_status[slot] = 1'b1;
    records_taken++;
    if (slot_words[slot] == DATA_WORDS)
      release_slot(slot);
  endfunction

  // Bounds on the distributor hints, from what the bench knows to be inside the engine
  function automatic void check_hints();
    int upper_slots = 0;
    int lower_slots = 0;
    int upper_full = 0;
    int waiting_full = 0;
    int lower_full;
    int used;
    while (recent_done_edge.size() > 0 && edges - recent_done_edge[0] > 4) begin
      void'(recent_done_edge.pop_front());
      void'(recent_done_full.pop_front());
    end
    foreach (recent_done_full[i]) begin
      upper_slots++;
      if (recent_done_full[i])
        upper_full++;
    end
    for (int s = 0; s < SLOTS; s++) begin
      int record = slot_record[s];
      if (!slot_in_use(s))
        continue;
      upper_slots++;
      if (edges - slot_first_edge[s] >= 3 && !pool_malformed[record] && !pool_uncorrectable[record]
          && slot_words[s] < DATA_WORDS - 8)
        lower_slots++;
      if (slot_received[s] && counts_as_full(record))
        upper_full++;
      if (slot_received[s] && pool_path[record] == PATH_FULL && !pool_malformed[record]
          && edges - slot_last_edge[s] >= 40 && !slot_status[s] && slot_words[s] < DATA_WORDS / 2)
        waiting_full++;
    end
    lower_full = (waiting_full > 0) ? waiting_full - 1 : 0;
    if (int'(cw_full_queued) > upper_full)
      fail($sformatf("cw_full_queued %0d with at most %0d full-path sectors in the engine", cw_full_queued,
                     upper_full));
    if (int'(cw_full_queued) < lower_full)
      fail($sformatf("cw_full_queued %0d with %0d full-path sectors beyond their syndromes", cw_full_queued,
                     lower_full));
    if (idle_slots < 0)
      return;
    used = idle_slots - int'(cw_slots_free);
    if (used < 0)
      fail($sformatf("cw_slots_free %0d above its idle value %0d", cw_slots_free, idle_slots));
    else if (used > upper_slots)
      fail($sformatf("cw_slots_free %0d: %0d slots taken with at most %0d sectors in the engine", cw_slots_free, used,
                     upper_slots));
    else if (used < lower_slots)
      fail($sformatf("cw_slots_free %0d: %0d slots taken with %0d sectors buffered", cw_slots_free, used,
                     lower_slots));
  endfunction

  always @(posedge clk) begin
    edges++;
    if (edges > max_edges)
      abandon($sformatf("watchdog: run exceeded %0d cycles", max_edges));

    if (!rst_n) begin
      // Outputs are judged from the second edge of a reset, once it has acted
      if (was_in_reset && (dec_valid || stat_valid || cw_free))
        fail($sformatf("during reset: dec_valid %0d stat_valid %0d cw_free %0d", dec_valid, stat_valid, cw_free));
      was_in_reset = 1'b1;
      reset_sampled = 1'b1;
      discard_all();
      edges_since_release = 0;
      free_seen_since_release = 1'b0;
      started_since_release = 1'b0;
      stall_cycles = 0;
      free_without_slot = 1'b0;
    end else begin
      edges_since_release++;
      was_in_reset = 1'b0;
      if (reset_sampled && !free_seen_since_release && cw_free) begin
        free_seen_since_release = 1'b1;
        free_rise_since_release = edges_since_release;
        if (edges_since_release > worst_reset_to_free)
          worst_reset_to_free = edges_since_release;
      end

      // Codeword words
      if (cw_valid) begin
        int slot;
        slot = int'(cw_slot);
        if (!slot_busy[slot])
          abandon($sformatf("bench error: word sent for unallocated slot %0d", slot));
        if (!slot_started[slot]) begin
          if (!cw_free)
            abandon("bench error: codeword started while cw_free was low");
          if (reset_sampled && !started_since_release) begin
            started_since_release = 1'b1;
            first_word_since_release = edges_since_release;
            $display("first codeword after reset: word 0 at edge %0d after release, cw_free first high at edge %0d",
                     edges_since_release, free_rise_since_release);
          end
          slot_started[slot] = 1'b1;
          slot_first_edge[slot] = edges;
          sequence_start_edge[slot_sequence[slot]] = edges;
        end
        if (cw_last) begin
          slot_received[slot] = 1'b1;
          slot_last_edge[slot] = edges;
          sequence_last_edge[slot_sequence[slot]] = edges;
        end
      end

      // cw_free falls by the second cycle after word 0 and stays low until the last word
      for (int s = 0; s < SLOTS; s++)
        if (slot_in_use(s) && !slot_received[s] && edges - slot_first_edge[s] >= 2 && cw_free)
          fail($sformatf("cw_free high %0d cycles after word 0 of slot %0d", edges - slot_first_edge[s], s));
      for (int s = 0; s < SLOTS; s++)
        if (slot_in_use(s) && slot_received[s] && slot_last_edge[s] == edges && edges - slot_first_edge[s] >= 2
            && cw_free)
          fail($sformatf("cw_free high at the last word of slot %0d", s));

      // A free codeword slot must stand behind cw_free
      if (cw_free && cw_slots_free == 0) begin
        if (free_without_slot)
          fail("cw_free high for two cycles with cw_slots_free at 0");
        free_without_slot = 1'b1;
      end else begin
        free_without_slot = 1'b0;
      end

      // Held outputs
      if (hold_dec && !(dec_valid && dec_data === held_dec_data && dec_slot === held_dec_slot
                        && dec_index === held_dec_index))
        fail($sformatf("dec_ changed while not taken: valid %0d slot %0d index %0d data %08x, held %0d %0d %08x",
                       dec_valid, dec_slot, dec_index, dec_data, held_dec_slot, held_dec_index, held_dec_data));
      if (hold_stat && !(stat_valid && stat_slot === held_stat_slot && stat_uncorrectable === held_stat_uncorrectable
                         && stat_error_count === held_stat_error_count))
        fail($sformatf("stat_ outputs changed while not taken: valid %0d slot %0d flag %0d count %0d", stat_valid,
                       stat_slot, stat_uncorrectable, stat_error_count));
      if (dec_valid && !dec_ready)
        dec_held_cycles++;
      if (stat_valid && !stat_ready)
        stat_held_cycles++;
      hold_dec = dec_valid && !dec_ready;
      held_dec_data = dec_data;
      held_dec_slot = dec_slot;
      held_dec_index = dec_index;
      hold_stat = stat_valid && !stat_ready;
      held_stat_slot = stat_slot;
      held_stat_uncorrectable = stat_uncorrectable;
      held_stat_error_count = stat_error_count;

      // Offers for slots that hold nothing
      if (dec_valid && !dec_ready && !slot_in_use(int'(dec_slot)))
        fail($sformatf("dec_valid for slot %0d, which holds no sector", dec_slot));
      if (stat_valid && !stat_ready && !slot_in_use(int'(stat_slot)))
        fail($sformatf("stat_valid for slot %0d, which holds no sector", stat_slot));

      // Transfers
      if (dec_valid && dec_ready)
        take_word();
      if (stat_valid && stat_ready)
        take_record();

      // Hints
      if (int'(cw_full_queued) > max_full_queued)
        max_full_queued = int'(cw_full_queued);
      if (idle_slots >= 0 && int'(cw_slots_free) < min_slots_free)
        min_slots_free = int'(cw_slots_free);
      if (edges_since_release > 4)
        check_hints();

      // Progress watchdog, which counts cycles with both readies high, and cycles with nothing offered to a consumer
      // that waits for valid
      if ((dec_valid && dec_ready) || (stat_valid && stat_ready)) begin
        stall_cycles = 0;
      end else if ((dec_ready && stat_ready) || (ready_waits_for_valid && !dec_valid && !stat_valid)) begin
        int waiting;
        waiting = 0;
        for (int s = 0; s < SLOTS; s++)
          if (slot_in_use(s) && slot_received[s])
            waiting++;
        stall_cycles = (waiting > 0) ? stall_cycles + 1 : 0;
        if (stall_cycles > STALL_LIMIT)
          abandon($sformatf("watchdog: no dec_ or stat_ transfer in %0d ready cycles with %0d sectors received",
                            STALL_LIMIT, waiting));
      end
    end
  end

  // Distributor
  function automatic int free_slot();
    int choices[$];
    for (int s = 0; s < SLOTS; s++)
      if (!slot_busy[s])
        choices.push_back(s);
    if (choices.size() == 0)
      return -1;
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  // The slot stays on the pins through gaps inside a codeword
  task automatic gap_cycle();
    cw_valid = 1'b0;
    cw_data = $urandom;
    cw_last = 1'($urandom);
    cw_malformed = 1'($urandom);
    @(negedge clk);
  endtask

  // Waits for a reorder slot and for cw_free, then sends the codeword, with gaps in gap_percent of the cycles and
  // a pause of pause_cycles before word pause_word. With skip_free the codeword starts without sampling cw_free, as
  // the top may do with the first codeword after a reset.
  task automatic send(input int record, input int gap_percent = 0, input int slot_wish = -1, input int pause_word = -1,
                      input int pause_cycles = 0, input bit skip_free = 1'b0);
    int epoch = reset_epoch;
    int slot = -1;
    int waited = 0;
    forever begin
      if (reset_epoch != epoch)
        return;
      if (rst_n && (cw_free || skip_free) && !sending) begin
        slot = (slot_wish >= 0 && !slot_busy[slot_wish]) ? slot_wish : free_slot();
        if (slot >= 0)
          break;
      end
      waited++;
      if (waited > FREE_WAIT_LIMIT)
        abandon($sformatf("watchdog: cw_free low or no reorder slot for %0d cycles", FREE_WAIT_LIMIT));
      @(negedge clk);
    end

    sending = 1'b1;
    slot_busy[slot] = 1'b1;
    slots_in_use++;
    slot_record[slot] = record;
    slot_started[slot] = 1'b0;
    slot_received[slot] = 1'b0;
    slot_words[slot] = 0;
    slot_status[slot] = 1'b0;
    slot_sequence[slot] = sequences;
    sequence_record[sequences] = record;
    sequence_idle_start[sequences] = (slots_in_use == 1);
    sequence_latency[sequences] = -1;
    sequences++;
    if (sequences >= SEQUENCES)
      abandon("sequence table too small");

    for (int w = 0; w < CODE_WORDS; w++) begin
      if (w == pause_word)
        for (int i = 0; i < pause_cycles && reset_epoch == epoch; i++)
          gap_cycle();
      if (w > 0)
        while (gap_percent > 0 && $urandom_range(99) < gap_percent && reset_epoch == epoch)
          gap_cycle();
      if (reset_epoch != epoch)
        break;
      sending_word = w;
      cw_valid = 1'b1;
      cw_data = (w < pool_length[record]) ? pool_frame[record][w] : 32'h0;
      cw_last = (w == CODE_WORDS - 1);
      cw_malformed = (w == CODE_WORDS - 1) ? pool_malformed[record] : 1'($urandom);
      cw_slot = 4'(slot);
      @(negedge clk);
      if (reset_epoch != epoch)
        break;
    end
    drive_idle();
    sending_word = -1;
    sending = 1'b0;
  endtask

  task automatic send_list(input int records[$], input int gap_percent = 0);
    foreach (records[i])
      send(records[i], gap_percent);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Waits until every sector has left, then checks the idle state of the hints
  task automatic wait_idle();
    int waited = 0;
    while (slots_in_use > 0 || sending)
      @(negedge clk);
    while (!cw_free) begin
      waited++;
      if (waited > 64)
        abandon("cw_free still low 64 cycles after the engine emptied");
      @(negedge clk);
    end
    cycles(4);
    if (cw_full_queued != 0)
      fail($sformatf("cw_full_queued %0d in an empty engine", cw_full_queued));
    if (idle_slots >= 0 && int'(cw_slots_free) != idle_slots)
      fail($sformatf("cw_slots_free %0d in an empty engine, %0d after reset", cw_slots_free, idle_slots));
    if (dec_valid || stat_valid)
      fail("dec_valid or stat_valid high in an empty engine");
  endtask

  task automatic apply_reset(input int length);
    int held = 0;
    int partial = 0;
    for (int s = 0; s < SLOTS; s++)
      if (slot_in_use(s)) begin
        held++;
        if (slot_words[s] > 0 || slot_status[s])
          partial++;
      end
    $display("reset for %0d cycles at edge %0d: %0d sectors in the engine, %0d partly delivered, codeword at word %0d",
             length, edges, held, partial, sending_word);
    rst_n = 1'b0;
    reset_epoch++;
    cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic wait_word(input int word);
    while (sending_word < word)
      @(negedge clk);
  endtask

  // Tests
  task automatic test_latency();
    int gaps;
    int solver_sequences [$];
    for (int i = 0; i < set_records[SET_CLEAN]; i++) begin
      wait_idle();
      cycles($urandom_range(3));
      gaps = (i % 4 == 3) ? 20 : 0;
      send(set_record(SET_CLEAN, i), gaps);
    end
    for (int i = 0; i < 8; i++) begin
      wait_idle();
      send(derive_random(0, 0, 0), 0);
    end
    for (int i = 0; i < set_records[SET_SOLVER]; i += 3) begin
      wait_idle();
      solver_sequences.push_back(sequences);
      send(set_record(SET_SOLVER, i), 0);
    end

    // An idle engine takes the same time for the same sector every time
    foreach (solver_sequences[k]) begin
      int first;
      wait_idle();
      first = solver_sequences[k];
      send(sequence_record[first], 0);
      wait_idle();
      if (sequence_latency[first] < 0 || sequence_latency[sequences - 1] != sequence_latency[first])
        fail($sformatf("solver record %0d took %0d cycles on an idle engine, and %0d cycles the first time",
                       sequence_record[first], sequence_latency[sequences - 1], sequence_latency[first]));
    end
    wait_idle();
    if (clean_latency_samples == 0)
      fail("no clean-sector latency was measured");
    $display("clean sectors: %0d measured, worst latency %0d cycles", clean_latency_samples, worst_clean_latency);
    $display("solver sectors: %0d measured, worst latency %0d cycles", solver_latency_samples, worst_solver_latency);
    $display("FIGURE clean_latency_cycles %0d", worst_clean_latency);
    if (worst_clean_latency > CLEAN_LATENCY_LIMIT)
      fail($sformatf("clean-sector latency %0d cycles, limit %0d", worst_clean_latency, CLEAN_LATENCY_LIMIT));
  endtask

  task automatic test_vectors(input string name);
    int set = -1;
    int records[$];
    for (int s = 0; s < SETS; s++)
      if (set_names[s] == name)
        set = s;
    if (set < 0)
      abandon({"unknown vector set ", name});
    for (int i = 0; i < set_records[set]; i++)
      records.push_back(set_record(set, i));
    send_list(records);
    wait_idle();
    $display("%s.hex: %0d records sent", name, set_records[set]);
  endtask

  // Full-path codewords back to back, whenever cw_free allows
  task automatic test_saturate();
    int records[$];
    int warmup = 8;
    real occupancy;
    for (int i = 0; i < set_records[SET_FULL]; i++)
      records.push_back(set_record(SET_FULL, i));
    for (int i = 0; i < 56; i++) begin
      int weight = 3 + i % 10;
      if (i % 4 == 0)
        records.push_back(derive_random(weight, DATA_BITS, CODE_BITS - 1));
      else
        records.push_back(derive_random(weight, 0, CODE_BITS - 1));
    end
    records.shuffle();
    send_list(records);
    wait_idle();
    occupancy = real'(sequence_start_edge[sequences - 1] - sequence_start_edge[warmup]) / real'(sequences - 1 - warmup);
    $display("full-path sectors: %0d, most queued beyond the syndromes %0d, fewest free slots %0d", sequences,
             max_full_queued, min_slots_free);
    $display("full_path_occupancy_cycles %0.1f (word 0 to word 0, sectors %0d to %0d)", occupancy, warmup,
             sequences - 1);
    if (max_full_queued == 0)
      fail("cw_full_queued never rose under full-path traffic");
  endtask

  // A clean or solver sector sent behind a full-path one must leave first
  task automatic test_mixed();
    int records[$];
    int worst_behind = -1;
    for (int episode = 0; episode < 12; episode++) begin
      int full_sequence;
      int first_behind;
      int behind;
      wait_idle();
      full_sequence = sequences;
      send((episode % 2) ? random_record(SET_FULL) : derive_random(3 + episode % 10, 0, CODE_BITS - 1), 0);
      first_behind = sequences;
      behind = 1 + episode % 3;
      for (int i = 0; i < behind; i++) begin
        case ((episode + i) % 3)
          0: send(random_record(SET_CLEAN), 0);
          1: send(random_record(SET_SOLVER), 0);
          default: send(derive_random(1 + i % 2, DATA_BITS, CODE_BITS - 1), 0);
        endcase
      end
      wait_idle();
      for (int q = first_behind; q < sequences; q++) begin
        int latency = int'(sequence_out_edge[q] - sequence_last_edge[q]);
        if (latency > worst_behind)
          worst_behind = latency;
      end

      // Only the first sector behind must finish first, the later ones arrive close to the end of the Chien search
      if (sequence_done_edge[first_behind] >= sequence_done_edge[full_sequence])
        fail($sformatf("episode %0d: sector %0d (path %0d) left at edge %0d, after the full-path one ahead of it (%0d)",
                       episode, first_behind, pool_path[sequence_record[first_behind]],
                       sequence_done_edge[first_behind], sequence_done_edge[full_sequence]));
    end
    $display("clean and solver sectors behind a full-path one: first word at most %0d cycles after their last word",
             worst_behind);

    // Random traffic over every path
    for (int i = 0; i < 90; i++) begin
      case ($urandom_range(9))
        0: records.push_back(random_record(SET_CLEAN));
        1: records.push_back(random_record(SET_SOLVER));
        2: records.push_back(random_record(SET_FULL));
        3: records.push_back(random_record(SET_UNCORRECTABLE));
        4: records.push_back(random_record(SET_MALFORMED));
        5: records.push_back(derive_malformed(clean_base()));
        default: records.push_back(derive_random($urandom_range(12), 0, CODE_BITS - 1));
      endcase
    end
    foreach (records[i]) begin
      if ($urandom_range(3) == 0)
        cycles($urandom_range(40));
      if (i % 15 == 7)
        send(records[i], 0, -1, $urandom_range(CODE_WORDS - 1, 1), $urandom_range(400, 100));
      else
        send(records[i], ($urandom_range(4) == 0) ? 10 : 0);
    end
    wait_idle();
  endtask

  task automatic test_backpressure();
    int records[$];
    for (int i = 0; i < 80; i++) begin
      case (i % 6)
        0: records.push_back(random_record(SET_CLEAN));
        1: records.push_back(random_record(SET_SOLVER));
        2: records.push_back(random_record(SET_FULL));
        3: records.push_back(random_record(SET_UNCORRECTABLE));
        4: records.push_back(random_record(SET_MALFORMED));
        default: records.push_back(derive_random($urandom_range(12), 0, CODE_BITS - 1));
      endcase
    end
    records.shuffle();

    fork
      send_list(records);
      begin
        // Random readies
        dec_ready_percent = 50;
        stat_ready_percent = 40;
        cycles(4000);
        // Long dec_ready stall
        dec_ready_percent = 100;
        stat_ready_percent = 100;
        dec_hold_low = 1'b1;
        cycles(2000);
        dec_hold_low = 1'b0;
        cycles(1000);
        // Long stat_ready stall
        stat_hold_low = 1'b1;
        cycles(3000);
        stat_hold_low = 1'b0;
        cycles(500);
        // Bursts
        for (int burst = 0; burst < 40; burst++) begin
          dec_hold_low = 1'($urandom);
          stat_hold_low = 1'($urandom);
          dec_ready_percent = $urandom_range(100, 10);
          stat_ready_percent = $urandom_range(100, 10);
          cycles($urandom_range(200, 1));
        end
        dec_hold_low = 1'b0;
        stat_hold_low = 1'b0;
        dec_ready_percent = 70;
        stat_ready_percent = 30;
      end
    join
    wait_idle();

    // Readies raised only in answer to a valid
    records.delete();
    for (int i = 0; i < 18; i++)
      records.push_back((i % 3 == 2) ? random_record(SET_FULL) : random_record((i % 3 == 0) ? SET_CLEAN : SET_SOLVER));
    ready_waits_for_valid = 1'b1;
    dec_ready_percent = 60;
    stat_ready_percent = 60;
    send_list(records);
    wait_idle();
    send(random_record(SET_CLEAN));
    wait_idle();
    send(random_record(SET_MALFORMED));
    wait_idle();
    ready_waits_for_valid = 1'b0;
    dec_ready_percent = 100;
    stat_ready_percent = 100;
  endtask

  // Sends a codeword from the first cycle in which cw_free is high after a reset, and checks it alone
  task automatic send_after_reset(input int record, input int slot_wish);
    send(record, 0, slot_wish);
    wait_idle();
  endtask

  task automatic test_reset();
    int old_slot;

    // Reset at word 60 of a codeword while a full-path sector streams out
    wait_idle();
    send(random_record(SET_FULL), 0);
    fork
      send(random_record(SET_CLEAN), 0);
      begin
        wait_word(60);
        old_slot = int'(cw_slot);
        apply_reset(3);
      end
    join
    send_after_reset(random_record(SET_CLEAN), old_slot);

    // Reset while a word is held by dec_ready low, then a full-path sector
    dec_hold_low = 1'b1;
    send(random_record(SET_SOLVER), 0);
    while (!dec_valid)
      @(negedge clk);
    old_slot = int'(dec_slot);
    cycles(10);
    apply_reset(2);
    dec_hold_low = 1'b0;
    send_after_reset(random_record(SET_FULL), old_slot);

    // Reset while a record is held by stat_ready low
    stat_hold_low = 1'b1;
    send(random_record(SET_CLEAN), 0);
    send(random_record(SET_SOLVER), 0);
    while (!stat_valid)
      @(negedge clk);
    cycles(150);
    apply_reset(4);
    stat_hold_low = 1'b0;
    send_after_reset(random_record(SET_SOLVER), -1);

    // Reset one cycle after the last word, with the syndromes in flight
    send(random_record(SET_CLEAN), 0);
    apply_reset(2);
    send_after_reset(random_record(SET_CLEAN), -1);

    // One-cycle reset pulse with full-path sectors queued, then three codewords back to back
    fork
      send_list({random_record(SET_FULL), random_record(SET_FULL), random_record(SET_SOLVER)});
      begin
        cycles(700);
        apply_reset(1);
      end
    join
    send_list({random_record(SET_FULL), random_record(SET_CLEAN), random_record(SET_SOLVER)});
    wait_idle();

    // Reset at word 0, then at word 132
    fork
      send(random_record(SET_FULL), 0);
      begin
        wait_word(0);
        apply_reset(2);
      end
    join
    send_after_reset(random_record(SET_CLEAN), -1);
    fork
      send(random_record(SET_SOLVER), 0);
      begin
        wait_word(132);
        apply_reset(2);
      end
    join
    send_after_reset(random_record(SET_SOLVER), -1);

    // Reset while idle
    apply_reset(5);
    send_after_reset(random_record(SET_FULL), -1);

    // Resets at random points of random traffic
    for (int round = 0; round < 8; round++) begin
      int records[$];
      for (int i = 0; i < 10; i++)
        records.push_back(random_record($urandom_range(SETS - 1)));
      dec_ready_percent = (round % 2) ? 70 : 100;
      stat_ready_percent = (round % 2) ? 60 : 100;
      fork
        send_list(records, (round % 3 == 0) ? 10 : 0);
        begin
          cycles($urandom_range(1500, 20));
          apply_reset($urandom_range(4, 1));
        end
      join
      send_list({random_record(SET_CLEAN), random_record(SET_FULL)});
      wait_idle();
    end
    dec_ready_percent = 100;
    stat_ready_percent = 100;

    $display("cw_free rose at most %0d cycles after the engine left reset", worst_reset_to_free);
  endtask

  // Error patterns with S1 zero, built from sums of three powers of alpha that vanish. The closed form needs S1, so
  // these sectors must take the full path and still be corrected.
  localparam int FIELD_ORDER = 8191;
  localparam int FIELD_POLYNOMIAL = 'h201b;
  int field_exp [FIELD_ORDER];
  int field_log [FIELD_ORDER + 1];

  function automatic void build_field();
    int value = 1;
    for (int i = 0; i < FIELD_ORDER; i++) begin
      field_exp[i] = value;
      field_log[value] = i;
      value = value << 1;
      if (value >= FIELD_ORDER + 1)
        value = value ^ FIELD_POLYNOMIAL;
    end
  endfunction

  function automatic bit listed(input int bits[$], input int bit_index);
    foreach (bits[i])
      if (bits[i] == bit_index)
        return 1'b1;
    return 1'b0;
  endfunction

  // Adds three stream bits whose degrees (4251 - bit) add up to zero as powers of alpha, the first at first_degree
  function automatic void add_zero_sum(inout int bits[$], input int first_degree);
    int first_bit = CODE_BITS - 1 - first_degree;
    for (int second = first_degree + 1; second < CODE_BITS; second++) begin
      int third = field_log[field_exp[first_degree] ^ field_exp[second]];
      int second_bit = CODE_BITS - 1 - second;
      int third_bit = CODE_BITS - 1 - third;
      if (third < CODE_BITS && third != first_degree && !listed(bits, first_bit) && !listed(bits, second_bit)
          && !listed(bits, third_bit)) begin
        bits.push_back(first_bit);
        bits.push_back(second_bit);
        bits.push_back(third_bit);
        return;
      end
    end
    abandon($sformatf("no three degrees from %0d with a zero sum", first_degree));
  endfunction

  function automatic int zero_s1_record(input int base, input int first_degrees[$]);
    int bits[$];
    foreach (first_degrees[i])
      add_zero_sum(bits, first_degrees[i]);
    return derive(set_record(SET_CLEAN, base), bits, 4'h0);
  endfunction

  // Errors in the parity words and the last word, pad bits, roots beyond the shortened code, and S1 zero
  task automatic test_parity();
    int records[$];
    int model_cases = 0;
    int edge_bits[5] = '{LAST_WORD_BIT, CODE_BITS - 1, CODE_BITS - 2, DATA_BITS, DATA_BITS - 1};
    for (int i = 0; i < set_records[SET_SOLVER]; i++) begin
      int record = set_record(SET_SOLVER, i);
      if (pool_count[record] > data_differences(record)) begin
        records.push_back(record);
        model_cases++;
      end
    end
    for (int i = 0; i < set_records[SET_FULL]; i++) begin
      int record = set_record(SET_FULL, i);
      if (pool_count[record] > data_differences(record) && i % 2 == 0) begin
        records.push_back(record);
        model_cases++;
      end
    end
    for (int i = 0; i < set_records[SET_UNCORRECTABLE]; i++) begin
      int record = set_record(SET_UNCORRECTABLE, i);
      if (pool_path[record] == PATH_SOLVER || i % 3 == 0) begin
        records.push_back(record);
        model_cases++;
      end
    end

    // Edges of the last word and of the parity
    foreach (edge_bits[i])
      records.push_back(derive(clean_base(), {edge_bits[i]}, 4'h0));
    records.push_back(derive(clean_base(), {CODE_BITS - 2, CODE_BITS - 1}, 4'h0));
    records.push_back(derive(clean_base(), {LAST_WORD_BIT, CODE_BITS - 1}, 4'h0));
    records.push_back(derive(clean_base(), {0, CODE_BITS - 1}, 4'h0));
    records.push_back(derive(clean_base(), {DATA_BITS, CODE_BITS - 1}, 4'hf));
    for (int i = 0; i < 12; i++)
      records.push_back(derive_random(1 + i % 2, LAST_WORD_BIT, CODE_BITS - 1));
    for (int i = 0; i < 12; i++)
      records.push_back(derive_random(1 + i % 2, DATA_BITS, CODE_BITS - 1));
    for (int i = 0; i < 6; i++)
      records.push_back(derive(clean_base(), no_bits, 4'(1 + i)));
    for (int i = 0; i < 6; i++)
      records.push_back(derive_random(2 + 2 * i, DATA_BITS, CODE_BITS - 1));
    records.shuffle();
    send_list(records);
    wait_idle();
    $display("parity cases: %0d from the vector files, %0d derived", model_cases, records.size() - model_cases);

    build_field();
    send_list({zero_s1_record(0, {0}), zero_s1_record(1, {100}), zero_s1_record(2, {2000, 3000}),
               zero_s1_record(3, {500, 1500, 2500, 3500})});
    wait_idle();
    $display("S1 zero cases: 3, 3, 6 and 12 errors");
  endtask

  // A clean record not sent before in this run, so that a word read from the wrong slot or bank never matches
  function automatic int fresh_clean(inout int used[$]);
    int choices[$];
    int record;
    for (int i = 0; i < set_records[SET_CLEAN]; i++)
      if (!listed(used, set_record(SET_CLEAN, i)))
        choices.push_back(set_record(SET_CLEAN, i));
    if (choices.size() == 0)
      abandon("no clean record left that this run has not sent");
    record = choices[$urandom_range(choices.size() - 1)];
    used.push_back(record);
    return record;
  endfunction

  // Sends seven codewords back to back with dec_ready held low, and stat_ready too if asked, then checks that every
  // buffer slot was taken and that cw_free stays low. After a reset the first codeword goes at the fourth rising
  // edge after rst_n rises, without sampling cw_free.
  task automatic fill_buffer(input int records[$], input bit hold_stat, input bit after_reset = 1'b0);
    if (records.size() != 7)
      abandon($sformatf("a buffer fill needs 7 records, got %0d", records.size()));
    dec_hold_low = 1'b1;
    stat_hold_low = hold_stat;
    if (after_reset) begin
      cycles(3);
      if (!cw_free)
        fail("cw_free low at the fourth rising edge after rst_n rose");
      send(records.pop_front(), 0, -1, -1, 0, 1'b1);
      if (first_word_since_release != 4)
        fail($sformatf("first word after reset sampled at edge %0d after release, 4 intended",
                       first_word_since_release));
    end
    send_list(records);
    cycles(4);
    if (cw_slots_free != 0)
      fail($sformatf("cw_slots_free %0d with seven sectors held", cw_slots_free));
    for (int i = 0; i < 200; i++) begin
      if (cw_free) begin
        fail("cw_free high with all seven buffer slots held");
        break;
      end
      @(negedge clk);
    end
  endtask

  task automatic release_readies(input int dec_percent = 100, input int stat_percent = 100);
    dec_ready_percent = dec_percent;
    stat_ready_percent = stat_percent;
    dec_hold_low = 1'b0;
    stat_hold_low = 1'b0;
  endtask

  // Every buffer slot held by sectors that cannot leave, then drained
  task automatic bank1_fill();
    int used[$];
    int records[$];

    // Clean sectors only, and an eighth codeword that waits for the first slot to free
    for (int i = 0; i < 7; i++)
      records.push_back(fresh_clean(used));
    fill_buffer(records, 1'b1);
    fork
      send(fresh_clean(used), 0);
      begin
        cycles(10);
        release_readies();
      end
    join
    wait_idle();

    // Every path, the full-path sector in slot 4, drained with random readies
    records = {fresh_clean(used), fresh_clean(used), fresh_clean(used), fresh_clean(used), random_record(SET_FULL),
               random_record(SET_SOLVER), random_record(SET_MALFORMED)};
    fill_buffer(records, 1'b1);
    release_readies(50, 40);
    wait_idle();

    // Status records taken as they come, words held
    records.delete();
    for (int i = 0; i < 7; i++)
      records.push_back(fresh_clean(used));
    fill_buffer(records, 1'b0);
    release_readies(70, 100);
    wait_idle();
    release_readies();
  endtask

  // Decoded words of one sector that leave while another sector's words are leaving, seen at the pins. With the
  // buffer filled in order from empty, both sectors sit in bank 1, and the Chien-paced sector's words are read by
  // the Chien search while the other's are read by the bypass and solver stream.
  int overlap_first = -1;
  int overlap_second = -1;
  int overlap_words;
  bit overlap_started;
  bit overlap_done;

  always @(posedge clk) begin
    if (rst_n && dec_valid && dec_ready && overlap_first >= 0) begin
      if (int'(dec_slot) == overlap_first) begin
        overlap_started = 1'b1;
        if (dec_index == 7'd127)
          overlap_done = 1'b1;
      end else if (int'(dec_slot) == overlap_second && overlap_started && !overlap_done) begin
        overlap_words++;
      end
    end
  end

  function automatic int reorder_slot_of(input int record);
    for (int s = 0; s < SLOTS; s++)
      if (slot_in_use(s) && slot_record[s] == record)
        return s;
    abandon($sformatf("record %0d holds no reorder slot", record));
    return -1;
  endfunction

  task automatic watch_overlap(input int first_record, input int second_record);
    overlap_first = reorder_slot_of(first_record);
    overlap_second = reorder_slot_of(second_record);
    overlap_words = 0;
    overlap_started = 1'b0;
    overlap_done = 1'b0;
  endtask

  // Buffer fills around a full-path sector in slot 4 or 5, whose Chien search reads bank 1 while the bypass and
  // solver stream reads a solver sector from bank 1 as well
  task automatic bank1_streams();
    int used[$];
    for (int episode = 0; episode < 4; episode++) begin
      int records[$];
      int full_record = random_record(SET_FULL);
      int solver_record = random_record(SET_SOLVER);
      wait_idle();
      for (int i = 0; i < 4; i++)
        records.push_back(fresh_clean(used));
      if (episode % 2 == 0)
        records = {records, full_record, solver_record, fresh_clean(used)};
      else
        records = {records, fresh_clean(used), full_record, solver_record};
      fill_buffer(records, 1'b1);
      watch_overlap(full_record, solver_record);

      // The Chien search starts and stalls on its first word
      cycles(300);
      if (episode < 2)
        release_readies();
      else
        release_readies(75, 60);
      wait_idle();
      release_readies();
      $display("episode %0d: full-path sector in buffer slot %0d, %0d solver words left during its words", episode,
               4 + episode % 2, overlap_words);
      if (overlap_words == 0)
        fail($sformatf("episode %0d: no solver word left while the full-path sector's words were leaving", episode));
      overlap_first = -1;
    end
  endtask

  // Resets while bank 1 holds sectors, each followed by a codeword at the earliest edge the top may send it and by a
  // buffer fill with sectors the engine has not held before
  task automatic bank1_reset();
    int used[$];
    int records[$];
    int full_record;
    int solver_record;
    int waited = 0;

    // All seven slots held
    for (int i = 0; i < 7; i++)
      records.push_back(fresh_clean(used));
    fill_buffer(records, 1'b1);
    apply_reset(2);
    records.delete();
    for (int i = 0; i < 7; i++)
      records.push_back(fresh_clean(used));
    fill_buffer(records, 1'b1, 1'b1);
    release_readies();
    wait_idle();

    // Both streams on bank 1
    full_record = random_record(SET_FULL);
    solver_record = random_record(SET_SOLVER);
    records = {fresh_clean(used), fresh_clean(used), fresh_clean(used), fresh_clean(used), full_record,
               solver_record, fresh_clean(used)};
    fill_buffer(records, 1'b1);
    watch_overlap(full_record, solver_record);
    cycles(300);
    release_readies();
    while (overlap_words < 4) begin
      waited++;
      if (waited > 3000)
        abandon("no solver word left during the full-path sector's words before the reset");
      @(negedge clk);
    end
    overlap_first = -1;
    apply_reset(1);
    records.delete();
    for (int i = 0; i < 7; i++)
      records.push_back(fresh_clean(used));
    fill_buffer(records, 1'b1, 1'b1);
    release_readies();
    wait_idle();

    // Mixed traffic afterwards
    send_list({random_record(SET_FULL), random_record(SET_CLEAN), random_record(SET_SOLVER),
               random_record(SET_MALFORMED), random_record(SET_UNCORRECTABLE)});
    wait_idle();
  endtask

  // Bank 1 held, read by both streams and reset, each part with clean records of its own
  task automatic test_bank1();
    bank1_reset();
    bank1_fill();
    bank1_streams();
  endtask

  // Run
  initial begin
    string test;
    string set_name;
    int seed;
    initialize_monitor();
    initialize_driver();
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test))
      test = "vectors";
    if (!$value$plusargs("set=%s", set_name))
      set_name = "clean";
    for (int s = 0; s < SETS; s++)
      load_set(s);
    drive_idle();
    $display("engine_tb: test %s, clock %0.3f ns, %0d records loaded", test, period_ns, pool_records);

    // Reset, then the idle value of cw_slots_free
    rst_n = 1'b0;
    cycles(4);
    rst_n = 1'b1;
    cycles(1);
    for (int waited = 0; !cw_free; waited++) begin
      if (waited > 64)
        abandon("cw_free still low 64 cycles after reset");
      @(negedge clk);
    end
    cycles(2);
    idle_slots = int'(cw_slots_free);
    min_slots_free = idle_slots;
    if (idle_slots == 0)
      fail("cw_slots_free is 0 in an idle engine with cw_free high");
    if (idle_slots != 7)
      fail($sformatf("cw_slots_free is %0d in an idle engine, 7 expected", idle_slots));
    $display("idle engine: cw_slots_free %0d", idle_slots);

    case (test)
      "latency": test_latency();
      "vectors": test_vectors(set_name);
      "saturate": test_saturate();
      "mixed": test_mixed();
      "backpressure": test_backpressure();
      "reset": test_reset();
      "parity": test_parity();
      "bank1": test_bank1();
      default: abandon({"unknown test ", test});
    endcase

    wait_idle();
    $display("sectors %0d sent, %0d complete, %0d words and %0d records taken, %0d cycles", sequences, sectors_done,
             words_taken, records_taken, edges);
    $display("dec_ held %0d cycles, stat_ held %0d cycles, cw_slots_free down to %0d, cw_full_queued up to %0d",
             dec_held_cycles, stat_held_cycles, min_slots_free, max_full_queued);
    if (errors > 0) begin
      $display("BENCH FAIL with %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
