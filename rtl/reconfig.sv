// Depth change of one path: holds the new depth, the arming block and the drain end.
// The last old byte leaves at q = K*I + (D-1)*I - D, kept here as block and offset.
// The path's current settings are captured when the new depth's constants are derived.
module reconfig (
  input  logic        core_clk,
  input  logic        core_rst_n,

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

  logic [7:0]  path_i;
  logic [8:0]  path_d;
  logic [8:0]  path_dq;
  logic [7:0]  path_dr;
  logic [8:0]  d_div;
  logic [7:0]  d_mod;
  logic [8:0]  d_ceil;
  logic [15:0] end_block;
  logic [7:0]  end_pos;

  // D div I and D mod I from D+1 = dq*I + dr
  always_comb begin
    if (path_dr != 8'd0) begin
      d_div = path_dq;
      d_mod = path_dr - 8'd1;
    end else begin
      d_div = path_dq - 9'd1;
      d_mod = path_i - 8'd1;
    end
    d_ceil = d_div + {8'd0, d_mod != 8'd0};
    if (path_i == 8'd1) begin
      end_block = wdata[15:0] - 16'd1;
      end_pos   = 8'd0;
    end else begin
      end_block = wdata[15:0] + {7'd0, path_d} - 16'd1 - {7'd0, d_ceil};
      end_pos   = (d_mod == 8'd0) ? 8'd0 : path_i - d_mod;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rcfg_path           <= 4'd0;
      rcfg_armed          <= 1'b0;
      rcfg_draining       <= 1'b0;
      rcfg_block          <= 16'd0;
      rcfg_end_block      <= 16'd0;
      rcfg_end_before     <= '0;
      rcfg_end_pos        <= 8'd0;
      rcfg_end_pos_plus_i <= 9'd0;
      new_d               <= 9'd1;
      new_dinv            <= 8'd0;
      new_e               <= 9'd0;
      new_dq              <= 9'd0;
      new_dr              <= 8'd0;
      new_id              <= 17'd0;
      new_ddi             <= 16'd0;
      new_fk1             <= 12'd0;
      new_ak1             <= 16'd0;
      new_md1             <= 16'd0;
      path_i              <= 8'd1;
      path_d              <= 9'd1;
      path_dq             <= 9'd2;
      path_dr             <= 8'd0;
    end else begin
      if (cfg_write) begin
        rcfg_path <= wdata[3:0];
        new_d     <= wdata[16:8];
        new_dinv  <= wdata[31:24];
      end
      if (derive_done) begin
        new_e   <= derive_e;
        new_dq  <= derive_dq;
        new_dr  <= derive_dr;
        new_id  <= derive_id;
        new_ddi <= derive_ddi;
        new_fk1 <= {3'd0, derive_e} - {3'd0, new_d};
        new_ak1 <= derive_ddi - derive_id[15:0];
        new_md1 <= {7'd0, new_d} - derive_id[15:0];
        path_i  <= derive_old_i;
        path_d  <= derive_old_d;
        path_dq <= derive_old_dq;
        path_dr <= derive_old_dr;
      end
      if (arm_write) begin
        rcfg_block          <= wdata[15:0];
        rcfg_end_block      <= end_block;
        for (int k = 1; k <= 4; k++) begin
          rcfg_end_before[k] <= end_block - 16'(k);
        end
        rcfg_end_pos        <= end_pos;
        rcfg_end_pos_plus_i <= {1'b0, end_pos} + {1'b0, path_i};
      end
      if (commit) begin
        rcfg_armed    <= 1'b0;
        rcfg_draining <= 1'b0;
      end else begin
        if (arm_write) begin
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
