// Distributor: sends each codeword to one engine and numbers it for the reorder buffer.
// An engine is picked every cycle from registered copies of cw_free, cw_full_queued and
// cw_slots_free, by least full-path work, then most free slots, then a rotating priority. The copies
// lag by a few cycles, which is harmless because codewords start at least 133 cycles apart, and an
// engine that has had no codeword since the core reset counts as idle without them. The first word of a frame takes the pick, a sequence number and its slot, and writes the tag to the
// ring, and all words reach the engines through two register stages, the second one split between
// the west and the east pair of engines.
module bchd_distributor (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             word_valid,
  input  logic             word_first,
  input  logic             word_last,
  input  logic             word_malformed,
  input  logic [31:0]      word_data,
  input  logic [11:0]      word_tag,
  output logic             dispatch_ready,
  input  logic [7:0]       head_sequence,
  input  logic [3:0]       cw_free,
  input  logic [3:0][2:0]  cw_slots_free,
  input  logic [3:0][1:0]  cw_full_queued,
  output logic [3:0]       cw_valid,
  output logic [3:0][31:0] cw_data,
  output logic [3:0]       cw_last,
  output logic [3:0]       cw_malformed,
  output logic [3:0][3:0]  cw_slot,
  output logic             tag_write,
  output logic [7:0]       tag_sequence,
  output logic [11:0]      tag
);

  logic [3:0]      near_free;
  logic [3:0][2:0] near_slots;
  logic [3:0][1:0] near_queued;
  logic [3:0]      far_free;
  logic [3:0]      fresh;
  logic [3:0]      offered;
  logic [3:0][2:0] far_slots;
  logic [3:0][1:0] far_queued;
  logic [1:0]      pointer;
  logic [1:0]      pick_engine;
  logic [1:0]      best_engine;
  logic [6:0]      best_key;
  logic            best_found;
  logic [6:0]      key;
  logic [1:0]      order;
  logic [7:0]      next_sequence;
  logic [7:0]      in_flight;
  logic            room;
  logic [1:0]      dispatch_engine;
  logic [3:0]      current_slot;
  logic            start;
  logic [1:0]      target;
  logic [3:0]      target_slot;
  logic [3:0]      broadcast_valid;
  logic [31:0]     broadcast_data;
  logic            broadcast_last;
  logic            broadcast_malformed;
  logic [3:0]      broadcast_slot;
  logic [1:0]      west_valid;
  logic [1:0]      east_valid;
  logic [31:0]     west_data;
  logic [31:0]     east_data;
  logic            west_last;
  logic            east_last;
  logic            west_malformed;
  logic            east_malformed;
  logic [3:0]      west_slot;
  logic [3:0]      east_slot;
  logic            broadcast_clk;
  logic            west_clk;
  logic            east_clk;
  logic            tag_clk;

  // Engine state, one stage at the engines and one here
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      near_free <= '0;
      near_slots <= '0;
      near_queued <= '0;
      far_free <= '0;
      far_slots <= '0;
      far_queued <= '0;
    end else begin
      near_free <= cw_free;
      near_slots <= cw_slots_free;
      near_queued <= cw_full_queued;
      far_free <= near_free;
      far_slots <= near_slots;
      far_queued <= near_queued;
    end

  // Engine choice. An engine that is still fresh from the core reset is idle, so it is offered before
  // its cw_free has come through the two stages, which lets in_ready rise in the first cycle after
  // the reset.
  assign offered = fresh | far_free;

  always_comb begin
    best_engine = 2'd0;
    best_key = '0;
    best_found = 1'b0;
    for (int e = 0; e < 4; e++) begin
      order = 2'(e) - pointer;
      key = fresh[e] ? {5'b11111, ~order} : {~far_queued[e], far_slots[e], ~order};
      if (offered[e] && (!best_found || key > best_key)) begin
        best_engine = 2'(e);
        best_key = key;
        best_found = 1'b1;
      end
    end
  end

  assign in_flight = next_sequence - head_sequence;
  assign room = in_flight < 8'd16;
  assign start = word_valid && word_first;
  assign target = word_first ? pick_engine : dispatch_engine;
  assign target_slot = word_first ? next_sequence[3:0] : current_slot;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pick_engine <= 2'd0;
      dispatch_ready <= 1'b0;
      pointer <= 2'd0;
      fresh <= '1;
      next_sequence <= 8'd0;
      dispatch_engine <= 2'd0;
      current_slot <= 4'd0;
      tag_write <= 1'b0;
    end else begin
      pick_engine <= best_engine;
      dispatch_ready <= best_found && room;
      tag_write <= start;
      if (start) begin
        fresh[pick_engine] <= 1'b0;
        pointer <= pick_engine + 2'd1;
        next_sequence <= next_sequence + 8'd1;
        dispatch_engine <= pick_engine;
        current_slot <= next_sequence[3:0];
      end
    end

  // Tag for the ring
  clock_gate u_tag_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(test_mode),
    .gated_clk  (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_sequence <= next_sequence;
    tag <= word_tag;
  end

  // Broadcast stage
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      broadcast_valid <= '0;
    else
      for (int e = 0; e < 4; e++)
        broadcast_valid[e] <= word_valid && target == 2'(e);

  clock_gate u_broadcast_gate (
    .clk        (clk),
    .enable     (word_valid),
    .test_enable(test_mode),
    .gated_clk  (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast_data <= word_data;
    broadcast_last <= word_last;
    broadcast_malformed <= word_malformed;
    broadcast_slot <= target_slot;
  end

  // Relay stages, one for each pair of engines
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      west_valid <= '0;
      east_valid <= '0;
    end else begin
      west_valid <= broadcast_valid[1:0];
      east_valid <= broadcast_valid[3:2];
    end

  clock_gate u_west_gate (
    .clk        (clk),
    .enable     (|broadcast_valid[1:0]),
    .test_enable(test_mode),
    .gated_clk  (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_data <= broadcast_data;
    west_last <= broadcast_last;
    west_malformed <= broadcast_malformed;
    west_slot <= broadcast_slot;
  end

  clock_gate u_east_gate (
    .clk        (clk),
    .enable     (|broadcast_valid[3:2]),
    .test_enable(test_mode),
    .gated_clk  (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_data <= broadcast_data;
    east_last <= broadcast_last;
    east_malformed <= broadcast_malformed;
    east_slot <= broadcast_slot;
  end

  assign cw_valid = {east_valid, west_valid};
  assign cw_data = {east_data, east_data, west_data, west_data};
  assign cw_last = {east_last, east_last, west_last, west_last} & cw_valid;
  assign cw_malformed = {east_malformed, east_malformed, west_malformed, west_malformed} & cw_valid;
  assign cw_slot = {east_slot, east_slot, west_slot, west_slot};

  // The pick is only ever taken while dispatch_ready holds
  always_ff @(posedge clk)
    if (rst_n && start)
      assert (dispatch_ready);

endmodule
