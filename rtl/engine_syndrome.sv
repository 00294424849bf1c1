// Syndrome stage of the engine. Every 32-bit word is folded into the odd syndromes S1, S3 ... S23 by a Horner step,
// with the word's partial sums in the first pipeline stage and the accumulator update in the second, and the result
// is tested for zero in the cycle after the last word. It is held until the bypass, the solver or BM takes it, and
// the stage counts as busy from the first word until then.
//
// We compute the syndromes of the received word divided by x^4251, so S_j here is alpha^(-4251 j) r(alpha^j). The
// zero test, the solver's decision and the locator length do not change, and the locator then starts the Chien
// search and the solver's root search at position 4251 with no further scaling.
module engine_syndrome
  import engine_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_enable,

  input  logic                   word_valid,
  input  logic [31:0]            word_data,
  input  logic                   word_first,
  input  logic                   word_last,
  input  logic                   word_malformed,
  input  logic [2:0]             word_slot,

  input  logic                   take,
  output logic                   busy,

  output logic                   result_valid,
  output logic                   result_zero,
  output logic                   result_malformed,
  output logic [2:0]             result_slot,
  output logic [11:0][12:0]      syndromes
);

  // Word w, bit b is the coefficient of x^(4220 - 32w + b). After the last word the Horner sum gives bit b of word
  // w the weight alpha^(j (b - 4255 + 32 (132 - w))), which is alpha^(j (4220 - 32w + b - 4251)).
  localparam int BIT_OFFSET = -4255;

  typedef logic [32*13-1:0] word_matrix_t;

  function automatic word_matrix_t word_columns(int j);
    word_matrix_t matrix;
    for (int b = 0; b < 32; b++) begin
      matrix[13*b +: 13] = alpha_power(j * (b + BIT_OFFSET));
    end
    return matrix;
  endfunction

  function automatic element_t fold_word(word_matrix_t matrix, logic [31:0] data);
    element_t sum;
    sum = '0;
    for (int b = 0; b < 32; b++) begin
      sum = sum ^ (matrix[13*b +: 13] & {13{data[b]}});
    end
    return sum;
  endfunction

  logic        owned;
  logic        stage1_valid;
  logic        stage1_first;
  logic        stage1_last;
  logic        stage1_malformed;
  logic [2:0]  stage1_slot;
  logic        stage2_done;
  logic        stage2_malformed;
  logic [2:0]  stage2_slot;
  logic [31:0] data_masked;
  logic [11:0][12:0] partial;
  logic [11:0][12:0] partial_next;
  logic [11:0][12:0] accumulator;
  logic [11:0][12:0] accumulator_next;
  logic        partial_clk;
  logic        accumulator_clk;

  assign busy = owned | word_valid;
  assign syndromes = accumulator;

  // Pad bits of word 132
  assign data_masked = word_last ? {word_data[31:4], 4'b0000} : word_data;

  // Partial sums and Horner step
  for (genvar n = 0; n < ODD_SYNDROMES; n++) begin : g_syndrome
    localparam word_matrix_t WORD_COLUMNS = word_columns(2 * n + 1);
    localparam matrix_t WORD_SHIFT = scale_matrix(32 * (2 * n + 1));

    assign partial_next[n] = fold_word(WORD_COLUMNS, data_masked);
    assign accumulator_next[n] = stage1_first ? partial[n] : apply(WORD_SHIFT, accumulator[n]) ^ partial[n];
  end

  // Stage 1
  clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (~reset_n | word_valid),
    .test_enable(test_enable),
    .gated_clk  (partial_clk)
  );

  always_ff @(posedge partial_clk or negedge reset_n) begin
    if (!reset_n) begin
      partial <= '0;
    end else begin
      partial <= partial_next;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last <= 1'b0;
      stage1_malformed <= 1'b0;
      stage1_slot <= '0;
    end else begin
      stage1_valid <= word_valid;
      if (word_valid) begin
        stage1_first <= word_first;
        stage1_last <= word_last;
        stage1_malformed <= word_malformed;
        stage1_slot <= word_slot;
      end
    end
  end

  // Stage 2
  clock_gate u_accumulator_gate (
    .clk        (clk),
    .enable     (~reset_n | stage1_valid),
    .test_enable(test_enable),
    .gated_clk  (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge reset_n) begin
    if (!reset_n) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator_next;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage2_done <= 1'b0;
      stage2_malformed <= 1'b0;
      stage2_slot <= '0;
    end else begin
      stage2_done <= stage1_valid & stage1_last;
      if (stage1_valid & stage1_last) begin
        stage2_malformed <= stage1_malformed;
        stage2_slot <= stage1_slot;
      end
    end
  end

  // Zero test and result
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      result_zero <= 1'b0;
      result_malformed <= 1'b0;
      result_slot <= '0;
    end else begin
      if (stage2_done) begin
        result_valid <= 1'b1;
        result_zero <= ~|accumulator;
        result_malformed <= stage2_malformed;
        result_slot <= stage2_slot;
      end else if (take) begin
        result_valid <= 1'b0;
      end
    end
  end

  // Ownership from the first word until the result is taken
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      owned <= 1'b0;
    end else begin
      if (word_valid) begin
        owned <= 1'b1;
      end else if (take) begin
        owned <= 1'b0;
      end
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

  // A word entering the accumulator while a result waits would overwrite that result
  result_kept : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) ~(stage1_valid & result_valid));

endmodule
