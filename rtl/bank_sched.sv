// Bank scheduler between the request register and the twelve bank command registers.
// Reads go first, and each bank serves one word a cycle, so a beat whose reads fall on
// two words of one bank takes a cycle more for each. Writes wait in four entries per bank
// and drain, oldest first, in cycles without a read on that bank. A read whose byte is
// still queued takes it from the youngest matching entry and frees it, because every
// stored byte is read exactly once.
module bank_sched (
  input  logic             core_clk,
  input  logic             core_rst_n,

  input  logic             rq_valid,
  input  logic [3:0]       rq_tag,
  input  logic [3:0]       rq_keep,
  input  logic [3:0]       rq_rd,
  input  logic [3:0]       rq_byp,
  input  logic [3:0][7:0]  rq_byp_data,
  input  logic [3:0][3:0]  rq_bank,
  input  logic [3:0][8:0]  rq_row,
  input  logic [3:0][2:0]  rq_lane,
  input  logic [3:0][3:0]  rq_same_bank,
  input  logic [3:0][3:0]  rq_same_word,
  input  logic [3:0]       rq_wr,
  input  logic [3:0][3:0]  rq_wbank,
  input  logic [3:0][8:0]  rq_wrow,
  input  logic [3:0][2:0]  rq_wlane,
  input  logic [3:0][7:0]  rq_wdata,
  input  logic [3:0][3:0]  rq_wsame_bank,
  output logic             req_take,

  output logic [11:0]      cmd_read,
  output logic [11:0]      cmd_write,
  output logic [11:0][8:0] cmd_row,
  output logic [11:0][7:0] cmd_lane,
  output logic [11:0][7:0] cmd_data,

  output logic [3:0]       lane_load,
  output logic [3:0]       lane_bypass,
  output logic [3:0][7:0]  lane_data,
  output logic [3:0][3:0]  lane_bank,
  output logic [3:0][2:0]  lane_byte,
  output logic             beat_fire,
  output logic [3:0]       beat_keep,
  output logic [3:0]       beat_tag
);

  logic [11:0][3:0]      entry_valid;
  logic [11:0][3:0][8:0] entry_row;
  logic [11:0][3:0][2:0] entry_lane;
  logic [11:0][3:0][7:0] entry_data;
  logic [11:0][3:0][3:0] entry_older;

  logic        started;
  logic        sent;
  logic [3:0]  pend;
  logic [3:0]  pending;
  logic [3:0]  grant;
  logic        reads_done;
  logic        writes_fit;

  logic [11:0]      read_en;
  logic [11:0][8:0] read_row;
  logic [11:0][3:0] hit;
  logic [11:0][3:0] oldest;
  logic [11:0]      drain;
  logic [11:0][3:0] consume;

  logic [3:0][1:0]  write_rank;
  logic [11:0][2:0] free_count;
  logic [11:0][3:0][1:0] free_rank;
  logic [11:0][3:0][1:0] alloc_write;

  logic [3:0][3:0]  match;
  logic [3:0][3:0]  youngest;
  logic [3:0]       forward;
  logic [3:0][7:0]  forward_data;

  logic [11:0][3:0] alloc;

  // read grants
  assign pending = rq_valid ? (started ? pend : rq_rd) : 4'd0;

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      logic found;
      logic same;
      found = 1'b0;
      same  = 1'b1;
      for (int prev = 0; prev < o; prev++) begin
        if (!found && pending[prev] && rq_same_bank[o][prev]) begin
          found = 1'b1;
          same  = rq_same_word[o][prev];
        end
      end
      grant[o] = pending[o] & same;
    end
  end

  assign reads_done = (pending & ~grant) == 4'd0;

  always_comb begin
    for (int b = 0; b < 12; b++) begin
      read_en[b]  = 1'b0;
      read_row[b] = 9'd0;
      for (int o = 0; o < 4; o++) begin
        if (grant[o] && rq_bank[o] == 4'(b)) begin
          read_en[b]  = 1'b1;
          read_row[b] = read_row[b] | rq_row[o];
        end
      end
    end
  end

  // queue lookup
  always_comb begin
    for (int b = 0; b < 12; b++) begin
      for (int e = 0; e < 4; e++) begin
        hit[b][e] = entry_valid[b][e] & (entry_row[b][e] == read_row[b]);
      end
    end
  end

  // Each read first picks the entries of its own bank, then the entry of its byte lane.
  always_comb begin
    for (int o = 0; o < 4; o++) begin
      logic [3:0]      bank_hit;
      logic [3:0][2:0] bank_lane;
      logic [3:0][3:0] bank_older;
      logic [1:0]      pick;
      bank_hit   = hit[rq_bank[o]];
      bank_lane  = entry_lane[rq_bank[o]];
      bank_older = entry_older[rq_bank[o]];
      pick       = 2'd0;
      for (int e = 0; e < 4; e++) begin
        match[o][e] = grant[o] & bank_hit[e] & (bank_lane[e] == rq_lane[o]);
      end
      for (int e = 0; e < 4; e++) begin
        youngest[o][e] = match[o][e] & ((match[o] & bank_older[e]) == 4'd0);
        if (youngest[o][e]) begin
          pick = 2'(e);
        end
      end
      forward[o]      = match[o] != 4'd0;
      forward_data[o] = entry_data[rq_bank[o]][pick];
    end
  end

  always_comb begin
    for (int b = 0; b < 12; b++) begin
      consume[b] = 4'd0;
      for (int o = 0; o < 4; o++) begin
        if (rq_bank[o] == 4'(b)) begin
          consume[b] = consume[b] | youngest[o];
        end
      end
    end
  end

  // drain, oldest entry first
  always_comb begin
    for (int b = 0; b < 12; b++) begin
      for (int e = 0; e < 4; e++) begin
        logic none_older;
        none_older = 1'b1;
        for (int x = 0; x < 4; x++) begin
          if (x != e && entry_valid[b][x] && entry_older[b][x][e]) begin
            none_older = 1'b0;
          end
        end
        oldest[b][e] = entry_valid[b][e] & none_older;
      end
      drain[b] = ~read_en[b] & (entry_valid[b] != 4'd0);
    end
  end

  always_comb begin
    for (int b = 0; b < 12; b++) begin
      logic [1:0] first;
      first = 2'd0;
      for (int e = 3; e >= 0; e--) begin
        if (oldest[b][e]) begin
          first = 2'(e);
        end
      end
      cmd_read[b]  = read_en[b];
      cmd_write[b] = drain[b];
      cmd_row[b]   = read_en[b] ? read_row[b] : entry_row[b][first];
      cmd_lane[b]  = 8'd1 << entry_lane[b][first];
      cmd_data[b]  = entry_data[b][first];
    end
  end

  // write allocation: the k-th write to a bank takes its k-th free entry
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      write_rank[w] = 2'd0;
      for (int prev = 0; prev < w; prev++) begin
        if (rq_wr[prev] && rq_wsame_bank[w][prev]) begin
          write_rank[w] = write_rank[w] + 2'd1;
        end
      end
    end
    for (int b = 0; b < 12; b++) begin
      free_count[b] = 3'd0;
      for (int e = 0; e < 4; e++) begin
        free_rank[b][e] = free_count[b][1:0];
        free_count[b]   = free_count[b] + {2'd0, ~entry_valid[b][e]};
      end
    end
    writes_fit = 1'b1;
    for (int w = 0; w < 4; w++) begin
      if (rq_wr[w] && {1'b0, write_rank[w]} >= free_count[rq_wbank[w]]) begin
        writes_fit = 1'b0;
      end
    end
    for (int b = 0; b < 12; b++) begin
      for (int e = 0; e < 4; e++) begin
        alloc[b][e]       = 1'b0;
        alloc_write[b][e] = 2'd0;
        for (int w = 0; w < 4; w++) begin
          if (req_take && rq_wr[w] && rq_wbank[w] == 4'(b) && !entry_valid[b][e] &&
              write_rank[w] == free_rank[b][e]) begin
            alloc[b][e]       = 1'b1;
            alloc_write[b][e] = 2'(w);
          end
        end
      end
    end
  end

  assign req_take = rq_valid & reads_done & writes_fit;

  // queue entries
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      entry_valid <= '0;
      entry_older <= '0;
    end else begin
      for (int b = 0; b < 12; b++) begin
        for (int e = 0; e < 4; e++) begin
          if (alloc[b][e]) begin
            entry_valid[b][e] <= 1'b1;
          end else if (consume[b][e] || (drain[b] && oldest[b][e])) begin
            entry_valid[b][e] <= 1'b0;
          end
          for (int x = 0; x < 4; x++) begin
            if (alloc[b][e] && alloc[b][x]) begin
              entry_older[b][x][e] <= 1'(x < e);
            end else if (alloc[b][e]) begin
              entry_older[b][x][e] <= 1'b1;
              entry_older[b][e][x] <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 12; b++) begin
      for (int e = 0; e < 4; e++) begin
        if (alloc[b][e]) begin
          entry_row[b][e]  <= rq_wrow[alloc_write[b][e]];
          entry_lane[b][e] <= rq_wlane[alloc_write[b][e]];
          entry_data[b][e] <= rq_wdata[alloc_write[b][e]];
        end
      end
    end
  end

  // beat progress
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      started <= 1'b0;
      sent    <= 1'b0;
      pend    <= 4'd0;
    end else if (req_take) begin
      started <= 1'b0;
      sent    <= 1'b0;
      pend    <= 4'd0;
    end else if (rq_valid) begin
      started <= 1'b1;
      sent    <= sent | reads_done;
      pend    <= pending & ~grant;
    end
  end

  // lane hand-off to the crossbar
  always_comb begin
    for (int o = 0; o < 4; o++) begin
      lane_load[o]   = rq_valid & ((~started & rq_byp[o]) | grant[o]);
      lane_bypass[o] = rq_byp[o] | forward[o];
      lane_data[o]   = rq_byp[o] ? rq_byp_data[o] : forward_data[o];
      lane_bank[o]   = rq_bank[o];
      lane_byte[o]   = rq_lane[o];
    end
  end

  assign beat_fire = rq_valid & reads_done & ~sent;
  assign beat_keep = rq_keep;
  assign beat_tag  = rq_tag;

endmodule
