// Merge of the four partition streams onto the output port.
// Each partition stream enters a two-entry buffer whose ready is a register output, so no
// combinational path runs from out_ready or from one partition to another. A round-robin
// arbiter that starts after the last winner moves one buffered beat a cycle into a two-entry
// output stage that drives the out_ port from registers.
module out_merge (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [3:0]   cw_valid,
  output logic [3:0]   cw_ready,
  input  logic [127:0] cw_data,
  input  logic [7:0]   cw_path,
  input  logic [15:0]  cw_last,
  input  logic [31:0]  cw_status,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [31:0]  out_data,
  output logic [3:0]   out_tag,
  output logic [3:0]   out_last,
  output logic [7:0]   out_status
);

  localparam int BEAT_WIDTH = 46;
  localparam int OUT_WIDTH  = 48;

  logic [BEAT_WIDTH-1:0] source_beat [4];
  logic [BEAT_WIDTH-1:0] head_q      [4];
  logic [BEAT_WIDTH-1:0] spare_q     [4];
  logic [3:0]            head_valid_q;
  logic [3:0]            spare_valid_q;
  logic [3:0]            push;
  logic [3:0]            grant;

  logic [1:0]            last_q;
  logic [1:0]            candidate;
  logic                  merge_ready;
  logic                  merge_valid;
  logic [OUT_WIDTH-1:0]  merge_beat;

  logic [OUT_WIDTH-1:0]  out_head_q;
  logic [OUT_WIDTH-1:0]  out_spare_q;
  logic                  out_head_valid_q;
  logic                  out_spare_valid_q;
  logic                  out_pop;

  // source buffers
  for (genvar p = 0; p < 4; p++) begin : g_source
    assign source_beat[p] = {cw_path[2*p +: 2], cw_last[4*p +: 4], cw_status[8*p +: 8], cw_data[32*p +: 32]};
    assign cw_ready[p]    = ~spare_valid_q[p];
    assign push[p]        = cw_valid[p] & ~spare_valid_q[p];

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        head_valid_q[p]  <= 1'b0;
        spare_valid_q[p] <= 1'b0;
      end else if (grant[p] | ~head_valid_q[p]) begin
        head_valid_q[p]  <= spare_valid_q[p] | push[p];
        spare_valid_q[p] <= 1'b0;
      end else if (push[p]) begin
        spare_valid_q[p] <= 1'b1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (grant[p] | ~head_valid_q[p]) begin
        if (spare_valid_q[p]) begin
          head_q[p] <= spare_q[p];
        end else begin
          head_q[p] <= source_beat[p];
        end
      end

      if (push[p]) begin
        spare_q[p] <= source_beat[p];
      end
    end
  end

  // round-robin grant
  always_comb begin
    grant = 4'b0000;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_q + 2'(step);
      if (merge_ready && head_valid_q[candidate] && grant == 4'b0000) begin
        grant[candidate] = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last_q <= 2'd3;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (grant[p]) begin
          last_q <= 2'(p);
        end
      end
    end
  end

  // selected beat
  always_comb begin
    merge_beat = '0;
    for (int p = 0; p < 4; p++) begin
      if (grant[p]) begin
        merge_beat = merge_beat | {2'(p), head_q[p]};
      end
    end
  end

  assign merge_valid = |grant;
  assign merge_ready = ~out_spare_valid_q;

  // output stage
  assign out_pop = out_head_valid_q & out_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_head_valid_q  <= 1'b0;
      out_spare_valid_q <= 1'b0;
    end else if (out_pop | ~out_head_valid_q) begin
      out_head_valid_q  <= out_spare_valid_q | merge_valid;
      out_spare_valid_q <= 1'b0;
    end else if (merge_valid) begin
      out_spare_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_head_q <= '0;
    end else if (out_pop | ~out_head_valid_q) begin
      if (out_spare_valid_q) begin
        out_head_q <= out_spare_q;
      end else if (merge_valid) begin
        out_head_q <= merge_beat;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (merge_valid) begin
      out_spare_q <= merge_beat;
    end
  end

  assign out_valid  = out_head_valid_q;
  assign out_tag    = out_head_q[47:44];
  assign out_last   = out_head_q[43:40];
  assign out_status = out_head_q[39:32];
  assign out_data   = out_head_q[31:0];

endmodule
