// Reorder buffer: 16 sector slots in four banks, slot r in bank r mod 4 at row r div 4.
// A slot is complete when its word 127 has been written, since an engine sends a sector's words
// in index order and the crossbar keeps that order, and its status record is in the ring. The head
// sequence number advances when the egress has sent the head sector's last word, which also frees
// its slot. Each bank's read port is captured in a register next to the macro.
module bchd_reorder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [3:0]       bank_write_enable,
  input  logic [3:0][8:0]  bank_write_address,
  input  logic [3:0][31:0] bank_write_data,
  input  logic [3:0]       bank_read_enable,
  input  logic [3:0][8:0]  bank_read_address,
  output logic [3:0][31:0] bank_read_data,
  input  logic             status_written,
  input  logic [3:0]       status_slot,
  input  logic             release_sector,
  output logic [15:0]      slot_complete,
  output logic [7:0]       head_sequence
);

  logic [15:0]      words_done;
  logic [15:0]      status_done;
  logic [15:0]      words_set;
  logic [15:0]      status_set;
  logic [15:0]      release_clear;
  logic [3:0][31:0] macro_read_data;
  logic [3:0]       read_pending;
  logic [3:0]       capture_clk;
  logic [3:0]       write_slot [4];
  logic [3:0]       last_word;
  logic [6:0]       write_index [4];

  // Banks and read capture
  for (genvar b = 0; b < 4; b++) begin : bank
    sram_2p_512x32 u_bank (
      .clk          (clk),
      .write_enable (bank_write_enable[b]),
      .write_address(bank_write_address[b]),
      .write_data   (bank_write_data[b]),
      .read_enable  (bank_read_enable[b]),
      .read_address (bank_read_address[b]),
      .read_data    (macro_read_data[b])
    );

    clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (read_pending[b]),
      .test_enable(test_mode),
      .gated_clk  (capture_clk[b])
    );

    always_ff @(posedge capture_clk[b])
      bank_read_data[b] <= macro_read_data[b];

    assign write_slot[b] = {bank_write_address[b][8:7], 2'(b)};
    assign write_index[b] = bank_write_address[b][6:0];
    assign last_word[b] = bank_write_enable[b] && write_index[b] == 7'd127;
  end

  // Slot flags
  always_comb begin
    words_set = '0;
    for (int b = 0; b < 4; b++)
      if (last_word[b])
        words_set[write_slot[b]] = 1'b1;
  end

  always_comb
    for (int r = 0; r < 16; r++) begin
      status_set[r] = status_written && status_slot == 4'(r);
      release_clear[r] = release_sector && head_sequence[3:0] == 4'(r);
    end

  assign slot_complete = words_done & status_done;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_pending <= '0;
      words_done <= '0;
      status_done <= '0;
      head_sequence <= 8'd0;
    end else begin
      read_pending <= bank_read_enable;
      words_done <= (words_done & ~release_clear) | words_set;
      status_done <= (status_done & ~release_clear) | status_set;
      if (release_sector)
        head_sequence <= head_sequence + 8'd1;
    end

  // Completion on word 127 needs each slot's words in index order. The expected index is kept for
  // this check only and has no other load.
  logic [6:0] next_index [16];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int r = 0; r < 16; r++)
        next_index[r] <= 7'd0;
    end else begin
      for (int b = 0; b < 4; b++)
        if (bank_write_enable[b])
          next_index[write_slot[b]] <= write_index[b] + 7'd1;
    end

  // Words in order and once, status once, and only a complete head released
  always_ff @(posedge clk)
    if (rst_n) begin
      for (int b = 0; b < 4; b++)
        if (bank_write_enable[b]) begin
          assert (!words_done[write_slot[b]]);
          assert (write_index[b] == next_index[write_slot[b]]);
        end
      assert ((status_set & status_done) == '0);
      if (release_sector)
        assert (slot_complete[head_sequence[3:0]]);
    end

endmodule
