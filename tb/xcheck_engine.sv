// Four-state check of the engine's outputs from reset through a clean, a solver and a full-path sector, for Icarus Verilog
`timescale 1ns/1ps

module xcheck_engine;

  localparam int CODE_WORDS = 133;
  localparam int DATA_WORDS = 128;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 20;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic rst_n;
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

  always #4.3475 clk = ~clk;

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

  // Any X or Z bit makes the reduction unknown. Icarus Verilog 13 gives wrong answers for $isunknown of a
  // concatenation, so it is not used.
  function automatic bit has_unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic string named(input string name, input logic [63:0] value);
    string text;
    if (has_unknown(value))
      text = {" ", name};
    return text;
  endfunction

  int edge_count;
  int judged;
  int unknowns;
  bit judging;

  function automatic void unknown(input string what);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("XCHECK bchd_engine: edge %0d (%0t, rst_n %b): %s", edge_count, $time, rst_n, what);
  endfunction

  // Every output but the data bus at every edge, and the data bus with its valid. The engine's rst_n is synchronous,
  // so outputs count from the edge after the first one that samples it low.
  always @(posedge clk) begin
    string names;
    edge_count++;
    if (judging) begin
      judged++;
      names = "";
      names = {names, named("cw_free", cw_free)};
      names = {names, named("cw_slots_free", cw_slots_free)};
      names = {names, named("cw_full_queued", cw_full_queued)};
      names = {names, named("dec_valid", dec_valid)};
      names = {names, named("dec_slot", dec_slot)};
      names = {names, named("dec_index", dec_index)};
      names = {names, named("stat_valid", stat_valid)};
      names = {names, named("stat_slot", stat_slot)};
      names = {names, named("stat_uncorrectable", stat_uncorrectable)};
      names = {names, named("stat_error_count", stat_error_count)};
      names = {names, named("scan_out", scan_out)};
      if (dec_valid === 1'b1)
        names = {names, named("dec_data", dec_data)};
      if (names != "")
        unknown({"X or Z on", names});
    end
    if (rst_n === 1'b0)
      judging = 1'b1;
  end

  // Consumers raise a ready only while they see the valid
  always @(negedge clk) begin
    dec_ready <= (dec_valid === 1'b1);
    stat_ready <= (stat_valid === 1'b1);
  end

  int dec_words;
  int stat_records;

  always @(posedge clk) begin
    if (dec_valid === 1'b1 && dec_ready === 1'b1)
      dec_words++;
    if (stat_valid === 1'b1 && stat_ready === 1'b1)
      stat_records++;
  end

  // Sectors: the zero codeword with the given stream bits flipped, so the expected data is zero
  int expected_count;
  int wrong_results;

  always @(posedge clk) begin
    if (dec_valid === 1'b1 && dec_ready === 1'b1 && dec_data !== 32'd0)
      wrong_results++;
    if (stat_valid === 1'b1 && stat_ready === 1'b1
        && {stat_uncorrectable, stat_error_count} !== {1'b0, 4'(expected_count)})
      wrong_results++;
  end

  function automatic void stop(input string message);
    $display("XCHECK FAIL bchd_engine: %s", message);
    $fatal(1, "xcheck stopped");
  endfunction

  task automatic idle_inputs();
    cw_valid = 1'b0;
    cw_data = '0;
    cw_last = 1'b0;
    cw_malformed = 1'b0;
    cw_slot = '0;
  endtask

  // Icarus Verilog 13 fails on a queue argument and on a bit flip inside an array word, so the flipped stream bits
  // are kept in a queue of the module and each word is built from it
  int flips [$];

  function automatic logic [31:0] stream_word(input int word);
    logic [31:0] value = '0;
    foreach (flips[i])
      if (flips[i] / 32 == word)
        value = value ^ (32'h8000_0000 >> (flips[i] % 32));
    return value;
  endfunction

  task automatic sector(input int slot);
    int words_before = dec_words;
    int records_before = stat_records;
    int waited = 0;
    expected_count = flips.size();

    while (cw_free !== 1'b1) begin
      if (++waited > 200)
        stop("cw_free not high within 200 cycles");
      @(negedge clk);
    end
    for (int w = 0; w < CODE_WORDS; w++) begin
      cw_valid = 1'b1;
      cw_data = stream_word(w);
      cw_last = (w == CODE_WORDS - 1);
      cw_slot = 4'(slot);
      @(negedge clk);
    end
    idle_inputs();

    while (dec_words < words_before + DATA_WORDS || stat_records < records_before + 1) begin
      if (++waited > WATCHDOG_CYCLES)
        stop($sformatf("a sector with %0d flipped bits was not delivered (%0d words, %0d records)", flips.size(),
                       dec_words - words_before, stat_records - records_before));
      @(negedge clk);
    end
  endtask

  initial begin
    edge_count = 0;
    judged = 0;
    unknowns = 0;
    judging = 1'b0;
    dec_words = 0;
    stat_records = 0;
    wrong_results = 0;
    dec_ready = 1'b0;
    stat_ready = 1'b0;
    idle_inputs();
    rst_n = 1'b0;

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    flips = {};
    sector(3);
    flips = {17, 4250};
    sector(9);
    flips = {5, 700, 2049, 3333, 4100};
    sector(12);
    repeat (IDLE_CYCLES) @(negedge clk);

    if (unknowns > 0)
      stop($sformatf("%0d unknown samples over %0d edges", unknowns, judged));
    if (wrong_results > 0)
      stop($sformatf("%0d words or records differ from the expected zero sectors", wrong_results));
    $display("XCHECK PASS bchd_engine: %0d edges from reset, no X or Z on a control output", judged);
    $finish;
  end

endmodule
