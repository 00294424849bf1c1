// Inversionless Berlekamp-Massey in its simplified binary form: twelve iterations, one per odd syndrome, of two
// cycles each. The first cycle forms the discrepancy from the locator and a window of syndromes and moves the window
// on, and the second updates the locator and the correction polynomial, reusing the thirteen multipliers of the first
// cycle for gamma times the locator. The finished locator moves to a waiting register that the Chien search takes,
// so the next sector can start here while the Chien search is still busy.
module engine_bm
  import engine_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              test_enable,

  input  logic              offer,
  input  logic [11:0][12:0] syndromes,
  input  logic [2:0]        offer_slot,
  output logic              take,

  output logic              locator_valid,
  output logic [12:0][12:0] locator,
  output logic [4:0]        locator_length,
  output logic [2:0]        locator_slot,
  input  logic              locator_take,

  input  logic              chien_busy,
  output logic [1:0]        full_queued
);

  localparam matrix_t SQUARE = frobenius_matrix(1);

  logic              busy;
  logic              loading;
  logic              finished;
  logic              phase;
  logic [3:0]        iteration;
  logic [2:0]        slot;
  logic [12:0][12:0] lambda;
  logic [11:0][12:0] correction;
  logic [12:0]       gamma;
  logic [12:0]       delta;
  logic [4:0]        length;
  logic [12:0][12:0] window;
  logic [12:0][12:0] factor;
  logic [10:0][12:0] queue;
  logic [12:0][12:0] product;
  logic [12:0][12:0] shifted_product;
  logic [12:0]       discrepancy;
  logic              lengthen;
  logic              push;
  logic              datapath_clk;
  logic              locator_clk;

  assign take = offer & ~busy;
  assign push = finished & (~locator_valid | locator_take);

  // Multipliers. Every operand is a register, so the factors hold the window in the first cycle and gamma in the
  // second.
  for (genvar i = 0; i <= CORRECTABLE; i++) begin : g_locator_product
    assign product[i] = multiply(lambda[i], factor[i]);
  end

  assign shifted_product[0] = '0;

  for (genvar i = 1; i <= CORRECTABLE; i++) begin : g_correction_product
    assign shifted_product[i] = multiply(delta, correction[i-1]);
  end

  for (genvar q = 0; q < FIELD_BITS; q++) begin : g_discrepancy
    logic [CORRECTABLE:0] column;

    for (genvar i = 0; i <= CORRECTABLE; i++) begin : g_term
      assign column[i] = product[i][q];
    end

    assign discrepancy[q] = ^column;
  end

  assign lengthen = (delta != '0) & ({1'b0, length} <= {2'b00, iteration});

  // Iterations
  clock_gate u_datapath_gate (
    .clk        (clk),
    .enable     (~reset_n | (busy & ~finished)),
    .test_enable(test_enable),
    .gated_clk  (datapath_clk)
  );

  always_ff @(posedge datapath_clk or negedge reset_n) begin
    if (!reset_n) begin
      lambda <= '0;
      correction <= '0;
      gamma <= '0;
      delta <= '0;
      length <= '0;
      window <= '0;
      factor <= '0;
      queue <= '0;
      slot <= '0;
    end else if (loading) begin
      lambda <= {{12{13'd0}}, 13'd1};
      correction <= {{11{13'd0}}, 13'd1};
      gamma <= 13'd1;
      delta <= '0;
      length <= '0;
      window <= {{12{13'd0}}, syndromes[0]};
      factor <= {{12{13'd0}}, syndromes[0]};
      queue <= syndromes[11:1];
      slot <= offer_slot;
    end else if (!phase) begin
      delta <= discrepancy;
      factor <= {13{gamma}};

      // S(2r+3) and S(2r+2) = S(r+1)^2 enter the window, and S(r+1) sits at window position r
      window <= {window[10:0], apply(SQUARE, window[iteration]), queue[0]};
      queue <= {13'd0, queue[10:1]};
    end else begin
      for (int i = 0; i <= CORRECTABLE; i++) begin
        lambda[i] <= product[i] ^ shifted_product[i];
      end

      // The correction polynomial becomes x times the old locator or moves on by x^2
      if (lengthen) begin
        correction <= {lambda[10:0], 13'd0};
        length <= {iteration, 1'b1} - length;
        gamma <= delta;
      end else begin
        correction <= {correction[9:0], 26'd0};
      end

      factor <= window;
    end
  end

  // The syndromes are copied in the cycle after the take, from a register select rather than from the take itself.
  // They are still there, because the next codeword's first word reaches the accumulator several cycles later.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      loading <= 1'b0;
      finished <= 1'b0;
      phase <= 1'b0;
      iteration <= '0;
    end else begin
      loading <= take;
      if (take) begin
        busy <= 1'b1;
        phase <= 1'b0;
        iteration <= '0;
      end else if (busy & ~finished & ~loading) begin
        phase <= ~phase;
        if (phase) begin
          iteration <= iteration + 4'd1;
          if (iteration == 4'(CORRECTABLE - 1)) begin
            finished <= 1'b1;
          end
        end
      end else if (push) begin
        busy <= 1'b0;
        finished <= 1'b0;
      end
    end
  end

  // Locator waiting for the Chien search
  clock_gate u_locator_gate (
    .clk        (clk),
    .enable     (~reset_n | push),
    .test_enable(test_enable),
    .gated_clk  (locator_clk)
  );

  always_ff @(posedge locator_clk or negedge reset_n) begin
    if (!reset_n) begin
      locator <= '0;
      locator_length <= '0;
      locator_slot <= '0;
    end else begin
      locator <= lambda;
      locator_length <= length;
      locator_slot <= slot;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      locator_valid <= 1'b0;
    end else if (push) begin
      locator_valid <= 1'b1;
    end else if (locator_take) begin
      locator_valid <= 1'b0;
    end
  end

  // Full-path sectors beyond the syndrome stage, for the distributor
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      full_queued <= '0;
    end else begin
      full_queued <= {1'b0, busy} + {1'b0, locator_valid} + {1'b0, chien_busy};
    end
  end

endmodule
