// Inversionless Berlekamp-Massey in its simplified binary form, twelve iterations, one per odd syndrome, folded onto
// three multipliers. The locator and the correction polynomial pass through shift registers one coefficient a cycle.
// Two multipliers form each new locator coefficient, and the third multiplies it by its syndrome in the next cycle,
// so the next discrepancy is ready one cycle after the pass. A seeding pass and the twelve iterations take 14 cycles
// each, 184 cycles from the take to the finished locator, which then waits in its own register for the Chien search.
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
  localparam int LAST_STEP = CORRECTABLE + 1;
  localparam int LAST_PASS = ODD_SYNDROMES;
  localparam int TOP_SYNDROME = 2 * ODD_SYNDROMES - 1;

  logic              busy;
  logic              loading;
  logic              finished;
  logic              running;
  logic              shifting;
  logic              seeding;
  logic              last_step;
  logic [3:0]        pass;
  logic [3:0]        step;
  logic [2:0]        slot;
  logic [11:0][12:0] odd_syndromes;
  logic [12:0][12:0] lambda;
  logic [12:0][12:0] correction;
  logic [1:0][12:0]  moved;
  logic [12:0]       term;
  logic [12:0]       accumulator;
  logic [12:0]       delta;
  logic [12:0]       gamma;
  logic [4:0]        length;
  logic [12:0]       update;
  logic [12:0]       lambda_in;
  logic [12:0]       moved_in;
  logic [12:0]       correction_in;
  logic [12:0]       term_product;
  logic [12:0]       discrepancy;
  logic              lengthen;
  logic [5:0]        index;
  logic [5:0]        index_next;
  logic              present;
  logic [3:0]        odd_index;
  logic [2:0]        doublings;
  logic              present_next;
  logic [3:0]        odd_index_next;
  logic [2:0]        doublings_next;
  logic [12:0]       base;
  logic [12:0]       power_2;
  logic [12:0]       power_4;
  logic [12:0]       power_8;
  logic [12:0]       power_16;
  logic [12:0]       term_in;
  logic              push;
  logic              store_clk;
  logic              shift_clk;
  logic              datapath_clk;
  logic              locator_clk;

  assign take = offer & ~busy;
  assign push = finished & (~locator_valid | locator_take);

  // Pass 0 seeds the locator and the correction polynomial and forms the first discrepancy. Pass p > 0 is iteration
  // p - 1. Step s of a pass handles coefficient s, and the next discrepancy completes in step 13.
  assign running = busy & ~loading & ~finished;
  assign last_step = step == 4'(LAST_STEP);
  assign shifting = running & ~last_step;
  assign seeding = pass == 4'd0;

  // New locator coefficient
  assign update = multiply(gamma, lambda[0]) ^ multiply(delta, correction[0]);
  assign lambda_in = seeding ? {12'd0, step == 4'd0} : update;

  // The correction polynomial is held times x, so its coefficient 0 is always zero. It becomes x times the old
  // locator or moves on by x^2, so either source enters two coefficients later, through two delay stages.
  assign lengthen = (delta != '0) & (length < {1'b0, pass});
  assign moved_in = seeding ? '0 : (lengthen ? lambda[0] : correction[0]);
  assign correction_in = (step < 4'd2) ? {12'd0, seeding & (step == 4'd1)} : moved[1];

  // Next discrepancy, one coefficient behind the update
  assign term_product = multiply(lambda[CORRECTABLE], term);
  assign discrepancy = (step == 4'd1) ? term_product : accumulator ^ term_product;

  // Syndrome S(m) for coefficient s of the next locator, m = 2p + 1 - s, fetched one cycle ahead. It is the odd
  // syndrome S(m / 2^k) squared k times, and zero outside 1 to 23. The index is decoded a cycle early to keep the
  // decode out of the fetch path, and its bit 5 is set when m is negative.
  assign index_next = take ? 6'd1 : (last_step ? index + 6'd15 : index - 6'd1);
  assign present_next = ~index_next[5] & (index_next[4:0] != 5'd0) & (index_next[4:0] <= 5'(TOP_SYNDROME));

  always_comb begin
    logic [4:0] odd;
    odd = index_next[4:0];
    doublings_next = '0;
    for (int k = 0; k < 4; k++) begin
      if (!odd[0]) begin
        odd = odd >> 1;
        doublings_next = doublings_next + 3'd1;
      end
    end
    odd_index_next = odd[4:1];
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      index <= '0;
      present <= 1'b0;
      odd_index <= '0;
      doublings <= '0;
    end else if (take | running) begin
      index <= index_next;
      present <= present_next;
      odd_index <= odd_index_next;
      doublings <= doublings_next;
    end
  end

  assign base = odd_syndromes[odd_index];
  assign power_2 = apply(SQUARE, base);
  assign power_4 = apply(SQUARE, power_2);
  assign power_8 = apply(SQUARE, power_4);
  assign power_16 = apply(SQUARE, power_8);

  always_comb begin
    case (doublings)
      3'd0: term_in = base;
      3'd1: term_in = power_2;
      3'd2: term_in = power_4;
      3'd3: term_in = power_8;
      default: term_in = power_16;
    endcase
    if (!present) begin
      term_in = '0;
    end
  end

  // Syndrome copy, in the cycle after the take from a register select rather than from the take itself. The syndrome
  // stage still holds them, because the next codeword's first word reaches its accumulator several cycles later.
  clock_gate u_store_gate (
    .clk        (clk),
    .enable     (~reset_n | loading),
    .test_enable(test_enable),
    .gated_clk  (store_clk)
  );

  always_ff @(posedge store_clk or negedge reset_n) begin
    if (!reset_n) begin
      odd_syndromes <= '0;
      slot <= '0;
    end else begin
      odd_syndromes <= syndromes;
      slot <= offer_slot;
    end
  end

  // Coefficient shift registers, head at 0
  clock_gate u_shift_gate (
    .clk        (clk),
    .enable     (~reset_n | shifting),
    .test_enable(test_enable),
    .gated_clk  (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge reset_n) begin
    if (!reset_n) begin
      lambda <= '0;
      correction <= '0;
      moved <= '0;
      term <= '0;
    end else begin
      lambda <= {lambda_in, lambda[CORRECTABLE:1]};
      correction <= {correction_in, correction[CORRECTABLE:1]};
      moved <= {moved[0], moved_in};
      term <= term_in;
    end
  end

  // Discrepancy, scale and length
  clock_gate u_datapath_gate (
    .clk        (clk),
    .enable     (~reset_n | loading | running),
    .test_enable(test_enable),
    .gated_clk  (datapath_clk)
  );

  always_ff @(posedge datapath_clk or negedge reset_n) begin
    if (!reset_n) begin
      accumulator <= '0;
      delta <= '0;
      gamma <= '0;
      length <= '0;
    end else if (loading) begin
      gamma <= 13'd1;
      length <= '0;
    end else begin
      accumulator <= discrepancy;
      if (last_step) begin
        delta <= discrepancy;
        // Iteration r = p - 1 lengthens to 2r + 1 - L
        if (!seeding & lengthen) begin
          gamma <= delta;
          length <= {pass, 1'b0} - 5'd1 - length;
        end
      end
    end
  end

  // Sequence
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      loading <= 1'b0;
      finished <= 1'b0;
      pass <= '0;
      step <= '0;
    end else begin
      loading <= take;
      if (take) begin
        busy <= 1'b1;
        pass <= '0;
        step <= '0;
      end else if (running) begin
        if (last_step) begin
          step <= '0;
          pass <= pass + 4'd1;
          if (pass == 4'(LAST_PASS)) begin
            finished <= 1'b1;
          end
        end else begin
          step <= step + 4'd1;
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

  // The assertions judge from the first reset on: before it the registers hold whatever
  // the start left. This register has no reader in the logic, so synthesis drops it.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // The copy relies on the syndrome stage holding its result for the cycle after the take
  syndromes_held : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) ~loading | $stable(syndromes));

  // The fetch index follows the pass and step
  index_tracks : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
                                  ~running | (index == {1'b0, pass, 1'b1} - {2'b00, step}));

endmodule
