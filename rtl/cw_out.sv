// Output packer: corrected bytes into four-byte beats per path, with last marks and status.
// The codeword marks travel beside rs_corrector in a small queue that is pushed with every step
// and popped with every corrected byte, so the packer does not depend on the corrector's
// latency. A codeword's status is formed from its root count at its last byte and rides on the
// beat that holds that byte.
module cw_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mark_valid,
  input  logic        mark_last,
  input  logic [10:0] mark_summary,

  input  logic        out_valid,
  input  logic [1:0]  out_path,
  input  logic [7:0]  out_byte,
  input  logic        out_root,

  output logic        cw_valid,
  input  logic        cw_ready,
  output logic [31:0] cw_data,
  output logic [1:0]  cw_path,
  output logic [3:0]  cw_last,
  output logic [7:0]  cw_status,
  output logic        beat_pop,

  output logic        stat_valid,
  output logic [1:0]  stat_path,
  output logic [3:0]  stat_errors,
  output logic        stat_fail
);

  // Eight marks cover the corrector's five cycles plus the step register. The beat queue needs
  // no full check because readout reserves a slot before it steps a beat's last byte.
  localparam int MARK_DEPTH = 8;
  localparam int BEAT_DEPTH = 4;

  // marks beside the corrector
  logic [11:0] mark_q [MARK_DEPTH];
  logic [2:0]  mark_write_q;
  logic [2:0]  mark_read_q;
  logic [11:0] mark_head;

  logic        is_last;
  logic        zero;
  logic        fail_deg;
  logic [3:0]  length;
  logic [4:0]  check_roots;

  // partial beats per path
  logic [23:0] lanes_q      [4];
  logic [1:0]  lane_count_q [4];
  logic [2:0]  last_mask_q  [4];
  logic [7:0]  held_status_q[4];
  logic [3:0]  roots_q      [4];

  logic [4:0]  roots_total;
  logic [7:0]  status;
  logic [1:0]  lane;
  logic        beat_push;
  logic [45:0] beat_in;

  // beat queue
  logic [45:0] beat_q [BEAT_DEPTH];
  logic [1:0]  beat_write_q;
  logic [1:0]  beat_read_q;
  logic [2:0]  beat_count_q;
  logic [45:0] beat_head;

  // Mark queue
  always_ff @(posedge clk) begin
    if (mark_valid) begin
      mark_q[mark_write_q] <= {mark_last, mark_summary};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_write_q <= '0;
      mark_read_q  <= '0;
    end else begin
      if (mark_valid) begin
        mark_write_q <= mark_write_q + 3'd1;
      end
      if (out_valid) begin
        mark_read_q <= mark_read_q + 3'd1;
      end
    end
  end

  assign mark_head   = mark_q[mark_read_q];
  assign is_last     = mark_head[11];
  assign zero        = mark_head[10];
  assign fail_deg    = mark_head[9];
  assign length      = mark_head[8:5];
  assign check_roots = mark_head[4:0];

  // Codeword status
  assign roots_total = {1'b0, roots_q[out_path]} + {4'd0, out_root} + check_roots;

  always_comb begin
    if (zero) begin
      status = 8'h00;
    end else if (fail_deg) begin
      status = 8'h80;
    end else begin
      status = {roots_total != {1'b0, length}, 3'b000, roots_total[3:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_valid <= 1'b0;
    end else begin
      stat_valid <= out_valid && is_last;
    end
  end

  always_ff @(posedge clk) begin
    stat_path   <= out_path;
    stat_errors <= status[3:0];
    stat_fail   <= status[7];
  end

  // Lane packing
  assign lane      = lane_count_q[out_path];
  assign beat_push = out_valid && lane == 2'd3;
  assign beat_in   = {out_path,
                      is_last, last_mask_q[out_path],
                      is_last ? status : held_status_q[out_path],
                      out_byte, lanes_q[out_path]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        lane_count_q[p]  <= '0;
        last_mask_q[p]   <= '0;
        held_status_q[p] <= '0;
        roots_q[p]       <= '0;
      end
    end else if (out_valid) begin
      lane_count_q[out_path] <= lane + 2'd1;
      roots_q[out_path]      <= is_last ? 4'd0 : roots_q[out_path] + {3'd0, out_root};
      if (beat_push) begin
        last_mask_q[out_path]   <= '0;
        held_status_q[out_path] <= '0;
      end else begin
        for (int b = 0; b < 3; b++) begin
          if (lane == 2'(b)) begin
            last_mask_q[out_path][b] <= is_last;
          end
        end
        if (is_last) begin
          held_status_q[out_path] <= status;
        end
      end
    end
  end

  // Lanes are selected by constant indices. Yosys turns a variable part-select on the left into
  // a shift with a negative base, and Verilator reads that shift as zero in the mutant netlist.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 3; b++) begin
        if (out_valid && !beat_push && out_path == 2'(p) && lane == 2'(b)) begin
          lanes_q[p][8*b +: 8] <= out_byte;
        end
      end
    end
  end

  // Beat queue
  always_ff @(posedge clk) begin
    if (beat_push) begin
      beat_q[beat_write_q] <= beat_in;
    end
  end

  assign beat_pop = cw_valid && cw_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_write_q <= '0;
      beat_read_q  <= '0;
      beat_count_q <= '0;
    end else begin
      if (beat_push) begin
        beat_write_q <= beat_write_q + 2'd1;
      end
      if (beat_pop) begin
        beat_read_q <= beat_read_q + 2'd1;
      end
      beat_count_q <= beat_count_q + {2'd0, beat_push} - {2'd0, beat_pop};
    end
  end

  assign beat_head = beat_q[beat_read_q];
  assign cw_valid  = beat_count_q != 3'd0;
  assign cw_path   = beat_head[45:44];
  // The beat queue has no reset, so the marker is masked while no beat is offered.
  assign cw_last   = cw_valid ? beat_head[43:40] : 4'b0000;
  assign cw_status = beat_head[39:32];
  assign cw_data   = beat_head[31:0];

endmodule
