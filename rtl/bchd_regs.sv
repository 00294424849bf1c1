// AXI4-Lite registers on axi_clk, with the counters and IRQ_STATUS kept on clk.
// axi_clk is clk divided by two with aligned edges, so the core registers are read and the
// configuration is used across the two clocks as ordinary synchronous paths. A write of ones to
// IRQ_STATUS flips a toggle per bit on axi_clk, and clk sees the flip as a clear pulse of exactly
// one core cycle, which loses against a set in the same cycle.
module bchd_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_open,
  input  logic        test_mode,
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
  input  logic        event_valid,
  input  logic [1:0]  event_engine,
  input  logic        event_uncorrectable,
  input  logic [3:0]  event_error_count,
  input  logic        event_refresh,
  input  logic        malformed_frame,
  output logic [3:0]  refresh_threshold
);

  localparam logic [31:0] IDENTITY = 32'h4243_4844;

  logic             write_ready;
  logic             write_waiting;
  logic             read_waiting;
  logic             write_accept;
  logic             read_accept;
  logic             write_low_byte;
  logic [5:0]       write_word;
  logic [5:0]       read_word;
  logic [1:0]       counter_engine;
  logic [31:0]      read_value;
  logic [2:0]       irq_enable;
  logic [2:0]       clear_toggle;
  logic [2:0]       clear_history;
  logic [2:0]       clear_pulse;
  logic [2:0]       status_set;
  logic [2:0]       irq_status;
  logic [3:0][31:0] sectors;
  logic [3:0][31:0] corrected;
  logic [3:0][31:0] uncorrectable;
  logic [3:0]       sectors_clk;
  logic [3:0]       corrected_clk;
  logic [3:0]       uncorrectable_clk;
  logic             read_clk;

  // Handshakes. Each ready is a registered one-cycle pulse raised after the valids are seen, so the
  // ports are driven from registers only. core_open falls early enough that a transfer accepted at
  // the end of the pulse never meets a core register in reset.
  assign write_waiting = s_axi_bvalid && !s_axi_bready;
  assign read_waiting = s_axi_rvalid && !s_axi_rready;
  assign write_accept = s_axi_awvalid && s_axi_wvalid && write_ready;
  assign read_accept = s_axi_arvalid && s_axi_arready;
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  assign write_word = s_axi_awaddr[7:2];
  assign write_low_byte = write_accept && s_axi_wstrb[0];

  // Configuration and responses
  always_ff @(posedge axi_clk or negedge axi_rst_n)
    if (!axi_rst_n) begin
      refresh_threshold <= 4'd8;
      irq_enable <= 3'd0;
      clear_toggle <= 3'd0;
      write_ready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      irq <= 1'b0;
    end else begin
      write_ready <= core_open && s_axi_awvalid && s_axi_wvalid && !write_ready && !write_waiting;
      s_axi_arready <= core_open && s_axi_arvalid && !s_axi_arready && !read_waiting;
      if (write_low_byte && write_word == 6'h01)
        refresh_threshold <= s_axi_wdata[3:0];
      if (write_low_byte && write_word == 6'h02)
        irq_enable <= s_axi_wdata[2:0];
      if (write_low_byte && write_word == 6'h03)
        clear_toggle <= clear_toggle ^ s_axi_wdata[2:0];
      if (write_accept)
        s_axi_bvalid <= 1'b1;
      else if (s_axi_bready)
        s_axi_bvalid <= 1'b0;
      if (read_accept)
        s_axi_rvalid <= 1'b1;
      else if (s_axi_rready)
        s_axi_rvalid <= 1'b0;
      irq <= |(irq_status & irq_enable);
    end

  // Read data
  assign read_word = s_axi_araddr[7:2];

  assign counter_engine = read_word[3:2] - 2'd1;

  always_comb
    if (read_word >= 6'h04 && read_word <= 6'h13)
      case (read_word[1:0])
        2'd0: read_value = sectors[counter_engine];
        2'd1: read_value = corrected[counter_engine];
        2'd2: read_value = uncorrectable[counter_engine];
        default: read_value = 32'd0;
      endcase
    else
      case (read_word)
        6'h00: read_value = IDENTITY;
        6'h01: read_value = {28'd0, refresh_threshold};
        6'h02: read_value = {29'd0, irq_enable};
        6'h03: read_value = {29'd0, irq_status};
        default: read_value = 32'd0;
      endcase

  clock_gate u_read_gate (
    .clk        (axi_clk),
    .enable     (read_accept || !axi_rst_n),
    .test_enable(test_mode),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk or negedge axi_rst_n)
    if (!axi_rst_n)
      s_axi_rdata <= 32'd0;
    else
      s_axi_rdata <= read_value;

  // Clear pulse. The history has no reset and follows the toggle through either reset, so a
  // toggle that an AXI4-Lite reset returns to zero clears nothing.
  always_ff @(posedge clk)
    clear_history <= clear_toggle;

  assign clear_pulse = (clear_toggle ^ clear_history) & {3{axi_rst_n}};
  assign status_set = {malformed_frame, event_valid && event_refresh, event_valid && event_uncorrectable};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      irq_status <= 3'd0;
    else
      irq_status <= (irq_status & ~clear_pulse) | status_set;

  // Counters, each with its own adder, since a shared one behind the engine select is too deep for
  // the clock. Their clock gates are open in reset, so that a reset which starts low in simulation
  // still reaches them.
  for (genvar e = 0; e < 4; e++) begin : counter
    clock_gate u_sectors_gate (
      .clk        (clk),
      .enable     ((event_valid && event_engine == 2'(e)) || !rst_n),
      .test_enable(test_mode),
      .gated_clk  (sectors_clk[e])
    );

    always_ff @(posedge sectors_clk[e] or negedge rst_n)
      if (!rst_n)
        sectors[e] <= 32'd0;
      else
        sectors[e] <= sectors[e] + 32'd1;

    clock_gate u_corrected_gate (
      .clk        (clk),
      .enable     ((event_valid && event_engine == 2'(e) && !event_uncorrectable) || !rst_n),
      .test_enable(test_mode),
      .gated_clk  (corrected_clk[e])
    );

    always_ff @(posedge corrected_clk[e] or negedge rst_n)
      if (!rst_n)
        corrected[e] <= 32'd0;
      else
        corrected[e] <= corrected[e] + {28'd0, event_error_count};

    clock_gate u_uncorrectable_gate (
      .clk        (clk),
      .enable     ((event_valid && event_engine == 2'(e) && event_uncorrectable) || !rst_n),
      .test_enable(test_mode),
      .gated_clk  (uncorrectable_clk[e])
    );

    always_ff @(posedge uncorrectable_clk[e] or negedge rst_n)
      if (!rst_n)
        uncorrectable[e] <= 32'd0;
      else
        uncorrectable[e] <= uncorrectable[e] + 32'd1;
  end

endmodule
