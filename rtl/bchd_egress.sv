// Egress: streams complete sectors in sequence order at one word a cycle, and releases each to the
// reorder buffer once its last word has been taken. The ring entry of the next complete sector is
// fetched into one of two descriptor buffers while the current sector is still being read, so
// consecutive sectors follow without a gap. Bank reads are issued against a credit count that
// covers the read pipeline, a four-entry queue and the output register, so out_ready only reaches
// local registers.
module bchd_egress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [15:0]      slot_complete,
  output logic             ring_read_enable,
  output logic [7:0]       ring_read_address,
  input  logic [11:0]      ring_tag,
  input  logic [3:0]       ring_error_count,
  input  logic             ring_uncorrectable,
  input  logic             ring_refresh,
  output logic [3:0]       bank_read_enable,
  output logic [3:0][8:0]  bank_read_address,
  input  logic [3:0][31:0] bank_read_data,
  output logic             release_sector,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [31:0]      out_data,
  output logic [11:0]      out_tag,
  output logic             out_first,
  output logic             out_last,
  output logic             out_uncorrectable,
  output logic             out_refresh,
  output logic [3:0]       out_error_count
);

  localparam logic [2:0] CREDITS = 3'd5;

  // Descriptor fetch
  logic [7:0]       fetch_sequence;
  logic             fetch_buffer;
  logic [1:0]       fetch_wait;
  logic             fetch_busy;
  logic             fetch_start;
  logic             fetch_done;
  logic [1:0]       desc_held;
  logic [1:0]       desc_ready;
  logic [1:0][11:0] desc_tag;
  logic [1:0][3:0]  desc_error_count;
  logic [1:0]       desc_uncorrectable;
  logic [1:0]       desc_refresh;
  logic [1:0]       desc_clk;

  // Word reads
  logic             issue_buffer;
  logic [3:0]       issue_slot;
  logic [6:0]       issue_index;
  logic             issue;
  logic [2:0]       reserved;
  logic [3:0]       address_clk;

  // Read pipeline: macro access, capture, select
  logic             access_valid;
  logic [1:0]       access_bank;
  logic             access_first;
  logic             access_last;
  logic             access_buffer;
  logic             capture_valid;
  logic [1:0]       capture_bank;
  logic             capture_first;
  logic             capture_last;
  logic             capture_buffer;
  logic             select_valid;
  logic [1:0]       select_bank;
  logic             select_first;
  logic             select_last;
  logic             select_buffer;
  logic [34:0]      select_word;

  // Queue and output register
  logic [3:0][34:0] queue;
  logic [1:0]       queue_write;
  logic [1:0]       queue_read;
  logic [2:0]       queue_count;
  logic             queue_empty;
  logic             out_open;
  logic             bypass;
  logic             push;
  logic             pop;
  logic             load_out;
  logic             transfer;
  logic [34:0]      source_word;
  logic             source_buffer;
  logic [3:0]       queue_clk;
  logic             out_clk;

  // Descriptor fetch from the ring
  assign fetch_busy = ring_read_enable || fetch_wait[0] || fetch_wait[1];
  assign fetch_start = !fetch_busy && !desc_held[fetch_buffer] && slot_complete[fetch_sequence[3:0]];
  assign fetch_done = fetch_wait[1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ring_read_enable <= 1'b0;
      ring_read_address <= 8'd0;
      fetch_wait <= '0;
      fetch_sequence <= 8'd0;
      fetch_buffer <= 1'b0;
    end else begin
      ring_read_enable <= fetch_start;
      if (fetch_start)
        ring_read_address <= fetch_sequence;
      fetch_wait <= {fetch_wait[0], ring_read_enable};
      if (fetch_done) begin
        fetch_sequence <= fetch_sequence + 8'd1;
        fetch_buffer <= !fetch_buffer;
      end
    end

  for (genvar k = 0; k < 2; k++) begin : descriptor
    clock_gate u_desc_gate (
      .clk        (clk),
      .enable     (fetch_done && fetch_buffer == 1'(k)),
      .test_enable(test_mode),
      .gated_clk  (desc_clk[k])
    );

    always_ff @(posedge desc_clk[k]) begin
      desc_tag[k] <= ring_tag;
      desc_error_count[k] <= ring_error_count;
      desc_uncorrectable[k] <= ring_uncorrectable;
      desc_refresh[k] <= ring_refresh;
    end
  end

  // A buffer is ready for reads from its load until its last read, and held until its last word
  // has entered the output register.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      desc_held <= '0;
      desc_ready <= '0;
    end else
      for (int k = 0; k < 2; k++) begin
        if (fetch_done && fetch_buffer == 1'(k))
          desc_held[k] <= 1'b1;
        else if (load_out && source_word[33] && source_buffer == 1'(k))
          desc_held[k] <= 1'b0;
        if (fetch_done && fetch_buffer == 1'(k))
          desc_ready[k] <= 1'b1;
        else if (issue && issue_index == 7'd127 && issue_buffer == 1'(k))
          desc_ready[k] <= 1'b0;
      end

  // Read issue
  assign issue = desc_ready[issue_buffer] && reserved < CREDITS;
  assign transfer = out_valid && out_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      issue_buffer <= 1'b0;
      issue_slot <= 4'd0;
      issue_index <= 7'd0;
      reserved <= 3'd0;
      bank_read_enable <= '0;
      access_valid <= 1'b0;
      capture_valid <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      if (issue) begin
        issue_index <= issue_index + 7'd1;
        if (issue_index == 7'd127) begin
          issue_slot <= issue_slot + 4'd1;
          issue_buffer <= !issue_buffer;
        end
      end
      reserved <= reserved + 3'(issue) - 3'(transfer);
      for (int b = 0; b < 4; b++)
        bank_read_enable[b] <= issue && issue_slot[1:0] == 2'(b);
      access_valid <= issue;
      capture_valid <= access_valid;
      select_valid <= capture_valid;
    end

  always_ff @(posedge clk) begin
    access_bank <= issue_slot[1:0];
    access_first <= issue_index == 7'd0;
    access_last <= issue_index == 7'd127;
    access_buffer <= issue_buffer;
    capture_bank <= access_bank;
    capture_first <= access_first;
    capture_last <= access_last;
    capture_buffer <= access_buffer;
    select_bank <= capture_bank;
    select_first <= capture_first;
    select_last <= capture_last;
    select_buffer <= capture_buffer;
  end

  for (genvar b = 0; b < 4; b++) begin : address
    clock_gate u_address_gate (
      .clk        (clk),
      .enable     (issue && issue_slot[1:0] == 2'(b)),
      .test_enable(test_mode),
      .gated_clk  (address_clk[b])
    );

    always_ff @(posedge address_clk[b])
      bank_read_address[b] <= {issue_slot[3:2], issue_index};
  end

  assign select_word = {select_buffer, select_last, select_first, bank_read_data[select_bank]};

  // Queue behind the output register, bypassed when empty
  assign queue_empty = queue_count == 3'd0;
  assign out_open = !out_valid || out_ready;
  assign pop = out_open && !queue_empty;
  assign bypass = out_open && queue_empty && select_valid;
  assign push = select_valid && !bypass;
  assign load_out = pop || bypass;
  assign source_word = queue_empty ? select_word : queue[queue_read];
  assign source_buffer = source_word[34];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
      out_valid <= 1'b0;
      release_sector <= 1'b0;
    end else begin
      if (push)
        queue_write <= queue_write + 2'd1;
      if (pop)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + 3'(push) - 3'(pop);
      if (out_open)
        out_valid <= load_out;
      release_sector <= transfer && out_last;
    end

  for (genvar i = 0; i < 4; i++) begin : entry
    clock_gate u_queue_gate (
      .clk        (clk),
      .enable     (push && queue_write == 2'(i)),
      .test_enable(test_mode),
      .gated_clk  (queue_clk[i])
    );

    always_ff @(posedge queue_clk[i])
      queue[i] <= select_word;
  end

  // Output register, reset so that no out_ flag is unknown, with its gate open in reset
  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (load_out || !rst_n),
    .test_enable(test_mode),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n)
    if (!rst_n) begin
      out_data <= 32'd0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_tag <= 12'd0;
      out_error_count <= 4'd0;
      out_uncorrectable <= 1'b0;
      out_refresh <= 1'b0;
    end else begin
      out_data <= source_word[31:0];
      out_first <= source_word[32];
      out_last <= source_word[33];
      out_tag <= desc_tag[source_buffer];
      out_error_count <= desc_error_count[source_buffer];
      out_uncorrectable <= desc_uncorrectable[source_buffer];
      out_refresh <= desc_refresh[source_buffer];
    end

  // The ring entry is read only for a complete sector, and the queue never overflows
  always_ff @(posedge clk)
    if (rst_n) begin
      if (ring_read_enable)
        assert (slot_complete[ring_read_address[3:0]]);
      assert (!(push && !pop && queue_count == 3'd4));
    end

endmodule
