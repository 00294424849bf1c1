// Ingress framing of the in_ stream into 133-word codewords.
// A frame ends on in_last. A short frame is completed with zero words, one per cycle with in_ready
// low, and a long one is cut after word 132 while its remaining words are accepted and dropped, so
// every frame gives exactly one codeword and framing recovers after a core reset in mid-frame.
// in_ready comes from a register, decided a cycle ahead from the framing state and, for the first
// word of a frame, from dispatch_ready, and it rises at the earliest in the first cycle after the
// engines' reset has released.
module bchd_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        core_release,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [11:0] in_tag,
  input  logic        in_last,
  input  logic        dispatch_ready,
  output logic        word_valid,
  output logic        word_first,
  output logic        word_last,
  output logic        word_malformed,
  output logic [31:0] word_data,
  output logic [11:0] word_tag,
  output logic        malformed_frame
);

  localparam logic [7:0] LAST_POSITION = 8'd132;

  logic [7:0] position;
  logic       padding;
  logic       dropping;
  logic       accept;
  logic       take_word;
  logic       emit;
  logic       at_end;
  logic [7:0] position_next;
  logic       padding_next;
  logic       dropping_next;
  logic       word_clk;
  logic       tag_clk;

  assign accept = in_valid && in_ready;
  assign take_word = accept && !dropping;
  assign emit = take_word || padding;
  assign at_end = position == LAST_POSITION;

  // Framing state
  always_comb begin
    position_next = position;
    padding_next = padding;
    dropping_next = dropping;
    if (padding) begin
      position_next = at_end ? 8'd0 : position + 8'd1;
      padding_next = !at_end;
    end else if (accept && dropping) begin
      dropping_next = !in_last;
    end else if (accept && at_end) begin
      position_next = 8'd0;
      dropping_next = !in_last;
    end else if (accept) begin
      position_next = position + 8'd1;
      padding_next = in_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      position <= 8'd0;
      padding <= 1'b0;
      dropping <= 1'b0;
      in_ready <= 1'b0;
      word_valid <= 1'b0;
      malformed_frame <= 1'b0;
    end else begin
      position <= position_next;
      padding <= padding_next;
      dropping <= dropping_next;
      in_ready <= core_release && !padding_next && (dropping_next || position_next != 8'd0 || dispatch_ready);
      word_valid <= emit;
      malformed_frame <= accept && in_last && (dropping || !at_end);
    end

  // Word register, zero for a pad word
  clock_gate u_word_gate (
    .clk        (clk),
    .enable     (emit),
    .test_enable(test_mode),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= padding ? 32'd0 : in_data;
    word_first <= position == 8'd0;
    word_last <= at_end;
    word_malformed <= at_end && (padding || !in_last);
  end

  // Tag of the frame's first word
  clock_gate u_tag_gate (
    .clk        (clk),
    .enable     (take_word && position == 8'd0),
    .test_enable(test_mode),
    .gated_clk  (tag_clk)
  );

  always_ff @(posedge tag_clk)
    word_tag <= in_tag;

endmodule
