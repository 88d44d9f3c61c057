// Depth change of one path: holds the new depth, the arming block and the drain end.
// The last old byte leaves at q = K*I + (D-1)*I - D, kept here as block and offset. The
// offset part depends only on the path's I and D, so it is formed whenever the new depth's
// constants are derived and at a commit, and the block part when the change is armed.
// A fall of the path's EN cancels the change.
module reconfig (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_enable,

  input  logic        cfg_write,
  input  logic        arm_write,
  input  logic [31:0] wdata,

  input  logic        derive_done,
  input  logic [8:0]  derive_e,
  input  logic [8:0]  derive_dq,
  input  logic [7:0]  derive_dr,
  input  logic [16:0] derive_id,
  input  logic [15:0] derive_ddi,

  input  logic [7:0]  derive_old_i,
  input  logic [8:0]  derive_old_d,
  input  logic [8:0]  derive_old_dq,
  input  logic [7:0]  derive_old_dr,

  input  logic        commit,
  input  logic        drain_set,
  input  logic        cancel,

  output logic [3:0]  rcfg_path,
  output logic        rcfg_armed,
  output logic        rcfg_draining,
  output logic [15:0] rcfg_block,
  output logic [15:0] rcfg_end_block,
  output logic [4:1][15:0] rcfg_end_before,
  output logic [7:0]  rcfg_end_pos,
  output logic [8:0]  rcfg_end_pos_plus_i,
  output logic [31:0] rcfg_cfg_value,
  output logic [31:0] rcfg_arm_value,

  output logic [8:0]  new_d,
  output logic [7:0]  new_dinv,
  output logic [8:0]  new_e,
  output logic [8:0]  new_dq,
  output logic [7:0]  new_dr,
  output logic [16:0] new_id,
  output logic [15:0] new_ddi,
  output logic [15:0] new_rb,
  output logic [16:0] new_pre,
  output logic [11:0] new_fk1,
  output logic [15:0] new_ak1,
  output logic [15:0] new_md1
);

  logic        cfg_seen;
  logic        arm_take;
  logic [7:0]  path_i;
  logic [9:0]  end_offset;
  logic [7:0]  old_i;
  logic [8:0]  old_d;
  logic [8:0]  old_dq;
  logic [7:0]  old_dr;
  logic [8:0]  d_div;
  logic [7:0]  d_mod;
  logic [8:0]  d_ceil;
  logic [9:0]  offset;
  logic [7:0]  end_pos;
  logic [15:0] arm_block;
  logic [15:0] end_block;
  logic        committed;
  logic        end_refresh;

  // An arm is taken only after a RCFG_CFG write since core reset, and never while a
  // change is armed. Without the first rule an arm written just before a core reset could
  // land after it on the cleared settings.
  assign arm_take = arm_write & cfg_seen & ~rcfg_armed;

  // A commit makes the new depth the path's depth, and a later arm of the same RCFG_CFG
  // drains from it. Its constants are taken from here rather than from a derive, so that a
  // derive for a PATH_CFG write never waits behind one that traffic started. This happens in
  // the cycle after the commit, because commit comes late in the cycle.
  always_comb begin
    if (committed) begin
      old_i  = path_i;
      old_d  = new_d;
      old_dq = new_dq;
      old_dr = new_dr;
    end else begin
      old_i  = derive_old_i;
      old_d  = derive_old_d;
      old_dq = derive_old_dq;
      old_dr = derive_old_dr;
    end
  end

  // D div I and D mod I of the old depth, from D+1 = dq*I + dr
  always_comb begin
    if (old_dr != 8'd0) begin
      d_div = old_dq;
      d_mod = old_dr - 8'd1;
    end else begin
      d_div = old_dq - 9'd1;
      d_mod = old_i - 8'd1;
    end
    d_ceil = d_div + {8'd0, d_mod != 8'd0};

    // I = 1 is kept apart because (D+1) div I does not fit nine bits at D = 511
    if (old_i == 8'd1) begin
      offset  = 10'h3FF;
      end_pos = 8'd0;
    end else begin
      offset  = {1'b0, old_d} - 10'd1 - {1'b0, d_ceil};
      end_pos = (d_mod == 8'd0) ? 8'd0 : old_i - d_mod;
    end
  end

  // A derive can finish after the arm (a PATH_CFG write of the path shortly before it), so
  // the drain end is formed again from the armed block in the cycle after every new offset.
  assign arm_block = arm_take ? wdata[15:0] : rcfg_block;
  assign end_block = arm_block + {{6{end_offset[9]}}, end_offset};

  // field groups behind their own clock gates
  // The gated clocks also run while core reset is asserted, so the flops behind them take
  // their reset at a clock edge even when the reset is already low at power-up.
  logic resetting;

  assign resetting = ~core_rst_n;

  logic cfg_clk;
  logic derive_clk;
  logic end_clk;
  logic arm_clk;

  clk_gate u_cfg_gate (
    .clk         (core_clk),
    .enable      (cfg_write | resetting),
    .test_enable (test_enable),
    .gclk        (cfg_clk)
  );

  clk_gate u_derive_gate (
    .clk         (core_clk),
    .enable      (derive_done | resetting),
    .test_enable (test_enable),
    .gclk        (derive_clk)
  );

  clk_gate u_end_gate (
    .clk         (core_clk),
    .enable      (derive_done | committed | resetting),
    .test_enable (test_enable),
    .gclk        (end_clk)
  );

  clk_gate u_arm_gate (
    .clk         (core_clk),
    .enable      (arm_take | end_refresh | resetting),
    .test_enable (test_enable),
    .gclk        (arm_clk)
  );

  always_ff @(posedge cfg_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rcfg_path <= 4'd0;
      new_d     <= 9'd1;
      new_dinv  <= 8'd0;
    end else begin
      rcfg_path <= wdata[3:0];
      new_d     <= wdata[16:8];
      new_dinv  <= wdata[31:24];
    end
  end

  always_ff @(posedge derive_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      new_e               <= 9'd0;
      new_dq              <= 9'd0;
      new_dr              <= 8'd0;
      new_id              <= 17'd0;
      new_ddi             <= 16'd0;
      new_fk1             <= 12'd0;
      new_ak1             <= 16'd0;
      new_md1             <= 16'd0;
    end else begin
      new_e               <= derive_e;
      new_dq              <= derive_dq;
      new_dr              <= derive_dr;
      new_id              <= derive_id;
      new_ddi             <= derive_ddi;
      new_fk1             <= {3'd0, derive_e} - {3'd0, new_d};
      new_ak1             <= derive_ddi - derive_id[15:0];
      new_md1             <= {7'd0, new_d} - derive_id[15:0];
    end
  end

  always_ff @(posedge end_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      path_i              <= 8'd1;
      end_offset          <= 10'h3FF;
      rcfg_end_pos        <= 8'd0;
      rcfg_end_pos_plus_i <= 9'd0;
    end else begin
      path_i              <= old_i;
      end_offset          <= offset;
      rcfg_end_pos        <= end_pos;
      rcfg_end_pos_plus_i <= {1'b0, end_pos} + {1'b0, old_i};
    end
  end

  always_ff @(posedge arm_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rcfg_block      <= 16'd0;
      rcfg_end_block  <= 16'd0;
      rcfg_end_before <= '0;
    end else begin
      rcfg_block     <= arm_block;
      rcfg_end_block <= end_block;
      for (int k = 1; k <= 4; k++) begin
        rcfg_end_before[k] <= end_block - 16'(k);
      end
    end
  end

  // change state
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_seen      <= 1'b0;
      rcfg_armed    <= 1'b0;
      rcfg_draining <= 1'b0;
      committed     <= 1'b0;
      end_refresh   <= 1'b0;
    end else begin
      committed   <= commit;
      end_refresh <= derive_done | committed;
      if (cfg_write) begin
        cfg_seen <= 1'b1;
      end
      if (commit | cancel) begin
        rcfg_armed    <= 1'b0;
        rcfg_draining <= 1'b0;
      end else begin
        if (arm_take) begin
          rcfg_armed <= 1'b1;
        end
        if (drain_set) begin
          rcfg_draining <= 1'b1;
        end
      end
    end
  end

  // fresh-start values of the new depth
  assign new_rb  = 16'(new_id) - {6'd0, new_d, 1'b0};
  assign new_pre = new_id - {8'd0, new_d} - {9'd0, path_i} + 17'd1;

  assign rcfg_cfg_value = {new_dinv, 7'd0, new_d, 4'd0, rcfg_path};
  assign rcfg_arm_value = {15'd0, rcfg_armed, rcfg_block};

endmodule
