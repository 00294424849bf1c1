// Reset synchronizers of both domains and the pipelined core reset.
// Each raw reset enters only the D input of its synchronizer. The core reset then passes three
// more stages before it reaches a core register, because the AXI4-Lite ready registers see the
// synchronizer output and must close a core cycle ahead of the reset in either phase of axi_clk,
// and two more to the engines. In test mode the resets are held inactive.
module bchd_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       axi_clk,
  input  logic       axi_rst_n,
  input  logic       test_mode,
  output logic       core_reset_n,
  output logic       engine_reset_n,
  output logic       core_release,
  output logic       core_open,
  output logic       axi_reset_n
);

  logic       core_sync;
  logic [2:0] core_delay;
  logic       axi_sync;
  logic       engine_stage;

  // Synchronizers
  synchronizer #(
    .STAGES(2)
  ) u_core_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (core_sync)
  );

  synchronizer #(
    .STAGES(2)
  ) u_axi_sync (
    .clk  (axi_clk),
    .rst_n(1'b1),
    .d    (axi_rst_n),
    .q    (axi_sync)
  );

  assign axi_reset_n = axi_sync || test_mode;

  // Core reset delay, following the synchronizer both ways
  always_ff @(posedge clk)
    core_delay <= {core_delay[1:0], core_sync};

  assign core_reset_n = core_delay[2] || test_mode;

  // Engine reset pipeline
  always_ff @(posedge clk or negedge core_reset_n)
    if (!core_reset_n) begin
      engine_stage <= 1'b0;
      engine_reset_n <= 1'b0;
    end else begin
      engine_stage <= 1'b1;
      engine_reset_n <= engine_stage;
    end

  // One cycle ahead of the engines' release
  assign core_release = engine_stage;

  // Low from the synchronizer's fall until the engines release. The delay stages fill the gap
  // that a short reset would otherwise leave between the synchronizer's rise and the fall of
  // engine_stage, and engine_stage reopens the AXI4-Lite side at the edge at which the engines
  // leave reset.
  assign core_open = core_sync && core_delay[0] && core_delay[1] && engine_stage;

endmodule
