// Reset synchronizers of both domains and the pipelined core reset.
// Each raw reset enters only the D input of its synchronizer, which follows the pin in both
// directions, and the synchronizer output drives the asynchronous resets of its domain. The core
// reset then runs through two more stages, shared by the four engines, and the core counts as in
// reset until the last one has released. In test mode both synchronizer outputs are held inactive.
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
  logic       axi_sync;
  logic       engine_stage;
  logic       core_settled;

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

  assign core_reset_n = core_sync || test_mode;
  assign axi_reset_n = axi_sync || test_mode;

  // Engine reset pipeline
  always_ff @(posedge clk or negedge core_reset_n)
    if (!core_reset_n) begin
      engine_stage <= 1'b0;
      engine_reset_n <= 1'b0;
    end else begin
      engine_stage <= 1'b1;
      engine_reset_n <= engine_stage;
    end

  // One cycle ahead of the engines' release, for registered ready outputs
  assign core_release = engine_stage;

  // An AXI4-Lite cycle spans two core cycles, and its ready outputs must be low if the core was in
  // reset during either of them. core_settled covers the older core cycle and the synchronizer
  // output the newer one, so this path starts at a core edge in the middle of the AXI4-Lite cycle
  // and is taken before the reset tree. core_settled has no reset for the same reason.
  always_ff @(posedge clk)
    core_settled <= engine_reset_n;

  assign core_open = core_sync && core_settled;

endmodule
