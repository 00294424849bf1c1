// Two-entry skid buffer, ready taken from a register
module bchd_skid #(
  parameter WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             main_open;
  logic             load_main;
  logic             load_spare;
  logic             main_clk;
  logic             spare_clk;

  assign in_ready = !spare_valid;
  assign take = in_valid && !spare_valid;
  assign main_open = !out_valid || out_ready;
  assign load_main = main_open && (spare_valid || take);
  assign load_spare = take && !main_open;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (main_open) begin
      out_valid <= spare_valid || take;
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end

  // Data registers
  clock_gate u_main_gate (
    .clk        (clk),
    .enable     (load_main),
    .test_enable(test_mode),
    .gated_clk  (main_clk)
  );

  always_ff @(posedge main_clk)
    out_data <= spare_valid ? spare_data : in_data;

  clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (load_spare),
    .test_enable(test_mode),
    .gated_clk  (spare_clk)
  );

  always_ff @(posedge spare_clk)
    spare_data <= in_data;

endmodule
