// BCHD top level: ingress, distributor, four decoder engines, reorder buffer, ring, egress and
// AXI4-Lite registers. Codewords are steered whole to one engine, and corrected sectors leave in
// arrival order.
module bchd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [11:0] in_tag,
  input  logic        in_last,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [11:0] out_tag,
  output logic        out_first,
  output logic        out_last,
  output logic        out_uncorrectable,
  output logic        out_refresh,
  output logic [3:0]  out_error_count,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // Resets
  logic             core_reset_n;
  logic             engine_reset_n;
  logic             core_release;
  logic             core_open;
  logic             axi_reset_n;

  // Ingress to distributor
  logic             dispatch_ready;
  logic             word_valid;
  logic             word_first;
  logic             word_last;
  logic             word_malformed;
  logic [31:0]      word_data;
  logic [11:0]      word_tag;
  logic             malformed_frame;

  // Engine ports
  logic [3:0]       cw_valid;
  logic [3:0][31:0] cw_data;
  logic [3:0]       cw_last;
  logic [3:0]       cw_malformed;
  logic [3:0][3:0]  cw_slot;
  logic [3:0]       cw_free;
  logic [3:0][2:0]  cw_slots_free;
  logic [3:0][1:0]  cw_full_queued;
  logic [3:0]       dec_valid;
  logic [3:0]       dec_ready;
  logic [3:0][31:0] dec_data;
  logic [3:0][3:0]  dec_slot;
  logic [3:0][6:0]  dec_index;
  logic [3:0]       stat_valid;
  logic [3:0]       stat_ready;
  logic [3:0][3:0]  stat_slot;
  logic [3:0]       stat_uncorrectable;
  logic [3:0][3:0]  stat_error_count;

  // Reorder buffer and ring
  logic [3:0]       bank_write_enable;
  logic [3:0][8:0]  bank_write_address;
  logic [3:0][31:0] bank_write_data;
  logic [3:0]       bank_read_enable;
  logic [3:0][8:0]  bank_read_address;
  logic [3:0][31:0] bank_read_data;
  logic [15:0]      slot_complete;
  logic [7:0]       head_sequence;
  logic             release_sector;
  logic             tag_write;
  logic [7:0]       tag_sequence;
  logic [11:0]      tag;
  logic             status_written;
  logic [3:0]       status_slot;
  logic             ring_read_enable;
  logic [7:0]       ring_read_address;
  logic [11:0]      ring_tag;
  logic [3:0]       ring_error_count;
  logic             ring_uncorrectable;
  logic             ring_refresh;

  // Register events
  logic             event_valid;
  logic [1:0]       event_engine;
  logic             event_uncorrectable;
  logic [3:0]       event_error_count;
  logic             event_refresh;
  logic [3:0]       refresh_threshold;

  bchd_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (test_mode),
    .core_reset_n  (core_reset_n),
    .engine_reset_n(engine_reset_n),
    .core_release  (core_release),
    .core_open     (core_open),
    .axi_reset_n   (axi_reset_n)
  );

  bchd_ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .core_release   (core_release),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_tag         (in_tag),
    .in_last        (in_last),
    .dispatch_ready (dispatch_ready),
    .word_valid     (word_valid),
    .word_first     (word_first),
    .word_last      (word_last),
    .word_malformed (word_malformed),
    .word_data      (word_data),
    .word_tag       (word_tag),
    .malformed_frame(malformed_frame)
  );

  bchd_distributor u_distributor (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .word_valid    (word_valid),
    .word_first    (word_first),
    .word_last     (word_last),
    .word_malformed(word_malformed),
    .word_data     (word_data),
    .word_tag      (word_tag),
    .dispatch_ready(dispatch_ready),
    .head_sequence (head_sequence),
    .cw_free       (cw_free),
    .cw_slots_free (cw_slots_free),
    .cw_full_queued(cw_full_queued),
    .cw_valid      (cw_valid),
    .cw_data       (cw_data),
    .cw_last       (cw_last),
    .cw_malformed  (cw_malformed),
    .cw_slot       (cw_slot),
    .tag_write     (tag_write),
    .tag_sequence  (tag_sequence),
    .tag           (tag)
  );

  // Engines
  bchd_engine u_engine0 (
    .clk               (clk),
    .rst_n             (engine_reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0]),
    .cw_valid          (cw_valid[0]),
    .cw_data           (cw_data[0]),
    .cw_last           (cw_last[0]),
    .cw_malformed      (cw_malformed[0]),
    .cw_slot           (cw_slot[0]),
    .cw_free           (cw_free[0]),
    .cw_slots_free     (cw_slots_free[0]),
    .cw_full_queued    (cw_full_queued[0]),
    .dec_valid         (dec_valid[0]),
    .dec_ready         (dec_ready[0]),
    .dec_data          (dec_data[0]),
    .dec_slot          (dec_slot[0]),
    .dec_index         (dec_index[0]),
    .stat_valid        (stat_valid[0]),
    .stat_ready        (stat_ready[0]),
    .stat_slot         (stat_slot[0]),
    .stat_uncorrectable(stat_uncorrectable[0]),
    .stat_error_count  (stat_error_count[0])
  );

  bchd_engine u_engine1 (
    .clk               (clk),
    .rst_n             (engine_reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2]),
    .cw_valid          (cw_valid[1]),
    .cw_data           (cw_data[1]),
    .cw_last           (cw_last[1]),
    .cw_malformed      (cw_malformed[1]),
    .cw_slot           (cw_slot[1]),
    .cw_free           (cw_free[1]),
    .cw_slots_free     (cw_slots_free[1]),
    .cw_full_queued    (cw_full_queued[1]),
    .dec_valid         (dec_valid[1]),
    .dec_ready         (dec_ready[1]),
    .dec_data          (dec_data[1]),
    .dec_slot          (dec_slot[1]),
    .dec_index         (dec_index[1]),
    .stat_valid        (stat_valid[1]),
    .stat_ready        (stat_ready[1]),
    .stat_slot         (stat_slot[1]),
    .stat_uncorrectable(stat_uncorrectable[1]),
    .stat_error_count  (stat_error_count[1])
  );

  bchd_engine u_engine2 (
    .clk               (clk),
    .rst_n             (engine_reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4]),
    .cw_valid          (cw_valid[2]),
    .cw_data           (cw_data[2]),
    .cw_last           (cw_last[2]),
    .cw_malformed      (cw_malformed[2]),
    .cw_slot           (cw_slot[2]),
    .cw_free           (cw_free[2]),
    .cw_slots_free     (cw_slots_free[2]),
    .cw_full_queued    (cw_full_queued[2]),
    .dec_valid         (dec_valid[2]),
    .dec_ready         (dec_ready[2]),
    .dec_data          (dec_data[2]),
    .dec_slot          (dec_slot[2]),
    .dec_index         (dec_index[2]),
    .stat_valid        (stat_valid[2]),
    .stat_ready        (stat_ready[2]),
    .stat_slot         (stat_slot[2]),
    .stat_uncorrectable(stat_uncorrectable[2]),
    .stat_error_count  (stat_error_count[2])
  );

  bchd_engine u_engine3 (
    .clk               (clk),
    .rst_n             (engine_reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6]),
    .cw_valid          (cw_valid[3]),
    .cw_data           (cw_data[3]),
    .cw_last           (cw_last[3]),
    .cw_malformed      (cw_malformed[3]),
    .cw_slot           (cw_slot[3]),
    .cw_free           (cw_free[3]),
    .cw_slots_free     (cw_slots_free[3]),
    .cw_full_queued    (cw_full_queued[3]),
    .dec_valid         (dec_valid[3]),
    .dec_ready         (dec_ready[3]),
    .dec_data          (dec_data[3]),
    .dec_slot          (dec_slot[3]),
    .dec_index         (dec_index[3]),
    .stat_valid        (stat_valid[3]),
    .stat_ready        (stat_ready[3]),
    .stat_slot         (stat_slot[3]),
    .stat_uncorrectable(stat_uncorrectable[3]),
    .stat_error_count  (stat_error_count[3])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[9:8] = 2'b00;

  bchd_crossbar u_crossbar (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .dec_data          (dec_data),
    .dec_slot          (dec_slot),
    .dec_index         (dec_index),
    .bank_write_enable (bank_write_enable),
    .bank_write_address(bank_write_address),
    .bank_write_data   (bank_write_data)
  );

  bchd_reorder u_reorder (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .bank_write_enable (bank_write_enable),
    .bank_write_address(bank_write_address),
    .bank_write_data   (bank_write_data),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .status_written    (status_written),
    .status_slot       (status_slot),
    .release_sector    (release_sector),
    .slot_complete     (slot_complete),
    .head_sequence     (head_sequence)
  );

  bchd_ring u_ring (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .tag_write          (tag_write),
    .tag_sequence       (tag_sequence),
    .tag                (tag),
    .stat_valid         (stat_valid),
    .stat_ready         (stat_ready),
    .stat_slot          (stat_slot),
    .stat_uncorrectable (stat_uncorrectable),
    .stat_error_count   (stat_error_count),
    .head_sequence      (head_sequence),
    .refresh_threshold  (refresh_threshold),
    .status_written     (status_written),
    .status_slot        (status_slot),
    .event_valid        (event_valid),
    .event_engine       (event_engine),
    .event_uncorrectable(event_uncorrectable),
    .event_error_count  (event_error_count),
    .event_refresh      (event_refresh),
    .read_enable        (ring_read_enable),
    .read_address       (ring_read_address),
    .read_tag           (ring_tag),
    .read_error_count   (ring_error_count),
    .read_uncorrectable (ring_uncorrectable),
    .read_refresh       (ring_refresh)
  );

  bchd_egress u_egress (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .slot_complete     (slot_complete),
    .ring_read_enable  (ring_read_enable),
    .ring_read_address (ring_read_address),
    .ring_tag          (ring_tag),
    .ring_error_count  (ring_error_count),
    .ring_uncorrectable(ring_uncorrectable),
    .ring_refresh      (ring_refresh),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .release_sector    (release_sector),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_tag           (out_tag),
    .out_first         (out_first),
    .out_last          (out_last),
    .out_uncorrectable (out_uncorrectable),
    .out_refresh       (out_refresh),
    .out_error_count   (out_error_count)
  );

  bchd_regs u_regs (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .axi_clk            (axi_clk),
    .axi_rst_n          (axi_reset_n),
    .core_open          (core_open),
    .test_mode          (test_mode),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awprot       (s_axi_awprot),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arprot       (s_axi_arprot),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .irq                (irq),
    .event_valid        (event_valid),
    .event_engine       (event_engine),
    .event_uncorrectable(event_uncorrectable),
    .event_error_count  (event_error_count),
    .event_refresh      (event_refresh),
    .malformed_frame    (malformed_frame),
    .refresh_threshold  (refresh_threshold)
  );

endmodule
