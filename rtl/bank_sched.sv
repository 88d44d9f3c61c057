// Bank scheduler between the request register and the twelve bank command registers.
// Reads go first, and each bank serves one word a cycle, so a beat whose reads fall on
// two words of one bank takes a cycle more for each. Writes wait in four entries per bank
// and drain, oldest first, in cycles without a read on that bank. A read whose byte is
// still queued takes it from the youngest matching entry and frees it, because every
// stored byte is read exactly once. The lookup spans two cycles. The request cycle picks
// and frees the entry, and the byte is muxed out of that entry in the next cycle.
module bank_sched (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             test_enable,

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

  // request fields, one element per slot
  logic [3:0] read_bank  [4];
  logic [8:0] read_row   [4];
  logic [2:0] read_lane  [4];
  logic [3:0] same_bank  [4];
  logic [3:0] same_word  [4];
  logic [3:0] write_bank [4];
  logic [8:0] write_row  [4];
  logic [2:0] write_lane [4];
  logic [7:0] write_data [4];
  logic [3:0] write_same [4];

  for (genvar o = 0; o < 4; o++) begin : gen_fields
    assign read_bank[o]  = rq_bank[o];
    assign read_row[o]   = rq_row[o];
    assign read_lane[o]  = rq_lane[o];
    assign same_bank[o]  = rq_same_bank[o];
    assign same_word[o]  = rq_same_word[o];
    assign write_bank[o] = rq_wbank[o];
    assign write_row[o]  = rq_wrow[o];
    assign write_lane[o] = rq_wlane[o];
    assign write_data[o] = rq_wdata[o];
    assign write_same[o] = rq_wsame_bank[o];
  end

  // queue state; entry_older[b][x][e] is set when entry x is older than entry e
  logic [3:0] entry_valid [12];
  logic [8:0] entry_row   [12][4];
  logic [2:0] entry_lane  [12][4];
  logic [7:0] entry_data  [12][4];
  logic [3:0] entry_older [12][4];

  logic        started;
  logic        sent;
  logic [3:0]  pend;
  logic [3:0]  pending;
  logic [3:0]  grant;
  logic        reads_done;
  logic        writes_fit;

  logic [11:0] read_en;
  logic [3:0]  youngest [4];
  logic [3:0]  forward;
  logic [1:0]  forward_pick [4];
  logic [7:0]  forward_data [4];
  logic [3:0]  pass_q;
  logic [7:0]  pass_data_q [4];
  logic [3:0]  pick_bank_q [4];
  logic [1:0]  pick_entry_q [4];
  logic [1:0]  write_rank [4];
  logic [2:0]  free_count [12];

  // read grants: a read goes ahead when it hits the word of the first pending read of its bank
  assign pending = rq_valid ? (started ? pend : rq_rd) : 4'd0;

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      logic found;
      logic same;
      found = 1'b0;
      same  = 1'b1;
      for (int prev = 0; prev < o; prev++) begin
        if (!found && pending[prev] && same_bank[o][prev]) begin
          found = 1'b1;
          same  = same_word[o][prev];
        end
      end
      grant[o] = pending[o] & same;
    end
  end

  assign reads_done = (pending & ~grant) == 4'd0;

  always_comb begin
    read_en = 12'd0;
    for (int o = 0; o < 4; o++) begin
      if (grant[o]) begin
        read_en[read_bank[o]] = 1'b1;
      end
    end
  end

  // Queue lookup per read. The entries are compared with the read's own row and lane, and
  // the grant is applied last, which keeps it off the entry compare path. Every granted
  // read of one bank has the same row, so this equals a lookup with the bank's row.
  always_comb begin
    for (int o = 0; o < 4; o++) begin
      logic [3:0] match;
      logic [1:0] pick;
      pick = 2'd0;
      for (int e = 0; e < 4; e++) begin
        match[e] = entry_valid[read_bank[o]][e] &&
                   (entry_row[read_bank[o]][e] == read_row[o]) &&
                   (entry_lane[read_bank[o]][e] == read_lane[o]);
      end
      for (int e = 0; e < 4; e++) begin
        youngest[o][e] = grant[o] & match[e] & ((match & entry_older[read_bank[o]][e]) == 4'd0);
        if (match[e] && (match & entry_older[read_bank[o]][e]) == 4'd0) begin
          pick = 2'(e);
        end
      end
      forward[o]      = grant[o] & (match != 4'd0);
      forward_pick[o] = pick;
    end
  end

  // Take the forwarded byte a cycle later from the picked entry. Its fields load only when
  // the entry is allocated, which needs it free in the request cycle, so they still hold
  // the byte seen at the lookup even though the entry may have been freed at that edge.
  always_ff @(posedge core_clk) begin
    for (int o = 0; o < 4; o++) begin
      pass_q[o]       <= rq_byp[o];
      pass_data_q[o]  <= rq_byp_data[o];
      pick_bank_q[o]  <= read_bank[o];
      pick_entry_q[o] <= forward_pick[o];
    end
  end

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      forward_data[o] = entry_data[pick_bank_q[o]][pick_entry_q[o]];
    end
  end

  // write ranks: the k-th write of the beat to a bank takes that bank's k-th free entry
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      write_rank[w] = 2'd0;
      for (int prev = 0; prev < w; prev++) begin
        if (rq_wr[prev] && write_same[w][prev]) begin
          write_rank[w] = write_rank[w] + 2'd1;
        end
      end
    end
    writes_fit = 1'b1;
    for (int w = 0; w < 4; w++) begin
      if (rq_wr[w] && {1'b0, write_rank[w]} >= free_count[write_bank[w]]) begin
        writes_fit = 1'b0;
      end
    end
  end

  assign req_take = rq_valid & reads_done & writes_fit;

  // per bank: drain, allocation and entry update
  for (genvar b = 0; b < 12; b++) begin : gen_bank
    logic [3:0] consume;
    logic [3:0] oldest;
    logic [1:0] first;
    logic       drain;
    logic [3:0] alloc;
    logic [1:0] alloc_write [4];
    logic [1:0] free_rank [4];
    logic [8:0] bank_row;

    // granted reads of one bank share a word
    always_comb begin
      bank_row = 9'd0;
      for (int o = 0; o < 4; o++) begin
        if (grant[o] && read_bank[o] == 4'(b)) begin
          bank_row = bank_row | read_row[o];
        end
      end
    end

    always_comb begin
      consume = 4'd0;
      for (int o = 0; o < 4; o++) begin
        if (read_bank[o] == 4'(b)) begin
          consume = consume | youngest[o];
        end
      end
    end

    // oldest entry first
    always_comb begin
      for (int e = 0; e < 4; e++) begin
        logic none_older;
        none_older = 1'b1;
        for (int x = 0; x < 4; x++) begin
          if (x != e && entry_valid[b][x] && entry_older[b][x][e]) begin
            none_older = 1'b0;
          end
        end
        oldest[e] = entry_valid[b][e] & none_older;
      end
      first = 2'd0;
      for (int e = 3; e >= 0; e--) begin
        if (oldest[e]) begin
          first = 2'(e);
        end
      end
    end

    assign drain = ~read_en[b] & (entry_valid[b] != 4'd0);

    assign cmd_read[b]  = read_en[b];
    assign cmd_write[b] = drain;
    assign cmd_row[b]   = read_en[b] ? bank_row : entry_row[b][first];
    assign cmd_lane[b]  = 8'd1 << entry_lane[b][first];
    assign cmd_data[b]  = entry_data[b][first];

    always_comb begin
      logic [2:0] count;
      count = 3'd0;
      for (int e = 0; e < 4; e++) begin
        free_rank[e] = count[1:0];
        count        = count + {2'd0, ~entry_valid[b][e]};
      end
      free_count[b] = count;
      for (int e = 0; e < 4; e++) begin
        alloc[e]       = 1'b0;
        alloc_write[e] = 2'd0;
        for (int w = 0; w < 4; w++) begin
          if (req_take && rq_wr[w] && write_bank[w] == 4'(b) && !entry_valid[b][e] &&
              write_rank[w] == free_rank[e]) begin
            alloc[e]       = 1'b1;
            alloc_write[e] = 2'(w);
          end
        end
      end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry_valid[b] <= 4'd0;
        for (int e = 0; e < 4; e++) begin
          entry_older[b][e] <= 4'd0;
        end
      end else begin
        for (int e = 0; e < 4; e++) begin
          if (alloc[e]) begin
            entry_valid[b][e] <= 1'b1;
          end else if (consume[e] || (drain && oldest[e])) begin
            entry_valid[b][e] <= 1'b0;
          end
          for (int x = 0; x < 4; x++) begin
            if (alloc[e] && alloc[x]) begin
              entry_older[b][x][e] <= 1'(x < e);
            end else if (alloc[e]) begin
              entry_older[b][x][e] <= 1'b1;
              entry_older[b][e][x] <= 1'b0;
            end
          end
        end
      end
    end

    // entry fields load through one clock gate per entry
    for (genvar e = 0; e < 4; e++) begin : gen_entry
      logic       entry_clk;
      logic [8:0] row_q;
      logic [2:0] lane_q;
      logic [7:0] data_q;

      clk_gate u_entry_gate (
        .clk         (core_clk),
        .enable      (alloc[e]),
        .test_enable (test_enable),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        row_q  <= write_row[alloc_write[e]];
        lane_q <= write_lane[alloc_write[e]];
        data_q <= write_data[alloc_write[e]];
      end

      assign entry_row[b][e]  = row_q;
      assign entry_lane[b][e] = lane_q;
      assign entry_data[b][e] = data_q;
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

  // Lane hand-off to the crossbar. Note that lane_data belongs to the previous cycle's
  // request and enters the crossbar one stage later than the other lane fields.
  for (genvar o = 0; o < 4; o++) begin : gen_lane
    assign lane_load[o]   = rq_valid & ((~started & rq_byp[o]) | grant[o]);
    assign lane_bypass[o] = rq_byp[o] | forward[o];
    assign lane_data[o]   = pass_q[o] ? pass_data_q[o] : forward_data[o];
    assign lane_bank[o]   = rq_bank[o];
    assign lane_byte[o]   = rq_lane[o];
  end

  assign beat_fire = rq_valid & reads_done & ~sent;
  assign beat_keep = rq_keep;
  assign beat_tag  = rq_tag;

endmodule
