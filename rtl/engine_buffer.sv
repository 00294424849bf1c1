// Codeword buffer of the engine: seven slots of 128 data words in two 512x32 banks, slots 0 to 3 in bank 0 and 4 to
// 6 in bank 1. Each bank's read port serves the Chien stream first and the bypass and solver stream in the other
// cycles, and each stream captures its word in a register beside the macros behind a single 2:1 bank select. A slot
// is freed when both its last word and its status record have been accepted.
module engine_buffer (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            test_enable,

  input  logic            write_enable,
  input  logic [2:0]      write_slot,
  input  logic [6:0]      write_index,
  input  logic [31:0]     write_data,

  input  logic            allocate,
  input  logic [2:0]      allocate_slot,
  input  logic [3:0]      allocate_reorder_slot,
  output logic            slot_available,
  output logic [2:0]      free_slot,
  output logic [2:0]      slots_free,
  output logic [6:0][3:0] reorder_slots,

  input  logic            words_done,
  input  logic [2:0]      words_done_slot,
  input  logic            stat_done,
  input  logic [2:0]      stat_done_slot,

  input  logic            chien_read,
  input  logic [2:0]      chien_slot,
  input  logic [6:0]      chien_index,
  output logic [31:0]     chien_data,

  input  logic            stream_read,
  input  logic [2:0]      stream_slot,
  input  logic [6:0]      stream_index,
  output logic            stream_grant,
  output logic [31:0]     stream_data
);

  localparam int SLOTS = 7;

  logic [1:0]       bank_write;
  logic [1:0]       bank_read;
  logic [1:0][8:0]  bank_read_address;
  logic [1:0][31:0] bank_data;
  logic             chien_pending;
  logic             chien_bank;
  logic             stream_pending;
  logic             stream_bank;
  logic             chien_clk;
  logic             stream_clk;

  // Banks
  assign bank_write[0] = write_enable & ~write_slot[2];
  assign bank_write[1] = write_enable & write_slot[2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic chien_here;

    // The Chien stream wins the bank's read port
    assign chien_here = chien_read & (chien_slot[2] == b[0]);
    assign bank_read[b] = chien_here | (stream_read & (stream_slot[2] == b[0]));
    assign bank_read_address[b] = chien_here ? {chien_slot[1:0], chien_index} : {stream_slot[1:0], stream_index};
  end

  assign stream_grant = stream_read & ~(chien_read & (chien_slot[2] == stream_slot[2]));

  sram_2p_512x32 u_bank0 (
    .clk          (clk),
    .write_enable (bank_write[0]),
    .write_address({write_slot[1:0], write_index}),
    .write_data   (write_data),
    .read_enable  (bank_read[0]),
    .read_address (bank_read_address[0]),
    .read_data    (bank_data[0])
  );

  sram_2p_512x32 u_bank1 (
    .clk          (clk),
    .write_enable (bank_write[1]),
    .write_address({write_slot[1:0], write_index}),
    .write_data   (write_data),
    .read_enable  (bank_read[1]),
    .read_address (bank_read_address[1]),
    .read_data    (bank_data[1])
  );

  // Read capture, one register per stream
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      chien_pending <= 1'b0;
      chien_bank <= 1'b0;
      stream_pending <= 1'b0;
      stream_bank <= 1'b0;
    end else begin
      chien_pending <= chien_read;
      stream_pending <= stream_grant;
      if (chien_read) begin
        chien_bank <= chien_slot[2];
      end
      if (stream_grant) begin
        stream_bank <= stream_slot[2];
      end
    end
  end

  clock_gate u_chien_gate (
    .clk        (clk),
    .enable     (~reset_n | chien_pending),
    .test_enable(test_enable),
    .gated_clk  (chien_clk)
  );

  clock_gate u_stream_gate (
    .clk        (clk),
    .enable     (~reset_n | stream_pending),
    .test_enable(test_enable),
    .gated_clk  (stream_clk)
  );

  always_ff @(posedge chien_clk or negedge reset_n) begin
    if (!reset_n) begin
      chien_data <= '0;
    end else begin
      chien_data <= bank_data[chien_bank];
    end
  end

  always_ff @(posedge stream_clk or negedge reset_n) begin
    if (!reset_n) begin
      stream_data <= '0;
    end else begin
      stream_data <= bank_data[stream_bank];
    end
  end

  // Slot bookkeeping
  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] words_seen;
  logic [SLOTS-1:0] stat_seen;
  logic [SLOTS-1:0] free_next;
  logic [SLOTS-1:0] words_seen_next;
  logic [SLOTS-1:0] stat_seen_next;
  logic             bookkeeping_clk;
  logic             reorder_clk;
  logic [2:0]       free_count;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      words_seen_next[s] = words_seen[s] | (words_done & (words_done_slot == s[2:0]));
      stat_seen_next[s] = stat_seen[s] | (stat_done & (stat_done_slot == s[2:0]));
      free_next[s] = free[s];
      if (allocate & (allocate_slot == s[2:0])) begin
        free_next[s] = 1'b0;
        words_seen_next[s] = 1'b0;
        stat_seen_next[s] = 1'b0;
      end else if (words_seen_next[s] & stat_seen_next[s]) begin
        free_next[s] = 1'b1;
        words_seen_next[s] = 1'b0;
        stat_seen_next[s] = 1'b0;
      end
    end
  end

  clock_gate u_bookkeeping_gate (
    .clk        (clk),
    .enable     (~reset_n | allocate | words_done | stat_done),
    .test_enable(test_enable),
    .gated_clk  (bookkeeping_clk)
  );

  always_ff @(posedge bookkeeping_clk or negedge reset_n) begin
    if (!reset_n) begin
      free <= '1;
      words_seen <= '0;
      stat_seen <= '0;
    end else begin
      free <= free_next;
      words_seen <= words_seen_next;
      stat_seen <= stat_seen_next;
    end
  end

  clock_gate u_reorder_gate (
    .clk        (clk),
    .enable     (~reset_n | allocate),
    .test_enable(test_enable),
    .gated_clk  (reorder_clk)
  );

  always_ff @(posedge reorder_clk or negedge reset_n) begin
    if (!reset_n) begin
      reorder_slots <= '0;
    end else begin
      reorder_slots[allocate_slot] <= allocate_reorder_slot;
    end
  end

  // Lowest free slot and the free count for the distributor
  always_comb begin
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (free[s]) begin
        free_slot = s[2:0];
      end
    end
  end

  assign slot_available = |free;

  always_comb begin
    free_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      free_count = free_count + 3'(free[s]);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slots_free <= '0;
    end else begin
      slots_free <= free_count;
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

  // A slot is allocated only while free
  slot_allocated_free : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) ~allocate | free[allocate_slot]);

endmodule
