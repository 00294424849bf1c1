// Sector ring: tag, error count and flags of each sector, addressed by its sequence number.
// The tag is written at dispatch, and each engine's status record travels through three one-entry
// stages to the ring, where records are written round-robin in the cycles that the tag leaves
// free. The status write also computes the refresh flag from the threshold and reports the record
// to the reorder flags and the counters. The egress reads an entry into a register next to the
// macro.
module bchd_ring (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            tag_write,
  input  logic [7:0]      tag_sequence,
  input  logic [11:0]     tag,
  input  logic [3:0]      stat_valid,
  output logic [3:0]      stat_ready,
  input  logic [3:0][3:0] stat_slot,
  input  logic [3:0]      stat_uncorrectable,
  input  logic [3:0][3:0] stat_error_count,
  input  logic [7:0]      head_sequence,
  input  logic [3:0]      refresh_threshold,
  output logic            status_written,
  output logic [3:0]      status_slot,
  output logic            event_valid,
  output logic [1:0]      event_engine,
  output logic            event_uncorrectable,
  output logic [3:0]      event_error_count,
  output logic            event_refresh,
  input  logic            read_enable,
  input  logic [7:0]      read_address,
  output logic [11:0]     read_tag,
  output logic [3:0]      read_error_count,
  output logic            read_uncorrectable,
  output logic            read_refresh
);

  localparam logic [31:0] TAG_MASK = 32'h0000_0FFF;
  localparam logic [31:0] STATUS_MASK = 32'h0003_F000;

  logic [3:0]      near_valid;
  logic [3:0][8:0] near_record;
  logic [3:0]      middle_valid;
  logic [3:0][8:0] middle_record;
  logic [3:0]      far_valid;
  logic [3:0][8:0] far_record;
  logic [3:0]      near_clk;
  logic [3:0]      middle_clk;
  logic [3:0]      far_clk;
  logic [3:0]      grant;
  logic            granted;
  logic [1:0]      granted_engine;
  logic [1:0]      pointer;
  logic [1:0]      candidate;
  logic [8:0]      record;
  logic [3:0]      record_slot;
  logic [3:0]      record_count;
  logic            record_uncorrectable;
  logic [3:0]      slot_offset;
  logic [7:0]      record_sequence;
  logic            record_refresh;
  logic            write_enable;
  logic            write_is_tag;
  logic [7:0]      write_address;
  logic [17:0]     write_data;
  logic            write_clk;
  logic [31:0]     macro_read_data;
  logic            read_pending;
  logic            read_clk;

  // Status transport, one-entry stages at the engine, midway and at the ring
  for (genvar e = 0; e < 4; e++) begin : transport
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        near_valid[e] <= 1'b0;
        middle_valid[e] <= 1'b0;
        far_valid[e] <= 1'b0;
      end else begin
        if (stat_valid[e] && !near_valid[e])
          near_valid[e] <= 1'b1;
        else if (!middle_valid[e])
          near_valid[e] <= 1'b0;
        if (near_valid[e] && !middle_valid[e])
          middle_valid[e] <= 1'b1;
        else if (!far_valid[e])
          middle_valid[e] <= 1'b0;
        if (middle_valid[e] && !far_valid[e])
          far_valid[e] <= 1'b1;
        else if (grant[e])
          far_valid[e] <= 1'b0;
      end

    clock_gate u_near_gate (
      .clk        (clk),
      .enable     (stat_valid[e] && !near_valid[e]),
      .test_enable(test_mode),
      .gated_clk  (near_clk[e])
    );

    always_ff @(posedge near_clk[e])
      near_record[e] <= {stat_uncorrectable[e], stat_error_count[e], stat_slot[e]};

    clock_gate u_middle_gate (
      .clk        (clk),
      .enable     (near_valid[e] && !middle_valid[e]),
      .test_enable(test_mode),
      .gated_clk  (middle_clk[e])
    );

    always_ff @(posedge middle_clk[e])
      middle_record[e] <= near_record[e];

    clock_gate u_far_gate (
      .clk        (clk),
      .enable     (middle_valid[e] && !far_valid[e]),
      .test_enable(test_mode),
      .gated_clk  (far_clk[e])
    );

    always_ff @(posedge far_clk[e])
      far_record[e] <= middle_record[e];
  end

  assign stat_ready = ~near_valid;

  // Write port arbitration, the tag first
  always_comb begin
    grant = '0;
    granted = 1'b0;
    granted_engine = 2'd0;
    for (int k = 0; k < 4; k++) begin
      candidate = pointer + 2'(k);
      if (!tag_write && !granted && far_valid[candidate]) begin
        grant[candidate] = 1'b1;
        granted = 1'b1;
        granted_engine = candidate;
      end
    end
  end

  assign record = far_record[granted_engine];
  assign record_slot = record[3:0];
  assign record_count = record[7:4];
  assign record_uncorrectable = record[8];

  // The sector of a slot is the one in flight, at most 15 ahead of the head
  assign slot_offset = record_slot - head_sequence[3:0];
  assign record_sequence = head_sequence + {4'd0, slot_offset};
  assign record_refresh = refresh_threshold != 4'd0 && (record_uncorrectable || record_count >= refresh_threshold);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pointer <= 2'd0;
      write_enable <= 1'b0;
      write_is_tag <= 1'b0;
    end else begin
      if (granted)
        pointer <= granted_engine + 2'd1;
      write_enable <= tag_write || granted;
      write_is_tag <= tag_write;
    end

  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (tag_write || granted),
    .test_enable(test_mode),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= tag_write ? tag_sequence : record_sequence;
    write_data <= {record_refresh, record_uncorrectable, record_count, tag};
    event_engine <= granted_engine;
  end

  assign status_written = write_enable && !write_is_tag;
  assign status_slot = write_address[3:0];
  assign event_valid = status_written;
  assign event_uncorrectable = write_data[16];
  assign event_error_count = write_data[15:12];
  assign event_refresh = write_data[17];

  // Ring macro
  sram_2p_256x32 u_ring (
    .clk          (clk),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   ({14'd0, write_data}),
    .write_mask   (write_is_tag ? TAG_MASK : STATUS_MASK),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (macro_read_data)
  );

  // Read capture
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= read_enable;

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_pending),
    .test_enable(test_mode),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_tag <= macro_read_data[11:0];
    read_error_count <= macro_read_data[15:12];
    read_uncorrectable <= macro_read_data[16];
    read_refresh <= macro_read_data[17];
  end

endmodule
