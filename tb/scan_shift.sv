// Scan shift through every chain of a gate-level netlist, for Icarus Verilog
`timescale 1ns/10ps

module scan_shift;

`ifdef SCAN_TOP
  localparam int CHAINS = 10;
  localparam string LEVEL = "bchd";
`else
  localparam int CHAINS = 2;
  localparam string LEVEL = "bchd_engine";
`endif
  localparam int MAX_CYCLES = 8192;
  localparam int MARKER_BITS = 32;
  localparam int REPORT_LIMIT = 4;
  localparam real PERIOD_NS = 40.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs are left open, so an X on them must not reach a chain
`ifdef SCAN_TOP
  logic axi_rst_n = 1'b0;

  // Both clocks come from the tester at the shift rate
  bchd dut (
    .clk(clk),
    .axi_clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  bchd_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  logic [MAX_CYCLES-1:0] history [CHAINS];
  logic [31:0] state [CHAINS];
  logic [MARKER_BITS-1:0] marker [CHAINS];
  logic [MARKER_BITS-1:0] window [CHAINS];
  int measured [CHAINS];
  int traced [CHAINS];
  int loaded [CHAINS];
  int inverted [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  logic [CHAINS-1:0] checked;
  int cycles;
  int chains;
  int margin;
  int failures = 0;

  // xorshift32, one output bit a cycle
  function automatic logic next_bit(int chain);
    logic [31:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  task automatic check(int chain, int cycle, logic sample);
    logic expected;
    window[chain] = {window[chain][MARKER_BITS-2:0], sample};
    if (measured[chain] < 0 && cycle >= MARKER_BITS - 1
        && window[chain] === (marker[chain] ^ {MARKER_BITS{inverted[chain][0]}})) begin
      measured[chain] = cycle - (MARKER_BITS - 1);
      loaded[chain] = measured[chain];
    end
    if (cycle < loaded[chain])
      return;
    if (sample !== 1'b0 && sample !== 1'b1) begin
      unknowns[chain]++;
      if (unknowns[chain] <= REPORT_LIMIT)
        $display("ERROR: %s chain %0d: scan_out is %b in cycle %0d, after the chain was loaded",
                 LEVEL, chain, sample, cycle);
      return;
    end
    if (measured[chain] < 0)
      return;
    expected = history[chain][cycle - measured[chain]] ^ inverted[chain][0];
    if (sample !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= REPORT_LIMIT)
        $display("ERROR: %s chain %0d: scan_out is %b in cycle %0d, bit %0d of the pattern was %b",
                 LEVEL, chain, sample, cycle, cycle - measured[chain], expected);
    end
  endtask

  initial begin
    // Run set-up from the netlist trace
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $fatal(1, "%s: expected +chains=%0d from the netlist trace", LEVEL, CHAINS);
    if (!$value$plusargs("check=%h", checked) || checked == '0)
      $fatal(1, "%s: +check must name the chains of this run", LEVEL);
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= MARKER_BITS || cycles > MAX_CYCLES)
      $fatal(1, "%s: +cycles must be given, above %0d and at most %0d", LEVEL, MARKER_BITS, MAX_CYCLES);
    if (!$value$plusargs("margin=%d", margin) || margin < MARKER_BITS || margin >= cycles)
      $fatal(1, "%s: +margin must be given, at least %0d and below +cycles", LEVEL, MARKER_BITS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      traced[chain] = $value$plusargs(name, value) ? value : -1;
      name = $sformatf("invert%0d=%%d", chain);
      inverted[chain] = $value$plusargs(name, value) ? value : 0;
      state[chain] = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
      measured[chain] = -1;
      loaded[chain] = traced[chain] >= 0 ? traced[chain] : cycles - margin;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      window[chain] = 'x;
    end

    // The first bits of each chain's pattern are its marker
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (checked[chain])
          check(chain, cycle, scan_out[chain]);
        history[chain][cycle] = next_bit(chain);
        if (cycle < MARKER_BITS)
          marker[chain] = {marker[chain][MARKER_BITS-2:0], history[chain][cycle]};
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = history[chain][cycle];
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
    end

    // Verdict by chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic good;
      if (!checked[chain])
        continue;
      good = 1'b1;
      if (measured[chain] < 0) begin
        $display("ERROR: %s chain %0d: its marker never reached scan_out in %0d cycles", LEVEL, chain, cycles);
        good = 1'b0;
      end else begin
        $display("%s chain %0d: length %0d measured, %0d in the netlist, %0d bits compared",
                 LEVEL, chain, measured[chain], traced[chain], cycles - measured[chain]);
        if (traced[chain] < 0) begin
          $display("ERROR: %s chain %0d: the netlist trace gave no length to compare with", LEVEL, chain);
          good = 1'b0;
        end else if (measured[chain] != traced[chain]) begin
          $display("ERROR: %s chain %0d: measured length %0d differs from the %0d flops in the netlist",
                   LEVEL, chain, measured[chain], traced[chain]);
          good = 1'b0;
        end
      end
      if (mismatches[chain] + unknowns[chain] > 0) begin
        $display("ERROR: %s chain %0d: %0d wrong and %0d unknown bits at scan_out after loading",
                 LEVEL, chain, mismatches[chain], unknowns[chain]);
        good = 1'b0;
      end
      if (!good)
        failures++;
    end

    if (failures > 0)
      $fatal(1, "%s scan shift: FAIL, %0d of %0d chains", LEVEL, failures, $countones(checked));
    $display("%s scan shift: PASS, %0d chains, %0d cycles", LEVEL, $countones(checked), cycles);
    $finish;
  end

endmodule
