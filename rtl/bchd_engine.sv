// BCH decoder engine, the partition placed four times. Codewords are buffered while their syndromes are computed, and
// each sector leaves by the clean bypass, the one- and two-error solver, or BM and the Chien search, all of which run
// at once. Corrected words and status records leave on their own ports, tagged with the sector's reorder slot.
module bchd_engine #(
  parameter int CHIEN_BITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        cw_valid,
  input  logic [31:0] cw_data,
  input  logic        cw_last,
  input  logic        cw_malformed,
  input  logic [3:0]  cw_slot,
  output logic        cw_free,
  output logic [2:0]  cw_slots_free,
  output logic [1:0]  cw_full_queued,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [31:0] dec_data,
  output logic [3:0]  dec_slot,
  output logic [6:0]  dec_index,

  output logic        stat_valid,
  input  logic        stat_ready,
  output logic [3:0]  stat_slot,
  output logic        stat_uncorrectable,
  output logic [3:0]  stat_error_count
);

  // Reset bypass: test mode holds the asynchronous resets inactive during scan shift. Every clock gate in the units
  // is open while reset_n is low, so the registers behind it see the reset at a clock edge even in a simulation in
  // which rst_n starts low and never falls.
  logic reset_n;

  assign reset_n = rst_n | test_mode;

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  // Input
  logic        slot_available;
  logic [2:0]  free_slot;
  logic        syndrome_busy;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_first;
  logic        word_last;
  logic        word_malformed;
  logic [2:0]  word_slot;
  logic        allocate;
  logic [3:0]  allocate_reorder_slot;
  logic        write_enable;
  logic [6:0]  write_index;

  engine_input u_input (
    .clk                  (clk),
    .reset_n              (reset_n),
    .cw_valid             (cw_valid),
    .cw_data              (cw_data),
    .cw_last              (cw_last),
    .cw_malformed         (cw_malformed),
    .cw_slot              (cw_slot),
    .cw_free              (cw_free),
    .slot_available       (slot_available),
    .free_slot            (free_slot),
    .syndrome_busy        (syndrome_busy),
    .word_valid           (word_valid),
    .word_data            (word_data),
    .word_first           (word_first),
    .word_last            (word_last),
    .word_malformed       (word_malformed),
    .word_slot            (word_slot),
    .allocate             (allocate),
    .allocate_reorder_slot(allocate_reorder_slot),
    .write_enable         (write_enable),
    .write_index          (write_index)
  );

  // Syndromes
  logic              result_valid;
  logic              result_zero;
  logic              result_malformed;
  logic [2:0]        result_slot;
  logic [11:0][12:0] syndromes;
  logic              result_taken;
  logic              bypass_take;
  logic              solver_take;
  logic              bm_take;

  assign result_taken = bypass_take | solver_take | bm_take;

  engine_syndrome u_syndrome (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_enable     (test_mode),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_first      (word_first),
    .word_last       (word_last),
    .word_malformed  (word_malformed),
    .word_slot       (word_slot),
    .take            (result_taken),
    .busy            (syndrome_busy),
    .result_valid    (result_valid),
    .result_zero     (result_zero),
    .result_malformed(result_malformed),
    .result_slot     (result_slot),
    .syndromes       (syndromes)
  );

  // Solver
  logic        full_path;
  logic        solver_ready;
  logic [2:0]  solver_slot;
  logic        solver_start;
  logic        solver_advance;
  logic [31:0] solver_mask;
  logic        solver_stat_valid;
  logic        solver_stat_uncorrectable;
  logic [3:0]  solver_stat_count;
  logic [2:0]  solver_stat_slot;
  logic        solver_stat_taken;

  engine_solver u_solver (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_enable       (test_mode),
    .result_valid      (result_valid),
    .result_zero       (result_zero),
    .result_malformed  (result_malformed),
    .result_slot       (result_slot),
    .syndromes         (syndromes),
    .result_taken      (result_taken),
    .full_path         (full_path),
    .take              (solver_take),
    .ready             (solver_ready),
    .ready_slot        (solver_slot),
    .start             (solver_start),
    .advance           (solver_advance),
    .mask              (solver_mask),
    .stat_valid        (solver_stat_valid),
    .stat_uncorrectable(solver_stat_uncorrectable),
    .stat_count        (solver_stat_count),
    .stat_slot         (solver_stat_slot),
    .stat_taken        (solver_stat_taken)
  );

  // Berlekamp-Massey
  logic              locator_valid;
  logic [12:0][12:0] locator;
  logic [4:0]        locator_length;
  logic [2:0]        locator_slot;
  logic              locator_take;
  logic              chien_busy;

  engine_bm u_bm (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_enable   (test_mode),
    .offer         (full_path),
    .syndromes     (syndromes),
    .offer_slot    (result_slot),
    .take          (bm_take),
    .locator_valid (locator_valid),
    .locator       (locator),
    .locator_length(locator_length),
    .locator_slot  (locator_slot),
    .locator_take  (locator_take),
    .chien_busy    (chien_busy),
    .full_queued   (cw_full_queued)
  );

  // Chien search
  logic        chien_read;
  logic [2:0]  chien_read_slot;
  logic [6:0]  chien_read_index;
  logic [31:0] chien_read_data;
  logic        chien_word_valid;
  logic [31:0] chien_word_data;
  logic [6:0]  chien_word_index;
  logic [2:0]  chien_word_slot;
  logic        chien_word_taken;
  logic        chien_stat_valid;
  logic        chien_stat_uncorrectable;
  logic [3:0]  chien_stat_count;
  logic [2:0]  chien_stat_slot;
  logic        chien_stat_taken;

  engine_chien #(
    .CHIEN_BITS(CHIEN_BITS)
  ) u_chien (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_enable       (test_mode),
    .locator_valid     (locator_valid),
    .locator           (locator),
    .locator_length    (locator_length),
    .locator_slot      (locator_slot),
    .locator_take      (locator_take),
    .busy              (chien_busy),
    .read_request      (chien_read),
    .read_slot         (chien_read_slot),
    .read_index        (chien_read_index),
    .read_data         (chien_read_data),
    .word_valid        (chien_word_valid),
    .word_data         (chien_word_data),
    .word_index        (chien_word_index),
    .word_slot         (chien_word_slot),
    .word_taken        (chien_word_taken),
    .stat_valid        (chien_stat_valid),
    .stat_uncorrectable(chien_stat_uncorrectable),
    .stat_count        (chien_stat_count),
    .stat_slot         (chien_stat_slot),
    .stat_taken        (chien_stat_taken)
  );

  // Codeword buffer
  logic [6:0][3:0] reorder_slots;
  logic            words_done;
  logic [2:0]      words_done_slot;
  logic            stat_done;
  logic [2:0]      stat_done_slot;
  logic            stream_read;
  logic [2:0]      stream_slot;
  logic [6:0]      stream_index;
  logic            stream_grant;
  logic [31:0]     stream_data;

  engine_buffer u_buffer (
    .clk                  (clk),
    .reset_n              (reset_n),
    .test_enable          (test_mode),
    .write_enable         (write_enable),
    .write_slot           (word_slot),
    .write_index          (write_index),
    .write_data           (word_data),
    .allocate             (allocate),
    .allocate_slot        (word_slot),
    .allocate_reorder_slot(allocate_reorder_slot),
    .slot_available       (slot_available),
    .free_slot            (free_slot),
    .slots_free           (cw_slots_free),
    .reorder_slots        (reorder_slots),
    .words_done           (words_done),
    .words_done_slot      (words_done_slot),
    .stat_done            (stat_done),
    .stat_done_slot       (stat_done_slot),
    .chien_read           (chien_read),
    .chien_slot           (chien_read_slot),
    .chien_index          (chien_read_index),
    .chien_data           (chien_read_data),
    .stream_read          (stream_read),
    .stream_slot          (stream_slot),
    .stream_index         (stream_index),
    .stream_grant         (stream_grant),
    .stream_data          (stream_data)
  );

  // Output
  engine_output u_output (
    .clk                      (clk),
    .reset_n                  (reset_n),
    .test_enable              (test_mode),
    .result_valid             (result_valid),
    .result_zero              (result_zero),
    .result_malformed         (result_malformed),
    .result_slot              (result_slot),
    .bypass_take              (bypass_take),
    .stage_load               (allocate),
    .stage_data               (word_data),
    .stage_slot               (word_slot),
    .solver_ready             (solver_ready),
    .solver_slot              (solver_slot),
    .solver_start             (solver_start),
    .solver_advance           (solver_advance),
    .solver_mask              (solver_mask),
    .solver_stat_valid        (solver_stat_valid),
    .solver_stat_uncorrectable(solver_stat_uncorrectable),
    .solver_stat_count        (solver_stat_count),
    .solver_stat_slot         (solver_stat_slot),
    .solver_stat_taken        (solver_stat_taken),
    .chien_word_valid         (chien_word_valid),
    .chien_word_data          (chien_word_data),
    .chien_word_index         (chien_word_index),
    .chien_word_slot          (chien_word_slot),
    .chien_word_taken         (chien_word_taken),
    .chien_stat_valid         (chien_stat_valid),
    .chien_stat_uncorrectable (chien_stat_uncorrectable),
    .chien_stat_count         (chien_stat_count),
    .chien_stat_slot          (chien_stat_slot),
    .chien_stat_taken         (chien_stat_taken),
    .stream_read              (stream_read),
    .stream_slot              (stream_slot),
    .stream_index             (stream_index),
    .stream_grant             (stream_grant),
    .stream_data              (stream_data),
    .reorder_slots            (reorder_slots),
    .words_done               (words_done),
    .words_done_slot          (words_done_slot),
    .stat_done                (stat_done),
    .stat_done_slot           (stat_done_slot),
    .dec_valid                (dec_valid),
    .dec_ready                (dec_ready),
    .dec_data                 (dec_data),
    .dec_slot                 (dec_slot),
    .dec_index                (dec_index),
    .stat_valid               (stat_valid),
    .stat_ready               (stat_ready),
    .stat_slot                (stat_slot),
    .stat_uncorrectable       (stat_uncorrectable),
    .stat_error_count         (stat_error_count)
  );

endmodule
