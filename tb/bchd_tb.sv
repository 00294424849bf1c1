// BCHD top-level testbench
`timescale 1ns/1ps

module bchd_tb;

  // Vector records
  localparam int RECORD_WORDS = 296;
  localparam int FRAME_BASE = 1;
  localparam int DATA_BASE = 161;
  localparam int MAX_FRAME_WORDS = 160;
  localparam int CODEWORD_WORDS = 133;
  localparam int SECTOR_WORDS = 128;
  localparam int MAX_FILE_RECORDS = 256;
  localparam int MAX_RECORDS = 1024;
  localparam int FILES = 5;

  // Scoreboard limits
  localparam int MAX_SECTORS = 131072;
  localparam int MAX_IN_FLIGHT = 16;
  localparam int MAX_THRESHOLD_CHANGES = 1024;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam int STALL_LIMIT = 30000;
  localparam int LONG_SECTORS = 2080;
  localparam int FULL_PATH_SECTORS = 2600;
  localparam int FULL_PATH_WINDOW_FIRST = 2300;
  localparam int FULL_PATH_WINDOW_SECTORS = 296;
  localparam int CORRECTED_SECTORS = 87500;

  // Timing of the ordering cases, taken from the design's path latencies in simulation. A clean sector's status
  // record leaves its engine 168 cycles sooner after its frame end than a solver sector's, and a frame that starts
  // 10 cycles after the clean frame's end writes its tag as the records meet at the ring. A two-word frame's record
  // reaches the ring about 144 cycles after the frame end. A drift in these latencies makes a case miss its aim
  // without failing, so the threshold windows must show both outcomes and the other cases keep a margin.
  localparam int CLEAN_AFTER_SOLVER = 168;
  localparam int TAG_GAP = 10;
  localparam int THRESHOLD_WINDOW_FIRST = 137;
  localparam int THRESHOLD_WINDOW_LAST = 151;

  // Configured Chien width in bits per cycle, a parameter of the design and not a measurement
  localparam int CHIEN_BITS = 8;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h04;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h08;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h0C;
  localparam logic [31:0] ID_VALUE = 32'h4243_4844;
  localparam logic [3:0] THRESHOLD_RESET = 4'd8;

  // Record classes
  localparam int CLASS_CLEAN = 0;
  localparam int CLASS_SOLVER = 1;
  localparam int CLASS_FULL = 2;
  localparam int CLASS_UNCORRECTABLE = 3;
  localparam int CLASS_MALFORMED = 4;
  localparam int CLASS_PARITY = 5;
  localparam int CLASS_FULL_PATH = 6;
  localparam int CLASS_SOLVER_PATH = 7;
  localparam int CLASS_CODEWORD = 8;
  localparam int CLASSES = 9;

  // Ports
  logic clk;
  logic rst_n;
  logic axi_clk;
  logic axi_rst_n;
  logic in_valid;
  wire in_ready;
  logic [31:0] in_data;
  logic [11:0] in_tag;
  logic in_last;
  wire out_valid;
  logic out_ready;
  wire [31:0] out_data;
  wire [11:0] out_tag;
  wire out_first;
  wire out_last;
  wire out_uncorrectable;
  wire out_refresh;
  wire [3:0] out_error_count;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [7:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  wire s_axi_bvalid;
  logic s_axi_bready;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  wire s_axi_arready;
  logic [7:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  wire s_axi_rvalid;
  logic s_axi_rready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire irq;
  logic scan_en;
  logic test_mode;
  logic [9:0] scan_in;
  wire [9:0] scan_out;

  bchd dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_tag(in_tag),
    .in_last(in_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_tag(out_tag),
    .out_first(out_first),
    .out_last(out_last),
    .out_uncorrectable(out_uncorrectable),
    .out_refresh(out_refresh),
    .out_error_count(out_error_count),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  longint clk_edge;
  longint watchdog_limit;
  longint last_progress_edge;
  logic [31:0] random_state;

  function automatic void fail(input string message);
    $display("BENCH FAIL: %s (clk edge %0d, %0t)", message, clk_edge, $realtime);
    $error("%s", message);
    $finish;
  endfunction

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // Clocks from one process, so axi_clk rises on every other rising edge of clk. The clk edges are numbered from 1,
  // and axi_clk rises on the odd ones.
  real drive_delay_ns;
  real clk_period_ns;

  initial begin : clocks
    real period_ns;
    real low_ns;
    real high_ns;
    longint period_ps;
    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    drive_delay_ns = real'(period_ps / 8) / 1000.0;
    clk_period_ns = real'(period_ps) / 1000.0;
    clk = 1'b0;
    axi_clk = 1'b0;
    clk_edge = 0;
    forever begin
      #(low_ns);
      clk_edge = clk_edge + 1;
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  function automatic longint next_axi_edge_after(input longint edge_index);
    return (edge_index % 2 == 1) ? edge_index + 2 : edge_index + 1;
  endfunction

  // Vectors
  logic [31:0] file_buffer [1 + MAX_FILE_RECORDS * RECORD_WORDS];
  logic [31:0] store [MAX_RECORDS * RECORD_WORDS];
  int record_count;
  int class_records [CLASSES][$];
  int class_cursor [CLASSES];

  function automatic logic [31:0] record_meta(input int record);
    return store[record * RECORD_WORDS];
  endfunction

  function automatic int record_length(input int record);
    return int'(store[record * RECORD_WORDS][7:0]);
  endfunction

  function automatic bit record_uncorrectable(input int record);
    return store[record * RECORD_WORDS][9];
  endfunction

  function automatic logic [3:0] record_count_field(input int record);
    return store[record * RECORD_WORDS][13:10];
  endfunction

  function automatic int record_path(input int record);
    return int'(store[record * RECORD_WORDS][15:14]);
  endfunction

  function automatic logic [31:0] frame_word(input int record, input int index);
    return store[record * RECORD_WORDS + FRAME_BASE + index];
  endfunction

  function automatic logic [31:0] data_word(input int record, input int index);
    return store[record * RECORD_WORDS + DATA_BASE + index];
  endfunction

  function automatic string class_name(input int class_id);
    case (class_id)
      CLASS_CLEAN: return "clean";
      CLASS_SOLVER: return "solver, correctable";
      CLASS_FULL: return "full path, correctable";
      CLASS_UNCORRECTABLE: return "uncorrectable codeword";
      CLASS_MALFORMED: return "malformed";
      CLASS_PARITY: return "errors in parity bits only";
      CLASS_FULL_PATH: return "full path";
      CLASS_SOLVER_PATH: return "solver path";
      default: return "codeword";
    endcase
  endfunction

  task automatic load_cases();
    string names [FILES];
    string directory;
    names = '{"clean", "solver", "full", "uncorrectable", "malformed"};
    directory = "tests/cases";
    void'($value$plusargs("cases=%s", directory));
    record_count = 0;
    for (int f = 0; f < FILES; f++) begin
      int count;
      file_buffer[0] = 32'hFFFF_FFFF;
      $readmemh({directory, "/", names[f], ".hex"}, file_buffer);
      count = int'(file_buffer[0]);
      if (file_buffer[0] == 32'hFFFF_FFFF || count == 0 || count > MAX_FILE_RECORDS)
        fail($sformatf("bench: %s/%s.hex is missing or has a bad record count", directory, names[f]));
      if (record_count + count > MAX_RECORDS)
        fail("bench: more vector records than the bench holds");
      for (int r = 0; r < count; r++) begin
        for (int w = 0; w < RECORD_WORDS; w++)
          store[(record_count + r) * RECORD_WORDS + w] = file_buffer[1 + r * RECORD_WORDS + w];
      end
      record_count += count;
    end

    for (int r = 0; r < record_count; r++) begin
      int length;
      bit malformed;
      bit uncorrectable;
      int count;
      int path;
      bit data_unchanged;
      length = record_length(r);
      malformed = record_meta(r)[8];
      uncorrectable = record_uncorrectable(r);
      count = int'(record_count_field(r));
      path = record_path(r);
      if (length == 0 || length > MAX_FRAME_WORDS || malformed != (length != CODEWORD_WORDS) || malformed != (path == 3)
          || (malformed && !uncorrectable) || (uncorrectable && count != 15) || (!uncorrectable && count > 12)
          || ((path == 0) != (!uncorrectable && count == 0)))
        fail($sformatf("bench: vector record %0d has an inconsistent header %08h", r, record_meta(r)));
      data_unchanged = 1'b1;
      for (int i = 0; i < SECTOR_WORDS; i++)
        if (i < length && frame_word(r, i) != data_word(r, i))
          data_unchanged = 1'b0;
      if (path == 0 && !data_unchanged)
        fail($sformatf("bench: clean vector record %0d expects changed data", r));
      if (malformed) begin
        class_records[CLASS_MALFORMED].push_back(r);
      end else begin
        class_records[CLASS_CODEWORD].push_back(r);
        if (path == 0)
          class_records[CLASS_CLEAN].push_back(r);
        if (path == 1)
          class_records[CLASS_SOLVER_PATH].push_back(r);
        if (path == 2)
          class_records[CLASS_FULL_PATH].push_back(r);
        if (path == 1 && !uncorrectable)
          class_records[CLASS_SOLVER].push_back(r);
        if (path == 2 && !uncorrectable)
          class_records[CLASS_FULL].push_back(r);
        if (uncorrectable)
          class_records[CLASS_UNCORRECTABLE].push_back(r);
        if (!uncorrectable && count > 0 && data_unchanged)
          class_records[CLASS_PARITY].push_back(r);
      end
    end
    for (int c = 0; c < CLASSES; c++) begin
      class_cursor[c] = 0;
      if (class_records[c].size() == 0)
        fail($sformatf("bench: the vectors hold no record of class '%s'", class_name(c)));
    end
    $display("vectors: %0d records, %0d clean, %0d solver path, %0d full path, %0d uncorrectable, %0d malformed, %s",
             record_count, class_records[CLASS_CLEAN].size(), class_records[CLASS_SOLVER_PATH].size(),
             class_records[CLASS_FULL_PATH].size(), class_records[CLASS_UNCORRECTABLE].size(),
             class_records[CLASS_MALFORMED].size(),
             $sformatf("%0d with errors only in parity bits", class_records[CLASS_PARITY].size()));
  endtask

  function automatic int next_record(input int class_id);
    int record;
    record = class_records[class_id][class_cursor[class_id] % class_records[class_id].size()];
    class_cursor[class_id]++;
    return record;
  endfunction

  function automatic int random_record(input int class_id);
    return class_records[class_id][random_below(class_records[class_id].size())];
  endfunction

  // Reset windows, as clk edge numbers. A domain is in reset for the cycles sampled at the edges from its
  // reset_first to its reset_last, and the AXI4-Lite slave is closed at the axi_clk edges of each close window.
  // Pin edges are the last clk edges before the pins changed.
  longint core_fall_edge;
  longint core_rise_edge;
  longint core_reset_first;
  longint core_reset_last;
  longint core_close_first;
  longint core_close_last;
  longint axi_reset_first;
  longint axi_reset_last;
  longint axi_close_first;
  longint axi_close_last;
  longint judge_core_from;
  longint judge_axi_from;

  function automatic bit core_in_reset(input longint edge_index);
    return edge_index >= core_reset_first && edge_index <= core_reset_last;
  endfunction

  function automatic bit axi_in_reset(input longint edge_index);
    return edge_index >= axi_reset_first && edge_index <= axi_reset_last;
  endfunction

  function automatic bit slave_open(input longint edge_index);
    return !(edge_index >= core_close_first && edge_index <= core_close_last)
           && !(edge_index >= axi_close_first && edge_index <= axi_close_last);
  endfunction

  // The first axi_clk edge at or after a clk edge
  function automatic longint axi_edge_from(input longint edge_index);
    return (edge_index % 2 == 1) ? edge_index : edge_index + 1;
  endfunction

  // First open edges after the current resets
  function automatic longint core_first_open();
    return axi_edge_from(core_close_last + 1);
  endfunction

  function automatic longint axi_first_open();
    return axi_close_last + 2;
  endfunction

  // Threshold history, so a sector may carry any threshold that was in force during its life
  logic [3:0] threshold_history [MAX_THRESHOLD_CHANGES];
  int threshold_version;
  logic [2:0] enable_model;

  function automatic void threshold_changed(input logic [3:0] value);
    if (threshold_version + 1 >= MAX_THRESHOLD_CHANGES)
      fail("bench: too many threshold changes");
    threshold_version++;
    threshold_history[threshold_version] = value;
  endfunction

  function automatic logic [3:0] threshold_now();
    return threshold_history[threshold_version];
  endfunction

  // Ingress driver
  typedef struct packed {
    logic [15:0] record;
    logic [15:0] length;
    logic [11:0] tag;
    logic [63:0] last_edge;
    logic [15:0] gap;
  } job_t;

  job_t jobs [$];
  bit driver_busy;
  int in_gap_percent;
  bit hold_tag;
  int driver_record;
  int driver_word;
  logic [11:0] next_tag;

  task automatic queue_sector(input int record, input int length = -1, input longint last_edge = 0,
                              input int gap = 0);
    job_t job;
    job.record = 16'(record);
    job.length = 16'((length < 0) ? record_length(record) : length);
    job.tag = next_tag;
    job.last_edge = 64'(last_edge);
    job.gap = 16'(gap);
    next_tag = next_tag + 12'd1;
    jobs.push_back(job);
  endtask

  function automatic logic [31:0] job_word(input int record, input int index);
    return (index < record_length(record)) ? frame_word(record, index) : random32();
  endfunction

  // Inputs change a little after the edge: Verilator commits a process's assignments made right at an edge before
  // the design's flops sample that edge
  bit in_ready_sampled;

  task automatic ingress_step();
    @(posedge clk);
    in_ready_sampled = in_ready;
    #(drive_delay_ns);
  endtask

  task automatic idle_ingress();
    in_valid = 1'b0;
    in_data = random32();
    in_tag = 12'(random32());
    in_last = random32() > 32'h8000_0000;
  endtask

  task automatic drive_job(input job_t job);
    int length;
    length = int'(job.length);
    repeat (int'(job.gap)) begin
      idle_ingress();
      ingress_step();
    end
    for (int w = 0; w < length; w++) begin
      if (w == length - 1 && job.last_edge != 0) begin
        while (clk_edge < longint'(job.last_edge) - 1) begin
          idle_ingress();
          ingress_step();
        end
      end else begin
        while (in_gap_percent > 0 && random_below(100) < in_gap_percent) begin
          idle_ingress();
          ingress_step();
        end
      end
      in_valid = 1'b1;
      in_data = job_word(int'(job.record), w);
      in_tag = (w == 0 || hold_tag) ? job.tag : 12'(random32());
      in_last = (w == length - 1);
      driver_record = int'(job.record);
      driver_word = w;
      do
        ingress_step();
      while (!(in_ready_sampled && in_valid));
    end
  endtask

  initial begin : ingress_driver
    driver_busy = 1'b0;
    ingress_step();
    forever begin
      if (jobs.size() == 0) begin
        driver_busy = 1'b0;
        idle_ingress();
        ingress_step();
      end else begin
        driver_busy = 1'b1;
        drive_job(jobs.pop_front());
      end
    end
  end

  // Egress ready
  bit out_ready_hold;
  int out_stall_percent;

  initial begin : egress_ready
    forever begin
      @(posedge clk);
      #(drive_delay_ns);
      if (out_ready_hold)
        out_ready = 1'b0;
      else if (out_stall_percent > 0)
        out_ready = random_below(100) >= out_stall_percent;
      else
        out_ready = 1'b1;
    end
  end

  // Scoreboard of sectors in order of their first ingress word
  logic [11:0] expect_tag [MAX_SECTORS];
  bit expect_uncorrectable [MAX_SECTORS];
  logic [3:0] expect_count [MAX_SECTORS];
  int expect_record [MAX_SECTORS];
  bit expect_resolved [MAX_SECTORS];
  int threshold_version_in [MAX_SECTORS];
  longint in_first_edge [MAX_SECTORS];
  longint out_first_edge [MAX_SECTORS];
  bit delivered_refresh [MAX_SECTORS];
  int started;
  int head;

  // Ingress framing as the block must see it
  bit frame_open;
  int frame_seq;
  int frame_length;
  int frame_record;
  int frame_first_word;
  longint pad_until;
  longint last_frame_end_edge;
  bit accepted_after_reset;
  bit late_after_reset;
  int max_in_flight;

  // Egress, as a buffer manager that is not reset with the block
  bit egress_open;
  bit egress_abandoned;
  int egress_seq;
  int egress_index;
  logic [11:0] egress_tag;
  logic [3:0] egress_count;
  logic egress_uncorrectable;
  logic egress_refresh;
  bit egress_stalled;
  longint egress_sampled_at;
  logic [51:0] stalled_outputs;

  // Models of the counters and IRQ_STATUS since the last core reset
  logic [2:0] status_model;
  longint model_sectors;
  longint model_corrected;
  longint model_uncorrectable;
  int sectors_delivered;
  int sectors_uncorrectable;
  int sectors_discarded;
  int partial_sectors_dropped;
  int malformed_frames;
  int core_resets;

  function automatic void flush_for_core_reset();
    if (egress_open)
      egress_abandoned = 1'b1;
    sectors_discarded += started - head;
    head = started;
    frame_open = 1'b0;
    pad_until = 0;
    status_model = 3'b000;
    model_sectors = 0;
    model_corrected = 0;
    model_uncorrectable = 0;
    core_resets++;
  endfunction

  function automatic void resolve_malformed(input int seq);
    expect_uncorrectable[seq] = 1'b1;
    expect_count[seq] = 4'd15;
    expect_resolved[seq] = 1'b1;
  endfunction

  function automatic void close_frame(input longint edge_index);
    if (frame_length == CODEWORD_WORDS) begin
      if (frame_first_word != 0 || record_length(frame_record) != CODEWORD_WORDS)
        fail("bench: a 133-word frame was not one whole vector record, so its outcome is unknown");
      expect_uncorrectable[frame_seq] = record_uncorrectable(frame_record);
      expect_count[frame_seq] = record_count_field(frame_record);
      expect_resolved[frame_seq] = 1'b1;
    end else begin
      if (frame_length < CODEWORD_WORDS) begin
        resolve_malformed(frame_seq);
        pad_until = edge_index + longint'(CODEWORD_WORDS - frame_length);
      end
      status_model[2] = 1'b1;
      malformed_frames++;
    end
    frame_open = 1'b0;
    last_frame_end_edge = edge_index;
  endfunction

  function automatic void ingress_accept(input longint edge_index);
    if (!frame_open) begin
      int in_flight;
      in_flight = started - head;
      if (edge_index <= pad_until)
        fail($sformatf("a word was accepted at edge %0d while the short frame before it was padded (until edge %0d)",
                       edge_index, pad_until));
      if (in_flight >= MAX_IN_FLIGHT)
        fail($sformatf("the first word of a frame was accepted with %0d sectors in flight", in_flight));
      if (started >= MAX_SECTORS)
        fail("bench: more sectors than the scoreboard holds");
      frame_seq = started;
      started++;
      if (in_flight + 1 > max_in_flight)
        max_in_flight = in_flight + 1;
      frame_open = 1'b1;
      frame_length = 0;
      frame_record = driver_record;
      frame_first_word = driver_word;
      expect_tag[frame_seq] = in_tag;
      expect_record[frame_seq] = driver_record;
      expect_resolved[frame_seq] = 1'b0;
      in_first_edge[frame_seq] = edge_index;
      threshold_version_in[frame_seq] = threshold_version;
    end
    if (driver_record != frame_record || driver_word != frame_first_word + frame_length)
      fail("bench: the ingress monitor lost track of the driver's words");
    if (driver_word < record_length(driver_record) && in_data != frame_word(driver_record, driver_word))
      fail("bench: the driver sent a word that differs from its vector record");
    frame_length++;
    if (in_last)
      close_frame(edge_index);
    else if (frame_length == CODEWORD_WORDS)
      resolve_malformed(frame_seq);
  endfunction

  function automatic void sample_ingress(input longint edge_index, input bit in_reset);
    if (in_reset) begin
      if (in_ready)
        fail("in_ready is high while the core domain is in reset");
      return;
    end
    if (edge_index == core_reset_last + 1 && in_valid) begin
      late_after_reset = !in_ready;
      accepted_after_reset = 1'b1;
    end
    if (late_after_reset && in_valid && in_ready)
      fail($sformatf("%s (edge %0d, the pin rose after edge %0d) was accepted only at edge %0d",
                     "a word offered in the first cycle after the core reset", core_reset_last + 1,
                     core_rise_edge, edge_index));
    if (frame_open && in_valid && !in_ready)
      fail($sformatf("in_ready is low in mid-frame, at word %0d of sector %0d (tag %03h)",
                     frame_length, frame_seq, expect_tag[frame_seq]));
    if (in_valid && in_ready) begin
      ingress_accept(edge_index);
      last_progress_edge = edge_index;
    end
  endfunction

  function automatic void check_refresh(input int seq);
    bit may_set;
    bit may_clear;
    may_set = 1'b0;
    may_clear = 1'b0;
    for (int v = threshold_version_in[seq]; v <= threshold_version; v++) begin
      if (threshold_history[v] != 4'd0 && expect_count[seq] >= threshold_history[v])
        may_set = 1'b1;
      else
        may_clear = 1'b1;
    end
    if (out_refresh ? !may_set : !may_clear)
      fail($sformatf("sector %0d (tag %03h, count %0d): out_refresh is %0d, threshold %0d", seq, expect_tag[seq],
                     expect_count[seq], out_refresh, threshold_history[threshold_version]));
  endfunction

  function automatic void egress_header(input longint edge_index);
    int seq;
    if (egress_open) begin
      if (!egress_abandoned)
        fail($sformatf("out_first of a new sector after only %0d words of sector %0d (tag %03h)", egress_index + 1,
                       egress_seq, egress_tag));
      partial_sectors_dropped++;
    end
    if (head >= started)
      fail($sformatf("a sector (tag %03h) left the egress with no sector in flight", out_tag));
    seq = head;
    if (!expect_resolved[seq])
      fail($sformatf("sector %0d (tag %03h) left before its frame was complete at the ingress", seq, expect_tag[seq]));
    if (out_tag != expect_tag[seq])
      fail($sformatf("sector %0d left with tag %03h, expected %03h (sectors out of order or tag lost)", seq, out_tag,
                     expect_tag[seq]));
    if (out_uncorrectable != expect_uncorrectable[seq] || out_error_count != expect_count[seq])
      fail($sformatf("sector %0d (tag %03h, vector record %0d): uncorrectable %0d count %0d, expected %0d and %0d",
                     seq, expect_tag[seq], expect_record[seq], out_uncorrectable, out_error_count,
                     expect_uncorrectable[seq], expect_count[seq]));
    check_refresh(seq);
    egress_open = 1'b1;
    egress_abandoned = 1'b0;
    egress_seq = seq;
    egress_index = 0;
    egress_tag = out_tag;
    egress_count = out_error_count;
    egress_uncorrectable = out_uncorrectable;
    egress_refresh = out_refresh;
    out_first_edge[seq] = edge_index;
    delivered_refresh[seq] = out_refresh;

    model_sectors++;
    if (out_uncorrectable) begin
      model_uncorrectable++;
      status_model[0] = 1'b1;
      sectors_uncorrectable++;
    end else begin
      model_corrected += longint'(out_error_count);
    end
    if (out_refresh)
      status_model[1] = 1'b1;
  endfunction

  function automatic void egress_transfer(input longint edge_index);
    if (out_first) begin
      egress_header(edge_index);
    end else begin
      if (!egress_open)
        fail($sformatf("a word (tag %03h) left the egress without out_first", out_tag));
      if (egress_abandoned)
        fail($sformatf("sector %0d (tag %03h) went on after a core reset instead of starting with out_first",
                       egress_seq, egress_tag));
      egress_index++;
      if (out_tag != egress_tag || out_error_count != egress_count || out_uncorrectable != egress_uncorrectable
          || out_refresh != egress_refresh)
        fail($sformatf("the tag, flags or count of sector %0d (tag %03h) changed at word %0d", egress_seq, egress_tag,
                       egress_index));
    end
    if (out_last != (egress_index == SECTOR_WORDS - 1))
      fail($sformatf("out_last is %0d at word %0d of sector %0d (tag %03h)", out_last, egress_index, egress_seq,
                     egress_tag));
    if (!expect_uncorrectable[egress_seq] && out_data != data_word(expect_record[egress_seq], egress_index))
      fail($sformatf("sector %0d (tag %03h, vector record %0d) word %0d is %08h, expected %08h", egress_seq, egress_tag,
                     expect_record[egress_seq], egress_index, out_data,
                     data_word(expect_record[egress_seq], egress_index)));
    if (egress_index == SECTOR_WORDS - 1) begin
      egress_open = 1'b0;
      head++;
      sectors_delivered++;
    end
  endfunction

  function automatic void sample_egress(input longint edge_index, input bit in_reset);
    logic [51:0] outputs;
    outputs = {out_data, out_tag, out_first, out_last, out_uncorrectable, out_refresh, out_error_count};
    if (in_reset) begin
      if (out_valid)
        fail("out_valid is high while the core domain is in reset");
    end else begin
      if (egress_stalled && egress_sampled_at == edge_index - 1) begin
        if (!out_valid)
          fail("out_valid fell without a transfer");
        if (outputs != stalled_outputs)
          fail("an out_ output changed while out_valid was high and out_ready low");
      end
      if (out_valid && out_ready) begin
        egress_transfer(edge_index);
        last_progress_edge = edge_index;
      end
    end
    egress_stalled = !in_reset && out_valid && !out_ready;
    stalled_outputs = outputs;
    egress_sampled_at = edge_index;
  endfunction

  always @(posedge clk) begin : core_monitor
    longint n;
    bit in_reset;
    n = clk_edge;
    if (n == core_reset_first)
      flush_for_core_reset();
    in_reset = core_in_reset(n);
    if (n >= judge_core_from) begin
      sample_egress(n, in_reset);
      sample_ingress(n, in_reset);
    end
    if (n > watchdog_limit)
      fail($sformatf("watchdog: the %s run did not finish within %0d cycles", test_name, watchdog_limit));
    if ((jobs.size() != 0 || started != head) && n - last_progress_edge > STALL_LIMIT)
      fail($sformatf("no word moved for %0d cycles with %0d sectors in flight and %0d waiting", STALL_LIMIT,
                     started - head, jobs.size()));
  end

  // AXI4-Lite master, which samples at an axi_clk edge and drives a little after it. The slave's readies are
  // registered, so every access waits for them, and a write's address and data may be taken at different edges.
  bit axi_busy;
  bit axi_abort;
  longint last_read_edge;
  longint last_write_edge;
  bit address_taken;
  bit data_taken;
  bit write_taken;
  bit read_taken;
  bit response_b;
  bit response_r;
  bit response_waiting;
  logic [31:0] response_data;

  task automatic axi_step();
    @(posedge axi_clk);
    address_taken = s_axi_awvalid && s_axi_awready;
    data_taken = s_axi_wvalid && s_axi_wready;
    write_taken = address_taken && data_taken;
    read_taken = s_axi_arvalid && s_axi_arready;
    response_b = s_axi_bvalid && s_axi_bready;
    response_r = s_axi_rvalid && s_axi_rready;
    response_data = s_axi_rdata;
    response_waiting = s_axi_rvalid;
    #(drive_delay_ns);
  endtask

  task automatic axi_acquire();
    while (axi_busy)
      axi_step();
    axi_busy = 1'b1;
  endtask

  task automatic axi_release();
    axi_busy = 1'b0;
  endtask

  task automatic axi_idle_address();
    s_axi_awaddr = 8'(random32());
    s_axi_wdata = random32();
    s_axi_wstrb = 4'(random32());
    s_axi_araddr = 8'(random32());
  endtask

  task automatic present_write(input logic [7:0] address, input logic [31:0] value, input logic [3:0] strobe);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_awprot = 3'(random32());
    s_axi_wvalid = 1'b1;
    s_axi_wdata = value;
    s_axi_wstrb = strobe;
  endtask

  task automatic present_read(input logic [7:0] address);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_arprot = 3'(random32());
  endtask

  // Steps until the offered write has both its address and its data taken, each valid falling after its own
  // handshake, or until an AXI4-Lite reset or the given edge
  task automatic await_write(input longint give_up, output bit done);
    bit address_done;
    bit data_done;
    address_done = 1'b0;
    data_done = 1'b0;
    do begin
      axi_step();
      if (address_taken) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
    end while (!(address_done && data_done) && !axi_abort && clk_edge < give_up);
    done = address_done && data_done;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  function automatic void write_accepted(input logic [7:0] address, input logic [31:0] value, input logic [3:0] strobe);
    last_write_edge = clk_edge;
    if (!strobe[0])
      return;
    case (address[7:2])
      6'h01: threshold_changed(value[3:0]);
      6'h02: enable_model = value[2:0];
      6'h03: status_model = status_model & ~value[2:0];
      default: ;
    endcase

    // A write accepted after the reset pin fell is undone when the domain enters reset
    if (!axi_rst_n && axi_reset_last == NEVER) begin
      if (address[7:2] == 6'h01)
        threshold_changed(THRESHOLD_RESET);
      enable_model = 3'b000;
    end
  endfunction

  task automatic axi_read(input logic [7:0] address, output logic [31:0] value);
    axi_acquire();
    axi_step();
    present_read(address);
    do
      axi_step();
    while (!read_taken && !axi_abort);
    last_read_edge = clk_edge;
    s_axi_arvalid = 1'b0;
    axi_idle_address();
    value = 32'd0;
    if (!axi_abort) begin
      do
        axi_step();
      while (!response_r && !axi_abort);
      value = response_data;
    end
    axi_release();
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] value, input logic [3:0] strobe = 4'hF);
    bit done;
    axi_acquire();
    axi_step();
    present_write(address, value, strobe);
    await_write(NEVER, done);
    axi_idle_address();
    if (done) begin
      write_accepted(address, value, strobe);
      do
        axi_step();
      while (!response_b && !axi_abort);
    end
    axi_release();
  endtask

  // A write and a read, each accepted at its given edge. The slave sees an access one axi_clk cycle before it
  // accepts it, so each is offered two cycles ahead. An edge of -1 leaves that access out.
  task automatic axi_timed(input longint write_edge, input logic [7:0] write_address, input logic [31:0] value,
                           input longint read_edge, input logic [7:0] read_address, output logic [31:0] read_value);
    longint start;
    bit write_done;
    bit read_done;
    axi_acquire();
    write_done = write_edge < 0;
    read_done = read_edge < 0;
    start = write_done ? read_edge : (read_done ? write_edge : (write_edge < read_edge ? write_edge : read_edge));
    start = start - 4;
    if (clk_edge >= start || start % 2 == 0)
      fail("bench: a timed AXI4-Lite access was scheduled too late or off an axi_clk edge");
    read_value = 32'd0;
    do
      axi_step();
    while (clk_edge < start);
    forever begin
      if (clk_edge == write_edge) begin
        if (!write_taken)
          fail($sformatf("a write to %02h offered for edge %0d was not accepted there", write_address, write_edge));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        write_accepted(write_address, value, 4'hF);
      end
      if (clk_edge == read_edge) begin
        if (!read_taken)
          fail($sformatf("a read of %02h offered for edge %0d was not accepted there", read_address, read_edge));
        s_axi_arvalid = 1'b0;
      end
      if (write_edge >= 0 && clk_edge > write_edge && response_b)
        write_done = 1'b1;
      if (read_edge >= 0 && clk_edge > read_edge && response_r) begin
        read_value = response_data;
        read_done = 1'b1;
      end
      if (clk_edge == write_edge - 4)
        present_write(write_address, value, 4'hF);
      if (clk_edge == read_edge - 4)
        present_read(read_address);
      if (write_done && read_done)
        break;
      axi_step();
    end
    axi_release();
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    axi_read(address, value);
    if (value != expected)
      fail($sformatf("%s: register %02h read %08h, expected %08h", what, address, value, expected));
  endtask

  // AXI4-Lite protocol monitor. The slave raises a ready for exactly one cycle after an open edge at which it sees
  // the valids of that channel, has that ready low and has no response of the channel waiting. The monitor holds
  // the readies to exactly that and checks every response against the accepted transfers.
  int write_outstanding;
  int read_outstanding;
  longint write_due;
  longint read_due;
  bit previous_awvalid;
  bit previous_wvalid;
  bit previous_awready;
  bit previous_arvalid;
  bit previous_arready;
  bit previous_bvalid;
  bit previous_bready;
  bit previous_rvalid;
  bit previous_rready;
  logic [31:0] previous_rdata;

  always @(posedge axi_clk) begin : axi_monitor
    longint x;
    bit write_accept;
    bit read_accept;
    bit write_ready_due;
    bit read_ready_due;
    bit in_reset;
    x = clk_edge;
    in_reset = axi_in_reset(x);
    if (x >= judge_axi_from) begin
      write_accept = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
      read_accept = s_axi_arvalid && s_axi_arready;
      if (s_axi_awready != s_axi_wready)
        fail("awready and wready differ");

      // Readies, from what the slave saw one edge earlier
      write_ready_due = previous_awvalid && previous_wvalid && !previous_awready
                        && !(previous_bvalid && !previous_bready);
      read_ready_due = previous_arvalid && !previous_arready && !(previous_rvalid && !previous_rready);
      if (!slave_open(x - 2)) begin
        if (s_axi_awready || s_axi_arready)
          fail($sformatf("a ready is high in the cycle after edge %0d, at which the slave is closed by a reset",
                         x - 2));
      end else begin
        if (s_axi_awready && !write_ready_due)
          fail("awready is high, but the slave did not see a write it could take at the edge before");
        if (!s_axi_awready && write_ready_due)
          fail("awready is low, although the slave saw awvalid and wvalid with no response waiting");
        if (s_axi_arready && !read_ready_due)
          fail("arready is high, but the slave did not see a read it could take at the edge before");
        if (!s_axi_arready && read_ready_due)
          fail("arready is low, although the slave saw arvalid with no response waiting");
      end

      if (in_reset) begin
        if (x >= axi_reset_first + 2 && (s_axi_bvalid || s_axi_rvalid))
          fail("a response is offered during the AXI4-Lite reset");
        if (x >= axi_reset_first + 2 && irq)
          fail("irq is high during the AXI4-Lite reset");
        write_outstanding = 0;
        read_outstanding = 0;
        write_due = -1;
        read_due = -1;
      end else begin
        if (s_axi_bvalid && (write_outstanding == 0 || s_axi_bresp != 2'b00))
          fail("bvalid without an accepted write, or a response other than OKAY");
        if (s_axi_rvalid && (read_outstanding == 0 || s_axi_rresp != 2'b00))
          fail("rvalid without an accepted read, or a response other than OKAY");
        if (x == write_due && !s_axi_bvalid)
          fail("bvalid is not high in the cycle after the write was accepted");
        if (x == read_due && !s_axi_rvalid)
          fail("rvalid is not high in the cycle after the read was accepted");
        if (previous_bvalid && !previous_bready && !s_axi_bvalid)
          fail("bvalid fell before the write response was taken");
        if (previous_rvalid && !previous_rready && (!s_axi_rvalid || s_axi_rdata != previous_rdata))
          fail("the read response changed or vanished before it was taken");
        if (s_axi_bvalid && s_axi_bready && write_outstanding > 0)
          write_outstanding--;
        if (s_axi_rvalid && s_axi_rready && read_outstanding > 0)
          read_outstanding--;

        // A transfer accepted at the edge at which the axi_clk domain enters reset gets no response
        if (write_accept && x != axi_close_first) begin
          write_outstanding++;
          write_due = x + 2;
        end
        if (read_accept && x != axi_close_first) begin
          read_outstanding++;
          read_due = x + 2;
        end
      end
      if (write_accept || read_accept || s_axi_bvalid || s_axi_rvalid)
        last_progress_edge = x;
    end
    previous_awvalid = s_axi_awvalid;
    previous_wvalid = s_axi_wvalid;
    previous_awready = s_axi_awready;
    previous_arvalid = s_axi_arvalid;
    previous_arready = s_axi_arready;
    previous_bvalid = s_axi_bvalid;
    previous_bready = s_axi_bready;
    previous_rvalid = s_axi_rvalid;
    previous_rready = s_axi_rready;
    previous_rdata = s_axi_rdata;
  end

  // Every AXI4-Lite output and irq comes from an axi_clk register, so none may change at the clk edge in the middle
  // of an axi_clk cycle
  logic [41:0] axi_outputs_middle;

  always @(posedge clk) begin : axi_output_monitor
    logic [41:0] outputs;
    outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata,
               s_axi_rresp, irq};
    if (clk_edge % 2 == 0)
      axi_outputs_middle = outputs;
    else if (clk_edge > judge_axi_from && outputs != axi_outputs_middle)
      fail("an AXI4-Lite output or irq changed at the clk edge in the middle of an axi_clk cycle");
  end

  // Resets, changed between clock edges: on the falling edge, or anywhere inside a clk cycle away from both edges
  task automatic pin_moment(input bit anywhere);
    real fraction;
    if (!anywhere) begin
      @(negedge clk);
    end else begin
      @(posedge clk);
      fraction = 0.05 + 0.4 * real'(random_below(1000)) / 1000.0;
      if (random_below(2) == 1)
        fraction = fraction + 0.5;
      #(fraction * clk_period_ns);
    end
  endtask

  // The core closes the AXI4-Lite slave from clk edge 3 after the pin falls to edge 6 after it rises. Its
  // registers are reset just after edge 5 after the fall, and the engines leave reset just after edge 7 after the
  // rise.
  task automatic assert_core_reset(input bit anywhere = 1'b0);
    pin_moment(anywhere);
    rst_n = 1'b0;
    core_fall_edge = clk_edge;
    core_close_first = clk_edge + 3;
    core_close_last = NEVER;
    core_reset_first = clk_edge + 6;
    core_reset_last = NEVER;
  endtask

  task automatic release_core_reset(input bit anywhere = 1'b0);
    pin_moment(anywhere);
    rst_n = 1'b1;
    core_rise_edge = clk_edge;
    core_close_last = clk_edge + 6;
    core_reset_last = clk_edge + 7;
  endtask

  // The axi_clk domain is in reset and closes the slave from axi_clk edge 2 after the pin falls to edge 2 after it
  // rises
  task automatic assert_axi_reset(input bit anywhere = 1'b0);
    pin_moment(anywhere);
    axi_rst_n = 1'b0;
    axi_close_first = next_axi_edge_after(clk_edge) + 2;
    axi_close_last = NEVER;
    axi_reset_first = next_axi_edge_after(clk_edge) + 4;
    axi_reset_last = NEVER;
    axi_abort = 1'b1;
    threshold_changed(THRESHOLD_RESET);
    enable_model = 3'b000;
  endtask

  task automatic release_axi_reset(input bit anywhere = 1'b0);
    pin_moment(anywhere);
    axi_rst_n = 1'b1;
    axi_close_last = next_axi_edge_after(clk_edge) + 2;
    axi_reset_last = next_axi_edge_after(clk_edge) + 2;
  endtask

  // Waits
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_edge(input longint edge_index);
    while (clk_edge < edge_index)
      @(posedge clk);
  endtask

  task automatic wait_sent();
    while (jobs.size() != 0 || driver_busy || frame_open)
      @(posedge clk);
  endtask

  task automatic wait_quiet();
    while (jobs.size() != 0 || driver_busy || frame_open || started != head)
      @(posedge clk);
    wait_cycles(32);
  endtask

  task automatic wait_core_ready();
    wait_edge(core_reset_last + 2);
  endtask

  task automatic wait_axi_ready();
    wait_edge(axi_reset_last + 2);
    axi_abort = 1'b0;
  endtask

  // Register checks
  logic [31:0] counter_sectors [4];
  logic [31:0] counter_corrected [4];
  logic [31:0] counter_uncorrectable [4];

  task automatic read_counters();
    for (int e = 0; e < 4; e++) begin
      axi_read(8'(8'h10 + 16 * e), counter_sectors[e]);
      axi_read(8'(8'h14 + 16 * e), counter_corrected[e]);
      axi_read(8'(8'h18 + 16 * e), counter_uncorrectable[e]);
    end
  endtask

  task automatic check_counters(input string what);
    longint sectors;
    longint corrected;
    longint uncorrectable;
    read_counters();
    sectors = 0;
    corrected = 0;
    uncorrectable = 0;
    for (int e = 0; e < 4; e++) begin
      if (counter_uncorrectable[e] > counter_sectors[e]
          || longint'(counter_corrected[e]) > 12 * longint'(counter_sectors[e] - counter_uncorrectable[e]))
        fail($sformatf("%s: counters of engine %0d do not add up: %0d sectors, %0d corrected, %0d uncorrectable", what,
                       e, counter_sectors[e], counter_corrected[e], counter_uncorrectable[e]));
      sectors += longint'(counter_sectors[e]);
      corrected += longint'(counter_corrected[e]);
      uncorrectable += longint'(counter_uncorrectable[e]);
    end
    if (sectors != model_sectors || corrected != model_corrected || uncorrectable != model_uncorrectable)
      fail($sformatf("%s: counters sum to %0d sectors, %0d corrected, %0d uncorrectable, expected %0d, %0d, %0d", what,
                     sectors, corrected, uncorrectable, model_sectors, model_corrected, model_uncorrectable));
    $display("%s: counters per engine, sectors %0d %0d %0d %0d, corrected %0d %0d %0d %0d, uncorrectable %0d %0d %0d %0d",
             what, counter_sectors[0], counter_sectors[1], counter_sectors[2], counter_sectors[3],
             counter_corrected[0], counter_corrected[1], counter_corrected[2], counter_corrected[3],
             counter_uncorrectable[0], counter_uncorrectable[1], counter_uncorrectable[2], counter_uncorrectable[3]);
  endtask

  task automatic check_irq(input string what);
    bit expected;
    repeat (3) @(posedge axi_clk);
    expected = |(status_model & enable_model);
    repeat (4) begin
      if (irq != expected)
        fail($sformatf("%s: irq is %0d with IRQ_STATUS %03b and IRQ_ENABLE %03b", what, irq, status_model,
                       enable_model));
      @(posedge axi_clk);
    end
  endtask

  task automatic check_status(input string what);
    expect_register(ADDR_IRQ_STATUS, 32'(status_model), {what, ", IRQ_STATUS"});
    expect_register(ADDR_IRQ_ENABLE, 32'(enable_model), {what, ", IRQ_ENABLE"});
    expect_register(ADDR_THRESHOLD, 32'(threshold_now()), {what, ", REFRESH_THRESHOLD"});
    check_irq(what);
  endtask

  task automatic check_registers(input string what);
    wait_quiet();
    check_counters(what);
    check_status(what);
  endtask

  // Traffic
  task automatic shuffle(inout int items [$]);
    for (int i = items.size() - 1; i > 0; i--) begin
      int j;
      int t;
      j = random_below(i + 1);
      t = items[i];
      items[i] = items[j];
      items[j] = t;
    end
  endtask

  // Groups of eight with four full-path sectors, and from sector 64 a run of 32 full-path and 32 clean ones
  task automatic queue_workload(input int groups);
    for (int g = 0; g < groups; g++) begin
      int group [$];
      if (g >= 8 && g < 12) begin
        for (int i = 0; i < 8; i++)
          group.push_back(next_record(CLASS_FULL_PATH));
      end else if (g >= 12 && g < 16) begin
        for (int i = 0; i < 8; i++)
          group.push_back(next_record(CLASS_CLEAN));
      end else begin
        for (int i = 0; i < 4; i++)
          group.push_back(next_record(CLASS_FULL_PATH));
        for (int i = 0; i < 2; i++)
          group.push_back(next_record(CLASS_CLEAN));
        for (int i = 0; i < 2; i++)
          group.push_back(next_record(CLASS_SOLVER_PATH));
        shuffle(group);
      end
      foreach (group[i])
        queue_sector(group[i]);
    end
  endtask

  // Any kind of sector, a few of them cut short or sent too long
  task automatic queue_random(input int count, input int malformed_percent);
    for (int i = 0; i < count; i++) begin
      int pick;
      int record;
      pick = random_below(100);
      if (pick < 20)
        record = random_record(CLASS_CLEAN);
      else if (pick < 45)
        record = random_record(CLASS_SOLVER_PATH);
      else if (pick < 85)
        record = random_record(CLASS_FULL_PATH);
      else
        record = random_record(CLASS_CODEWORD);
      if (random_below(100) < malformed_percent) begin
        if (random_below(4) == 0)
          queue_sector(random_record(CLASS_MALFORMED));
        else if (random_below(2) == 0)
          queue_sector(record, 1 + random_below(CODEWORD_WORDS - 1));
        else
          queue_sector(record, CODEWORD_WORDS + 1 + random_below(MAX_FRAME_WORDS - CODEWORD_WORDS));
      end else begin
        queue_sector(record);
      end
    end
  endtask

  task automatic report_rate(input string figure, input int first, input int last, output real rate);
    real egress;
    if (started <= last || head <= last)
      fail("bench: the rate window reaches past the sectors of the run");
    rate = real'(in_first_edge[last] - in_first_edge[first]) / real'(last - first);
    egress = real'(out_first_edge[last] - out_first_edge[first]) / real'(last - first);
    $display("FIGURE %s %0.3f", figure, rate);
    $display("egress interval %0.3f cycles per sector over sectors %0d to %0d", egress, first, last);
  endtask

  // Runs
  task automatic test_workload();
    real rate;
    watchdog_limit = 120000;
    queue_workload(28);
    wait_quiet();
    report_rate("mixed_cycles_per_sector", 16, 208, rate);
    if (rate > 133.0)
      fail($sformatf("the mixed rate is %0.3f cycles per sector, above 133", rate));
    check_registers("after the workload");
  endtask

  // Four engines finish a full-path sector every 133.5 cycles, and the waiting stages take up the half cycle until
  // the ingress first waits, at sector 2,256 in simulation, so a shorter run reads 133. The window starts after that
  // and spans a multiple of four sectors, one turn of the engines each.
  task automatic test_full_path();
    real rate;
    real early;
    int first_stall;
    watchdog_limit = 400000;
    for (int i = 0; i < FULL_PATH_SECTORS; i++)
      queue_sector(next_record(CLASS_FULL_PATH));
    wait_quiet();

    first_stall = -1;
    for (int i = 1; i < FULL_PATH_SECTORS && first_stall < 0; i++)
      if (in_first_edge[i] - in_first_edge[i - 1] > longint'(CODEWORD_WORDS))
        first_stall = i;
    if (first_stall < 0)
      $display("the ingress never waited at the start of a sector");
    else
      $display("the ingress first waited at the start of sector %0d", first_stall);
    if (first_stall >= FULL_PATH_WINDOW_FIRST)
      fail($sformatf("bench: the ingress first waited at sector %0d, inside the rate window from sector %0d",
                     first_stall, FULL_PATH_WINDOW_FIRST));
    early = real'(in_first_edge[96] - in_first_edge[16]) / 80.0;
    $display("ingress interval %0.3f cycles per sector over sectors 16 to 96, before the waiting stages fill", early);
    report_rate("full_path_cycles_per_sector", FULL_PATH_WINDOW_FIRST,
                FULL_PATH_WINDOW_FIRST + FULL_PATH_WINDOW_SECTORS, rate);
    $display("FIGURE chien_bits_per_cycle %0d", CHIEN_BITS);
    if (rate * real'(CHIEN_BITS) / 8.0 > 150.0)
      fail($sformatf("the full-path rate is %0.3f cycles per sector, above 150 at 8 bits a cycle", rate));
    check_registers("after the full-path run");
  endtask

  task automatic test_stalls();
    watchdog_limit = 200000;

    // Egress held off until 16 sectors are in flight
    out_ready_hold = 1'b1;
    queue_random(40, 0);
    wait_cycles(5000);
    if (started - head != MAX_IN_FLIGHT)
      fail($sformatf("%0d sectors in flight after 5000 cycles with out_ready low, 16 expected", started - head));
    out_ready_hold = 1'b0;

    // Random stalls on both sides
    out_stall_percent = 40;
    in_gap_percent = 20;
    queue_random(40, 5);
    wait_sent();

    // Long stalls in mid-sector
    out_stall_percent = 10;
    in_gap_percent = 5;
    queue_random(30, 5);
    while (jobs.size() != 0 || started != head) begin
      wait_cycles(100 + random_below(300));
      if (egress_open) begin
        out_ready_hold = 1'b1;
        wait_cycles(200 + random_below(800));
        out_ready_hold = 1'b0;
      end
    end
    out_stall_percent = 0;
    in_gap_percent = 0;
    $display("at most %0d sectors were in flight", max_in_flight);
    check_registers("after the stalls");
  endtask

  task automatic wait_mid_traffic(input int first_word, input int last_word, input int first_index,
                                  input int last_index);
    longint give_up;
    give_up = clk_edge + 20000;
    while (!(frame_open && frame_length >= first_word && frame_length <= last_word && frame_first_word == 0
             && record_length(frame_record) == CODEWORD_WORDS && egress_open && !egress_abandoned
             && egress_index >= first_index && egress_index <= last_index)) begin
      @(posedge clk);
      if (clk_edge > give_up)
        fail("bench: traffic never reached mid-frame at the ingress and mid-sector at the egress");
    end
  endtask

  task automatic check_cleared(input string what);
    read_counters();
    for (int e = 0; e < 4; e++)
      if (counter_sectors[e] != 0 || counter_corrected[e] != 0 || counter_uncorrectable[e] != 0)
        fail($sformatf("%s: counters of engine %0d not cleared", what, e));
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    longint expected_edge;
    int short_seq;
    watchdog_limit = 150000;
    axi_write(ADDR_THRESHOLD, 32'd5);
    axi_write(ADDR_IRQ_ENABLE, 32'd7);
    queue_sector(next_record(CLASS_UNCORRECTABLE));
    queue_sector(next_record(CLASS_CLEAN), 60);
    queue_random(140, 0);

    // Mid-frame and mid-sector, with a read offered during the reset
    wait_mid_traffic(20, 100, 10, 100);
    if (status_model == 3'b000 || model_sectors == 0)
      fail("bench: nothing to clear before the first core reset");
    accepted_after_reset = 1'b0;
    assert_core_reset();
    fork
      begin
        wait_cycles(6);
        release_core_reset();
      end
      axi_read(ADDR_IRQ_STATUS, value);
    join
    expected_edge = core_first_open() + 2;
    if (last_read_edge != expected_edge)
      fail($sformatf("a read offered during the core reset was accepted at edge %0d, expected %0d", last_read_edge,
                     expected_edge));
    if (value != 32'd0)
      fail($sformatf("IRQ_STATUS is %08h after a core reset", value));
    check_cleared("after the first core reset");
    if (!accepted_after_reset)
      fail("bench: no ingress word was offered in the first cycle after the core reset");
    expect_register(ADDR_THRESHOLD, 32'd5, "REFRESH_THRESHOLD kept over a core reset");
    expect_register(ADDR_IRQ_ENABLE, 32'd7, "IRQ_ENABLE kept over a core reset");

    // The other phase of axi_clk, with a write offered during the reset
    wait_cycles(1500);
    wait_mid_traffic(30, 120, 40, 120);
    if (clk_edge % 2 == core_fall_edge % 2)
      @(posedge clk);
    accepted_after_reset = 1'b0;
    assert_core_reset();
    fork
      begin
        wait_cycles(11);
        release_core_reset();
      end
      axi_write(ADDR_THRESHOLD, 32'd6);
    join
    expected_edge = core_first_open() + 2;
    if (last_write_edge != expected_edge)
      fail($sformatf("a write offered during the core reset was accepted at edge %0d, expected %0d", last_write_edge,
                     expected_edge));
    expect_register(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after the second core reset");
    expect_register(ADDR_THRESHOLD, 32'd6, "REFRESH_THRESHOLD written in the first cycle after a core reset");
    if (!accepted_after_reset)
      fail("bench: no ingress word was offered in the first cycle after the second core reset");

    // A read response waiting when the reset begins, with the egress stalled
    wait_cycles(1500);
    wait_mid_traffic(10, 120, 10, 110);
    out_ready_hold = 1'b1;
    axi_acquire();
    axi_step();
    s_axi_rready = 1'b0;
    present_read(ADDR_ID);
    do
      axi_step();
    while (!read_taken);
    s_axi_arvalid = 1'b0;
    axi_step();
    if (!response_waiting)
      fail("rvalid did not follow a read");
    assert_core_reset();
    wait_edge(core_reset_first + 4);
    axi_step();
    s_axi_rready = 1'b1;
    do
      axi_step();
    while (!response_r);
    if (response_data != ID_VALUE)
      fail($sformatf("a read response waiting over a core reset returned %08h", response_data));
    axi_release();
    wait_cycles(5);
    release_core_reset();
    wait_cycles(30);
    out_ready_hold = 1'b0;

    // A reset while a short frame is padded
    wait_sent();
    short_seq = started;
    queue_sector(next_record(CLASS_SOLVER), 40);
    queue_random(20, 0);
    while (started <= short_seq || (frame_open && frame_seq == short_seq))
      @(posedge clk);
    wait_cycles(20);
    accepted_after_reset = 1'b0;
    assert_core_reset();
    wait_cycles(8);
    release_core_reset();
    wait_core_ready();
    if (!accepted_after_reset)
      fail("the next frame was not accepted in the first cycle after a core reset during padding");

    check_registers("after the core resets");

    // Cut frames whose rest keeps the held tag
    held_tag_reset_case(1);
    held_tag_reset_case(60);
    held_tag_reset_case(124);

    // A reset around a status record on its way to the ring
    record_reset_sweep(5, 17);
    record_reset_engines(5);

    // Accesses at the edges of a core reset
    core_reset_access_sweep(1'b0);
    core_reset_access_sweep(1'b1);
    for (int access = 0; access < 3; access++)
      first_access_case(1'b1, 1'b0, access);

    // Pins that move anywhere inside a cycle, with accesses around them and traffic going on
    queue_random(40, 5);
    resets_around_accesses(1'b0, 16);
    check_registers("after the core resets with held tags and accesses");
    $display("%0d core resets, %0d sectors discarded, %0d unfinished sectors dropped at the egress", core_resets,
             sectors_discarded, partial_sectors_dropped);
  endtask

  // An access seen by the slave before a core reset closes it is accepted one cycle later with the values from
  // before the reset. One seen later waits for the reopening at clk edge 7 or 8 after the pin rises, and is accepted
  // one cycle after that with the values after the reset. Each access is offered at one axi_clk edge of a window
  // around the cycle in which the core registers enter reset (just after clk edge 5 after the fall), with the pin
  // falling in either phase of axi_clk.
  task automatic core_reset_access_sweep(input bit is_write);
    for (int phase = 0; phase < 2; phase++) begin
      for (int shift = -3; shift <= 1; shift++) begin
        logic [31:0] counts [4];
        logic [31:0] value;
        logic [31:0] data;
        logic [7:0] address;
        longint fall_edge;
        longint offer_edge;
        longint accept_edge;
        longint response_edge;
        longint seen_edge;
        int engine;

        // A counter that a core reset clears, and a threshold that it keeps
        wait_quiet();
        queue_sector(next_record(CLASS_CLEAN));
        wait_quiet();
        read_sector_counts(counts);
        engine = 0;
        for (int e = 3; e >= 0; e--)
          if (counts[e] != 0)
            engine = e;
        if (counts[engine] == 0)
          fail("bench: no sector counted before a core reset");
        data = 32'(1 + random_below(15));
        address = is_write ? ADDR_THRESHOLD : 8'(8'h10 + 16 * engine);
        if (is_write && data[3:0] == threshold_now())
          data = data ^ 32'h1;

        fall_edge = clk_edge + 40;
        if (fall_edge % 2 != phase)
          fall_edge++;
        offer_edge = (fall_edge % 2 == 0) ? fall_edge + 5 : fall_edge + 4;
        offer_edge = offer_edge + 2 * shift;
        accept_edge = -1;
        response_edge = -1;
        value = 32'd0;
        fork
          begin
            axi_acquire();
            while (clk_edge < offer_edge)
              axi_step();
            if (clk_edge != offer_edge)
              fail("bench: an access around a core reset missed its edge");
            if (is_write)
              present_write(address, data, 4'hF);
            else
              present_read(address);
            do
              axi_step();
            while (!(is_write ? write_taken : read_taken) && clk_edge < offer_edge + 200);
            if (!(is_write ? write_taken : read_taken))
              fail($sformatf("a %s offered around a core reset was not accepted within 200 cycles",
                             is_write ? "write" : "read"));
            accept_edge = clk_edge;
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            s_axi_arvalid = 1'b0;
            axi_idle_address();
            if (is_write)
              write_accepted(address, data, 4'hF);
            do
              axi_step();
            while (!(is_write ? response_b : response_r) && clk_edge < accept_edge + 40);
            if (is_write ? response_b : response_r) begin
              response_edge = clk_edge;
              value = response_data;
            end
            axi_release();
          end
          begin
            if (shift % 2 == 0) begin
              wait_edge(fall_edge);
              assert_core_reset(1'b0);
            end else begin
              wait_edge(fall_edge - 1);
              assert_core_reset(1'b1);
            end
            if (core_fall_edge != fall_edge)
              fail("bench: a core reset pin missed its edge");
            wait_cycles(3 + random_below(6));
            release_core_reset(1'b1);
          end
        join
        wait_core_ready();

        // The slave sees the access at every edge from offer_edge + 2 until it is open there
        seen_edge = offer_edge + 2;
        while (!slave_open(seen_edge))
          seen_edge += 2;
        if (accept_edge != seen_edge + 2)
          fail($sformatf("a %s offered after edge %0d, with the core reset pin falling after edge %0d, was accepted at edge %0d, expected %0d",
                         is_write ? "write" : "read", offer_edge, fall_edge, accept_edge, seen_edge + 2));
        if (response_edge != accept_edge + 2)
          fail($sformatf("the response to a %s accepted at edge %0d around a core reset came at edge %0d",
                         is_write ? "write" : "read", accept_edge, response_edge));
        if (is_write) begin
          expect_register(ADDR_THRESHOLD, data, "REFRESH_THRESHOLD written around a core reset");
        end else begin
          if (value != ((accept_edge <= fall_edge + 5) ? counts[engine] : 32'd0))
            fail($sformatf("SECTORS_%0d read %0d when accepted at edge %0d, %0d edges after the core reset pin fell",
                           engine, value, accept_edge, accept_edge - fall_edge));
          check_cleared("after a core reset around a read");
        end
      end
    end
  endtask

  // Resets of the core domain, the axi_clk domain or both, and an access offered in the axi_clk cycle that starts
  // at the first edge at which the slave is open again. The slave sees it at the end of that cycle and accepts it
  // one cycle later. A counter reads 0 after a core reset, and REFRESH_THRESHOLD its reset value after an AXI4-Lite
  // reset. Access 0 is a read, 1 a write and 2 both in the same cycle.
  task automatic first_access_case(input bit core, input bit axi, input int access);
    logic [31:0] counts [4];
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] expected;
    logic [7:0] read_address;
    longint first_open;
    longint write_edge;
    longint read_edge;
    int engine;
    wait_quiet();
    queue_sector(next_record(CLASS_CLEAN));
    wait_quiet();
    axi_write(ADDR_THRESHOLD, 32'd3);
    read_sector_counts(counts);
    engine = 0;
    for (int e = 3; e >= 0; e--)
      if (counts[e] != 0)
        engine = e;
    read_address = core ? 8'(8'h10 + 16 * engine) : ADDR_THRESHOLD;
    expected = core ? 32'd0 : 32'(THRESHOLD_RESET);
    data = 32'(1 + random_below(15));
    if (data == 32'(THRESHOLD_RESET) || data == 32'd3)
      data = 32'd12;

    // Pins anywhere inside a cycle, overlapping when both domains are reset
    wait_cycles(10);
    fork
      if (core) begin
        assert_core_reset(1'b1);
        wait_cycles(4 + random_below(6));
        release_core_reset(1'b1);
      end
      if (axi) begin
        wait_cycles(random_below(4));
        assert_axi_reset(1'b1);
        wait_cycles(4 + random_below(6));
        release_axi_reset(1'b1);
      end
    join
    axi_abort = 1'b0;
    first_open = 0;
    if (core)
      first_open = core_first_open();
    if (axi && axi_first_open() > first_open)
      first_open = axi_first_open();
    write_edge = (access >= 1) ? first_open + 4 : -1;
    read_edge = (access != 1) ? first_open + 4 : -1;
    axi_timed(write_edge, ADDR_THRESHOLD, data, read_edge, read_address, value);
    if (access != 1 && value != expected)
      fail($sformatf("register %02h read %08h in the first cycle after %s, expected %08h", read_address, value,
                     core ? (axi ? "resets of both domains" : "a core reset") : "an AXI4-Lite reset", expected));
    wait_core_ready();
    wait_axi_ready();
    expect_register(ADDR_THRESHOLD, (access >= 1) ? data : (axi ? 32'(THRESHOLD_RESET) : 32'd3),
                    "REFRESH_THRESHOLD after an access in the first cycle after a reset");
    if (core)
      check_cleared("after a core reset with an access in the first cycle after it");
  endtask

  task automatic reset_axi_domain(input int cycles);
    assert_axi_reset();
    wait_cycles(cycles);
    release_axi_reset();
    wait_axi_ready();
  endtask

  task automatic odd_clear_case(input int clears);
    logic [31:0] value;
    wait_quiet();
    reset_axi_domain(5);
    for (int i = 0; i < clears; i++)
      axi_write(ADDR_IRQ_STATUS, 32'h7);
    expect_register(ADDR_IRQ_STATUS, 32'd0, $sformatf("IRQ_STATUS after %0d clears", clears));
    queue_sector(next_record(CLASS_CLEAN), 50);
    wait_quiet();
    if (status_model == 3'b000)
      fail("bench: no status bit pending");
    expect_register(ADDR_IRQ_STATUS, 32'(status_model), "IRQ_STATUS set by a malformed frame");
    reset_axi_domain(7);
    wait_cycles(40);
    axi_read(ADDR_IRQ_STATUS, value);
    if (value != 32'(status_model))
      fail($sformatf("IRQ_STATUS changed from %03b to %03b in an AXI4-Lite reset after %0d clears", status_model,
                     value[2:0], clears));
  endtask

  task automatic test_axi_reset();
    logic [31:0] value;
    watchdog_limit = 150000;
    axi_write(ADDR_THRESHOLD, 32'd3);
    axi_write(ADDR_IRQ_ENABLE, 32'd7);
    queue_sector(next_record(CLASS_UNCORRECTABLE));
    queue_sector(next_record(CLASS_CLEAN), 70);
    wait_quiet();
    check_status("before the AXI4-Lite resets");
    queue_random(100, 3);

    // A read response waiting when the reset begins is dropped, and a read in the first cycle after is accepted
    wait_cycles(2000);
    axi_acquire();
    axi_step();
    s_axi_rready = 1'b0;
    present_read(ADDR_THRESHOLD);
    do
      axi_step();
    while (!read_taken);
    s_axi_arvalid = 1'b0;
    axi_step();
    if (!response_waiting)
      fail("rvalid did not follow a read");
    assert_axi_reset();
    wait_cycles(9);
    release_axi_reset();
    wait_edge(axi_reset_last - 2);
    #(drive_delay_ns);
    s_axi_rready = 1'b1;
    axi_release();
    axi_abort = 1'b0;
    axi_timed(-1, 8'h00, 32'd0, axi_first_open() + 4, ADDR_THRESHOLD, value);
    if (value != 32'(THRESHOLD_RESET))
      fail($sformatf("REFRESH_THRESHOLD is %08h after an AXI4-Lite reset", value));
    expect_register(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after an AXI4-Lite reset");
    check_irq("after an AXI4-Lite reset");

    // A write in the first cycle after
    wait_cycles(1500);
    assert_axi_reset();
    wait_cycles(4);
    release_axi_reset();
    wait_edge(axi_reset_last - 2);
    axi_abort = 1'b0;
    axi_timed(axi_first_open() + 4, ADDR_THRESHOLD, 32'd3, -1, 8'h00, value);
    expect_register(ADDR_THRESHOLD, 32'd3, "REFRESH_THRESHOLD written in the first cycle after an AXI4-Lite reset");
    axi_write(ADDR_IRQ_ENABLE, 32'd7);

    // A longer one with interrupts pending
    wait_cycles(1000);
    reset_axi_domain(30);
    axi_write(ADDR_IRQ_ENABLE, 32'd7);
    check_registers("traffic, counters and IRQ_STATUS after AXI4-Lite resets");

    // An access in the first cycle after an AXI4-Lite reset, and after resets of both domains
    for (int access = 0; access < 3; access++) begin
      first_access_case(1'b0, 1'b1, access);
      first_access_case(1'b1, 1'b1, access);
    end
    axi_write(ADDR_IRQ_ENABLE, 32'd7);
    axi_write(ADDR_THRESHOLD, 32'd3);

    // A reset after an odd number of clears must not clear a pending bit
    odd_clear_case(1);
    odd_clear_case(2);
    odd_clear_case(3);
    check_registers("after the clear cases");

    // A reset around a status record's arrival, and resets around accesses
    threshold_sweep(1'b1, THRESHOLD_WINDOW_FIRST, THRESHOLD_WINDOW_LAST);
    queue_random(30, 5);
    resets_around_accesses(1'b1, 16);
    check_registers("after the resets around records and accesses");
  endtask

  // Counters move on exactly one engine for a single sector
  task automatic single_sector(input int record, input int length);
    logic [31:0] sectors_before [4];
    logic [31:0] corrected_before [4];
    logic [31:0] uncorrectable_before [4];
    bit uncorrectable;
    int count;
    int engine;
    wait_quiet();
    read_counters();
    sectors_before = counter_sectors;
    corrected_before = counter_corrected;
    uncorrectable_before = counter_uncorrectable;
    queue_sector(record, length);
    wait_quiet();
    read_counters();
    uncorrectable = (length != CODEWORD_WORDS) || record_uncorrectable(record);
    count = uncorrectable ? 0 : int'(record_count_field(record));
    engine = -1;
    for (int e = 0; e < 4; e++) begin
      if (counter_sectors[e] != sectors_before[e]) begin
        if (engine >= 0 || counter_sectors[e] != sectors_before[e] + 1)
          fail("SECTORS moved on more than one engine, or by more than one, for a single sector");
        engine = e;
      end
    end
    if (engine < 0)
      fail("no SECTORS counter moved for a single sector");
    for (int e = 0; e < 4; e++) begin
      if (counter_corrected[e] - corrected_before[e] != ((e == engine) ? 32'(count) : 32'd0)
          || counter_uncorrectable[e] - uncorrectable_before[e] != ((e == engine) ? 32'(uncorrectable) : 32'd0))
        fail($sformatf("engine %0d decoded a sector with count %0d (uncorrectable %0d) but engine %0d's counters moved by %0d and %0d",
                       engine, count, uncorrectable, e, counter_corrected[e] - corrected_before[e],
                       counter_uncorrectable[e] - uncorrectable_before[e]));
    end
    $display("single sector, record %0d, %0d words: engine %0d", record, length, engine);
  endtask

  task automatic clear_status();
    axi_write(ADDR_IRQ_STATUS, 32'h7);
  endtask

  task automatic clear_bit2();
    logic [31:0] value;
    wait_quiet();
    axi_write(ADDR_IRQ_STATUS, 32'h4);
    axi_read(ADDR_IRQ_STATUS, value);
    if (value[2])
      fail("IRQ_STATUS bit 2 stayed set after a clear with no event near it");
  endtask

  // IRQ_STATUS bit 2 is set a fixed time after a malformed frame ends, so the bench places that end on an exact edge
  task automatic r5_test();
    logic [31:0] value;
    int record;
    int set_delay;
    int clear_edge;
    bit survived [int];
    record = next_record(CLASS_CLEAN);
    axi_write(ADDR_IRQ_ENABLE, 32'd4);

    // Delay from the edge that ends the frame to the first read that sees the bit
    set_delay = -1;
    for (int j = 1; j <= 16 && set_delay < 0; j++) begin
      longint read_edge;
      clear_bit2();
      read_edge = next_axi_edge_after(clk_edge + 60);
      queue_sector(record, 2, read_edge - j);
      axi_timed(-1, 8'h00, 32'd0, read_edge, ADDR_IRQ_STATUS, value);
      if (last_frame_end_edge != read_edge - j)
        fail($sformatf("a frame end offered for edge %0d was accepted at edge %0d", read_edge - j, last_frame_end_edge));
      if (value[2])
        set_delay = j - 1;
    end
    if (set_delay < 0)
      fail("IRQ_STATUS bit 2 was not visible within 16 cycles of the end of a malformed frame");
    wait_quiet();

    // First read after a clear that sees a set bit cleared, relative to the write's edge
    clear_edge = -1;
    for (int k = 0; k <= 6 && clear_edge < 0; k++) begin
      longint write_edge;
      queue_sector(record, 2);
      wait_quiet();
      expect_register(ADDR_IRQ_STATUS, 32'(status_model), "IRQ_STATUS before a timed clear");
      write_edge = next_axi_edge_after(clk_edge + 20);
      axi_timed(write_edge, ADDR_IRQ_STATUS, 32'h4, write_edge + 2 * k, ADDR_IRQ_STATUS, value);
      if (k == 0 && !value[2])
        fail("a read of IRQ_STATUS in the cycle of its clear did not return the value from before the write");
      if (!value[2])
        clear_edge = 2 * k;
    end
    if (clear_edge < 0)
      fail("a clear of IRQ_STATUS bit 2 was not visible within 6 axi_clk cycles");
    $display("IRQ_STATUS bit 2: set %0d cycles after the frame end, clear seen by a read %0d cycles after the write",
             set_delay, clear_edge);

    // Events around the clear, whose pulse lies at clear_edge - 2 or clear_edge - 1
    for (int offset = clear_edge - 5; offset <= clear_edge + 2; offset++) begin
      longint write_edge;
      clear_bit2();
      write_edge = next_axi_edge_after(clk_edge + 80);
      queue_sector(record, 2, write_edge + offset - set_delay);
      axi_timed(write_edge, ADDR_IRQ_STATUS, 32'h4, -1, 8'h00, value);
      wait_quiet();
      if (last_frame_end_edge != write_edge + offset - set_delay)
        fail("bench: a timed frame end missed its edge");
      axi_read(ADDR_IRQ_STATUS, value);
      survived[offset] = value[2];
      status_model[2] = value[2];
      if (offset >= clear_edge - 1 && !value[2])
        fail($sformatf("IRQ_STATUS bit 2 set %0d cycles after the clear's write edge was lost to the clear", offset));
      if (offset <= clear_edge - 3 && value[2])
        fail($sformatf("IRQ_STATUS bit 2 set %0d cycles after the clear's write edge, before the clear, survived it",
                       offset));
      if (offset > clear_edge - 5 && survived[offset - 1] && !value[2])
        fail("a later event near a clear was lost although an earlier one survived");
      check_irq($sformatf("event %0d cycles after a clear", offset));
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [7:0] unmapped [9];
    int thresholds [7];
    watchdog_limit = 200000;
    unmapped = '{8'h1C, 8'h2C, 8'h3C, 8'h4C, 8'h50, 8'h7C, 8'h80, 8'hC4, 8'hFC};

    // Identification, defaults and unmapped addresses
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(8'h03, ID_VALUE, "ID with address bits 1:0 set");
    expect_register(ADDR_THRESHOLD, 32'(THRESHOLD_RESET), "REFRESH_THRESHOLD after reset");
    expect_register(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after reset");
    expect_register(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after reset");
    check_counters("after reset");
    foreach (unmapped[i])
      expect_register(unmapped[i], 32'd0, "unmapped address");

    // Byte strobes
    axi_write(ADDR_THRESHOLD, 32'hFFFF_FFF5, 4'h0);
    expect_register(ADDR_THRESHOLD, 32'd8, "REFRESH_THRESHOLD after a write with no strobe");
    axi_write(ADDR_THRESHOLD, 32'h0000_0005, 4'hE);
    expect_register(ADDR_THRESHOLD, 32'd8, "REFRESH_THRESHOLD after a write without byte 0");
    axi_write(ADDR_THRESHOLD, 32'hA5A5_A5A3, 4'h1);
    expect_register(ADDR_THRESHOLD, 32'd3, "REFRESH_THRESHOLD after a write of byte 0");
    axi_write(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    expect_register(ADDR_THRESHOLD, 32'hF, "REFRESH_THRESHOLD after a write of all ones");
    axi_write(8'h07, 32'h0000_000C);
    expect_register(ADDR_THRESHOLD, 32'hC, "REFRESH_THRESHOLD written with address bits 1:0 set");
    axi_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'h0);
    expect_register(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after a write with no strobe");
    axi_write(ADDR_IRQ_ENABLE, 32'hFFFF_FF05, 4'hE);
    expect_register(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after a write without byte 0");
    axi_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'h1);
    expect_register(ADDR_IRQ_ENABLE, 32'd7, "IRQ_ENABLE after a write of byte 0");
    axi_write(ADDR_IRQ_ENABLE, 32'h0000_0002);
    expect_register(ADDR_IRQ_ENABLE, 32'd2, "IRQ_ENABLE");

    // Read-only and unmapped writes
    axi_write(ADDR_ID, 32'h0);
    for (int e = 0; e < 4; e++) begin
      axi_write(8'(8'h10 + 16 * e), 32'hFFFF_FFFF);
      axi_write(8'(8'h14 + 16 * e), 32'hFFFF_FFFF);
      axi_write(8'(8'h18 + 16 * e), 32'hFFFF_FFFF);
    end
    foreach (unmapped[i])
      axi_write(unmapped[i], 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE, "ID after writes");
    check_counters("after writes to the counters");
    foreach (unmapped[i])
      expect_register(unmapped[i], 32'd0, "unmapped address after a write");
    expect_register(ADDR_THRESHOLD, 32'hC, "REFRESH_THRESHOLD after other writes");
    expect_register(ADDR_IRQ_ENABLE, 32'd2, "IRQ_ENABLE after other writes");

    // Write then read in the next cycle, and both in one cycle
    begin
      longint edge_index;
      edge_index = next_axi_edge_after(clk_edge + 10);
      axi_timed(edge_index, ADDR_THRESHOLD, 32'd6, edge_index + 2, ADDR_THRESHOLD, value);
      if (value != 32'd6)
        fail($sformatf("a read in the cycle after a write returned %08h, expected 6", value));
      edge_index = next_axi_edge_after(clk_edge + 10);
      axi_timed(edge_index, ADDR_THRESHOLD, 32'd9, edge_index, ADDR_THRESHOLD, value);
      if (value != 32'd6)
        fail($sformatf("a read in the cycle of a write returned %08h, the value from before (6) expected", value));
      expect_register(ADDR_THRESHOLD, 32'd9, "REFRESH_THRESHOLD after a write in the cycle of a read");
      edge_index = next_axi_edge_after(clk_edge + 10);
      axi_timed(edge_index, ADDR_IRQ_ENABLE, 32'd5, edge_index, ADDR_IRQ_ENABLE, value);
      if (value != 32'd2)
        fail($sformatf("a read of IRQ_ENABLE in the cycle of a write returned %08h, expected 2", value));
      expect_register(ADDR_IRQ_ENABLE, 32'd5, "IRQ_ENABLE after a write in the cycle of a read");
    end

    // Address and data offered apart, and responses held back
    axi_acquire();
    axi_step();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = ADDR_THRESHOLD;
    repeat (3)
      axi_step();
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'd4;
    s_axi_wstrb = 4'hF;
    do
      axi_step();
    while (!write_taken);
    write_accepted(ADDR_THRESHOLD, 32'd4, 4'hF);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    axi_step();
    present_write(ADDR_IRQ_ENABLE, 32'd3, 4'hF);
    s_axi_awvalid = 1'b0;
    repeat (3)
      axi_step();
    s_axi_awvalid = 1'b1;
    repeat (3)
      axi_step();
    s_axi_bready = 1'b1;
    do
      axi_step();
    while (!write_taken);
    write_accepted(ADDR_IRQ_ENABLE, 32'd3, 4'hF);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    do
      axi_step();
    while (!response_b);
    s_axi_rready = 1'b0;
    present_read(ADDR_THRESHOLD);
    do
      axi_step();
    while (!read_taken);
    present_read(ADDR_ID);
    repeat (4)
      axi_step();
    if (!response_waiting || response_data != 32'd4)
      fail($sformatf("a held read response of REFRESH_THRESHOLD is %08h, expected 4", response_data));
    s_axi_rready = 1'b1;
    do
      axi_step();
    while (!read_taken);
    s_axi_arvalid = 1'b0;
    do
      axi_step();
    while (!response_r);
    if (response_data != ID_VALUE)
      fail($sformatf("the read after a held response returned %08h", response_data));
    axi_release();
    expect_register(ADDR_IRQ_ENABLE, 32'd3, "IRQ_ENABLE written with the data before the address");

    // Counters per engine
    axi_write(ADDR_THRESHOLD, 32'd8);
    single_sector(next_record(CLASS_CLEAN), CODEWORD_WORDS);
    single_sector(next_record(CLASS_SOLVER), CODEWORD_WORDS);
    single_sector(next_record(CLASS_FULL), CODEWORD_WORDS);
    single_sector(next_record(CLASS_UNCORRECTABLE), CODEWORD_WORDS);
    single_sector(next_record(CLASS_FULL), CODEWORD_WORDS);
    single_sector(next_record(CLASS_PARITY), CODEWORD_WORDS);
    single_sector(next_record(CLASS_CLEAN), 45);
    single_sector(next_record(CLASS_FULL), 150);
    check_registers("after single sectors");

    // Refresh against the threshold, and W1C with and without its strobe
    thresholds = '{0, 1, 4, 11, 12, 15, 8};
    foreach (thresholds[i]) begin
      clear_status();
      axi_write(ADDR_THRESHOLD, 32'(thresholds[i]));
      for (int j = 0; j < 10; j++)
        queue_sector(next_record((j % 3 == 0) ? CLASS_SOLVER : CLASS_FULL));
      queue_sector(next_record(CLASS_UNCORRECTABLE));
      wait_quiet();
      axi_write(ADDR_IRQ_STATUS, 32'h7, 4'h0);
      check_status($sformatf("threshold %0d", thresholds[i]));
    end

    // Interrupt enables
    axi_write(ADDR_THRESHOLD, 32'd1);
    queue_sector(next_record(CLASS_SOLVER));
    queue_sector(next_record(CLASS_UNCORRECTABLE));
    queue_sector(next_record(CLASS_CLEAN), 20);
    wait_quiet();
    if (status_model != 3'b111)
      fail("bench: not every status bit is set for the enable checks");
    for (int enable = 0; enable < 8; enable++) begin
      axi_write(ADDR_IRQ_ENABLE, 32'(enable));
      check_status($sformatf("IRQ_ENABLE %03b", enable));
    end
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      axi_write(ADDR_IRQ_STATUS, 32'(1 << bit_index));
      check_status($sformatf("clear of IRQ_STATUS bit %0d", bit_index));
    end
    axi_write(ADDR_THRESHOLD, 32'd8);

    // Clear against set in each core cycle of the clear
    r5_test();
    check_registers("after the interrupt cases");
  endtask

  task automatic test_errors();
    int short_lengths [6];
    int long_lengths [4];
    watchdog_limit = 150000;
    short_lengths = '{1, 2, 3, 66, 131, 132};
    long_lengths = '{134, 135, 147, 160};

    // Every uncorrectable, malformed and parity-error vector, each followed by a correctable one
    for (int i = 0; i < class_records[CLASS_UNCORRECTABLE].size(); i++) begin
      queue_sector(class_records[CLASS_UNCORRECTABLE][i]);
      queue_sector(next_record(CLASS_FULL));
    end
    for (int i = 0; i < class_records[CLASS_MALFORMED].size(); i++) begin
      queue_sector(class_records[CLASS_MALFORMED][i]);
      queue_sector(next_record(CLASS_SOLVER));
    end
    for (int i = 0; i < class_records[CLASS_PARITY].size(); i++)
      queue_sector(class_records[CLASS_PARITY][i]);
    for (int i = 0; i < class_records[CLASS_SOLVER].size(); i++)
      queue_sector(class_records[CLASS_SOLVER][i]);
    wait_sent();

    // Frames cut short or sent too long, back to back
    foreach (short_lengths[i]) begin
      queue_sector(next_record(CLASS_FULL), short_lengths[i]);
      queue_sector(next_record(CLASS_CLEAN));
    end
    foreach (long_lengths[i]) begin
      queue_sector(next_record(CLASS_SOLVER), long_lengths[i]);
      queue_sector(next_record(CLASS_FULL));
    end
    queue_sector(next_record(CLASS_CLEAN), 1);
    queue_sector(next_record(CLASS_CLEAN), 1);
    queue_sector(next_record(CLASS_FULL), 160);
    queue_sector(next_record(CLASS_FULL), 160);
    queue_sector(next_record(CLASS_SOLVER));
    wait_sent();

    // The same with gaps
    in_gap_percent = 25;
    out_stall_percent = 20;
    for (int i = 0; i < class_records[CLASS_MALFORMED].size(); i++)
      queue_sector(class_records[CLASS_MALFORMED][i]);
    queue_random(30, 30);
    wait_sent();
    in_gap_percent = 0;
    out_stall_percent = 0;
    check_registers("after the error cases");
    $display("%0d malformed frames, %0d uncorrectable sectors", malformed_frames, sectors_uncorrectable);
  endtask

  task automatic set_scan_in(input logic [9:0] value);
    @(negedge clk);
    scan_in = value;
  endtask

  task automatic test_random();
    logic [31:0] previous [12];
    logic [31:0] value;
    watchdog_limit = 200000;
    foreach (previous[i])
      previous[i] = 32'd0;
    set_scan_in(10'(random32()));
    queue_random(160, 8);
    while (jobs.size() != 0 || started != head) begin
      int pick;
      in_gap_percent = random_below(3) == 0 ? random_below(40) : 0;
      out_stall_percent = random_below(3) == 0 ? random_below(60) : 0;
      set_scan_in(10'(random32()));
      pick = random_below(10);
      if (pick == 0) begin
        axi_write(ADDR_THRESHOLD, 32'(random_below(16)));
      end else if (pick < 4) begin
        for (int i = 0; i < 12; i++) begin
          axi_read(8'(8'h10 + 4 * (i + i / 3)), value);
          if (value < previous[i])
            fail($sformatf("counter %02h went down from %0d to %0d", 8'h10 + 4 * (i + i / 3), previous[i], value));
          previous[i] = value;
        end
      end else if (pick == 4 && egress_open) begin
        out_ready_hold = 1'b1;
        wait_cycles(random_below(600));
        out_ready_hold = 1'b0;
      end
      wait_cycles(100 + random_below(700));
    end
    in_gap_percent = 0;
    out_stall_percent = 0;
    set_scan_in(10'd0);
    check_registers("after random traffic");
  endtask

  // Sectors decoded by each engine, from the SECTORS_e counters
  task automatic read_sector_counts(output logic [31:0] counts [4]);
    for (int e = 0; e < 4; e++)
      axi_read(8'(8'h10 + 16 * e), counts[e]);
  endtask

  task automatic expect_engine_counts(input logic [31:0] counts_before [4], input int target, input int on_target,
                                      input string what);
    logic [31:0] counts_after [4];
    read_sector_counts(counts_after);
    for (int e = 0; e < 4; e++)
      if (counts_after[e] - counts_before[e] != 32'((e == target) ? on_target : 1))
        fail($sformatf("%s: engines decoded %0d %0d %0d %0d, expected %0d on engine %0d and 1 on each other", what,
                       counts_after[0] - counts_before[0], counts_after[1] - counts_before[1],
                       counts_after[2] - counts_before[2], counts_after[3] - counts_before[3],
                       on_target, target));
  endtask

  // The engine that decodes a lone sector on an idle block
  task automatic lone_sector(input int record, output int engine);
    logic [31:0] counts_before [4];
    logic [31:0] counts_after [4];
    wait_quiet();
    read_sector_counts(counts_before);
    queue_sector(record);
    wait_quiet();
    read_sector_counts(counts_after);
    engine = -1;
    for (int e = 0; e < 4; e++) begin
      if (counts_after[e] != counts_before[e]) begin
        if (engine >= 0 || counts_after[e] != counts_before[e] + 1)
          fail("SECTORS moved on more than one engine, or by more than one, for a lone sector");
        engine = e;
      end
    end
    if (engine < 0)
      fail("no SECTORS counter moved for a lone sector");
  endtask

  // The plan's engine choice takes the least full-path work, then the most free slots, then a priority that starts
  // after the last pick. Five full-path sectors from an idle block go to the engines in turn, and the fifth goes
  // back to the first, which then holds one sector, as do the other two that offer cw_free.
  task automatic engine_choice_case(inout int last_engine);
    logic [31:0] counts_before [4];
    for (int episode = 0; episode < 4; episode++) begin
      int first;
      first = (last_engine + 1) % 4;
      wait_quiet();
      read_sector_counts(counts_before);
      for (int i = 0; i < 5; i++)
        queue_sector(next_record(CLASS_FULL));
      wait_quiet();
      expect_engine_counts(counts_before, first, 2, $sformatf("five full-path sectors after a pick of engine %0d",
                                                       last_engine));
      last_engine = first;
    end
  endtask

  // Two clean sectors on one engine, the second starting while the first streams its last words. Three full-path
  // sectors ahead of them keep the other engines busier, so both go to the fourth engine, and the gap before the
  // second one moves its first word across the end of the first one's stream.
  task automatic slot_reuse_case(inout int last_engine, input int gaps [$]);
    logic [31:0] counts_before [4];
    for (int role = 0; role < 4; role++) begin
      foreach (gaps[i]) begin
        wait_quiet();
        read_sector_counts(counts_before);
        for (int k = 0; k < 3; k++)
          queue_sector(next_record(CLASS_FULL));
        queue_sector(next_record(CLASS_CLEAN));
        queue_sector(next_record(CLASS_CLEAN), -1, 0, gaps[i]);
        wait_quiet();
        expect_engine_counts(counts_before, last_engine, 2, $sformatf("three full-path and two clean sectors, gap %0d",
                                                               gaps[i]));
      end
      lone_sector(next_record(CLASS_CLEAN), last_engine);
    end
  endtask

  // A status record reaches the ring while REFRESH_THRESHOLD changes, by a write or by an AXI4-Lite reset, at each
  // cycle of a window around it. The sector is a two-word frame, so its count is 15, and the thresholds 0 and 15 (or
  // 8 after a reset) disagree about it. IRQ_STATUS bit 1 and out_refresh must come from the same threshold.
  task automatic threshold_sweep(input bit by_reset, input int first_offset, input int last_offset);
    int new_count;
    int old_count;
    int flip;
    flip = -1;
    new_count = 0;
    old_count = 0;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      logic [31:0] value;
      logic [3:0] old_threshold;
      logic [3:0] new_threshold;
      longint change_edge;
      longint end_edge;
      int seq;
      bit new_applies;
      wait_quiet();
      if (by_reset || offset % 2 == 0) begin
        old_threshold = 4'd0;
        new_threshold = by_reset ? THRESHOLD_RESET : 4'd15;
      end else begin
        old_threshold = 4'd15;
        new_threshold = 4'd0;
      end
      axi_write(ADDR_IRQ_STATUS, 32'h7);
      axi_write(ADDR_THRESHOLD, 32'(old_threshold));
      change_edge = next_axi_edge_after(clk_edge + 20 + last_offset);
      end_edge = change_edge - longint'(offset);
      seq = started;
      queue_sector(next_record(CLASS_CLEAN), 2, end_edge);
      if (by_reset) begin
        // The domain is in reset from the second axi_clk edge after the pin falls
        wait_edge(change_edge - 5 + longint'(random_below(2)));
        assert_axi_reset(1'b1);
        if (axi_reset_first != change_edge + 2)
          fail("bench: an AXI4-Lite reset missed its edge");
        wait_cycles(3 + random_below(4));
        release_axi_reset(1'b1);
        wait_axi_ready();
      end else begin
        axi_timed(change_edge, ADDR_THRESHOLD, 32'(new_threshold), -1, 8'h00, value);
      end
      wait_quiet();
      if (last_frame_end_edge != end_edge || head <= seq)
        fail("bench: a timed two-word frame missed its edge");
      axi_read(ADDR_IRQ_STATUS, value);
      if (value[1] != delivered_refresh[seq])
        fail($sformatf("IRQ_STATUS bit 1 is %0d but the sector left with out_refresh %0d (%s %0d cycles after %s)",
                       value[1], delivered_refresh[seq], by_reset ? "AXI4-Lite reset" : "threshold write", offset,
                       "its frame end"));
      new_applies = delivered_refresh[seq] == (new_threshold != 4'd0);
      if (new_applies) begin
        if (old_count > 0)
          fail($sformatf("%s %0d cycles after a frame end applied to its sector, one changed earlier did not",
                         "the threshold changed", offset));
        new_count++;
      end else begin
        if (old_count == 0)
          flip = offset;
        old_count++;
      end
    end
    if (new_count < 2 || old_count < 2)
      fail($sformatf("bench: the %s window %0d to %0d does not reach two cycles past the record's arrival %s",
                     by_reset ? "reset" : "write", first_offset, last_offset, "on both sides"));
    if (by_reset)
      $display("an AXI4-Lite reset from %0d cycles after the frame end leaves the sector with the old threshold", flip);
    else
      $display("a threshold write from %0d cycles after the frame end leaves the sector with the old threshold", flip);
    axi_write(ADDR_THRESHOLD, 32'(THRESHOLD_RESET));
    axi_write(ADDR_IRQ_STATUS, 32'h7);
  endtask

  // A core reset in mid-frame while the neighbour holds in_tag over the frame. The rest of the frame is a short frame
  // with the same tag, which leaves as one uncorrectable sector, and the sectors after it keep their order.
  task automatic held_tag_reset_case(input int cut_word);
    logic [31:0] value;
    logic [11:0] cut_tag;
    int rest_seq;
    longint give_up;
    wait_quiet();
    hold_tag = 1'b1;
    queue_sector(next_record(CLASS_FULL));
    cut_tag = next_tag;
    queue_sector(next_record(CLASS_SOLVER));
    queue_sector(next_record(CLASS_CLEAN));
    queue_sector(next_record(CLASS_FULL));
    queue_sector(next_record(CLASS_SOLVER));
    queue_sector(next_record(CLASS_CLEAN));
    give_up = clk_edge + 2000;
    while (!(frame_open && expect_tag[frame_seq] == cut_tag && frame_length >= cut_word)) begin
      @(posedge clk);
      if (clk_edge > give_up)
        fail("bench: the frame to be cut never started");
    end
    assert_core_reset(1'b1);
    wait_edge(core_reset_first);
    rest_seq = started;
    wait_cycles(1 + random_below(5));
    release_core_reset(1'b1);
    wait_quiet();
    hold_tag = 1'b0;
    if (head <= rest_seq || expect_tag[rest_seq] != cut_tag || !expect_uncorrectable[rest_seq]
        || expect_count[rest_seq] != 4'd15)
      fail($sformatf("the rest of a frame cut at word %0d did not leave as one uncorrectable sector with tag %03h",
                     cut_word, cut_tag));
    axi_read(ADDR_IRQ_STATUS, value);
    if (!value[0] || !value[2] || value[2:0] != status_model)
      fail($sformatf("IRQ_STATUS is %03b after the rest of a cut frame, expected %03b with bits 0 and 2", value[2:0],
                     status_model));
  endtask

  // A core reset at each cycle around a status record's way from the engine into the ring. Nothing of the record
  // may reach the counters or IRQ_STATUS after the reset. A clean sector sends its record right after its frame end.
  task automatic record_reset_sweep(input int first_offset, input int last_offset);
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      logic [31:0] value;
      longint end_edge;
      wait_quiet();
      end_edge = clk_edge + 200;
      queue_sector(next_record(CLASS_CLEAN), -1, end_edge);
      // Registers are reset just after the fifth edge after the pin falls
      wait_edge(end_edge + longint'(offset) - 6);
      assert_core_reset(1'b1);
      wait_cycles(2 + random_below(3));
      release_core_reset(1'b1);
      wait_core_ready();
      wait_cycles(40);
      axi_read(ADDR_IRQ_STATUS, value);
      if (value != 32'd0)
        fail($sformatf("IRQ_STATUS is %08h after a core reset %0d cycles after a frame end", value, offset));
      check_cleared($sformatf("core reset %0d cycles after a frame end", offset));
    end
  endtask

  // A core reset at each of the last cycles before a status record is written into the ring, with the record on
  // each engine in turn. The record is a two-word frame's, so if it outlived the reset it would show as an
  // uncorrectable refresh sector in the counters, IRQ_STATUS and irq. The window is placed from the record's write
  // as a threshold change finds it, because a fixed offset from the frame end moves with every stage added to the
  // reset pipeline or the status transport. Lone sectors bring the engine rotation round to the engine wanted
  // before each timed frame.
  task automatic record_reset_engines(input int cycles_before);
    logic [3:0] threshold;
    int record;
    int flip;
    threshold = threshold_now();
    record = next_record(CLASS_CLEAN);
    find_threshold_flip(record, flip, 2);
    axi_write(ADDR_THRESHOLD, 32'(THRESHOLD_RESET));
    $display("a two-word frame's status is written %0d cycles after its frame end, by threshold changes", flip);
    for (int role = 0; role < 4; role++) begin
      for (int offset = flip - cycles_before; offset <= flip; offset++) begin
        logic [31:0] value;
        longint end_edge;
        int engine;
        string what;
        do
          lone_sector(next_record(CLASS_CLEAN), engine);
        while (engine != (role + 3) % 4);

        // Registers are reset just after the fifth edge after the pin falls
        wait_quiet();
        end_edge = clk_edge + 20;
        queue_sector(record, 2, end_edge);
        wait_edge(end_edge + longint'(offset) - 6);
        assert_core_reset(1'b1);
        wait_cycles(2 + random_below(3));
        release_core_reset(1'b1);
        wait_core_ready();
        wait_cycles(40);
        if (last_frame_end_edge != end_edge)
          fail("bench: a timed two-word frame missed its edge");

        what = $sformatf("core reset %0d cycles after the frame end of a record for engine %0d", offset, role);
        axi_read(ADDR_IRQ_STATUS, value);
        if (value != 32'd0)
          fail($sformatf("IRQ_STATUS is %08h after a %s", value, what));
        check_irq(what);
        check_cleared(what);
      end
    end
    axi_write(ADDR_THRESHOLD, 32'(threshold));
  endtask

  // Accesses offered around resets whose pins move anywhere inside a clk cycle. An accepted access gets its response,
  // unless the AXI4-Lite domain goes into reset before the response is taken, and an access still offered when the
  // reset ends is accepted then. Nothing is accepted while either domain is in reset (the protocol monitor).
  task automatic resets_around_accesses(input bit axi_domain, input int trials);
    int accepted_before;
    int accepted_after;
    int dropped;
    accepted_before = 0;
    accepted_after = 0;
    dropped = 0;
    for (int trial = 0; trial < trials; trial++) begin
      bit is_write;
      logic [7:0] address;
      logic [31:0] data;
      longint accept_edge;
      longint reset_fall;
      bit answered;
      int lead;
      wait_cycles(20 + random_below(30));
      is_write = random_below(2) == 1;
      address = is_write ? ((random_below(2) == 1) ? ADDR_THRESHOLD : ADDR_IRQ_ENABLE) : 8'(4 * random_below(16));
      data = is_write ? ((address == ADDR_THRESHOLD) ? 32'(random_below(16)) : 32'(random_below(8))) : 32'd0;
      lead = random_below(14);
      accept_edge = -1;
      answered = 1'b0;
      reset_fall = 0;
      fork
        begin
          longint give_up;
          axi_acquire();
          axi_step();
          if (is_write)
            present_write(address, data, 4'hF);
          else
            present_read(address);
          give_up = clk_edge + 200;
          do
            axi_step();
          while (!(is_write ? write_taken : read_taken) && clk_edge < give_up);
          if (!(is_write ? write_taken : read_taken))
            fail($sformatf("a %s offered around a reset was not accepted within 200 cycles",
                           is_write ? "write" : "read"));
          accept_edge = clk_edge;
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_arvalid = 1'b0;
          axi_idle_address();
          if (is_write)
            write_accepted(address, data, 4'hF);
          give_up = clk_edge + 40;
          do
            axi_step();
          while (!(is_write ? response_b : response_r) && clk_edge < give_up);
          answered = is_write ? response_b : response_r;
          axi_release();
        end
        begin
          wait_cycles(lead);
          if (axi_domain)
            assert_axi_reset(1'b1);
          else
            assert_core_reset(1'b1);
          reset_fall = clk_edge;
          wait_cycles(1 + random_below(8));
          if (axi_domain)
            release_axi_reset(1'b1);
          else
            release_core_reset(1'b1);
        end
      join
      if (axi_domain)
        wait_axi_ready();
      else
        wait_core_ready();
      // A response may be dropped only by an AXI4-Lite reset whose domain enters reset by the response's edge
      if (!answered && !(axi_domain && next_axi_edge_after(reset_fall) + 2 <= accept_edge))
        fail($sformatf("a %s accepted at edge %0d got no response (%s reset pin fell after edge %0d)",
                       is_write ? "write" : "read", accept_edge, axi_domain ? "AXI4-Lite" : "core", reset_fall));
      if (!answered)
        dropped++;
      else if (accept_edge <= reset_fall)
        accepted_before++;
      else
        accepted_after++;
      expect_register(ADDR_THRESHOLD, 32'(threshold_now()), "REFRESH_THRESHOLD after a reset around an access");
      expect_register(ADDR_IRQ_ENABLE, 32'(enable_model), "IRQ_ENABLE after a reset around an access");
    end
    $display("resets of the %s domain around accesses: %0d accepted before the pin fell, %0d after it, %0d dropped",
             axi_domain ? "axi_clk" : "core", accepted_before, accepted_after, dropped);
  endtask

  // Status order under contention. A full-path, a solver and a clean sector on three engines send their status
  // records in the same cycle, while the next frame's dispatch writes its tag to the ring. The full-path sector is
  // the head, and its record follows its last word. With no, one or two clean sectors after the head, the round
  // robin serves the head's record first, last or in the middle. A lone full-path and a lone solver sector give the
  // difference of their record times, since each leaves once its record is in. The clean record and the tag write
  // are placed by the design's path latencies, and the clean record also a cycle either way.
  task automatic contention_case(inout int last_engine, input int clean_after_solver, input int tag_gap);
    int full_record;
    int solver_record;
    longint full_delay;
    longint solver_delay;
    int fillers [5];
    int shifts [5];
    fillers = '{0, 1, 2, 1, 1};
    shifts = '{0, 0, 0, -1, 1};
    full_record = next_record(CLASS_FULL);
    solver_record = next_record(CLASS_SOLVER);
    lone_sector(full_record, last_engine);
    full_delay = out_first_edge[head - 1] - last_frame_end_edge;
    lone_sector(solver_record, last_engine);
    solver_delay = out_first_edge[head - 1] - last_frame_end_edge;
    for (int role = 0; role < 4; role++) begin
      foreach (fillers[i]) begin
        longint full_end;
        longint solver_end;
        longint clean_end;
        wait_quiet();
        full_end = clk_edge + 200;
        solver_end = full_end + full_delay - solver_delay;
        clean_end = solver_end + longint'(clean_after_solver + shifts[i]);
        queue_sector(full_record, -1, full_end);
        repeat (fillers[i])
          queue_sector(next_record(CLASS_CLEAN));
        queue_sector(solver_record, -1, solver_end);
        queue_sector(next_record(CLASS_CLEAN), -1, clean_end);
        queue_sector(next_record(CLASS_SOLVER), -1, 0, tag_gap - shifts[i]);
        wait_quiet();
        if (last_frame_end_edge < clean_end)
          fail("bench: a timed frame end of the contention case missed its edge");
      end
      lone_sector(next_record(CLASS_CLEAN), last_engine);
    end
  endtask

  // Refresh flag of a lone sector whose frame ends offset cycles before REFRESH_THRESHOLD changes from 0 to 1. It is
  // 0 when the sector's status was written before the change.
  task automatic threshold_probe(input int record, input int offset, output bit new_applied, input int length = -1);
    logic [31:0] value;
    longint change_edge;
    longint end_edge;
    int seq;
    wait_quiet();
    axi_write(ADDR_THRESHOLD, 32'd0);
    change_edge = next_axi_edge_after(clk_edge + 200 + longint'(offset));
    end_edge = change_edge - longint'(offset);
    seq = started;
    queue_sector(record, length, end_edge);
    axi_timed(change_edge, ADDR_THRESHOLD, 32'd1, -1, 8'h00, value);
    wait_quiet();
    if (last_frame_end_edge != end_edge || head <= seq)
      fail("bench: a timed frame end missed its edge");
    new_applied = delivered_refresh[seq];
  endtask

  // The least frame-end offset at which a threshold change comes after the lone sector's status write
  task automatic find_threshold_flip(input int record, output int flip, input int length = -1);
    bit new_applied;
    int low;
    int high;
    low = 1;
    high = 1025;
    threshold_probe(record, low, new_applied, length);
    if (!new_applied)
      fail("a threshold written one cycle after a frame end did not apply to its sector");
    threshold_probe(record, high, new_applied, length);
    if (new_applied)
      fail($sformatf("a threshold written %0d cycles after a frame end applied to its sector", high));
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      threshold_probe(record, middle, new_applied, length);
      if (new_applied)
        low = middle;
      else
        high = middle;
    end
    flip = high;
  endtask

  // Status records of two engines that reach the ring in the same cycle are written one after the other, in
  // round-robin order from the engine after the one written last. A threshold change between the two writes shows
  // the order, since the first record takes the old threshold and the second the new one. Each record's write is
  // timed alone first. The full-path sector goes to the engine after the last pick and the solver sector to the
  // next one, so the full-path record must go first in each of the four roles.
  task automatic record_order_case();
    int full_record;
    int solver_record;
    int full_flip;
    int solver_flip;
    full_record = next_record(CLASS_FULL);
    solver_record = next_record(CLASS_SOLVER);
    find_threshold_flip(full_record, full_flip);
    find_threshold_flip(solver_record, solver_flip);
    $display("status writes %0d (full path) and %0d (solver) cycles after the frame end, by threshold changes",
             full_flip, solver_flip);
    if (full_flip - solver_flip < CODEWORD_WORDS + 8)
      fail("bench: a full-path and a solver record cannot be made to meet at the ring");
    for (int role = 0; role < 4; role++) begin
      logic [31:0] value;
      logic [31:0] counts_before [4];
      logic [31:0] counts_after [4];
      longint change_edge;
      longint full_end;
      longint solver_end;
      int engine;
      int full_seq;
      int full_engine;
      int solver_engine;
      bit full_new;
      bit solver_new;
      do
        lone_sector(next_record(CLASS_CLEAN), engine);
      while (engine != role);
      read_sector_counts(counts_before);
      axi_write(ADDR_THRESHOLD, 32'd0);
      change_edge = next_axi_edge_after(clk_edge + 200 + longint'(full_flip));
      full_end = change_edge - longint'(full_flip);
      solver_end = change_edge - longint'(solver_flip);
      full_seq = started;
      queue_sector(full_record, -1, full_end);
      queue_sector(solver_record, -1, solver_end);
      axi_timed(change_edge, ADDR_THRESHOLD, 32'd1, -1, 8'h00, value);
      wait_quiet();
      if (last_frame_end_edge != solver_end || head <= full_seq + 1)
        fail("bench: a timed frame end of the record order case missed its edge");
      read_sector_counts(counts_after);
      full_engine = (role + 1) % 4;
      solver_engine = (role + 2) % 4;
      for (int e = 0; e < 4; e++)
        if (counts_after[e] - counts_before[e] != 32'((e == full_engine || e == solver_engine) ? 1 : 0))
          fail($sformatf("after a pick of engine %0d, a full-path and a solver sector went to engines %0d %0d %0d %0d (%s)",
                         role, counts_after[0] - counts_before[0], counts_after[1] - counts_before[1],
                         counts_after[2] - counts_before[2], counts_after[3] - counts_before[3],
                         "sectors per engine"));
      full_new = delivered_refresh[full_seq];
      solver_new = delivered_refresh[full_seq + 1];
      if (full_new == solver_new)
        fail($sformatf("bench: the status records of engines %0d and %0d did not meet at the ring", full_engine,
                       solver_engine));
      if (full_new)
        fail($sformatf("status records of engines %0d and %0d met at the ring after engine %0d's, and engine %0d's was written first",
                       full_engine, solver_engine, role, solver_engine));
    end
    axi_write(ADDR_THRESHOLD, 32'(THRESHOLD_RESET));
    axi_write(ADDR_IRQ_STATUS, 32'h7);
  endtask

  // Runs added for the ordering model's bench cases
  task automatic test_ordering();
    int engine;
    int gaps [$];
    watchdog_limit = 300000;

    // Engine choice, from a known rotation
    lone_sector(next_record(CLASS_CLEAN), engine);
    engine_choice_case(engine);

    // Record last: the egress waits on a lone full-path sector, whose record follows its last word
    lone_sector(next_record(CLASS_FULL), engine);
    lone_sector(next_record(CLASS_UNCORRECTABLE), engine);

    // Short frames among codewords
    queue_sector(next_record(CLASS_FULL));
    queue_sector(next_record(CLASS_CLEAN));
    queue_sector(next_record(CLASS_SOLVER), 3);
    queue_sector(next_record(CLASS_SOLVER));
    queue_sector(next_record(CLASS_FULL), 1);
    queue_sector(next_record(CLASS_CLEAN));
    queue_sector(next_record(CLASS_FULL));
    wait_quiet();

    // Status records of three engines and a tag write in one cycle
    contention_case(engine, CLEAN_AFTER_SOLVER, TAG_GAP);

    // A buffer slot refilled among its sector's last words, which the gaps of 127 to 132 cycles between the two
    // frames do in simulation
    gaps = '{126, 129, 132};
    slot_reuse_case(engine, gaps);

    // Threshold written around a status record
    threshold_sweep(1'b0, THRESHOLD_WINDOW_FIRST, THRESHOLD_WINDOW_LAST);

    // Order of two status records that meet at the ring
    record_order_case();
    check_registers("after the ordering cases");
  endtask

  // More than 512 sectors on every engine, to reach bit 9 of the SECTORS counters
  task automatic test_long();
    logic [31:0] counts [4];
    watchdog_limit = 400000;
    for (int i = 0; i < LONG_SECTORS; i++)
      queue_sector(next_record(CLASS_CLEAN));
    wait_quiet();
    check_registers("after the long run");
    read_sector_counts(counts);
    for (int e = 0; e < 4; e++)
      if (counts[e] <= 32'd512)
        fail($sformatf("bench: engine %0d decoded only %0d of %0d sectors, 513 are needed on each", e, counts[e],
                       LONG_SECTORS));
  endtask

  // More than 2^18 corrected bits on every engine, to reach bit 18 of the CORRECTED counters. Every sector is a
  // full-path one with 12 errors, so the run takes about 11.7 million cycles and is kept out of the sign-off runs.
  task automatic test_corrected();
    int records [$];
    watchdog_limit = 12500000;
    foreach (class_records[CLASS_FULL][i])
      if (record_count_field(class_records[CLASS_FULL][i]) == 4'd12)
        records.push_back(class_records[CLASS_FULL][i]);
    if (records.size() == 0)
      fail("bench: the vectors hold no full-path record with 12 errors");
    for (int i = 0; i < CORRECTED_SECTORS; i++)
      queue_sector(records[i % records.size()]);
    wait_quiet();
    check_registers("after the corrected-bit run");
    for (int e = 0; e < 4; e++) begin
      if (counter_corrected[e] != 32'd12 * counter_sectors[e])
        fail($sformatf("engine %0d corrected %0d bits in %0d sectors of 12 errors", e, counter_corrected[e],
                       counter_sectors[e]));
      if (counter_corrected[e] < 32'h0004_0000)
        fail($sformatf("bench: engine %0d corrected only %0d bits, 2^18 are needed", e, counter_corrected[e]));
    end
  endtask

  // Deep buffer. Clean sectors are sent while three engines are loaded with full-path work, first with three
  // full-path sectors on an idle block, then with the egress held off as well. Each clean frame waits a few cycles,
  // so the engine that took the last one offers cw_free again. The buffer monitor of the project's own bench build
  // fails the run if any engine takes a fifth codeword.
  localparam int DEEP_CLEAN_SECTORS = 40;
  localparam int DEEP_CLEAN_GAP = 12;

  task automatic test_deep_buffer();
    watchdog_limit = 1000000;

    // Three full-path sectors on an idle block
    for (int i = 0; i < 3; i++)
      queue_sector(next_record(CLASS_FULL_PATH));
    for (int i = 0; i < DEEP_CLEAN_SECTORS; i++)
      queue_sector(next_record(CLASS_CLEAN), -1, 0, DEEP_CLEAN_GAP);
    wait_quiet();

    // The same with the egress held off until 16 sectors are in flight
    out_ready_hold = 1'b1;
    for (int i = 0; i < 3; i++)
      queue_sector(next_record(CLASS_FULL_PATH));
    for (int i = 0; i < MAX_IN_FLIGHT - 3; i++)
      queue_sector(next_record(CLASS_CLEAN), -1, 0, DEEP_CLEAN_GAP);
    wait_sent();
    wait_cycles(2000);
    if (started - head != MAX_IN_FLIGHT)
      fail($sformatf("%0d sectors in flight with out_ready low, 16 expected", started - head));
    out_ready_hold = 1'b0;
    wait_quiet();
    check_registers("after the deep-buffer run");
  endtask

  // Main sequence
  initial begin : main
    int seed;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_fall_edge = 0;
    core_rise_edge = NEVER;
    core_close_first = 0;
    core_close_last = NEVER;
    core_reset_first = 6;
    core_reset_last = NEVER;
    axi_close_first = 0;
    axi_close_last = NEVER;
    axi_reset_first = 5;
    axi_reset_last = NEVER;
    judge_core_from = 6;
    judge_axi_from = 5;
    random_state = 32'h2545_F491;
    watchdog_limit = 400000;
    last_progress_edge = 0;
    in_valid = 1'b0;
    in_data = 32'd0;
    in_tag = 12'd0;
    in_last = 1'b0;
    in_gap_percent = 0;
    driver_record = 0;
    driver_word = 0;
    next_tag = 12'h001;
    out_ready = 1'b0;
    out_ready_hold = 1'b0;
    out_stall_percent = 0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 8'd0;
    s_axi_awprot = 3'd0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 8'd0;
    s_axi_arprot = 3'd0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 10'd0;
    axi_busy = 1'b0;
    axi_abort = 1'b0;
    last_read_edge = 0;
    last_write_edge = 0;
    write_outstanding = 0;
    read_outstanding = 0;
    write_due = -1;
    read_due = -1;
    previous_awvalid = 1'b0;
    previous_wvalid = 1'b0;
    previous_awready = 1'b0;
    previous_arvalid = 1'b0;
    previous_arready = 1'b0;
    previous_bvalid = 1'b0;
    previous_bready = 1'b0;
    previous_rvalid = 1'b0;
    previous_rready = 1'b0;
    previous_rdata = 32'd0;
    threshold_version = 0;
    threshold_history[0] = THRESHOLD_RESET;
    enable_model = 3'b000;
    started = 0;
    head = 0;
    frame_open = 1'b0;
    frame_seq = 0;
    frame_length = 0;
    frame_record = 0;
    frame_first_word = 0;
    pad_until = 0;
    last_frame_end_edge = 0;
    accepted_after_reset = 1'b0;
    late_after_reset = 1'b0;
    max_in_flight = 0;
    egress_open = 1'b0;
    egress_abandoned = 1'b0;
    egress_seq = 0;
    egress_index = 0;
    egress_tag = 12'd0;
    egress_count = 4'd0;
    egress_uncorrectable = 1'b0;
    egress_refresh = 1'b0;
    egress_stalled = 1'b0;
    egress_sampled_at = 0;
    stalled_outputs = '0;
    status_model = 3'b000;
    model_sectors = 0;
    model_corrected = 0;
    model_uncorrectable = 0;
    sectors_delivered = 0;
    sectors_uncorrectable = 0;
    sectors_discarded = 0;
    partial_sectors_dropped = 0;
    malformed_frames = 0;
    core_resets = -1;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 0;
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    load_cases();

    // Power-on reset of both domains
    wait_cycles(8);
    release_axi_reset();
    release_core_reset();
    wait_core_ready();
    wait_axi_ready();
    last_progress_edge = clk_edge;

    case (test_name)
      "workload": test_workload();
      "full_path": test_full_path();
      "stalls": test_stalls();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "registers": test_registers();
      "errors": test_errors();
      "random": test_random();
      "ordering": test_ordering();
      "long": test_long();
      "corrected": test_corrected();
      "deep_buffer": test_deep_buffer();
      default: fail($sformatf("bench: unknown test '%s'", test_name));
    endcase

    wait_quiet();
    if (started != head || egress_open || jobs.size() != 0)
      fail("bench: sectors left over at the end of the run");
    $display("%s: %0d sectors delivered, %0d uncorrectable, %0d malformed frames, %0d discarded by core resets, %0d cycles",
             test_name, sectors_delivered, sectors_uncorrectable, malformed_frames, sectors_discarded, clk_edge);
    $display("BENCH PASS");
    $finish;
  end

endmodule
