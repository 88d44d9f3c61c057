// Busselton-FEC receive block: shared deinterleaver memory and four decoder partitions
module fec_top (
  input  logic        core_clk,
  input  logic        dmt_clk,
  input  logic        ring_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        dmt_rst_n,
  input  logic        ring_rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_tag,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [3:0]  out_tag,
  output logic [3:0]  out_last,
  output logic [7:0]  out_status,

  input  logic [95:0] tone_in,
  output logic [95:0] tone_out,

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
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic core_clk_int;
  logic dmt_clk_int;
  logic ring_clk_int;
  logic core_rst_sync_n;
  logic dmt_rst_sync_n;
  logic ring_rst_sync_n;

  // register ring hops: 0 leaves the top node, 4 leaves u_part3
  logic [4:0]       hop_valid;
  logic [4:0]       hop_write;
  logic [4:0]       hop_ack;
  logic [4:0][2:0]  hop_node;
  logic [4:0][7:0]  hop_addr;
  logic [4:0][31:0] hop_data;

  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  logic [3:0]  cfg_tag;
  logic [7:0]  cfg_i;
  logic [8:0]  cfg_d;
  logic [7:0]  cfg_dinv;
  logic [15:0] cfg_base;
  logic [8:0]  cfg_e;
  logic [8:0]  cfg_dq;
  logic [7:0]  cfg_dr;
  logic [16:0] cfg_id;
  logic [15:0] cfg_ddi;
  logic [15:0] path_restart;
  logic        restart_clear;
  logic [3:0]  restart_clear_tag;
  logic [15:0] path_enable;
  logic        settings_write;
  logic [15:0] path_written;
  logic [3:0]  stat_tag;
  logic [15:0] stat_block;

  logic        rcfg_cfg_write;
  logic        rcfg_arm_write;
  logic        rcfg_cancel;
  logic [3:0]  rcfg_path;
  logic        rcfg_armed;
  logic        rcfg_draining;
  logic [15:0] rcfg_block;
  logic [15:0] rcfg_end_block;
  logic [4:1][15:0] rcfg_end_before;
  logic [7:0]  rcfg_end_pos;
  logic [8:0]  rcfg_end_pos_plus_i;
  logic [31:0] rcfg_cfg_value;
  logic [31:0] rcfg_arm_value;
  logic [7:0]  derive_old_i;
  logic [8:0]  derive_old_d;
  logic [8:0]  derive_old_dq;
  logic [7:0]  derive_old_dr;
  logic        derive_rcfg_done;
  logic [8:0]  derive_e;
  logic [8:0]  derive_dq;
  logic [7:0]  derive_dr;
  logic [16:0] derive_id;
  logic [15:0] derive_ddi;
  logic [8:0]  new_d;
  logic [7:0]  new_dinv;
  logic [8:0]  new_e;
  logic [8:0]  new_dq;
  logic [7:0]  new_dr;
  logic [16:0] new_id;
  logic [15:0] new_ddi;
  logic [15:0] new_rb;
  logic [16:0] new_pre;
  logic [11:0] new_fk1;
  logic [15:0] new_ak1;
  logic [15:0] new_md1;
  logic        commit;
  logic        drain_set;

  logic        beat_valid;
  logic [3:0]  beat_tag;
  logic [31:0] beat_data;
  logic        beat_restart;
  logic        beat_take;

  logic [3:0]  credit_ok;
  logic [3:0]  credit_take;

  logic            req_take;
  logic            rq_valid;
  logic [3:0]      rq_tag;
  logic [3:0]      rq_keep;
  logic [3:0]      rq_rd;
  logic [3:0]      rq_byp;
  logic [3:0][7:0] rq_byp_data;
  logic [3:0][3:0] rq_bank;
  logic [3:0][8:0] rq_row;
  logic [3:0][2:0] rq_lane;
  logic [3:0][3:0] rq_same_bank;
  logic [3:0][3:0] rq_same_word;
  logic [3:0]      rq_wr;
  logic [3:0][3:0] rq_wbank;
  logic [3:0][8:0] rq_wrow;
  logic [3:0][2:0] rq_wlane;
  logic [3:0][7:0] rq_wdata;
  logic [3:0][3:0] rq_wsame_bank;

  logic [11:0]       cmd_read;
  logic [11:0]       cmd_write;
  logic [11:0][8:0]  cmd_row;
  logic [11:0][7:0]  cmd_lane;
  logic [11:0][7:0]  cmd_data;
  logic [11:0][63:0] bank_data;

  logic [3:0]      lane_load;
  logic [3:0]      lane_bypass;
  logic [3:0][7:0] lane_data;
  logic [3:0][3:0] lane_bank;
  logic [3:0][2:0] lane_byte;
  logic            beat_fire;
  logic [3:0]      beat_keep;
  logic [3:0]      beat_tag_out;

  logic [3:0]   dl_valid;
  logic [31:0]  dl_data;
  logic [3:0]   dl_keep;
  logic [1:0]   dl_path;
  logic [3:0]   dl_credit;

  logic [3:0]   cw_valid;
  logic [3:0]   cw_ready;
  logic [127:0] cw_data;
  logic [7:0]   cw_path;
  logic [15:0]  cw_last;
  logic [31:0]  cw_status;

  // clocks and resets
  clk_rst u_clk_rst (
    .core_clk        (core_clk),
    .dmt_clk         (dmt_clk),
    .ring_clk        (ring_clk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .dmt_rst_n       (dmt_rst_n),
    .ring_rst_n      (ring_rst_n),
    .core_clk_int    (core_clk_int),
    .dmt_clk_int     (dmt_clk_int),
    .ring_clk_int    (ring_clk_int),
    .core_rst_sync_n (core_rst_sync_n),
    .dmt_rst_sync_n  (dmt_rst_sync_n),
    .ring_rst_sync_n (ring_rst_sync_n)
  );

  // top ring node
  ring_node u_ring_node (
    .ring_clk       (ring_clk_int),
    .ring_rst_n     (ring_rst_sync_n),
    .core_clk       (core_clk_int),
    .core_rst_n     (core_rst_sync_n),
    .test_mode      (test_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_node   (ring_in_node),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (hop_valid[0]),
    .ring_out_write (hop_write[0]),
    .ring_out_ack   (hop_ack[0]),
    .ring_out_node  (hop_node[0]),
    .ring_out_addr  (hop_addr[0]),
    .ring_out_data  (hop_data[0]),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  path_table u_path_table (
    .core_clk          (core_clk_int),
    .core_rst_n        (core_rst_sync_n),
    .test_enable       (scan_en),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .cfg_tag           (cfg_tag),
    .cfg_i             (cfg_i),
    .cfg_d             (cfg_d),
    .cfg_dinv          (cfg_dinv),
    .cfg_base          (cfg_base),
    .cfg_e             (cfg_e),
    .cfg_dq            (cfg_dq),
    .cfg_dr            (cfg_dr),
    .cfg_id            (cfg_id),
    .cfg_ddi           (cfg_ddi),
    .path_restart      (path_restart),
    .restart_clear     (restart_clear),
    .restart_clear_tag (restart_clear_tag),
    .path_enable       (path_enable),
    .stat_tag          (stat_tag),
    .stat_block        (stat_block),
    .rcfg_cfg_write    (rcfg_cfg_write),
    .rcfg_arm_write    (rcfg_arm_write),
    .rcfg_cancel       (rcfg_cancel),
    .rcfg_path         (rcfg_path),
    .rcfg_new_d        (new_d),
    .rcfg_new_dinv     (new_dinv),
    .rcfg_cfg_value    (rcfg_cfg_value),
    .rcfg_arm_value    (rcfg_arm_value),
    .rcfg_armed        (rcfg_armed),
    .rcfg_draining     (rcfg_draining),
    .derive_rcfg_done  (derive_rcfg_done),
    .derive_old_i      (derive_old_i),
    .derive_old_d      (derive_old_d),
    .derive_old_dq     (derive_old_dq),
    .derive_old_dr     (derive_old_dr),
    .derive_e          (derive_e),
    .derive_dq         (derive_dq),
    .derive_dr         (derive_dr),
    .derive_id         (derive_id),
    .derive_ddi        (derive_ddi),
    .commit            (commit),
    .commit_d          (new_d),
    .commit_dinv       (new_dinv),
    .commit_e          (new_e),
    .commit_dq         (new_dq),
    .commit_dr         (new_dr),
    .commit_id         (new_id),
    .commit_ddi        (new_ddi)
  );

  reconfig u_reconfig (
    .core_clk            (core_clk_int),
    .core_rst_n          (core_rst_sync_n),
    .test_enable         (scan_en),
    .cfg_write           (rcfg_cfg_write),
    .arm_write           (rcfg_arm_write),
    .wdata               (reg_wdata),
    .derive_done         (derive_rcfg_done),
    .derive_e            (derive_e),
    .derive_dq           (derive_dq),
    .derive_dr           (derive_dr),
    .derive_id           (derive_id),
    .derive_ddi          (derive_ddi),
    .derive_old_i        (derive_old_i),
    .derive_old_d        (derive_old_d),
    .derive_old_dq       (derive_old_dq),
    .derive_old_dr       (derive_old_dr),
    .commit              (commit),
    .drain_set           (drain_set),
    .cancel              (rcfg_cancel),
    .rcfg_path           (rcfg_path),
    .rcfg_armed          (rcfg_armed),
    .rcfg_draining       (rcfg_draining),
    .rcfg_block          (rcfg_block),
    .rcfg_end_block      (rcfg_end_block),
    .rcfg_end_before     (rcfg_end_before),
    .rcfg_end_pos        (rcfg_end_pos),
    .rcfg_end_pos_plus_i (rcfg_end_pos_plus_i),
    .rcfg_cfg_value      (rcfg_cfg_value),
    .rcfg_arm_value      (rcfg_arm_value),
    .new_d               (new_d),
    .new_dinv            (new_dinv),
    .new_e               (new_e),
    .new_dq              (new_dq),
    .new_dr              (new_dr),
    .new_id              (new_id),
    .new_ddi             (new_ddi),
    .new_rb              (new_rb),
    .new_pre             (new_pre),
    .new_fk1             (new_fk1),
    .new_ak1             (new_ak1),
    .new_md1             (new_md1)
  );

  // PATH_CFG or PATH_BASE written, one strobe a path
  assign settings_write = reg_valid & reg_write & ~reg_addr[7] & (reg_addr[2:1] == 2'd0);
  assign path_written   = {15'd0, settings_write} << reg_addr[6:3];

  // deinterleaver datapath
  in_port u_in_port (
    .core_clk          (core_clk_int),
    .core_rst_n        (core_rst_sync_n),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .in_tag            (in_tag),
    .path_enable       (path_enable),
    .path_restart      (path_restart),
    .path_written      (path_written),
    .restart_clear     (restart_clear),
    .restart_clear_tag (restart_clear_tag),
    .beat_valid        (beat_valid),
    .beat_tag          (beat_tag),
    .beat_data         (beat_data),
    .beat_restart      (beat_restart),
    .beat_take         (beat_take)
  );

  addr_gen u_addr_gen (
    .core_clk            (core_clk_int),
    .core_rst_n          (core_rst_sync_n),
    .test_enable         (scan_en),
    .beat_valid          (beat_valid),
    .beat_tag            (beat_tag),
    .beat_data           (beat_data),
    .beat_take           (beat_take),
    .cfg_tag             (cfg_tag),
    .cfg_i               (cfg_i),
    .cfg_d               (cfg_d),
    .cfg_dinv            (cfg_dinv),
    .cfg_base            (cfg_base),
    .cfg_e               (cfg_e),
    .cfg_dq              (cfg_dq),
    .cfg_dr              (cfg_dr),
    .cfg_id              (cfg_id),
    .cfg_ddi             (cfg_ddi),
    .cfg_restart         (beat_restart),
    .rcfg_path           (rcfg_path),
    .rcfg_armed          (rcfg_armed),
    .rcfg_draining       (rcfg_draining),
    .rcfg_block          (rcfg_block),
    .rcfg_end_block      (rcfg_end_block),
    .rcfg_end_before     (rcfg_end_before),
    .rcfg_end_pos        (rcfg_end_pos),
    .rcfg_end_pos_plus_i (rcfg_end_pos_plus_i),
    .new_d               (new_d),
    .new_dinv            (new_dinv),
    .new_e               (new_e),
    .new_dq              (new_dq),
    .new_dr              (new_dr),
    .new_id              (new_id),
    .new_ddi             (new_ddi),
    .new_rb              (new_rb),
    .new_pre             (new_pre),
    .new_fk1             (new_fk1),
    .new_ak1             (new_ak1),
    .new_md1             (new_md1),
    .commit              (commit),
    .drain_set           (drain_set),
    .stat_tag            (stat_tag),
    .stat_block          (stat_block),
    .credit_ok           (credit_ok),
    .credit_take         (credit_take),
    .req_take            (req_take),
    .rq_valid            (rq_valid),
    .rq_tag              (rq_tag),
    .rq_keep             (rq_keep),
    .rq_rd               (rq_rd),
    .rq_byp              (rq_byp),
    .rq_byp_data         (rq_byp_data),
    .rq_bank             (rq_bank),
    .rq_row              (rq_row),
    .rq_lane             (rq_lane),
    .rq_same_bank        (rq_same_bank),
    .rq_same_word        (rq_same_word),
    .rq_wr               (rq_wr),
    .rq_wbank            (rq_wbank),
    .rq_wrow             (rq_wrow),
    .rq_wlane            (rq_wlane),
    .rq_wdata            (rq_wdata),
    .rq_wsame_bank       (rq_wsame_bank)
  );

  bank_sched u_bank_sched (
    .core_clk      (core_clk_int),
    .core_rst_n    (core_rst_sync_n),
    .test_enable   (scan_en),
    .rq_valid      (rq_valid),
    .rq_tag        (rq_tag),
    .rq_keep       (rq_keep),
    .rq_rd         (rq_rd),
    .rq_byp        (rq_byp),
    .rq_byp_data   (rq_byp_data),
    .rq_bank       (rq_bank),
    .rq_row        (rq_row),
    .rq_lane       (rq_lane),
    .rq_same_bank  (rq_same_bank),
    .rq_same_word  (rq_same_word),
    .rq_wr         (rq_wr),
    .rq_wbank      (rq_wbank),
    .rq_wrow       (rq_wrow),
    .rq_wlane      (rq_wlane),
    .rq_wdata      (rq_wdata),
    .rq_wsame_bank (rq_wsame_bank),
    .req_take      (req_take),
    .cmd_read      (cmd_read),
    .cmd_write     (cmd_write),
    .cmd_row       (cmd_row),
    .cmd_lane      (cmd_lane),
    .cmd_data      (cmd_data),
    .lane_load     (lane_load),
    .lane_bypass   (lane_bypass),
    .lane_data     (lane_data),
    .lane_bank     (lane_bank),
    .lane_byte     (lane_byte),
    .beat_fire     (beat_fire),
    .beat_keep     (beat_keep),
    .beat_tag      (beat_tag_out)
  );

  // banks, u_bank<N>/u_sram
  bank_wrap u_bank0 (
    .core_clk   (core_clk_int),
    .core_rst_n (core_rst_sync_n),
    .cmd_read   (cmd_read[0]),
    .cmd_write  (cmd_write[0]),
    .cmd_row    (cmd_row[0]),
    .cmd_lane   (cmd_lane[0]),
    .cmd_data   (cmd_data[0]),
    .rd_data    (bank_data[0])
  );

  bank_wrap u_bank1 (
    .core_clk   (core_clk_int),
    .core_rst_n (core_rst_sync_n),
    .cmd_read   (cmd_read[1]),
    .cmd_write  (cmd_write[1]),
    .cmd_row    (cmd_row[1]),
    .cmd_lane   (cmd_lane[1]),
    .cmd_data   (cmd_data[1]),
    .rd_data    (bank_data[1])
  );

  bank_wrap u_bank2 (
    .core_clk   (core_clk_int),
    .core_rst_n (core_rst_sync_n),
    .cmd_read   (cmd_read[2]),
    .cmd_write  (cmd_write[2]),
    .cmd_row    (cmd_row[2]),
    .cmd_lane   (cmd_lane[2]),
    .cmd_data   (cmd_data[2]),
    .rd_data    (bank_data[2])
  );

  bank_wrap u_bank3 (
    .core_clk   (core_clk_int),
    .core_rst_n (core_rst_sync_n),
    .cmd_read   (cmd_read[3]),
    .cmd_write  (cmd_write[3]),
    .cmd_row    (cmd_row[3]),
    .cmd_lane   (cmd_lane[3]),
    .cmd_data   (cmd_data[3]),
    .rd_data    (bank_data[3])
  );

  bank_wrap u_bank4 (
    .core_clk   (core_clk_int),
    .core_rst_n (core_rst_sync_n),
    .cmd_read   (cmd_read[4]),
    .cmd_write  (cmd_write[4]),
    .cmd_row    (cmd_row[4]),
    .cmd_lane   (cmd_lane[4]),
    .cmd_data   (cmd_data[4]),
    .rd_data    (bank_data[4])
  );

  bank_wrap u_bank5 (
    .core_clk   (core_clk_int),
    .core_rst_n (core_rst_sync_n),
    .cmd_read   (cmd_read[5]),
    .cmd_write  (cmd_write[5]),
    .cmd_row    (cmd_row[5]),
    .cmd_lane   (cmd_lane[5]),
    .cmd_data   (cmd_data[5]),
    .rd_data    (bank_data[5])
  );

  bank_wrap u_bank6 (
    .core_clk   (core_clk_int),
    .core_rst_n (core_rst_sync_n),
    .cmd_read   (cmd_read[6]),
    .cmd_write  (cmd_write[6]),
    .cmd_row    (cmd_row[6]),
    .cmd_lane   (cmd_lane[6]),
    .cmd_data   (cmd_data[6]),
    .rd_data    (bank_data[6])
  );

  bank_wrap u_bank7 (
    .core_clk   (core_clk_int),
    .core_rst_n (core_rst_sync_n),
    .cmd_read   (cmd_read[7]),
    .cmd_write  (cmd_write[7]),
    .cmd_row    (cmd_row[7]),
    .cmd_lane   (cmd_lane[7]),
    .cmd_data   (cmd_data[7]),
    .rd_data    (bank_data[7])
  );

  bank_wrap u_bank8 (
    .core_clk   (core_clk_int),
    .core_rst_n (core_rst_sync_n),
    .cmd_read   (cmd_read[8]),
    .cmd_write  (cmd_write[8]),
    .cmd_row    (cmd_row[8]),
    .cmd_lane   (cmd_lane[8]),
    .cmd_data   (cmd_data[8]),
    .rd_data    (bank_data[8])
  );

  bank_wrap u_bank9 (
    .core_clk   (core_clk_int),
    .core_rst_n (core_rst_sync_n),
    .cmd_read   (cmd_read[9]),
    .cmd_write  (cmd_write[9]),
    .cmd_row    (cmd_row[9]),
    .cmd_lane   (cmd_lane[9]),
    .cmd_data   (cmd_data[9]),
    .rd_data    (bank_data[9])
  );

  bank_wrap u_bank10 (
    .core_clk   (core_clk_int),
    .core_rst_n (core_rst_sync_n),
    .cmd_read   (cmd_read[10]),
    .cmd_write  (cmd_write[10]),
    .cmd_row    (cmd_row[10]),
    .cmd_lane   (cmd_lane[10]),
    .cmd_data   (cmd_data[10]),
    .rd_data    (bank_data[10])
  );

  bank_wrap u_bank11 (
    .core_clk   (core_clk_int),
    .core_rst_n (core_rst_sync_n),
    .cmd_read   (cmd_read[11]),
    .cmd_write  (cmd_write[11]),
    .cmd_row    (cmd_row[11]),
    .cmd_lane   (cmd_lane[11]),
    .cmd_data   (cmd_data[11]),
    .rd_data    (bank_data[11])
  );

  xbar u_xbar (
    .core_clk    (core_clk_int),
    .core_rst_n  (core_rst_sync_n),
    .lane_load   (lane_load),
    .lane_bypass (lane_bypass),
    .lane_data   (lane_data),
    .lane_bank   (lane_bank),
    .lane_byte   (lane_byte),
    .beat_fire   (beat_fire),
    .beat_keep   (beat_keep),
    .beat_tag    (beat_tag_out),
    .bank_data   (bank_data),
    .dl_valid    (dl_valid),
    .dl_data     (dl_data),
    .dl_keep     (dl_keep),
    .dl_path     (dl_path),
    .dl_credit   (dl_credit),
    .credit_ok   (credit_ok),
    .credit_take (credit_take)
  );

  // partitions, west to east
  fec_part u_part0 (
    .core_clk       (core_clk_int),
    .ring_clk       (ring_clk_int),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .dl_valid       (dl_valid[0]),
    .dl_data        (dl_data),
    .dl_keep        (dl_keep),
    .dl_path        (dl_path),
    .dl_credit      (dl_credit[0]),
    .cw_valid       (cw_valid[0]),
    .cw_ready       (cw_ready[0]),
    .cw_data        (cw_data[32*0 +: 32]),
    .cw_path        (cw_path[2*0 +: 2]),
    .cw_last        (cw_last[4*0 +: 4]),
    .cw_status      (cw_status[8*0 +: 8]),
    .ring_in_valid  (hop_valid[0]),
    .ring_in_write  (hop_write[0]),
    .ring_in_ack    (hop_ack[0]),
    .ring_in_node   (hop_node[0]),
    .ring_in_addr   (hop_addr[0]),
    .ring_in_data   (hop_data[0]),
    .ring_out_valid (hop_valid[1]),
    .ring_out_write (hop_write[1]),
    .ring_out_ack   (hop_ack[1]),
    .ring_out_node  (hop_node[1]),
    .ring_out_addr  (hop_addr[1]),
    .ring_out_data  (hop_data[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[4*0 +: 4]),
    .scan_out       (scan_out[4*0 +: 4])
  );

  fec_part u_part1 (
    .core_clk       (core_clk_int),
    .ring_clk       (ring_clk_int),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .dl_valid       (dl_valid[1]),
    .dl_data        (dl_data),
    .dl_keep        (dl_keep),
    .dl_path        (dl_path),
    .dl_credit      (dl_credit[1]),
    .cw_valid       (cw_valid[1]),
    .cw_ready       (cw_ready[1]),
    .cw_data        (cw_data[32*1 +: 32]),
    .cw_path        (cw_path[2*1 +: 2]),
    .cw_last        (cw_last[4*1 +: 4]),
    .cw_status      (cw_status[8*1 +: 8]),
    .ring_in_valid  (hop_valid[1]),
    .ring_in_write  (hop_write[1]),
    .ring_in_ack    (hop_ack[1]),
    .ring_in_node   (hop_node[1]),
    .ring_in_addr   (hop_addr[1]),
    .ring_in_data   (hop_data[1]),
    .ring_out_valid (hop_valid[2]),
    .ring_out_write (hop_write[2]),
    .ring_out_ack   (hop_ack[2]),
    .ring_out_node  (hop_node[2]),
    .ring_out_addr  (hop_addr[2]),
    .ring_out_data  (hop_data[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[4*1 +: 4]),
    .scan_out       (scan_out[4*1 +: 4])
  );

  fec_part u_part2 (
    .core_clk       (core_clk_int),
    .ring_clk       (ring_clk_int),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .dl_valid       (dl_valid[2]),
    .dl_data        (dl_data),
    .dl_keep        (dl_keep),
    .dl_path        (dl_path),
    .dl_credit      (dl_credit[2]),
    .cw_valid       (cw_valid[2]),
    .cw_ready       (cw_ready[2]),
    .cw_data        (cw_data[32*2 +: 32]),
    .cw_path        (cw_path[2*2 +: 2]),
    .cw_last        (cw_last[4*2 +: 4]),
    .cw_status      (cw_status[8*2 +: 8]),
    .ring_in_valid  (hop_valid[2]),
    .ring_in_write  (hop_write[2]),
    .ring_in_ack    (hop_ack[2]),
    .ring_in_node   (hop_node[2]),
    .ring_in_addr   (hop_addr[2]),
    .ring_in_data   (hop_data[2]),
    .ring_out_valid (hop_valid[3]),
    .ring_out_write (hop_write[3]),
    .ring_out_ack   (hop_ack[3]),
    .ring_out_node  (hop_node[3]),
    .ring_out_addr  (hop_addr[3]),
    .ring_out_data  (hop_data[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[4*2 +: 4]),
    .scan_out       (scan_out[4*2 +: 4])
  );

  fec_part u_part3 (
    .core_clk       (core_clk_int),
    .ring_clk       (ring_clk_int),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .dl_valid       (dl_valid[3]),
    .dl_data        (dl_data),
    .dl_keep        (dl_keep),
    .dl_path        (dl_path),
    .dl_credit      (dl_credit[3]),
    .cw_valid       (cw_valid[3]),
    .cw_ready       (cw_ready[3]),
    .cw_data        (cw_data[32*3 +: 32]),
    .cw_path        (cw_path[2*3 +: 2]),
    .cw_last        (cw_last[4*3 +: 4]),
    .cw_status      (cw_status[8*3 +: 8]),
    .ring_in_valid  (hop_valid[3]),
    .ring_in_write  (hop_write[3]),
    .ring_in_ack    (hop_ack[3]),
    .ring_in_node   (hop_node[3]),
    .ring_in_addr   (hop_addr[3]),
    .ring_in_data   (hop_data[3]),
    .ring_out_valid (hop_valid[4]),
    .ring_out_write (hop_write[4]),
    .ring_out_ack   (hop_ack[4]),
    .ring_out_node  (hop_node[4]),
    .ring_out_addr  (hop_addr[4]),
    .ring_out_data  (hop_data[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[4*3 +: 4]),
    .scan_out       (scan_out[4*3 +: 4])
  );

  // ring output register
  always_ff @(posedge ring_clk_int or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_ack   <= 1'b0;
      ring_out_node  <= 3'd0;
      ring_out_addr  <= 8'd0;
      ring_out_data  <= 32'd0;
    end else begin
      ring_out_valid <= hop_valid[4];
      ring_out_write <= hop_write[4];
      ring_out_ack   <= hop_ack[4];
      ring_out_node  <= hop_node[4];
      ring_out_addr  <= hop_addr[4];
      ring_out_data  <= hop_data[4];
    end
  end

  assign scan_out[19:16] = 4'd0;

  out_merge u_out_merge (
    .core_clk   (core_clk_int),
    .core_rst_n (core_rst_sync_n),
    .cw_valid   (cw_valid),
    .cw_ready   (cw_ready),
    .cw_data    (cw_data),
    .cw_path    (cw_path),
    .cw_last    (cw_last),
    .cw_status  (cw_status),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_tag    (out_tag),
    .out_last   (out_last),
    .out_status (out_status)
  );

  tone_pipe u_tone_pipe (
    .dmt_clk   (dmt_clk_int),
    .dmt_rst_n (dmt_rst_sync_n),
    .tone_in   (tone_in),
    .tone_out  (tone_out)
  );

endmodule
