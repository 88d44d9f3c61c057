// Decoder partition: four paths of deinterleaved bytes in, corrected beats out.
// Beats from the top queue in dl_fifo and are split into one byte a cycle by byte_feed. Every
// byte goes to rs_engine for the syndromes, and data bytes are also packed into words for the
// shared blocks of cw_buf. When a codeword's result arrives, its words are read back and
// corrected by rs_corrector, and cw_out packs them into beats again.
module fec_part #(
  parameter int BM_PE = 25
) (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,

  input  logic        dl_valid,
  input  logic [31:0] dl_data,
  input  logic [3:0]  dl_keep,
  input  logic [1:0]  dl_path,
  output logic        dl_credit,

  output logic        cw_valid,
  input  logic        cw_ready,
  output logic [31:0] cw_data,
  output logic [1:0]  cw_path,
  output logic [3:0]  cw_last,
  output logic [7:0]  cw_status,

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_ack,
  input  logic [2:0]  ring_in_node,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_ack,
  output logic [2:0]  ring_out_node,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic        core_rst_sync_n;
  logic        ring_rst_sync_n;

  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  logic [3:0]  cfg_en;
  logic [19:0] cfg_r;
  logic [31:0] cfg_last_pos;
  logic [31:0] cfg_last_data;

  logic        beat_valid;
  logic [31:0] beat_data;
  logic [3:0]  beat_keep;
  logic [1:0]  beat_path;
  logic        beat_pop;

  logic        in_valid;
  logic [1:0]  in_path;
  logic [7:0]  in_byte;
  logic        in_first;
  logic        in_last;
  logic [4:0]  in_r;
  logic        in_ready;

  logic        word_valid;
  logic [1:0]  word_path;
  logic [31:0] word_data;
  logic        word_block;
  logic        end_valid;
  logic [7:0]  end_n;
  logic [7:0]  end_ndata;
  logic        free_valid;

  logic        res_valid;
  logic [1:0]  res_path;
  logic [4:0]  res_r;
  logic [71:0] res_lambda;
  logic [63:0] res_omega;
  logic        res_zero;
  logic        res_fail_deg;
  logic [3:0]  res_len;
  logic [4:0]  res_check_roots;

  logic        ready_valid;
  logic [1:0]  ready_path;
  logic [6:0]  ready_words;
  logic        rdata_valid;
  logic [1:0]  rdata_path;
  logic [31:0] rdata;
  logic        word_taken;

  logic        load_valid;
  logic [1:0]  load_path;
  logic [71:0] load_lambda;
  logic [63:0] load_omega;
  logic [7:0]  load_n;
  logic [4:0]  load_r;
  logic        load_fail_deg;
  logic        step_valid;
  logic [1:0]  step_path;
  logic [7:0]  step_byte;
  logic        mark_last;
  logic [10:0] mark_summary;

  logic        out_valid;
  logic [1:0]  out_path;
  logic [7:0]  out_byte;
  logic        out_root;
  logic        beat_out;

  logic        stat_valid;
  logic [1:0]  stat_path;
  logic [3:0]  stat_errors;
  logic        stat_fail;

  // Resets
  rst_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  rst_sync u_ring_rst (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // Register ring
  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .test_mode      (test_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_node   (ring_in_node),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_node  (ring_out_node),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  part_table u_part_table (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .cfg_en        (cfg_en),
    .cfg_r         (cfg_r),
    .cfg_last_pos  (cfg_last_pos),
    .cfg_last_data (cfg_last_data),
    .stat_valid    (stat_valid),
    .stat_path     (stat_path),
    .stat_errors   (stat_errors),
    .stat_fail     (stat_fail)
  );

  // Input
  dl_fifo u_dl_fifo (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .dl_valid   (dl_valid),
    .dl_data    (dl_data),
    .dl_keep    (dl_keep),
    .dl_path    (dl_path),
    .dl_credit  (dl_credit),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_keep  (beat_keep),
    .beat_path  (beat_path),
    .beat_pop   (beat_pop)
  );

  byte_feed u_byte_feed (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_keep      (beat_keep),
    .beat_path      (beat_path),
    .beat_pop       (beat_pop),
    .cfg_en         (cfg_en),
    .cfg_r          (cfg_r),
    .cfg_last_pos   (cfg_last_pos),
    .cfg_last_data  (cfg_last_data),
    .in_valid       (in_valid),
    .in_path        (in_path),
    .in_byte        (in_byte),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_r           (in_r),
    .in_ready       (in_ready),
    .word_valid     (word_valid),
    .word_path      (word_path),
    .word_data      (word_data),
    .word_block     (word_block),
    .end_valid      (end_valid),
    .end_n          (end_n),
    .end_ndata      (end_ndata),
    .free_valid     (free_valid),
    .load_done      (load_valid)
  );

  // Syndromes and key equation
  rs_engine #(
    .BM_PE (BM_PE)
  ) u_rs_engine (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .in_valid        (in_valid),
    .in_path         (in_path),
    .in_byte         (in_byte),
    .in_first        (in_first),
    .in_last         (in_last),
    .in_r            (in_r),
    .in_ready        (in_ready),
    .res_valid       (res_valid),
    .res_path        (res_path),
    .res_r           (res_r),
    .res_lambda      (res_lambda),
    .res_omega       (res_omega),
    .res_zero        (res_zero),
    .res_fail_deg    (res_fail_deg),
    .res_len         (res_len),
    .res_check_roots (res_check_roots)
  );

  // Codeword buffer
  cw_buf u_cw_buf (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .word_valid  (word_valid),
    .word_block  (word_block),
    .word_path   (word_path),
    .word_data   (word_data),
    .ready_valid (ready_valid),
    .ready_path  (ready_path),
    .ready_words (ready_words),
    .free_valid  (free_valid),
    .rdata_valid (rdata_valid),
    .rdata_path  (rdata_path),
    .rdata       (rdata),
    .word_taken  (word_taken)
  );

  readout u_readout (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .end_valid       (end_valid),
    .end_n           (end_n),
    .end_ndata       (end_ndata),
    .res_valid       (res_valid),
    .res_path        (res_path),
    .res_r           (res_r),
    .res_lambda      (res_lambda),
    .res_omega       (res_omega),
    .res_zero        (res_zero),
    .res_fail_deg    (res_fail_deg),
    .res_len         (res_len),
    .res_check_roots (res_check_roots),
    .ready_valid     (ready_valid),
    .ready_path      (ready_path),
    .ready_words     (ready_words),
    .rdata_valid     (rdata_valid),
    .rdata_path      (rdata_path),
    .rdata           (rdata),
    .word_taken      (word_taken),
    .load_valid      (load_valid),
    .load_path       (load_path),
    .load_lambda     (load_lambda),
    .load_omega      (load_omega),
    .load_n          (load_n),
    .load_r          (load_r),
    .load_fail_deg   (load_fail_deg),
    .step_valid      (step_valid),
    .step_path       (step_path),
    .step_byte       (step_byte),
    .mark_last       (mark_last),
    .mark_summary    (mark_summary),
    .beat_pop        (beat_out)
  );

  // Correction
  rs_corrector u_rs_corrector (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .load_valid    (load_valid),
    .load_path     (load_path),
    .load_lambda   (load_lambda),
    .load_omega    (load_omega),
    .load_n        (load_n),
    .load_r        (load_r),
    .load_fail_deg (load_fail_deg),
    .step_valid    (step_valid),
    .step_path     (step_path),
    .step_byte     (step_byte),
    .out_valid     (out_valid),
    .out_path      (out_path),
    .out_byte      (out_byte),
    .out_root      (out_root)
  );

  // Output
  cw_out u_cw_out (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .mark_valid   (step_valid),
    .mark_last    (mark_last),
    .mark_summary (mark_summary),
    .out_valid    (out_valid),
    .out_path     (out_path),
    .out_byte     (out_byte),
    .out_root     (out_root),
    .cw_valid     (cw_valid),
    .cw_ready     (cw_ready),
    .cw_data      (cw_data),
    .cw_path      (cw_path),
    .cw_last      (cw_last),
    .cw_status    (cw_status),
    .beat_pop     (beat_out),
    .stat_valid   (stat_valid),
    .stat_path    (stat_path),
    .stat_errors  (stat_errors),
    .stat_fail    (stat_fail)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = 4'd0;

endmodule
