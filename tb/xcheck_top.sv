// Four-state check of the block's outputs from reset through register accesses and three sectors, for Icarus Verilog
`timescale 1ns/1ps

module xcheck_top;

  localparam int CODE_WORDS = 133;
  localparam int SECTOR_WORDS = 128;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 20;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam int REPORT_LIMIT = 10;
  localparam real HALF_PERIOD_NS = 4.3475;

  // The top's core registers are reset just after clk edge 5 after rst_n falls, and the axi_clk domain just after
  // axi_clk's second edge after axi_rst_n falls. Each domain's outputs are judged from the next edge of its clock,
  // which samples the first cycle inside the reset: clk edge 6, and axi_clk's third edge (clk edge 5).
  localparam int CORE_JUDGED_FROM = 6;
  localparam int AXI_JUDGED_FROM = 5;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n;
  logic axi_rst_n;
  logic in_valid;
  wire in_ready;
  logic [31:0] in_data;
  logic [11:0] in_tag;
  logic in_last;
  wire out_valid;
  logic out_ready;
  wire [31:0] out_data;
  wire [11:0] out_tag;
  wire out_first;
  wire out_last;
  wire out_uncorrectable;
  wire out_refresh;
  wire [3:0] out_error_count;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [7:0] s_axi_awaddr;
  logic s_axi_wvalid;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  wire s_axi_bvalid;
  logic s_axi_bready;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  wire s_axi_arready;
  logic [7:0] s_axi_araddr;
  wire s_axi_rvalid;
  logic s_axi_rready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire irq;
  wire [9:0] scan_out;

  bchd dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_tag(in_tag),
    .in_last(in_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_tag(out_tag),
    .out_first(out_first),
    .out_last(out_last),
    .out_uncorrectable(out_uncorrectable),
    .out_refresh(out_refresh),
    .out_error_count(out_error_count),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(3'b000),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(3'b000),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out)
  );

  // Clocks from one process, axi_clk rising on the odd clk edges
  int clk_edge = 0;

  initial
    forever begin
      #(HALF_PERIOD_NS);
      clk_edge++;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
    end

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

  int judged;
  int unknowns;

  function automatic void unknown(input string what);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("XCHECK bchd: clk edge %0d (%0t, rst_n %b, axi_rst_n %b): %s", clk_edge, $time, rst_n, axi_rst_n,
               what);
  endfunction

  // Every output but the data buses and the tag at every edge of its clock, and those with their valid
  bit in_taken;
  bit out_taken;
  int out_words;

  always @(posedge clk) begin
    string names;
    if (clk_edge >= CORE_JUDGED_FROM) begin
      judged++;
      names = "";
      names = {names, named("in_ready", in_ready)};
      names = {names, named("out_valid", out_valid)};
      names = {names, named("out_first", out_first)};
      names = {names, named("out_last", out_last)};
      names = {names, named("out_uncorrectable", out_uncorrectable)};
      names = {names, named("out_refresh", out_refresh)};
      names = {names, named("out_error_count", out_error_count)};
      names = {names, named("scan_out", scan_out)};
      if (out_valid === 1'b1) begin
        names = {names, named("out_tag", out_tag)};
        names = {names, named("out_data", out_data)};
      end
      if (names != "")
        unknown({"X or Z on", names});
    end
    in_taken = in_valid === 1'b1 && in_ready === 1'b1;
    out_taken = out_valid === 1'b1 && out_ready === 1'b1;
    if (out_taken)
      out_words++;
  end

  bit write_taken;
  bit read_taken;
  bit write_answered;
  bit read_answered;

  always @(posedge axi_clk) begin
    string names;
    if (clk_edge >= AXI_JUDGED_FROM) begin
      judged++;
      names = "";
      names = {names, named("s_axi_awready", s_axi_awready)};
      names = {names, named("s_axi_wready", s_axi_wready)};
      names = {names, named("s_axi_bvalid", s_axi_bvalid)};
      names = {names, named("s_axi_bresp", s_axi_bresp)};
      names = {names, named("s_axi_arready", s_axi_arready)};
      names = {names, named("s_axi_rvalid", s_axi_rvalid)};
      names = {names, named("s_axi_rresp", s_axi_rresp)};
      names = {names, named("irq", irq)};
      if (s_axi_rvalid === 1'b1)
        names = {names, named("s_axi_rdata", s_axi_rdata)};
      if (names != "")
        unknown({"X or Z on", names});
    end
    write_taken = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
    read_taken = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
    write_answered = s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1;
    read_answered = s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1;
  end

  function automatic void stop(input string message);
    $display("XCHECK FAIL bchd: %s", message);
    $fatal(1, "xcheck stopped");
  endfunction

  // AXI4-Lite master, driving after the falling edge of axi_clk
  task automatic axi_write(input logic [7:0] address, input logic [31:0] value);
    int waited = 0;
    @(negedge axi_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hf;
    do begin
      @(negedge axi_clk);
      if (++waited > 50)
        stop("a write was not accepted within 50 axi_clk cycles");
    end while (!write_taken);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    do begin
      @(negedge axi_clk);
      if (++waited > 50)
        stop("no write response within 50 axi_clk cycles");
    end while (!write_answered);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] value);
    int waited = 0;
    @(negedge axi_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do begin
      @(negedge axi_clk);
      if (++waited > 50)
        stop("a read was not accepted within 50 axi_clk cycles");
    end while (!read_taken);
    s_axi_arvalid = 1'b0;
    do begin
      @(negedge axi_clk);
      if (++waited > 50)
        stop("no read response within 50 axi_clk cycles");
      value = s_axi_rdata;
    end while (!read_answered);
  endtask

  // Sectors: the zero codeword with the given stream bits flipped, so the expected data is zero
  int expected_count;
  int wrong_results;

  always @(posedge clk)
    if (out_valid === 1'b1 && out_ready === 1'b1
        && {out_data, out_uncorrectable, out_error_count} !== {32'd0, 1'b0, 4'(expected_count)})
      wrong_results++;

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

  task automatic sector(input logic [11:0] tag);
    int word = 0;
    int waited = 0;
    int words_before = out_words;
    expected_count = flips.size();
    while (word < CODE_WORDS) begin
      in_valid = 1'b1;
      in_data = stream_word(word);
      in_tag = tag;
      in_last = (word == CODE_WORDS - 1);
      @(negedge clk);
      if (in_taken)
        word++;
      if (++waited > WATCHDOG_CYCLES)
        stop($sformatf("a frame with %0d flipped bits was not accepted", flips.size()));
    end
    in_valid = 1'b0;
    in_data = '0;
    in_last = 1'b0;
    while (out_words < words_before + SECTOR_WORDS) begin
      @(negedge clk);
      if (++waited > WATCHDOG_CYCLES)
        stop($sformatf("a sector with %0d flipped bits was not delivered (%0d words)", flips.size(),
                       out_words - words_before));
    end
  endtask

  initial begin
    logic [31:0] value;
    judged = 0;
    unknowns = 0;
    out_words = 0;
    wrong_results = 0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_tag = '0;
    in_last = 1'b0;
    out_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    axi_write(8'h08, 32'h7);
    axi_read(8'h00, value);
    if (value !== 32'h4243_4844)
      stop($sformatf("ID reads %h", value));

    flips = {};
    sector(12'h0a1);
    flips = {17, 4250};
    sector(12'h0a2);
    flips = {5, 700, 2049, 3333, 4100};
    sector(12'h0a3);
    axi_read(8'h0c, value);
    axi_write(8'h0c, 32'h7);
    repeat (IDLE_CYCLES) @(negedge clk);

    if (unknowns > 0)
      stop($sformatf("%0d unknown samples over %0d edges", unknowns, judged));
    if (wrong_results > 0)
      stop($sformatf("%0d words differ from the expected zero sectors", wrong_results));
    $display("XCHECK PASS bchd: %0d edges from reset, no X or Z on a control output", judged);
    $finish;
  end

endmodule
