// Closed-form solver for one or two errors. While a nonzero syndrome result waits, the classifier checks the
// locator Lambda = 1 + S1 x + (S3 + S1^3)/S1 x^2 against all syndromes with Newton's identities, one odd syndrome
// every three cycles, and a failed check hands the result to BM. For two errors it then solves the quadratic through
// one inversion and the half trace, so the readout only compares two running error locators with the 32 positions of
// each word as it passes, and with the 156 parity positions in five more cycles. A root count other than the degree
// makes the sector uncorrectable.
//
// The identities are used in the form S1^2 Sj = S1^4 S(j-2) + (S3 + S1^3)^2 S(j-4) for odd j from 5 to 23. They
// follow from the power sums of the two roots, so they need no division and no even syndrome, and the even
// identities hold once the odd ones do.
module engine_solver
  import engine_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              test_enable,

  input  logic              result_valid,
  input  logic              result_zero,
  input  logic              result_malformed,
  input  logic [2:0]        result_slot,
  input  logic [11:0][12:0] syndromes,
  input  logic              result_taken,
  output logic              full_path,
  output logic              take,

  output logic              ready,
  output logic [2:0]        ready_slot,
  input  logic              start,
  input  logic              advance,
  output logic [31:0]       mask,

  output logic              stat_valid,
  output logic              stat_uncorrectable,
  output logic [3:0]        stat_count,
  output logic [2:0]        stat_slot,
  input  logic              stat_taken
);

  localparam matrix_t SQUARE = frobenius_matrix(1);
  localparam matrix_t FOURTH_POWER = frobenius_matrix(2);
  localparam matrix_t EIGHTH_POWER = frobenius_matrix(3);
  localparam matrix_t POWER_64 = frobenius_matrix(6);
  localparam matrix_t HALF_TRACE = half_trace_matrix();
  localparam matrix_t WORD_SHIFT = scale_matrix(32);
  localparam int CHECKS = 10;
  localparam int CHAIN_STEPS = 6;
  localparam int PARITY_CYCLES = 5;

  // Classifier
  typedef enum logic [2:0] {
    CLASSIFY_IDLE,
    CLASSIFY_CUBE,
    CLASSIFY_SIGMA,
    CLASSIFY_CHECK,
    CLASSIFY_CHAIN,
    CLASSIFY_FULL,
    CLASSIFY_SOLVED
  } classify_state_t;

  classify_state_t classify_state;
  logic [12:0] s1;
  logic [12:0] s3;
  logic [12:0] s1_squared;
  logic [12:0] s1_fourth;
  logic [12:0] cube;
  logic [12:0] sigma;
  logic [12:0] sigma_squared;
  logic [12:0] operand_a;
  logic [12:0] operand_b;
  logic [12:0] odd_current;
  logic [12:0] odd_previous;
  logic [12:0] odd_oldest;
  logic [12:0] partial_sum;
  logic [12:0] identity;
  logic [1:0]  term;
  logic [12:0] chain;
  logic [12:0] root;
  logic [3:0]  check_count;
  logic [3:0]  chain_count;
  logic        two_errors;
  logic        roots_exist;
  logic [12:0] product;
  logic [12:0] half;
  logic        classify_clk;

  assign s1 = syndromes[0];
  assign s3 = syndromes[1];
  assign half = apply(HALF_TRACE, chain);

  // One multiplier forms S1^3, the three terms of each identity and the steps of the inversion
  assign product = multiply(operand_a, operand_b);
  assign identity = partial_sum ^ product;

  assign full_path = classify_state == CLASSIFY_FULL;

  clock_gate u_classify_gate (
    .clk        (clk),
    .enable     (~reset_n | (classify_state != CLASSIFY_IDLE) | result_valid),
    .test_enable(test_enable),
    .gated_clk  (classify_clk)
  );

  always_ff @(posedge classify_clk or negedge reset_n) begin
    if (!reset_n) begin
      classify_state <= CLASSIFY_IDLE;
      s1_squared <= '0;
      s1_fourth <= '0;
      cube <= '0;
      sigma <= '0;
      sigma_squared <= '0;
      operand_a <= '0;
      operand_b <= '0;
      odd_current <= '0;
      odd_previous <= '0;
      odd_oldest <= '0;
      partial_sum <= '0;
      term <= '0;
      chain <= '0;
      root <= '0;
      check_count <= '0;
      chain_count <= '0;
      two_errors <= 1'b0;
      roots_exist <= 1'b0;
    end else begin
      case (classify_state)
        CLASSIFY_IDLE: begin
          s1_squared <= apply(SQUARE, s1);
          s1_fourth <= apply(FOURTH_POWER, s1);
          operand_a <= apply(SQUARE, s1);
          operand_b <= s1;
          if (result_valid & ~result_zero & ~result_malformed & (s1 == '0)) begin
            classify_state <= CLASSIFY_FULL;
          end else if (result_valid & ~result_zero & ~result_malformed) begin
            classify_state <= CLASSIFY_CUBE;
          end
        end

        CLASSIFY_CUBE: begin
          cube <= product;
          sigma <= s3 ^ product;
          operand_b <= syndromes[2];
          odd_current <= syndromes[2];
          odd_previous <= s3;
          odd_oldest <= s1;
          classify_state <= CLASSIFY_SIGMA;
        end

        CLASSIFY_SIGMA: begin
          sigma_squared <= apply(SQUARE, sigma);
          check_count <= '0;
          term <= '0;
          classify_state <= CLASSIFY_CHECK;
        end

        // Odd j from 5 to 23, with S(j), S(j-2) and S(j-4) in odd_current, odd_previous and odd_oldest, one term of
        // the identity a cycle
        CLASSIFY_CHECK: begin
          case (term)
            2'd0: begin
              partial_sum <= product;
              operand_a <= s1_fourth;
              operand_b <= odd_previous;
              term <= 2'd1;
            end
            2'd1: begin
              partial_sum <= identity;
              operand_a <= sigma_squared;
              operand_b <= odd_oldest;
              term <= 2'd2;
            end
            default: begin
              term <= 2'd0;
              operand_a <= s1_squared;
              operand_b <= syndromes[(check_count + 4'd3) % 12];
              odd_current <= syndromes[(check_count + 4'd3) % 12];
              odd_previous <= odd_current;
              odd_oldest <= odd_previous;
              check_count <= check_count + 4'd1;
              if (identity != '0) begin
                classify_state <= CLASSIFY_FULL;
              end else if (check_count == 4'(CHECKS - 1)) begin
                two_errors <= sigma != '0;
                operand_a <= apply(SQUARE, cube);
                operand_b <= cube;
                chain_count <= '0;
                if (sigma == '0) begin
                  root <= s1;
                  roots_exist <= 1'b1;
                  classify_state <= CLASSIFY_SOLVED;
                end else begin
                  classify_state <= CLASSIFY_CHAIN;
                end
              end
            end
          endcase
        end

        // Inversion of a = S1^3 by a^(2^12 - 1) = a^4095 (a^3, a^7, a^63, a^4095), then c = sigma a^-1 and X = S1 z
        // with z the half trace of c. Even counts multiply, odd counts load the operands of the next product.
        CLASSIFY_CHAIN: begin
          chain_count <= chain_count + 4'd1;
          if (!chain_count[0]) begin
            chain <= product;
          end
          case (chain_count)
            4'd1: begin
              operand_a <= apply(SQUARE, chain);
              operand_b <= cube;
            end
            4'd3: begin
              operand_a <= apply(EIGHTH_POWER, chain);
              operand_b <= chain;
            end
            4'd5: begin
              operand_a <= apply(POWER_64, chain);
              operand_b <= chain;
            end
            4'd7: begin
              operand_a <= sigma;
              operand_b <= apply(SQUARE, chain);
            end
            4'd9: begin
              // z^2 + z = c has roots only when the half trace solves it
              operand_a <= s1;
              operand_b <= half;
              roots_exist <= (apply(SQUARE, half) ^ half) == chain;
            end
            4'(2 * CHAIN_STEPS - 2): begin
              root <= product;
              classify_state <= CLASSIFY_SOLVED;
            end
            default: begin
            end
          endcase
        end

        default: begin
          if (result_taken) begin
            classify_state <= CLASSIFY_IDLE;
          end
        end
      endcase
    end
  end

  // Readout
  typedef enum logic [2:0] {
    READOUT_IDLE,
    READOUT_READY,
    READOUT_DATA,
    READOUT_PARITY,
    READOUT_STAT
  } readout_state_t;

  readout_state_t readout_state;
  logic [12:0] locator_first;
  logic [12:0] locator_second;
  logic        degree_two;
  logic        first_enabled;
  logic        second_enabled;
  logic        first_found;
  logic        second_found;
  logic [6:0]  word_count;
  logic [2:0]  parity_count;
  logic [31:0] match_first;
  logic [31:0] match_second;
  logic [31:0] position_valid;
  logic        last_parity;
  logic        step;
  logic        readout_clk;

  assign take = (classify_state == CLASSIFY_SOLVED) & (readout_state == READOUT_IDLE);
  assign ready = readout_state == READOUT_READY;

  // Bit b of word w is position 4220 - 32w + b. A running locator holds X alpha^-(4251 - 32w), which equals
  // alpha^(b - 31) exactly when X is the error at bit b.
  for (genvar b = 0; b < 32; b++) begin : g_position
    localparam element_t MARK = alpha_power(b - 31);

    assign match_first[b] = first_enabled & (locator_first == MARK);
    assign match_second[b] = second_enabled & (locator_second == MARK);
  end

  // Bits 3:0 of word 132 lie past position 0
  assign last_parity = (readout_state == READOUT_PARITY) & (parity_count == 3'(PARITY_CYCLES - 1));
  assign position_valid = last_parity ? 32'hFFFF_FFF0 : 32'hFFFF_FFFF;
  assign mask = match_first | match_second;
  assign step = (readout_state == READOUT_DATA & advance) | (readout_state == READOUT_PARITY);

  clock_gate u_readout_gate (
    .clk        (clk),
    .enable     (~reset_n | take | step),
    .test_enable(test_enable),
    .gated_clk  (readout_clk)
  );

  always_ff @(posedge readout_clk or negedge reset_n) begin
    if (!reset_n) begin
      locator_first <= '0;
      locator_second <= '0;
      degree_two <= 1'b0;
      first_enabled <= 1'b0;
      second_enabled <= 1'b0;
      first_found <= 1'b0;
      second_found <= 1'b0;
      ready_slot <= '0;
    end else if (take) begin
      locator_first <= root;
      locator_second <= root ^ s1;
      degree_two <= two_errors;
      first_enabled <= roots_exist;
      second_enabled <= roots_exist & two_errors;
      first_found <= 1'b0;
      second_found <= 1'b0;
      ready_slot <= result_slot;
    end else begin
      locator_first <= apply(WORD_SHIFT, locator_first);
      locator_second <= apply(WORD_SHIFT, locator_second);
      first_found <= first_found | (|(match_first & position_valid));
      second_found <= second_found | (|(match_second & position_valid));
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      readout_state <= READOUT_IDLE;
      word_count <= '0;
      parity_count <= '0;
    end else begin
      case (readout_state)
        READOUT_IDLE: begin
          if (take) begin
            readout_state <= READOUT_READY;
          end
        end

        READOUT_READY: begin
          if (start) begin
            word_count <= '0;
            readout_state <= READOUT_DATA;
          end
        end

        READOUT_DATA: begin
          if (advance) begin
            word_count <= word_count + 7'd1;
            if (word_count == 7'(DATA_WORDS - 1)) begin
              parity_count <= '0;
              readout_state <= READOUT_PARITY;
            end
          end
        end

        READOUT_PARITY: begin
          parity_count <= parity_count + 3'd1;
          if (parity_count == 3'(PARITY_CYCLES - 1)) begin
            readout_state <= READOUT_STAT;
          end
        end

        default: begin
          if (stat_taken) begin
            readout_state <= READOUT_IDLE;
          end
        end
      endcase
    end
  end

  // Status once every position has been compared
  assign stat_valid = readout_state == READOUT_STAT;
  assign stat_slot = ready_slot;
  assign stat_uncorrectable = ~(first_enabled & first_found & (~degree_two | second_found));
  assign stat_count = stat_uncorrectable ? 4'd15 : (degree_two ? 4'd2 : 4'd1);

endmodule
