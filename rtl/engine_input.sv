// Codeword input of the engine. The cw_ pins are registered, the first word takes the lowest free buffer slot, and
// the 128 data words are written from the input register. cw_free is offered while a slot is free and the syndrome
// stage, which a codeword owns from its first word, is empty.
module engine_input (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        cw_valid,
  input  logic [31:0] cw_data,
  input  logic        cw_last,
  input  logic        cw_malformed,
  input  logic [3:0]  cw_slot,
  output logic        cw_free,

  input  logic        slot_available,
  input  logic [2:0]  free_slot,
  input  logic        syndrome_busy,

  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_first,
  output logic        word_last,
  output logic        word_malformed,
  output logic [2:0]  word_slot,

  output logic        allocate,
  output logic [3:0]  allocate_reorder_slot,

  output logic        write_enable,
  output logic [6:0]  write_index
);

  logic [7:0] count;
  logic [7:0] index;
  logic [2:0] slot;

  // Input register. It is a plain enabled register rather than one behind a clock gate, because in Verilator a flop
  // on a gated clock samples a bench-driven input after the bench has changed it on the same edge.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word_data <= '0;
      word_last <= 1'b0;
      word_malformed <= 1'b0;
      allocate_reorder_slot <= '0;
      index <= '0;
      word_first <= 1'b0;
    end else if (cw_valid) begin
      word_data <= cw_data;
      word_last <= cw_last;
      word_malformed <= cw_malformed;
      allocate_reorder_slot <= cw_slot;
      index <= count;
      word_first <= count == 8'd0;
    end
  end

  // Word count within the codeword
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      count <= '0;
    end else begin
      word_valid <= cw_valid;
      if (cw_valid) begin
        count <= cw_last ? 8'd0 : count + 8'd1;
      end
    end
  end

  // Slot of the codeword, taken with word 0
  assign word_slot = word_first ? free_slot : slot;
  assign allocate = word_valid & word_first;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot <= '0;
    end else if (allocate) begin
      slot <= free_slot;
    end
  end

  // Data words to the buffer
  assign write_enable = word_valid & ~index[7];
  assign write_index = index[6:0];

  // Offer the next codeword
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cw_free <= 1'b0;
    end else begin
      cw_free <= slot_available & ~syndrome_busy;
    end
  end

endmodule
