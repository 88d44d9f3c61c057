// Byte serializer between dl_fifo and the decoder.
// We take one byte a cycle from the current beat, mark it against its path's codeword counter
// (first, last, data or check) and hand it to rs_engine, while data bytes are packed per path
// into words for cw_buf. A byte that completes the first word of a block waits until one of the
// 68 shared blocks is free, and a last byte also waits for one of the eight result slots that
// the paths share. Clearing EN in mid-codeword ends that codeword with one extra byte.
module byte_feed (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic [3:0]  beat_keep,
  input  logic [1:0]  beat_path,
  output logic        beat_pop,

  input  logic [3:0]  cfg_en,
  input  logic [19:0] cfg_r,
  input  logic [31:0] cfg_last_pos,
  input  logic [31:0] cfg_last_data,

  output logic        in_valid,
  output logic [1:0]  in_path,
  output logic [7:0]  in_byte,
  output logic        in_first,
  output logic        in_last,
  output logic [4:0]  in_r,
  input  logic        in_ready,

  output logic        word_valid,
  output logic [1:0]  word_path,
  output logic [31:0] word_data,
  output logic        word_block,

  output logic        end_valid,
  output logic [7:0]  end_n,
  output logic [7:0]  end_ndata,

  input  logic        free_valid,
  input  logic        load_done
);

  // 64 SRAM blocks and 4 flop blocks of cw_buf
  localparam logic [6:0] BLOCK_LIMIT = 7'd68;
  localparam logic [3:0] OPEN_LIMIT = 4'd8;

  // per-path state
  logic [7:0]  position_q  [4];
  logic [7:0]  data_count_q[4];
  logic [1:0]  pack_count_q[4];
  logic [23:0] pack_q      [4];
  logic [6:0]  blocks_q;
  logic [3:0]  open_q;

  logic [1:0]  lane_q;

  // beat being split
  logic        cur_valid_q;
  logic [31:0] cur_data_q;
  logic [3:0]  cur_keep_q;
  logic [1:0]  cur_path_q;
  logic        cur_done;
  logic        cur_load;

  // byte stage
  logic        s1_valid_q;
  logic [1:0]  s1_path_q;
  logic [7:0]  s1_byte_q;
  logic        s1_first_q;
  logic        s1_last_q;
  logic [4:0]  s1_r_q;
  logic        s1_word_q;
  logic        s1_block_q;
  logic [31:0] s1_word_data_q;
  logic [7:0]  s1_n_q;
  logic [7:0]  s1_ndata_q;

  logic        s1_stall;
  logic        s1_fire;

  logic [3:0]  close_request;
  logic [3:0]  close_pending_q;
  logic        close_any;
  logic [1:0]  close_path;

  logic [1:0]  top_lane;
  logic        candidate;
  logic        is_close;
  logic [1:0]  path;
  logic [7:0]  byte_value;
  logic        enabled;
  logic [7:0]  position;
  logic [7:0]  last_pos;
  logic [7:0]  last_data;
  logic [1:0]  pack_count;
  logic        is_first;
  logic        is_last;
  logic        is_data;
  logic        word_end;
  logic        block_start;
  logic        room_ok;
  logic        send;
  logic        take_byte;
  logic [31:0] merged_word;

  // Handshake with rs_engine
  assign s1_stall = s1_valid_q && !in_ready;
  assign s1_fire  = s1_valid_q && in_ready;

  // Close requests
  // A request is held from the first cycle in which EN reads 0 inside a codeword until its close
  // byte is sent, because EN can rise again while the close byte waits for a slot or a block.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      close_request[p] = close_pending_q[p] || (!cfg_en[p] && position_q[p] != 8'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_pending_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (send && is_close && close_path == 2'(p)) begin
          close_pending_q[p] <= 1'b0;
        end else if (close_request[p]) begin
          close_pending_q[p] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    close_any  = 1'b0;
    close_path = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (close_request[p]) begin
        close_any  = 1'b1;
        close_path = 2'(p);
      end
    end
  end

  // Candidate byte
  always_comb begin
    if (cur_keep_q[3]) begin
      top_lane = 2'd3;
    end else if (cur_keep_q[2]) begin
      top_lane = 2'd2;
    end else if (cur_keep_q[1]) begin
      top_lane = 2'd1;
    end else begin
      top_lane = 2'd0;
    end
  end

  assign candidate  = close_any || cur_valid_q;
  assign is_close   = close_any;
  assign path       = close_any ? close_path : cur_path_q;
  assign byte_value = close_any ? 8'd0 : cur_data_q[8*lane_q +: 8];
  assign enabled    = close_any || cfg_en[path];

  assign position   = position_q[path];
  assign last_pos   = cfg_last_pos[8*path +: 8];
  assign last_data  = cfg_last_data[8*path +: 8];
  assign pack_count = pack_count_q[path];

  // Codeword marks
  // Position 254 ends a codeword whatever the setting, so a bad N cannot run the counter round.
  assign is_first = position == 8'd0;
  assign is_last  = is_close || position == last_pos || position == 8'd254;
  assign is_data  = !is_close && (is_first || position <= last_data);
  assign word_end = is_data ? (pack_count == 2'd3 || position == last_data || is_last)
                            : (is_close && pack_count != 2'd0);

  // Words 0, 4, 8 and so on start a block, so a block never holds two codewords.
  assign block_start = word_end && data_count_q[path][3:2] == 2'd0;

  assign room_ok = !s1_stall
                && (!block_start || blocks_q != BLOCK_LIMIT)
                && (!is_last || open_q != OPEN_LIMIT);

  assign send     = candidate && enabled && room_ok;
  assign take_byte = !is_close && cur_valid_q && (send || !enabled);
  assign cur_done  = take_byte && lane_q == top_lane;

  // Constant lane indices, as in cw_out, so that the mutant netlist simulates as the RTL does
  always_comb begin
    merged_word = {8'd0, pack_q[path]};
    for (int b = 0; b < 4; b++) begin
      if (is_data && pack_count == 2'(b)) begin
        merged_word[8*b +: 8] = byte_value;
      end
    end
  end

  // Beat register
  // The beat leaves dl_fifo when it is loaded here, so the split logic starts from flops rather
  // than from the FIFO read mux.
  assign cur_load = beat_valid && (!cur_valid_q || cur_done);
  assign beat_pop = cur_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid_q <= 1'b0;
      lane_q      <= 2'd0;
    end else begin
      if (cur_load) begin
        cur_valid_q <= 1'b1;
      end else if (cur_done) begin
        cur_valid_q <= 1'b0;
      end
      if (take_byte) begin
        lane_q <= cur_done ? 2'd0 : lane_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cur_load) begin
      cur_data_q <= beat_data;
      cur_keep_q <= beat_keep;
      cur_path_q <= beat_path;
    end
  end

  // Path counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        position_q[p]   <= '0;
        data_count_q[p] <= '0;
        pack_count_q[p] <= '0;
      end
    end else if (send) begin
      position_q[path]   <= is_last ? 8'd0 : position + 8'd1;
      data_count_q[path] <= is_last ? 8'd0 : data_count_q[path] + {7'd0, is_data};
      pack_count_q[path] <= word_end ? 2'd0 : pack_count + {1'b0, is_data};
    end
  end

  always_ff @(posedge clk) begin
    if (send && is_data) begin
      pack_q[path] <= merged_word[23:0];
    end
  end

  // Block and result slot credits
  // A block is counted from the cycle its first word is sent, so that one still in the byte
  // stage holds its place.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q   <= '0;
      blocks_q <= '0;
    end else begin
      open_q   <= open_q + {3'd0, send && is_last} - {3'd0, load_done};
      blocks_q <= blocks_q + {6'd0, send && block_start} - {6'd0, free_valid};
    end
  end

  // Byte stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else if (!s1_stall) begin
      s1_valid_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (!s1_stall && send) begin
      s1_path_q      <= path;
      s1_byte_q      <= byte_value;
      s1_first_q     <= is_first;
      s1_last_q      <= is_last;
      s1_r_q         <= cfg_r[5*path +: 5];
      s1_word_q      <= word_end;
      s1_block_q     <= block_start;
      s1_word_data_q <= merged_word;
      s1_n_q         <= position + 8'd1;
      s1_ndata_q     <= data_count_q[path] + {7'd0, is_data};
    end
  end

  // Outputs
  assign in_valid  = s1_fire;
  assign in_path   = s1_path_q;
  assign in_byte   = s1_byte_q;
  assign in_first  = s1_first_q;
  assign in_last   = s1_last_q;
  assign in_r      = s1_r_q;

  assign word_valid = s1_fire && s1_word_q;
  assign word_path  = s1_path_q;
  assign word_data  = s1_word_data_q;
  assign word_block = s1_block_q;

  assign end_valid = s1_fire && s1_last_q;
  assign end_n     = s1_n_q;
  assign end_ndata = s1_ndata_q;

endmodule
