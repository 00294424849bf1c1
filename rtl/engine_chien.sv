// Chien search with in-line correction. Each step evaluates the locator at CHIEN_BITS positions, from position 4251
// down to 0, so the data words are searched in the order they leave and the parity positions come last. The sums
// are registered before the zero test, a data word is read from the buffer a few steps before its mask is complete
// and leaves corrected, and at the end the root count is compared with the locator length. The search stalls only
// while its corrected word or its status record has not been taken.
module engine_chien
  import engine_pkg::*;
#(
  parameter int CHIEN_BITS = 8
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              test_enable,

  input  logic              locator_valid,
  input  logic [12:0][12:0] locator,
  input  logic [4:0]        locator_length,
  input  logic [2:0]        locator_slot,
  output logic              locator_take,
  output logic              busy,

  output logic              read_request,
  output logic [2:0]        read_slot,
  output logic [6:0]        read_index,
  input  logic [31:0]       read_data,

  output logic              word_valid,
  output logic [31:0]       word_data,
  output logic [6:0]        word_index,
  output logic [2:0]        word_slot,
  input  logic              word_taken,

  output logic              stat_valid,
  output logic              stat_uncorrectable,
  output logic [3:0]        stat_count,
  output logic [2:0]        stat_slot,
  input  logic              stat_taken
);

  localparam int STEPS = (CODE_BITS + CHIEN_BITS - 1) / CHIEN_BITS;
  localparam int STEPS_PER_WORD = 32 / CHIEN_BITS;
  localparam int DATA_STEPS = DATA_WORDS * STEPS_PER_WORD;
  localparam int LAST_VALID_POINT = TOP_POSITION - CHIEN_BITS * (STEPS - 1);
  localparam int STEP_BITS = count_width(STEPS);
  localparam int MASK_BITS = 32 - CHIEN_BITS;

  // Step s, point m evaluates position 4251 - CHIEN_BITS s - m; term k then holds lambda_k alpha^(k CHIEN_BITS s)
  logic [CORRECTABLE:1][12:0]      term;
  logic [CORRECTABLE:1][12:0]      term_next;
  logic [12:0]                     constant;
  logic [4:0]                      length;
  logic [STEP_BITS-1:0]            step;
  logic [CHIEN_BITS-1:0][12:0]     sum;
  logic [CHIEN_BITS-1:0][12:0]     sum_next;
  logic                            zero_valid;
  logic [STEP_BITS-1:0]            zero_step;
  logic [CHIEN_BITS-1:0]           roots;
  logic [3:0]                      root_total;
  logic [3:0]                      count;
  logic [3:0]                      count_next;
  logic [MASK_BITS-1:0]            mask;
  logic                            word_end;
  logic                            last_step;
  logic                            stall;
  logic                            advance;
  logic                            search_clk;
  logic                            word_clk;
  logic [7:0]                      next_read;
  logic                            read_pending;
  logic                            capture_full;
  logic                            consume;

  assign locator_take = locator_valid & ~busy;

  // Sums at the step's points, and the terms of the next step
  for (genvar m = 0; m < CHIEN_BITS; m++) begin : g_point
    logic [CORRECTABLE:1][12:0] scaled;

    for (genvar k = 1; k <= CORRECTABLE; k++) begin : g_term
      localparam matrix_t POINT_SCALE = scale_matrix(k * m);

      assign scaled[k] = apply(POINT_SCALE, term[k]);
    end

    for (genvar q = 0; q < FIELD_BITS; q++) begin : g_bit
      logic [CORRECTABLE:0] column;

      assign column[0] = constant[q];

      for (genvar k = 1; k <= CORRECTABLE; k++) begin : g_term_bit
        assign column[k] = scaled[k][q];
      end

      assign sum_next[m][q] = ^column;
    end
  end

  for (genvar k = 1; k <= CORRECTABLE; k++) begin : g_step
    localparam matrix_t STEP_SCALE = scale_matrix(k * CHIEN_BITS);

    assign term_next[k] = apply(STEP_SCALE, term[k]);
  end

  // Zero test, with the points past position 0 in the last step left out. Point 0 is the most significant bit.
  assign last_step = zero_step == STEP_BITS'(STEPS - 1);
  assign word_end = (zero_step < STEP_BITS'(DATA_STEPS))
                  & (zero_step % STEP_BITS'(STEPS_PER_WORD) == STEP_BITS'(STEPS_PER_WORD - 1));

  always_comb begin
    root_total = '0;
    for (int m = 0; m < CHIEN_BITS; m++) begin
      roots[CHIEN_BITS-1-m] = (sum[m] == '0) & ~(last_step & (m > LAST_VALID_POINT));
      root_total = root_total + 4'(roots[CHIEN_BITS-1-m]);
    end
  end

  assign count_next = count + root_total;

  // Stall while the previous word or record waits
  assign stall = zero_valid & ((word_end & word_valid) | (last_step & stat_valid));
  assign advance = busy & ~stall;
  assign consume = advance & zero_valid & word_end;

  clock_gate u_search_gate (
    .clk        (clk),
    .enable     (~reset_n | locator_take | advance),
    .test_enable(test_enable),
    .gated_clk  (search_clk)
  );

  always_ff @(posedge search_clk or negedge reset_n) begin
    if (!reset_n) begin
      term <= '0;
      constant <= '0;
      length <= '0;
      read_slot <= '0;
      step <= '0;
      sum <= '0;
      zero_valid <= 1'b0;
      zero_step <= '0;
      mask <= '0;
      count <= '0;
    end else if (locator_take) begin
      term <= locator[CORRECTABLE:1];
      constant <= locator[0];
      length <= locator_length;
      read_slot <= locator_slot;
      step <= '0;
      zero_valid <= 1'b0;
      count <= '0;
    end else begin
      zero_valid <= step < STEP_BITS'(STEPS);
      if (step < STEP_BITS'(STEPS)) begin
        sum <= sum_next;
        term <= term_next;
        zero_step <= step;
        step <= step + STEP_BITS'(1);
      end
      if (zero_valid) begin
        mask <= {mask[MASK_BITS-CHIEN_BITS-1:0], roots};
        count <= count_next;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else if (locator_take) begin
      busy <= 1'b1;
    end else if (advance & zero_valid & last_step) begin
      busy <= 1'b0;
    end
  end

  // Data words, one read in flight and one captured at most
  assign read_request = busy & ~capture_full & ~read_pending & ~next_read[7];
  assign read_index = next_read[6:0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      next_read <= '0;
      read_pending <= 1'b0;
      capture_full <= 1'b0;
    end else begin
      read_pending <= read_request;
      if (locator_take) begin
        next_read <= '0;
      end else if (read_request) begin
        next_read <= next_read + 8'd1;
      end
      if (read_pending) begin
        capture_full <= 1'b1;
      end else if (consume) begin
        capture_full <= 1'b0;
      end
    end
  end

  // Corrected word
  clock_gate u_word_gate (
    .clk        (clk),
    .enable     (~reset_n | consume),
    .test_enable(test_enable),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk or negedge reset_n) begin
    if (!reset_n) begin
      word_data <= '0;
      word_index <= '0;
      word_slot <= '0;
    end else begin
      word_data <= read_data ^ {mask, roots};
      word_index <= 7'(zero_step / STEPS_PER_WORD);
      word_slot <= read_slot;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else if (consume) begin
      word_valid <= 1'b1;
    end else if (word_taken) begin
      word_valid <= 1'b0;
    end
  end

  // Status, correctable when the length is at most 12 and matches the roots found
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stat_valid <= 1'b0;
      stat_uncorrectable <= 1'b0;
      stat_count <= '0;
      stat_slot <= '0;
    end else if (advance & zero_valid & last_step) begin
      stat_valid <= 1'b1;
      stat_slot <= read_slot;
      if ((length <= 5'(CORRECTABLE)) & ({1'b0, count_next} == length)) begin
        stat_uncorrectable <= 1'b0;
        stat_count <= length[3:0];
      end else begin
        stat_uncorrectable <= 1'b1;
        stat_count <= 4'd15;
      end
    end else if (stat_taken) begin
      stat_valid <= 1'b0;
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

  // The word must be in its capture register when its mask completes
  word_captured : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) ~consume | capture_full);

endmodule
