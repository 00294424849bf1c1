// Output side of the engine. Clean and malformed sectors queue as slots in a FIFO, and the bypass and solver stream
// reads one such sector or the solver's sector at a time, applies the solver's mask and queues the words for the
// dec_ port, which serves the Chien word first. Word 0 of an arriving sector is copied into a staging register, so
// a clean sector can leave from it in the cycle after the bypass takes its result. Status records of the three
// paths share the stat_ port, the Chien search first.
module engine_output (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            test_enable,

  input  logic            result_valid,
  input  logic            result_zero,
  input  logic            result_malformed,
  input  logic [2:0]      result_slot,
  output logic            bypass_take,

  input  logic            stage_load,
  input  logic [31:0]     stage_data,
  input  logic [2:0]      stage_slot,

  input  logic            solver_ready,
  input  logic [2:0]      solver_slot,
  output logic            solver_start,
  output logic            solver_advance,
  input  logic [31:0]     solver_mask,
  input  logic            solver_stat_valid,
  input  logic            solver_stat_uncorrectable,
  input  logic [3:0]      solver_stat_count,
  input  logic [2:0]      solver_stat_slot,
  output logic            solver_stat_taken,

  input  logic            chien_word_valid,
  input  logic [31:0]     chien_word_data,
  input  logic [6:0]      chien_word_index,
  input  logic [2:0]      chien_word_slot,
  output logic            chien_word_taken,
  input  logic            chien_stat_valid,
  input  logic            chien_stat_uncorrectable,
  input  logic [3:0]      chien_stat_count,
  input  logic [2:0]      chien_stat_slot,
  output logic            chien_stat_taken,

  output logic            stream_read,
  output logic [2:0]      stream_slot,
  output logic [6:0]      stream_index,
  input  logic            stream_grant,
  input  logic [31:0]     stream_data,

  input  logic [6:0][3:0] reorder_slots,
  output logic            words_done,
  output logic [2:0]      words_done_slot,
  output logic            stat_done,
  output logic [2:0]      stat_done_slot,

  output logic            dec_valid,
  input  logic            dec_ready,
  output logic [31:0]     dec_data,
  output logic [3:0]      dec_slot,
  output logic [6:0]      dec_index,

  output logic            stat_valid,
  input  logic            stat_ready,
  output logic [3:0]      stat_slot,
  output logic            stat_uncorrectable,
  output logic [3:0]      stat_error_count
);

  localparam int WORD_DEPTH = 4;

  logic            output_free;

  assign output_free = ~dec_valid | dec_ready;

  // Clean slots
  logic [7:0][3:0] clean_entry;
  logic [2:0]      clean_write;
  logic [2:0]      clean_read;
  logic [3:0]      clean_count;
  logic [2:0]      clean_slot;
  logic            clean_malformed;
  logic            clean_pop;
  logic            clean_clk;

  assign bypass_take = result_valid & (result_zero | result_malformed);
  assign {clean_malformed, clean_slot} = clean_entry[clean_read];

  clock_gate u_clean_gate (
    .clk        (clk),
    .enable     (~reset_n | bypass_take),
    .test_enable(test_enable),
    .gated_clk  (clean_clk)
  );

  always_ff @(posedge clean_clk or negedge reset_n) begin
    if (!reset_n) begin
      clean_entry <= '0;
    end else begin
      clean_entry[clean_write] <= {result_malformed, result_slot};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clean_write <= '0;
      clean_read <= '0;
      clean_count <= '0;
    end else begin
      if (bypass_take) begin
        clean_write <= clean_write + 3'd1;
      end
      if (clean_pop) begin
        clean_read <= clean_read + 3'd1;
      end
      clean_count <= clean_count + 4'(bypass_take) - 4'(clean_pop);
    end
  end

  // Staging register for word 0
  logic        staging_valid;
  logic [2:0]  staging_slot;
  logic [31:0] staging_data;
  logic        staging_pending;
  logic        staging_use;
  logic        staging_load;
  logic        staging_clk;

  // A word 0 that arrives while the staged one is still waiting for the port is not staged, and its sector reads
  // word 0 from the bank instead
  assign staging_load = stage_load & ~staging_pending & ~staging_use;

  clock_gate u_staging_gate (
    .clk        (clk),
    .enable     (~reset_n | staging_load),
    .test_enable(test_enable),
    .gated_clk  (staging_clk)
  );

  always_ff @(posedge staging_clk or negedge reset_n) begin
    if (!reset_n) begin
      staging_data <= '0;
      staging_slot <= '0;
    end else begin
      staging_data <= stage_data;
      staging_slot <= stage_slot;
    end
  end

  // Stream control
  logic       stream_active;
  logic       stream_solver;
  logic [6:0] issue_index;
  logic       bypass_stat_valid;
  logic       bypass_stat_malformed;
  logic [2:0] bypass_stat_slot;
  logic       bypass_stat_taken;
  logic       clean_ready;
  logic       prefer_solver;
  logic       start_clean;
  logic       word_room;
  logic [2:0] word_count;
  logic       fetch_valid;
  logic [6:0] fetch_index;
  logic [2:0] fetch_slot;
  logic       fetch_solver;
  logic       capture_valid;
  logic [6:0] capture_index;
  logic [2:0] capture_slot;
  logic       capture_solver;

  assign clean_ready = (clean_count != '0) & ~bypass_stat_valid;
  assign start_clean = ~stream_active & clean_ready & ~(solver_ready & prefer_solver);
  assign solver_start = ~stream_active & solver_ready & ~(clean_ready & ~prefer_solver);
  assign clean_pop = start_clean;
  assign staging_use = start_clean & staging_valid & (staging_slot == clean_slot) & ~staging_pending;

  // Reads are issued only while the word queue has room for every word in flight
  assign word_room = ({1'b0, word_count} + 4'(fetch_valid) + 4'(capture_valid)) < 4'(WORD_DEPTH);
  assign stream_read = stream_active & word_room;
  assign stream_index = issue_index;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stream_active <= 1'b0;
      stream_solver <= 1'b0;
      stream_slot <= '0;
      issue_index <= '0;
      prefer_solver <= 1'b0;
    end else begin
      if (start_clean) begin
        stream_active <= 1'b1;
        stream_solver <= 1'b0;
        stream_slot <= clean_slot;
        issue_index <= staging_use ? 7'd1 : 7'd0;
        prefer_solver <= 1'b1;
      end else if (solver_start) begin
        stream_active <= 1'b1;
        stream_solver <= 1'b1;
        stream_slot <= solver_slot;
        issue_index <= '0;
        prefer_solver <= 1'b0;
      end else if (stream_grant) begin
        issue_index <= issue_index + 7'd1;
        if (issue_index == 7'd127) begin
          stream_active <= 1'b0;
        end
      end
    end
  end

  // Status of a clean or malformed sector, known as it starts
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bypass_stat_valid <= 1'b0;
      bypass_stat_malformed <= 1'b0;
      bypass_stat_slot <= '0;
    end else if (start_clean) begin
      bypass_stat_valid <= 1'b1;
      bypass_stat_malformed <= clean_malformed;
      bypass_stat_slot <= clean_slot;
    end else if (bypass_stat_taken) begin
      bypass_stat_valid <= 1'b0;
    end
  end

  // Read pipeline up to the capture register in the buffer
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
      fetch_index <= '0;
      fetch_slot <= '0;
      fetch_solver <= 1'b0;
      capture_valid <= 1'b0;
      capture_index <= '0;
      capture_slot <= '0;
      capture_solver <= 1'b0;
    end else begin
      fetch_valid <= stream_grant;
      if (stream_grant) begin
        fetch_index <= issue_index;
        fetch_slot <= stream_slot;
        fetch_solver <= stream_solver;
      end
      capture_valid <= fetch_valid;
      if (fetch_valid) begin
        capture_index <= fetch_index;
        capture_slot <= fetch_slot;
        capture_solver <= fetch_solver;
      end
    end
  end

  assign solver_advance = capture_valid & capture_solver;

  // Word queue
  logic [WORD_DEPTH-1:0][41:0] word_entry;
  logic [1:0]                  word_write;
  logic [1:0]                  word_read;
  logic                        word_pop;
  logic [31:0]                 queue_data;
  logic [6:0]                  queue_index;
  logic [2:0]                  queue_slot;
  logic                        word_clk;

  assign {queue_slot, queue_index, queue_data} = word_entry[word_read];

  clock_gate u_word_gate (
    .clk        (clk),
    .enable     (~reset_n | capture_valid),
    .test_enable(test_enable),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk or negedge reset_n) begin
    if (!reset_n) begin
      word_entry <= '0;
    end else begin
      word_entry[word_write] <= {capture_slot, capture_index, stream_data ^ (solver_mask & {32{capture_solver}})};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word_write <= '0;
      word_read <= '0;
      word_count <= '0;
    end else begin
      if (capture_valid) begin
        word_write <= word_write + 2'd1;
      end
      if (word_pop) begin
        word_read <= word_read + 2'd1;
      end
      word_count <= word_count + 3'(capture_valid) - 3'(word_pop);
    end
  end

  // dec_ port, Chien word first, then a staged word 0, then the stream
  logic        output_load;
  logic        staging_now;
  logic [2:0]  output_buffer_slot;
  logic [31:0] output_data;
  logic [6:0]  output_index;
  logic [2:0]  output_slot;
  logic [3:0]  output_reorder_slot;
  logic        output_clk;

  assign chien_word_taken = output_free & chien_word_valid;
  assign staging_now = output_free & ~chien_word_valid & (staging_pending | staging_use);
  assign word_pop = output_free & ~chien_word_valid & ~staging_pending & ~staging_use & (word_count != '0);
  assign output_load = chien_word_taken | staging_now | word_pop;

  // The reorder slot of each source is looked up before the select, which comes late from dec_ready
  always_comb begin
    if (chien_word_valid) begin
      output_data = chien_word_data;
      output_index = chien_word_index;
      output_slot = chien_word_slot;
      output_reorder_slot = reorder_slots[chien_word_slot];
    end else if (staging_pending | staging_use) begin
      output_data = staging_data;
      output_index = '0;
      output_slot = staging_slot;
      output_reorder_slot = reorder_slots[staging_slot];
    end else begin
      output_data = queue_data;
      output_index = queue_index;
      output_slot = queue_slot;
      output_reorder_slot = reorder_slots[queue_slot];
    end
  end

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (~reset_n | output_load),
    .test_enable(test_enable),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk or negedge reset_n) begin
    if (!reset_n) begin
      dec_data <= '0;
      dec_index <= '0;
      dec_slot <= '0;
      output_buffer_slot <= '0;
    end else begin
      dec_data <= output_data;
      dec_index <= output_index;
      dec_slot <= output_reorder_slot;
      output_buffer_slot <= output_slot;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dec_valid <= 1'b0;
    end else if (output_free) begin
      dec_valid <= output_load;
    end
  end

  // Staged word 0 waits while the port is busy
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      staging_valid <= 1'b0;
      staging_pending <= 1'b0;
    end else begin
      if (staging_load) begin
        staging_valid <= 1'b1;
      end else if (staging_now) begin
        staging_valid <= 1'b0;
      end
      if (staging_now) begin
        staging_pending <= 1'b0;
      end else if (staging_use) begin
        staging_pending <= 1'b1;
      end
    end
  end

  assign words_done = dec_valid & dec_ready & (dec_index == 7'd127);
  assign words_done_slot = output_buffer_slot;

  // stat_ port
  logic       record_load;
  logic       record_uncorrectable;
  logic [3:0] record_count;
  logic [2:0] record_slot;
  logic [2:0] stat_buffer_slot;

  assign chien_stat_taken = (~stat_valid | stat_ready) & chien_stat_valid;
  assign solver_stat_taken = (~stat_valid | stat_ready) & ~chien_stat_valid & solver_stat_valid;
  assign bypass_stat_taken = (~stat_valid | stat_ready) & ~chien_stat_valid & ~solver_stat_valid & bypass_stat_valid;
  assign record_load = chien_stat_taken | solver_stat_taken | bypass_stat_taken;

  always_comb begin
    if (chien_stat_valid) begin
      record_uncorrectable = chien_stat_uncorrectable;
      record_count = chien_stat_count;
      record_slot = chien_stat_slot;
    end else if (solver_stat_valid) begin
      record_uncorrectable = solver_stat_uncorrectable;
      record_count = solver_stat_count;
      record_slot = solver_stat_slot;
    end else begin
      record_uncorrectable = bypass_stat_malformed;
      record_count = bypass_stat_malformed ? 4'd15 : 4'd0;
      record_slot = bypass_stat_slot;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stat_valid <= 1'b0;
      stat_uncorrectable <= 1'b0;
      stat_error_count <= '0;
      stat_slot <= '0;
      stat_buffer_slot <= '0;
    end else if (~stat_valid | stat_ready) begin
      stat_valid <= record_load;
      if (record_load) begin
        stat_uncorrectable <= record_uncorrectable;
        stat_error_count <= record_count;
        stat_slot <= reorder_slots[record_slot];
        stat_buffer_slot <= record_slot;
      end
    end
  end

  assign stat_done = stat_valid & stat_ready;
  assign stat_done_slot = stat_buffer_slot;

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

  // The clean queue holds seven slots at most, and reads stop while the word queue is full
  clean_fits : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) ~bypass_take | (clean_count < 4'd8));
  words_fit : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) ~capture_valid | (word_count < 3'(WORD_DEPTH)));

endmodule
