// Partition register map behind the ring node: CW_CFG per path and the decode counters
module part_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic [3:0]  cfg_en,
  output logic [19:0] cfg_r,
  output logic [31:0] cfg_last_pos,
  output logic [31:0] cfg_last_data,

  input  logic        stat_valid,
  input  logic [1:0]  stat_path,
  input  logic [3:0]  stat_errors,
  input  logic        stat_fail
);

  localparam logic [15:0] COUNT_MAX = 16'hFFFF;

  logic [7:0]  n_q          [4];
  logic [4:0]  r_q          [4];
  logic [3:0]  en_q;
  logic [15:0] cw_count_q   [4];
  logic [15:0] err_count_q  [4];
  logic [15:0] fail_count_q [4];

  logic        in_map;
  logic [1:0]  path;
  logic [2:0]  field;
  logic        cfg_write;
  logic        restart;

  // Address decode
  assign in_map    = reg_addr[7:5] == 3'd0;
  assign path      = reg_addr[4:3];
  assign field     = reg_addr[2:0];
  assign cfg_write = reg_valid && reg_write && in_map && field == 3'd0;
  assign restart   = cfg_write && reg_wdata[16] && !en_q[path];

  // CW_CFG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q <= '0;
      for (int p = 0; p < 4; p++) begin
        n_q[p] <= '0;
        r_q[p] <= '0;
      end
    end else if (cfg_write) begin
      n_q[path]  <= reg_wdata[7:0];
      r_q[path]  <= reg_wdata[12:8];
      en_q[path] <= reg_wdata[16];
    end
  end

  // Codeword limits, registered one cycle after a write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_en        <= '0;
      cfg_r         <= '0;
      cfg_last_pos  <= '0;
      cfg_last_data <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        cfg_en[p]              <= en_q[p];
        cfg_r[5*p +: 5]        <= r_q[p];
        cfg_last_pos[8*p +: 8] <= n_q[p] - 8'd1;
        cfg_last_data[8*p +: 8] <= n_q[p] - {3'd0, r_q[p]} - 8'd1;
      end
    end
  end

  // Decode counters
  for (genvar p = 0; p < 4; p++) begin : g_count
    logic        count_now;
    logic        clear;
    logic [16:0] cw_next;
    logic [16:0] err_next;
    logic [16:0] fail_next;

    assign count_now = stat_valid && stat_path == 2'(p);
    assign clear     = restart && path == 2'(p);
    assign cw_next   = {1'b0, cw_count_q[p]} + 17'd1;
    assign err_next  = {1'b0, err_count_q[p]} + {13'd0, stat_errors};
    assign fail_next = {1'b0, fail_count_q[p]} + 17'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cw_count_q[p]   <= '0;
        err_count_q[p]  <= '0;
        fail_count_q[p] <= '0;
      end else if (clear) begin
        cw_count_q[p]   <= '0;
        err_count_q[p]  <= '0;
        fail_count_q[p] <= '0;
      end else if (count_now) begin
        cw_count_q[p]  <= cw_next[16] ? COUNT_MAX : cw_next[15:0];
        err_count_q[p] <= err_next[16] ? COUNT_MAX : err_next[15:0];
        if (stat_fail) begin
          fail_count_q[p] <= fail_next[16] ? COUNT_MAX : fail_next[15:0];
        end
      end
    end
  end

  // Read data
  always_comb begin
    reg_rdata = '0;
    if (in_map) begin
      case (field)
        3'd0:    reg_rdata = {15'd0, en_q[path], 3'd0, r_q[path], n_q[path]};
        3'd1:    reg_rdata = {16'd0, cw_count_q[path]};
        3'd2:    reg_rdata = {16'd0, err_count_q[path]};
        3'd3:    reg_rdata = {16'd0, fail_count_q[path]};
        default: reg_rdata = '0;
      endcase
    end
  end

endmodule
