// Per-path deinterleaver settings and their derived constants, on the top ring node.
// After each write of PATH_CFG (or RCFG_CFG) a shift-and-add engine derives the constants
// that the address walk steps by: I*D, D*DINV, e = floor(D*DINV/I), (D+1) div I and
// (D+1) mod I. It runs MSB first over ten bits of D and D+1 and takes ten cycles, well under
// the spacing of ring transfers, so the address generator's read port is a plain mux. A
// PATH_CFG write of the path that RCFG_CFG names derives the depth change again as well.
module path_table (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_enable,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // read port for the address generator
  input  logic [3:0]  cfg_tag,
  output logic [7:0]  cfg_i,
  output logic [8:0]  cfg_d,
  output logic [7:0]  cfg_dinv,
  output logic [15:0] cfg_base,
  output logic [8:0]  cfg_e,
  output logic [8:0]  cfg_dq,
  output logic [7:0]  cfg_dr,
  output logic [16:0] cfg_id,
  output logic [15:0] cfg_ddi,
  output logic [15:0] path_restart,
  input  logic        restart_clear,
  input  logic [3:0]  restart_clear_tag,
  output logic [15:0] path_enable,

  output logic [3:0]  stat_tag,
  input  logic [15:0] stat_block,

  // reconfiguration
  output logic        rcfg_cfg_write,
  output logic        rcfg_arm_write,
  output logic        rcfg_cancel,
  input  logic [3:0]  rcfg_path,
  input  logic [8:0]  rcfg_new_d,
  input  logic [7:0]  rcfg_new_dinv,
  input  logic [31:0] rcfg_cfg_value,
  input  logic [31:0] rcfg_arm_value,
  input  logic        rcfg_armed,
  input  logic        rcfg_draining,
  output logic        derive_rcfg_done,
  output logic [7:0]  derive_old_i,
  output logic [8:0]  derive_old_d,
  output logic [8:0]  derive_old_dq,
  output logic [7:0]  derive_old_dr,
  output logic [8:0]  derive_e,
  output logic [8:0]  derive_dq,
  output logic [7:0]  derive_dr,
  output logic [16:0] derive_id,
  output logic [15:0] derive_ddi,
  input  logic        commit,
  input  logic [8:0]  commit_d,
  input  logic [7:0]  commit_dinv,
  input  logic [8:0]  commit_e,
  input  logic [8:0]  commit_dq,
  input  logic [7:0]  commit_dr,
  input  logic [16:0] commit_id,
  input  logic [15:0] commit_ddi
);

  logic [7:0]  path_i    [16];
  logic [8:0]  path_d    [16];
  logic [7:0]  path_dinv [16];
  logic [15:0] path_base [16];
  logic [8:0]  path_e    [16];
  logic [8:0]  path_dq   [16];
  logic [7:0]  path_dr   [16];
  logic [16:0] path_id   [16];
  logic [15:0] path_ddi  [16];
  logic [15:0] enable;
  logic [15:0] restart;

  logic [3:0]  reg_path;
  logic [2:0]  reg_field;
  logic        write_cfg;
  logic        write_base;
  logic        write_ctrl;

  // engine state
  logic [16:0] need;
  logic        busy;
  logic        start;
  logic        hold;
  logic [4:0]  target;
  logic [3:0]  count;
  logic [7:0]  eng_i;
  logic [7:0]  eng_dinv;
  logic [9:0]  eng_d;
  logic [9:0]  eng_d1;
  logic [8:0]  e_quot;
  logic [7:0]  e_rem;
  logic [9:0]  q_quot;
  logic [7:0]  q_rem;
  logic [16:0] id_acc;
  logic [16:0] ddi_acc;
  logic [4:0]  pick;
  logic        pick_valid;
  logic        done;
  logic [9:0]  e_sum;
  logic [8:0]  q_sum;
  logic [3:0]  eng_path;
  logic [8:0]  old_d;
  logic [8:0]  old_dq;
  logic [7:0]  old_dr;

  // shared read port of the register interface and the engine
  logic [3:0]  slow_path;
  logic [7:0]  slow_i;
  logic [8:0]  slow_d;
  logic [7:0]  slow_dinv;
  logic [15:0] slow_base;
  logic [8:0]  slow_dq;
  logic [7:0]  slow_dr;

  // derived constants written into the table
  logic [8:0]  load_e;
  logic [8:0]  load_dq;
  logic [7:0]  load_dr;
  logic [16:0] load_id;
  logic [15:0] load_ddi;

  assign reg_path  = reg_addr[6:3];
  assign reg_field = reg_addr[2:0];
  assign write_cfg  = reg_valid & reg_write & ~reg_addr[7] & (reg_field == 3'd0);
  assign write_base = reg_valid & reg_write & ~reg_addr[7] & (reg_field == 3'd1);
  assign write_ctrl = reg_valid & reg_write & ~reg_addr[7] & (reg_field == 3'd2);
  assign rcfg_cfg_write = reg_valid & reg_write & (reg_addr == 8'h80);
  assign rcfg_arm_write = reg_valid & reg_write & (reg_addr == 8'h81);

  // a fall of EN on the changing path
  assign rcfg_cancel = write_ctrl & (reg_path == rcfg_path) & ~reg_wdata[0] & enable[reg_path];

  // The register interface owns the slow port in its strobe cycle, and the engine
  // waits a cycle before it starts.
  assign eng_path  = pick[4] ? rcfg_path : pick[3:0];
  assign slow_path = reg_valid ? reg_path : eng_path;

  assign slow_i    = path_i[slow_path];
  assign slow_d    = path_d[slow_path];
  assign slow_dinv = path_dinv[slow_path];
  assign slow_base = path_base[slow_path];
  assign slow_dq   = path_dq[slow_path];
  assign slow_dr   = path_dr[slow_path];

  // register read
  assign stat_tag = reg_path;

  always_comb begin
    reg_rdata = 32'd0;
    if (!reg_addr[7]) begin
      case (reg_field)
        3'd0: reg_rdata = {slow_dinv, 7'd0, slow_d, slow_i};
        3'd1: reg_rdata = {16'd0, slow_base};
        3'd2: reg_rdata = {31'd0, enable[reg_path]};
        3'd3: reg_rdata = {14'd0,
                           rcfg_draining & (rcfg_path == reg_path),
                           rcfg_armed & ~rcfg_draining & (rcfg_path == reg_path),
                           stat_block};
        default: reg_rdata = 32'd0;
      endcase
    end else if (reg_addr == 8'h80) begin
      reg_rdata = rcfg_cfg_value;
    end else if (reg_addr == 8'h81) begin
      reg_rdata = rcfg_arm_value;
    end
  end

  // address generator port
  assign cfg_i       = path_i[cfg_tag];
  assign cfg_d       = path_d[cfg_tag];
  assign cfg_dinv    = path_dinv[cfg_tag];
  assign cfg_base    = path_base[cfg_tag];
  assign cfg_e       = path_e[cfg_tag];
  assign cfg_dq      = path_dq[cfg_tag];
  assign cfg_dr      = path_dr[cfg_tag];
  assign cfg_id      = path_id[cfg_tag];
  assign cfg_ddi     = path_ddi[cfg_tag];
  assign path_restart = restart;
  assign path_enable = enable;

  // A commit and an engine result share one write bus. The engine result waits while a
  // commit is written, so both land.
  assign load_e   = commit ? commit_e : e_quot;
  assign load_dq  = commit ? commit_dq : q_quot[8:0];
  assign load_dr  = commit ? commit_dr : q_rem;
  assign load_id  = commit ? commit_id : id_acc;
  assign load_ddi = commit ? commit_ddi : ddi_acc[15:0];

  // settings, one clock gate per path and field group
  // The gated clocks also run while core reset is asserted, so the flops behind them take
  // their reset at a clock edge even when the reset is already low at power-up.
  logic resetting;

  assign resetting = ~core_rst_n;

  for (genvar p = 0; p < 16; p++) begin : gen_path
    logic cfg_here;
    logic base_here;
    logic done_here;
    logic commit_here;
    logic cfg_clk;
    logic depth_clk;
    logic base_clk;
    logic derived_clk;

    logic [7:0]  i_q;
    logic [8:0]  d_q;
    logic [7:0]  dinv_q;
    logic [15:0] base_q;
    logic [8:0]  e_q;
    logic [8:0]  dq_q;
    logic [7:0]  dr_q;
    logic [16:0] id_q;
    logic [15:0] ddi_q;

    assign cfg_here    = write_cfg && reg_path == 4'(p);
    assign base_here   = write_base && reg_path == 4'(p);
    assign done_here   = done && target == 5'(p);
    assign commit_here = commit && rcfg_path == 4'(p);

    clk_gate u_cfg_gate (
      .clk         (core_clk),
      .enable      (cfg_here | resetting),
      .test_enable (test_enable),
      .gclk        (cfg_clk)
    );

    clk_gate u_depth_gate (
      .clk         (core_clk),
      .enable      (cfg_here | commit_here | resetting),
      .test_enable (test_enable),
      .gclk        (depth_clk)
    );

    clk_gate u_base_gate (
      .clk         (core_clk),
      .enable      (base_here | resetting),
      .test_enable (test_enable),
      .gclk        (base_clk)
    );

    clk_gate u_derived_gate (
      .clk         (core_clk),
      .enable      (done_here | commit_here | resetting),
      .test_enable (test_enable),
      .gclk        (derived_clk)
    );

    always_ff @(posedge cfg_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        i_q <= 8'd1;
      end else begin
        i_q <= reg_wdata[7:0];
      end
    end

    // a ring write wins over a commit of the same path
    always_ff @(posedge depth_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        d_q    <= 9'd1;
        dinv_q <= 8'd0;
      end else if (cfg_here) begin
        d_q    <= reg_wdata[16:8];
        dinv_q <= reg_wdata[31:24];
      end else begin
        d_q    <= commit_d;
        dinv_q <= commit_dinv;
      end
    end

    always_ff @(posedge base_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        base_q <= 16'd0;
      end else begin
        base_q <= reg_wdata[15:0];
      end
    end

    always_ff @(posedge derived_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        e_q   <= 9'd0;
        dq_q  <= 9'd2;
        dr_q  <= 8'd0;
        id_q  <= 17'd1;
        ddi_q <= 16'd0;
      end else begin
        e_q   <= load_e;
        dq_q  <= load_dq;
        dr_q  <= load_dr;
        id_q  <= load_id;
        ddi_q <= load_ddi;
      end
    end

    assign path_i[p]    = i_q;
    assign path_d[p]    = d_q;
    assign path_dinv[p] = dinv_q;
    assign path_base[p] = base_q;
    assign path_e[p]    = e_q;
    assign path_dq[p]   = dq_q;
    assign path_dr[p]   = dr_q;
    assign path_id[p]   = id_q;
    assign path_ddi[p]  = ddi_q;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable  <= 16'd0;
      restart <= 16'd0;
    end else begin
      for (int p = 0; p < 16; p++) begin
        if (write_ctrl && reg_path == 4'(p)) begin
          enable[p] <= reg_wdata[0];
        end
        if (write_ctrl && reg_path == 4'(p) && reg_wdata[0] && !enable[p]) begin
          restart[p] <= 1'b1;
        end else if (restart_clear && restart_clear_tag == 4'(p)) begin
          restart[p] <= 1'b0;
        end
      end
    end
  end

  // derive engine requests
  always_comb begin
    pick       = 5'd0;
    pick_valid = 1'b0;
    for (int r = 16; r >= 0; r--) begin
      if (need[r]) begin
        pick       = 5'(r);
        pick_valid = 1'b1;
      end
    end
  end

  assign start = ~busy & pick_valid & ~reg_valid;
  assign hold  = busy & (count == 4'd10) & commit;
  assign done  = busy & (count == 4'd10) & ~commit;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      need   <= 17'd0;
      busy   <= 1'b0;
      target <= 5'd0;
      count  <= 4'd0;
    end else begin
      for (int r = 0; r < 17; r++) begin
        if ((r < 16 && write_cfg && reg_path == 4'(r)) ||
            (r == 16 && (rcfg_cfg_write || (write_cfg && reg_path == rcfg_path)))) begin
          need[r] <= 1'b1;
        end else if (start && pick == 5'(r)) begin
          need[r] <= 1'b0;
        end
      end
      if (!busy) begin
        busy   <= start;
        target <= pick;
        count  <= 4'd0;
      end else if (!hold) begin
        busy  <= ~done;
        count <= count + 4'd1;
      end
    end
  end

  // Each step doubles the partial results and adds one bit of D (or D+1).
  // The remainder of D*DINV stays below I, so 2r + DINV is below 3I.
  assign e_sum = {1'b0, e_rem, 1'b0} + (eng_d[9] ? {2'b0, eng_dinv} : 10'd0);
  assign q_sum = {q_rem, eng_d1[9]};

  // engine registers stop while a finished result waits for the write bus
  logic engine_clk;

  clk_gate u_engine_gate (
    .clk         (core_clk),
    .enable      (~hold),
    .test_enable (test_enable),
    .gclk        (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (!busy) begin
      eng_i    <= slow_i;
      eng_dinv <= pick[4] ? rcfg_new_dinv : slow_dinv;
      eng_d    <= {1'b0, pick[4] ? rcfg_new_d : slow_d};
      eng_d1   <= {1'b0, pick[4] ? rcfg_new_d : slow_d} + 10'd1;
      old_d    <= slow_d;
      old_dq   <= slow_dq;
      old_dr   <= slow_dr;
      e_quot   <= 9'd0;
      e_rem    <= 8'd0;
      q_quot   <= 10'd0;
      q_rem    <= 8'd0;
      id_acc   <= 17'd0;
      ddi_acc  <= 17'd0;
    end else begin
      if (e_sum >= {1'b0, eng_i, 1'b0}) begin
        e_rem  <= 8'(e_sum - {1'b0, eng_i, 1'b0});
        e_quot <= {e_quot[7:0], 1'b0} + 9'd2;
      end else if (e_sum >= {2'b0, eng_i}) begin
        e_rem  <= 8'(e_sum - {2'b0, eng_i});
        e_quot <= {e_quot[7:0], 1'b0} + 9'd1;
      end else begin
        e_rem  <= e_sum[7:0];
        e_quot <= {e_quot[7:0], 1'b0};
      end
      if (q_sum >= {1'b0, eng_i}) begin
        q_rem  <= 8'(q_sum - {1'b0, eng_i});
        q_quot <= {q_quot[8:0], 1'b1};
      end else begin
        q_rem  <= q_sum[7:0];
        q_quot <= {q_quot[8:0], 1'b0};
      end
      id_acc  <= {id_acc[15:0], 1'b0} + (eng_d[9] ? {9'd0, eng_i} : 17'd0);
      ddi_acc <= {ddi_acc[15:0], 1'b0} + (eng_d[9] ? {9'd0, eng_dinv} : 17'd0);
      eng_d   <= {eng_d[8:0], 1'b0};
      eng_d1  <= {eng_d1[8:0], 1'b0};
    end
  end

  assign derive_rcfg_done = done & target[4];
  assign derive_e   = e_quot;
  assign derive_dq  = q_quot[8:0];
  assign derive_dr  = q_rem;
  assign derive_id  = id_acc;
  assign derive_ddi = ddi_acc[15:0];
  assign derive_old_i  = eng_i;
  assign derive_old_d  = old_d;
  assign derive_old_dq = old_dq;
  assign derive_old_dr = old_dr;

endmodule
