// Inhambane-DDM top

module ddm #(
  parameter int GUARD_TAPS = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_sof,
  input  logic [127:0] in_data,

  input  logic         out_ready,
  output logic         out_valid,
  output logic         out_last,
  output logic [127:0] out_data,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched by the flow
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  ddm_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  ddm_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // Staged configuration
  logic        cfg_enable;
  logic [3:0]  cfg_mag_shift;
  logic [7:0]  cfg_threshold;
  logic [27:0] cfg_tx_off;
  logic [27:0] cfg_guard_off;
  logic        commit_staged;
  logic        commit_done;

  // Input stage
  logic         frame_close;
  logic         retire;
  logic         wr_valid;
  logic [3:0]   wr_index;
  logic [6:0]   wr_bin;
  logic [127:0] wr_data;
  logic         beat_valid;
  logic [6:0]   beat_bin;
  logic [127:0] beat_data;
  logic [3:0]   beat_mag_shift;
  logic         array_half;
  logic         gate_complete;
  logic [15:0]  gate_index;
  logic [15:0]  frame_number;
  logic [9:0]   gate_number;
  logic         gate_mark;
  logic         core_enable;
  logic [15:0]  stray_count;

  logic [15:0]  extract_gate;
  logic         extract_active;
  logic         extract_load;

  ddm_input u_input (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (in_valid),
    .in_sof         (in_sof),
    .in_data        (in_data),
    .commit_staged  (commit_staged),
    .cfg_enable     (cfg_enable),
    .cfg_mag_shift  (cfg_mag_shift),
    .commit_done    (commit_done),
    .frame_close    (frame_close),
    .extract_gate   (extract_gate),
    .extract_active (extract_active),
    .extract_load   (extract_load),
    .retire         (retire),
    .wr_valid       (wr_valid),
    .wr_index       (wr_index),
    .wr_bin         (wr_bin),
    .wr_data        (wr_data),
    .beat_valid     (beat_valid),
    .beat_bin       (beat_bin),
    .beat_data      (beat_data),
    .beat_mag_shift (beat_mag_shift),
    .array_half     (array_half),
    .gate_complete  (gate_complete),
    .gate_index     (gate_index),
    .frame_number   (frame_number),
    .gate_number    (gate_number),
    .gate_mark      (gate_mark),
    .enabled        (core_enable),
    .stray_count    (stray_count)
  );

  // Magnitude
  logic        mag_valid;
  logic [6:0]  mag_bin;
  logic [13:0] mag_value;
  logic        sum_valid;
  logic [20:0] gate_sum;

  ddm_magnitude u_magnitude (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .beat_valid     (beat_valid),
    .beat_bin       (beat_bin),
    .beat_data      (beat_data),
    .beat_mag_shift (beat_mag_shift),
    .mag_valid      (mag_valid),
    .mag_bin        (mag_bin),
    .mag_value      (mag_value),
    .sum_valid      (sum_valid),
    .gate_sum       (gate_sum)
  );

  // Gate information
  logic        score_load;
  logic        score_half;
  logic        resolve_load;
  logic [15:0] done_index;
  logic [15:0] done_frame;
  logic [9:0]  done_gate;
  logic [13:0] done_noise;
  logic        done_mark;
  logic [9:0]  desc_gate;
  logic [3:0]  desc_slot;
  logic [4:0]  desc_frame;

  logic        cand_strobe;
  logic        cand_pass;
  logic [3:0]  cand_pass_table;
  logic [3:0]  cand_pass_kept;
  logic        cand_first;
  logic        cand_last;
  logic [6:0]  cand_shift;
  logic [17:0] cand_score;
  logic [13:0] cand_noise;

  logic        gate_done;
  logic [3:0]  gate_count;

  ddm_gate_info u_gate_info (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .gate_complete  (gate_complete),
    .complete_index (gate_index),
    .complete_frame (frame_number),
    .complete_gate  (gate_number),
    .complete_mark  (gate_mark),
    .score_start    (sum_valid),
    .score_load     (score_load),
    .score_half     (score_half),
    .cand_first     (cand_first),
    .cand_noise     (cand_noise),
    .resolve_load   (resolve_load),
    .gate_done      (gate_done),
    .done_index     (done_index),
    .done_frame     (done_frame),
    .done_gate      (done_gate),
    .done_noise     (done_noise),
    .done_mark      (done_mark),
    .desc_gate      (desc_gate),
    .desc_slot      (desc_slot),
    .desc_frame     (desc_frame)
  );

  // Spectrum array
  logic [1791:0] view;

  ddm_spectrum_array u_spectrum_array (
    .clk      (clk),
    .scan_en  (scan_en),
    .wr_valid (mag_valid),
    .wr_bin   (mag_bin),
    .wr_half  (array_half),
    .wr_value (mag_value),
    .rd_half  (score_half),
    .view     (view)
  );

  // Matcher
  logic        score_valid;
  logic        score_first;
  logic        score_last;
  logic [6:0]  score_shift;
  logic [17:0] score;

  ddm_matcher #(
    .GUARD_TAPS (GUARD_TAPS)
  ) u_matcher (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .view          (view),
    .start         (sum_valid),
    .cfg_load      (score_load),
    .cfg_tx_off    (cfg_tx_off),
    .cfg_guard_off (cfg_guard_off),
    .score_valid   (score_valid),
    .score_first   (score_first),
    .score_last    (score_last),
    .score_shift   (score_shift),
    .score         (score)
  );

  // Peak
  ddm_peak u_peak (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .sum_valid       (sum_valid),
    .gate_sum        (gate_sum),
    .cfg_load        (score_load),
    .cfg_threshold   (cfg_threshold),
    .score_valid     (score_valid),
    .score_first     (score_first),
    .score_last      (score_last),
    .score_shift     (score_shift),
    .score           (score),
    .cand_strobe     (cand_strobe),
    .cand_pass       (cand_pass),
    .cand_pass_table (cand_pass_table),
    .cand_pass_kept  (cand_pass_kept),
    .cand_first      (cand_first),
    .cand_last       (cand_last),
    .cand_shift      (cand_shift),
    .cand_score      (cand_score),
    .cand_noise      (cand_noise)
  );

  // Resolver
  logic        desc_valid;
  logic [2:0]  desc_index;
  logic        desc_last;
  logic [6:0]  desc_shift;
  logic [17:0] desc_score;

  ddm_resolver u_resolver (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_load        (resolve_load),
    .cfg_tx_off      (cfg_tx_off),
    .score_first     (score_first),
    .score_last      (score_last),
    .score_shift     (score_shift),
    .score           (score),
    .cand_strobe     (cand_strobe),
    .cand_pass       (cand_pass),
    .cand_pass_table (cand_pass_table),
    .cand_pass_kept  (cand_pass_kept),
    .cand_first      (cand_first),
    .cand_last       (cand_last),
    .cand_shift      (cand_shift),
    .cand_score      (cand_score),
    .gate_done       (gate_done),
    .gate_count      (gate_count),
    .desc_valid      (desc_valid),
    .desc_index      (desc_index),
    .desc_last       (desc_last),
    .desc_shift      (desc_shift),
    .desc_score      (desc_score)
  );

  // Spectra buffer
  logic         rd_valid;
  logic [3:0]   rd_index;
  logic [6:0]   rd_bin;
  logic         rd_grant;
  logic         rd_data_valid;
  logic [127:0] rd_data;

  ddm_spectra_buffer u_spectra_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .wr_valid      (wr_valid),
    .wr_index      (wr_index),
    .wr_bin        (wr_bin),
    .wr_data       (wr_data),
    .rd_valid      (rd_valid),
    .rd_index      (rd_index),
    .rd_bin        (rd_bin),
    .rd_grant      (rd_grant),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data)
  );

  // Detection list
  logic [3:0]  table_slot;
  logic        table_consume;
  logic        entry_valid;
  logic [15:0] entry_index;
  logic [15:0] entry_frame;
  logic [9:0]  entry_gate;
  logic [13:0] entry_noise;
  logic [3:0]  entry_count;
  logic [15:0] entry_first;
  logic        entry_mark;
  logic        fetch_read;
  logic [7:0]  fetch_address;
  logic [28:0] fetch_data;
  logic [15:0] write_seq;

  logic        list_request;
  logic [15:0] list_seq;
  logic        list_done;
  logic [47:0] list_data;
  logic        list_held;
  logic        list_overwritten;

  logic [15:0] status_frame_number;
  logic [15:0] status_frame_start;
  logic [15:0] status_frame_count;
  logic        event_frame;

  ddm_detection_list u_detection_list (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .desc_valid       (desc_valid),
    .desc_index       (desc_index),
    .desc_last        (desc_last),
    .desc_shift       (desc_shift),
    .desc_score       (desc_score),
    .desc_gate        (desc_gate),
    .desc_slot        (desc_slot),
    .desc_frame       (desc_frame),
    .gate_done        (gate_done),
    .gate_count       (gate_count),
    .done_index       (done_index),
    .done_frame       (done_frame),
    .done_gate        (done_gate),
    .done_noise       (done_noise),
    .done_mark        (done_mark),
    .frame_close      (frame_close),
    .table_slot       (table_slot),
    .table_consume    (table_consume),
    .entry_valid      (entry_valid),
    .entry_index      (entry_index),
    .entry_frame      (entry_frame),
    .entry_gate       (entry_gate),
    .entry_noise      (entry_noise),
    .entry_count      (entry_count),
    .entry_first      (entry_first),
    .entry_mark       (entry_mark),
    .fetch_read       (fetch_read),
    .fetch_address    (fetch_address),
    .fetch_data       (fetch_data),
    .write_seq        (write_seq),
    .list_request     (list_request),
    .list_seq         (list_seq),
    .list_done        (list_done),
    .list_data        (list_data),
    .list_held        (list_held),
    .list_overwritten (list_overwritten),
    .frame_number     (status_frame_number),
    .frame_start      (status_frame_start),
    .frame_count      (status_frame_count),
    .frame_event      (event_frame)
  );

  // Extraction
  logic [15:0] retired_count;
  logic        event_retired;

  ddm_extract u_extract (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cfg_tx_off    (cfg_tx_off),
    .retire        (retire),
    .table_slot    (table_slot),
    .table_consume (table_consume),
    .entry_valid   (entry_valid),
    .entry_index   (entry_index),
    .entry_frame   (entry_frame),
    .entry_gate    (entry_gate),
    .entry_noise   (entry_noise),
    .entry_count   (entry_count),
    .entry_first   (entry_first),
    .entry_mark    (entry_mark),
    .write_seq     (write_seq),
    .list_write    (desc_valid),
    .fetch_read    (fetch_read),
    .fetch_address (fetch_address),
    .fetch_data    (fetch_data),
    .rd_valid      (rd_valid),
    .rd_index      (rd_index),
    .rd_bin        (rd_bin),
    .rd_grant      (rd_grant),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .out_ready     (out_ready),
    .out_valid     (out_valid),
    .out_last      (out_last),
    .out_data      (out_data),
    .gate          (extract_gate),
    .active        (extract_active),
    .load          (extract_load),
    .retired_count (retired_count),
    .retired_event (event_retired)
  );

  // Host interface
  ddm_apb #(
    .GUARD_TAPS (GUARD_TAPS)
  ) u_apb (
    .pclk                (pclk),
    .apb_rst_n           (apb_rst_n),
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .paddr               (paddr),
    .pwdata              (pwdata),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .irq                 (irq),
    .cfg_enable          (cfg_enable),
    .cfg_mag_shift       (cfg_mag_shift),
    .cfg_threshold       (cfg_threshold),
    .cfg_tx_off          (cfg_tx_off),
    .cfg_guard_off       (cfg_guard_off),
    .commit_staged       (commit_staged),
    .commit_done         (commit_done),
    .status_frame_number (status_frame_number),
    .status_frame_start  (status_frame_start),
    .status_frame_count  (status_frame_count),
    .status_write_seq    (write_seq),
    .status_stray        (stray_count),
    .status_retired      (retired_count),
    .status_gate_index   (gate_index),
    .status_enable       (core_enable),
    .event_frame         (event_frame),
    .event_retired       (event_retired),
    .list_request        (list_request),
    .list_seq            (list_seq),
    .list_done           (list_done),
    .list_data           (list_data),
    .list_held           (list_held),
    .list_overwritten    (list_overwritten)
  );

endmodule
