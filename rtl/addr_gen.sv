// Address generator of the deinterleaver. Each input beat carries four positions of one
// path and becomes at most four departure reads and four arrival writes on the bank
// pipeline, from a per-path context of walking counters that step by per-path constants.
// A beat normally advances its context by four positions at once, and a beat in which
// something changes (first departure, end of a depth change, stale settings) is walked
// one position at a time. The new context passes a write register before it is stored or
// used again, so a beat right behind one of its own path, and each walked position, waits
// one cycle, and a skid entry at Q keeps the bank stall out of the earlier stages.
module addr_gen (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              test_enable,

  input  logic              beat_valid,
  input  logic [3:0]        beat_tag,
  input  logic [31:0]       beat_data,
  output logic              beat_take,

  output logic [3:0]        cfg_tag,
  input  logic [7:0]        cfg_i,
  input  logic [8:0]        cfg_d,
  input  logic [7:0]        cfg_dinv,
  input  logic [15:0]       cfg_base,
  input  logic [8:0]        cfg_e,
  input  logic [8:0]        cfg_dq,
  input  logic [7:0]        cfg_dr,
  input  logic [16:0]       cfg_id,
  input  logic [15:0]       cfg_ddi,
  input  logic              cfg_restart,

  input  logic [3:0]        rcfg_path,
  input  logic              rcfg_armed,
  input  logic              rcfg_draining,
  input  logic [15:0]       rcfg_block,
  input  logic [15:0]       rcfg_end_block,
  input  logic [4:1][15:0]  rcfg_end_before,
  input  logic [7:0]        rcfg_end_pos,
  input  logic [8:0]        rcfg_end_pos_plus_i,
  input  logic [8:0]        new_d,
  input  logic [7:0]        new_dinv,
  input  logic [8:0]        new_e,
  input  logic [8:0]        new_dq,
  input  logic [7:0]        new_dr,
  input  logic [16:0]       new_id,
  input  logic [15:0]       new_ddi,
  input  logic [15:0]       new_rb,
  input  logic [16:0]       new_pre,
  input  logic [11:0]       new_fk1,
  input  logic [15:0]       new_ak1,
  input  logic [15:0]       new_md1,
  output logic              commit,
  output logic              drain_set,

  input  logic [3:0]        stat_tag,
  output logic [15:0]       stat_block,

  input  logic [3:0]        credit_ok,
  output logic [3:0]        credit_take,

  input  logic              req_take,
  output logic              rq_valid,
  output logic [3:0]        rq_tag,
  output logic [3:0]        rq_keep,
  output logic [3:0]        rq_rd,
  output logic [3:0]        rq_byp,
  output logic [3:0][7:0]   rq_byp_data,
  output logic [3:0][3:0]   rq_bank,
  output logic [3:0][8:0]   rq_row,
  output logic [3:0][2:0]   rq_lane,
  output logic [3:0][3:0]   rq_same_bank,
  output logic [3:0][3:0]   rq_same_word,
  output logic [3:0]        rq_wr,
  output logic [3:0][3:0]   rq_wbank,
  output logic [3:0][8:0]   rq_wrow,
  output logic [3:0][2:0]   rq_wlane,
  output logic [3:0][7:0]   rq_wdata,
  output logic [3:0][3:0]   rq_wsame_bank
);

  typedef struct packed {
    logic [7:0]  i;
    logic [8:0]  d;
    logic [7:0]  dinv;
    logic [15:0] base;
    logic [8:0]  e;
    logic [8:0]  dq;
    logic [7:0]  dr;
    logic [16:0] id;
    logic [15:0] ddi;
  } raw_t;

  // residues of m*DINV and m*DR for steps of two to four positions
  typedef struct packed {
    logic [4:2][7:0] dj;
    logic [4:2][1:0] wj;
    logic [4:2][7:0] vm;
    logic [4:2][1:0] um;
  } residue_t;

  // step constants for m positions; the pairs differ by one wrap of j (or of the
  // departing B-slot remainder), so the loop only picks one of two precomputed terms
  typedef struct packed {
    logic [7:0]  dj;
    logic [11:0] fk0;
    logic [11:0] fk1;
    logic [15:0] ak0;
    logic [15:0] ak1;
    logic [7:0]  vm;
    logic [8:0]  cm;
    logic [15:0] md0;
    logic [15:0] md1;
    logic [15:0] md2;
    logic [10:0] wrap_one;
    logic [10:0] wrap_two;
    logic [9:0]  aj_room;
    logic [9:0]  dcr_room;
    logic [8:0]  fk0_one;
    logic [8:0]  fk0_two;
    logic [8:0]  fk1_one;
    logic [8:0]  fk1_two;
    logic [8:0]  d_one;
    logic [10:0] d_two;
    logic [10:0] cm_over;
    logic [9:0]  cm_one;
    logic [10:0] cm_one_over;
  } walk_t;

  typedef struct packed {
    walk_t [4:1] walk;
    logic [15:0] rb;
    logic [16:0] pre;
  } step_t;

  typedef struct packed {
    logic [7:0]  qm;
    logic [15:0] qb;
    logic [8:0]  qbd;
    logic [7:0]  aj;
    logic [8:0]  fdj;
    logic [15:0] ajd;
    logic        steady;
  } arrive_t;

  typedef struct packed {
    logic [16:0] pre;
    logic [7:0]  dj;
    logic [8:0]  dsa;
    logic [8:0]  dsb;
    logic [7:0]  dcr;
    logic [15:0] djd;
  } depart_t;

  typedef struct packed {
    arrive_t arrive;
    depart_t depart;
  } context_t;

  typedef struct packed {
    logic       active;
    logic [7:0] data;
    arrive_t    arrive;
    logic       drain;
    logic       dvalid;
    depart_t    depart;
  } lane_t;

  typedef struct packed {
    logic [3:0]      tag;
    logic [3:0]      keep;
    logic [3:0]      rd;
    logic [3:0]      byp;
    logic [3:0][7:0] byp_data;
    logic [3:0][3:0] bank;
    logic [3:0][8:0] row;
    logic [3:0][2:0] lane;
    logic [3:0][3:0] same_bank;
    logic [3:0][3:0] same_word;
    logic [3:0]      wr;
    logic [3:0][3:0] wbank;
    logic [3:0][8:0] wrow;
    logic [3:0][2:0] wlane;
    logic [3:0][7:0] wdata;
    logic [3:0][3:0] wsame_bank;
  } request_t;

  // ---------------------------------------------------------------------------
  // arithmetic functions

  // Bounds of a step of m positions, kept with the step constants so that the loop
  // compares against registers: I-m and 2I-m for the position wraps, I-dj and I-vm for
  // the j and B-slot remainder wraps. All are signed because I-m is below zero for I = 1.
  // The offsets by one and two and the B-slot step less D let the loop form every
  // candidate with one adder.
  function automatic walk_t with_bounds(input walk_t w, input logic [7:0] i,
                                        input logic [8:0] d, input int m);
    walk_t b;
    b             = w;
    b.wrap_one    = {3'd0, i} - 11'(m);
    b.wrap_two    = {2'd0, i, 1'b0} - 11'(m);
    b.aj_room     = {2'd0, i} - {2'd0, w.dj};
    b.dcr_room    = {2'd0, i} - {2'd0, w.vm};
    b.fk0_one     = w.fk0[8:0] + 9'd1;
    b.fk0_two     = w.fk0[8:0] + 9'd2;
    b.fk1_one     = w.fk1[8:0] + 9'd1;
    b.fk1_two     = w.fk1[8:0] + 9'd2;
    b.d_one       = d - 9'd1;
    b.d_two       = {2'd0, d} - 11'd2;
    b.cm_over     = {2'd0, w.cm} - {2'd0, d};
    b.cm_one      = {1'b0, w.cm} + 10'd1;
    b.cm_one_over = {2'd0, w.cm} + 11'd1 - {2'd0, d};
    return b;
  endfunction

  // Selects between sums are AND-OR terms. Written as a mux they let synthesis merge the
  // sums into one adder behind the mux, which puts the adder after the late select.
  function automatic logic [16:0] pick(input logic select, input logic [16:0] chosen,
                                       input logic [16:0] other);
    return ({17{select}} & chosen) | ({17{~select}} & other);
  endfunction

  function automatic logic [16:0] pick_wraps(input logic [1:0] wraps, input logic [16:0] none,
                                             input logic [16:0] one, input logic [16:0] two);
    return ({17{wraps == 2'd0}} & none) | ({17{wraps == 2'd1}} & one) |
           ({17{wraps == 2'd2}} & two);
  endfunction

  function automatic logic [12:0] pick_four(input logic [1:0] k, input logic [3:0][12:0] term);
    return ({13{k == 2'd0}} & term[0]) | ({13{k == 2'd1}} & term[1]) |
           ({13{k == 2'd2}} & term[2]) | ({13{k == 2'd3}} & term[3]);
  endfunction

  // x + 1 and x + 2 reduced mod D, x below D
  function automatic logic [8:0] slot_one(input logic [8:0] x, input walk_t w);
    return 9'(pick(x == w.d_one, 17'd0, 17'(x + 9'd1)));
  endfunction

  function automatic logic [8:0] slot_two(input logic [8:0] x, input walk_t w);
    logic [10:0] over;
    over = {2'd0, x} - w.d_two;
    return 9'(pick(over[10], 17'(x + 9'd2), 17'(over[8:0])));
  endfunction

  // m positions ahead; for I >= 2 and m <= 4 the position and departure index wrap
  // at most twice and j wraps at most once
  function automatic logic [1:0] position_wraps(input logic [7:0] q, input walk_t w);
    logic [10:0] past_one;
    logic [10:0] past_two;
    past_one = {3'd0, q} - w.wrap_one;
    past_two = {3'd0, q} - w.wrap_two;
    if (!past_two[10]) begin
      return 2'd2;
    end
    if (!past_one[10]) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  // position m ahead, reduced by the wraps found above
  function automatic logic [7:0] position_step(input logic [7:0] q, input int m,
                                               input walk_t w);
    logic [10:0] past_one;
    logic [10:0] past_two;
    past_one = {3'd0, q} - w.wrap_one;
    past_two = {3'd0, q} - w.wrap_two;
    return 8'(pick(!past_two[10], 17'(past_two[7:0]),
                   pick(!past_one[10], 17'(past_one[7:0]), 17'(q + 8'(m)))));
  endfunction

  function automatic arrive_t arrive_step(input arrive_t a, input int m, input walk_t w);
    arrive_t     n;
    logic [1:0]  qw;
    logic        carry;
    logic [15:0] block1;
    logic [15:0] block2;
    logic [8:0]  fdj0;
    logic [8:0]  fdj1;
    logic [8:0]  fdj0_one;
    logic [8:0]  fdj1_one;
    logic [8:0]  fdj0_two;
    logic [8:0]  fdj1_two;
    logic [15:0] ajd0;
    logic [15:0] ajd1;
    qw    = position_wraps(a.qm, w);
    n.qm  = position_step(a.qm, m, w);

    // block count and steady flag for each wrap count, picked late by qw
    block1   = a.qb + 16'd1;
    block2   = a.qb + 16'd2;
    n.qb     = 16'(pick_wraps(qw, 17'(a.qb), 17'(block1), 17'(block2)));
    n.steady = a.steady | (pick_wraps(qw, 17'(a.qb[15:9] != 7'd0), 17'(block1[15:9] != 7'd0),
                                      17'(block2[15:9] != 7'd0)) != 17'd0);
    n.qbd    = 9'(pick_wraps(qw, 17'(a.qbd), 17'(slot_one(a.qbd, w)), 17'(slot_two(a.qbd, w))));

    carry = $signed({2'd0, a.aj}) >= $signed(w.aj_room);
    n.aj  = 8'(pick(carry, 17'(8'({2'd0, a.aj} - w.aj_room)), 17'(8'(a.aj + w.dj))));

    // only the low nine bits of floor(D*j/I) are kept, so the candidates are nine bits
    fdj0     = a.fdj + w.fk0[8:0];
    fdj1     = a.fdj + w.fk1[8:0];
    fdj0_one = a.fdj + w.fk0_one;
    fdj1_one = a.fdj + w.fk1_one;
    fdj0_two = a.fdj + w.fk0_two;
    fdj1_two = a.fdj + w.fk1_two;
    n.fdj    = 9'(pick_wraps(qw, pick(carry, 17'(fdj1), 17'(fdj0)),
                             pick(carry, 17'(fdj1_one), 17'(fdj0_one)),
                             pick(carry, 17'(fdj1_two), 17'(fdj0_two))));
    ajd0     = a.ajd + w.ak0;
    ajd1     = a.ajd + w.ak1;
    n.ajd    = 16'(pick(carry, 17'(ajd1), 17'(ajd0)));
    return n;
  endfunction

  function automatic depart_t depart_step(input depart_t p, input int m, input walk_t w);
    depart_t     n;
    logic [1:0]  nw;
    logic        carry;
    logic [10:0] slot0;
    logic [10:0] slot1;
    logic [10:0] slot0_over;
    logic [10:0] slot1_over;
    logic [15:0] djd0;
    logic [15:0] djd1;
    logic [15:0] djd2;
    n     = p;
    nw    = position_wraps(p.dj, w);
    n.dj  = position_step(p.dj, m, w);
    n.dsa = 9'(pick_wraps(nw, 17'(p.dsa), 17'(slot_one(p.dsa, w)), 17'(slot_two(p.dsa, w))));
    carry = $signed({2'd0, p.dcr}) >= $signed(w.dcr_room);
    n.dcr = 8'(pick(carry, 17'(8'({2'd0, p.dcr} - w.dcr_room)), 17'(8'(p.dcr + w.vm))));

    // dsb + cm (+ 1) is below 2D, so one subtraction of D reduces it
    slot0      = {2'd0, p.dsb} + {2'd0, w.cm};
    slot1      = {2'd0, p.dsb} + {1'b0, w.cm_one};
    slot0_over = {2'd0, p.dsb} + w.cm_over;
    slot1_over = {2'd0, p.dsb} + w.cm_one_over;
    n.dsb = 9'(pick(carry, pick(slot1_over[10], 17'(slot1[8:0]), 17'(slot1_over[8:0])),
                    pick(slot0_over[10], 17'(slot0[8:0]), 17'(slot0_over[8:0]))));
    djd0  = p.djd + w.md0;
    djd1  = p.djd + w.md1;
    djd2  = p.djd + w.md2;
    n.djd = 16'(pick_wraps(nw, 17'(djd0), 17'(djd1), 17'(djd2)));
    return n;
  endfunction

  function automatic context_t fresh(input raw_t c, input logic [16:0] pre);
    context_t f;
    f            = '0;
    f.depart.pre = pre;
    f.depart.dsb = c.dq;
    f.depart.dcr = c.dr;
    return f;
  endfunction

  // x mod m for x below 4m, quotient in the top two bits
  function automatic logic [11:0] mod_small(input logic [11:0] x, input logic [11:0] one,
                                            input logic [11:0] two, input logic [11:0] three);
    logic [11:0] rest;
    rest = x;
    if (x >= three) begin
      rest = x - three;
      return {2'd3, rest[9:0]};
    end
    if (x >= two) begin
      rest = x - two;
      return {2'd2, rest[9:0]};
    end
    if (x >= one) begin
      rest = x - one;
      return {2'd1, rest[9:0]};
    end
    return {2'd0, rest[9:0]};
  endfunction

  // B-slot step of m positions: (m*dq + carry) mod D and the same plus one, each also
  // less D. All four come from one set of subtractions so that no constant waits for
  // another.
  typedef struct packed {
    logic [8:0]  cm;
    logic [10:0] cm_over;
    logic [9:0]  cm_one;
    logic [10:0] cm_one_over;
  } slot_step_t;

  function automatic slot_step_t slot_step(input logic [11:0] x, input logic [11:0] x_one,
                                           input logic [3:0][11:0] times_d);
    slot_step_t  s;
    logic [4:0][12:0] rest;
    logic [4:0][12:0] rest_one;
    logic [1:0]  k;
    for (int n = 0; n <= 4; n++) begin
      rest[n]     = {1'b0, x} - {1'b0, (n == 0) ? 12'd0 : times_d[n-1]};
      rest_one[n] = {1'b0, x_one} - {1'b0, (n == 0) ? 12'd0 : times_d[n-1]};
    end
    k = !rest[3][12] ? 2'd3 : !rest[2][12] ? 2'd2 : !rest[1][12] ? 2'd1 : 2'd0;
    s.cm          = 9'(pick_four(k, rest[3:0]));
    s.cm_over     = 11'(pick_four(k, rest[4:1]));
    s.cm_one      = 10'(pick_four(k, rest_one[3:0]));
    s.cm_one_over = 11'(pick_four(k, rest_one[4:1]));
    return s;
  endfunction

  // byte address to bank (A mod 12), SRAM row and byte lane ((A div 12) div 8, mod 8)
  function automatic logic [15:0] bank_map(input logic [15:0] address);
    logic [11:0] word;
    logic [1:0]  rest;
    logic [2:0]  step;
    // long division of address[15:2] by three, most significant bit first
    rest = 2'd0;
    word = 12'd0;
    for (int k = 15; k >= 2; k--) begin
      step = {rest, address[k]};
      if (step >= 3'd3) begin
        rest = 2'(step - 3'd3);
        if (k < 14) word[k-2] = 1'b1;
      end else begin
        rest = step[1:0];
      end
    end
    return {rest, address[1:0], word[11:3], word[2:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // F1: settings fetch

  logic        f1_valid;
  logic [3:0]  f1_tag;
  logic [31:0] f1_data;
  raw_t        f1_raw;
  logic        f1_restart;
  logic        f1_stale;

  logic        l_valid;
  logic [3:0]  l_tag;
  logic [31:0] l_data;
  raw_t        l_raw;
  step_t       l_step;
  logic        l_stale;
  logic        stale_load;

  logic        advance;
  logic        loop_process;
  logic        loop_last;
  logic        l_free;
  logic        l_load;
  logic        l_wait;
  logic        same_path;
  logic        f1_free;
  logic [3:0]  loop_tag;

  raw_t        fetched;
  residue_t    residue;
  residue_t    f1_residue;
  logic [4:2][7:0] f1_residue_dj;
  logic [4:2][1:0] f1_residue_wj;
  logic [4:2][7:0] f1_residue_vm;
  logic [4:2][1:0] f1_residue_um;
  step_t       prepared;

  assign cfg_tag = beat_tag;

  always_comb begin
    fetched.i    = cfg_i;
    fetched.d    = cfg_d;
    fetched.dinv = cfg_dinv;
    fetched.base = cfg_base;
    fetched.e    = cfg_e;
    fetched.dq   = cfg_dq;
    fetched.dr   = cfg_dr;
    fetched.id   = cfg_id;
    fetched.ddi  = cfg_ddi;
  end

  assign same_path = l_valid & (l_tag == f1_tag);
  assign l_free    = ~l_valid | (loop_process & loop_last);
  assign l_load    = l_free & ~(f1_valid & same_path);
  assign f1_free   = ~f1_valid | l_load;
  assign beat_take = f1_free;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      f1_valid <= 1'b0;
      f1_stale <= 1'b0;
    end else if (f1_free) begin
      f1_valid <= beat_valid;
      f1_stale <= commit & (beat_tag == rcfg_path);
    end else begin
      f1_stale <= f1_stale | (commit & (f1_tag == rcfg_path));
    end
  end

  // Wide stage registers load through clock gates instead of enable muxes.
  logic f1_clk;
  logic l_clk;
  logic base_clk;
  logic stage_clk;

  clk_gate u_f1_gate (
    .clk         (core_clk),
    .enable      (f1_free),
    .test_enable (test_enable),
    .gclk        (f1_clk)
  );

  always_comb begin
    logic [11:0] one_i;
    logic [11:0] two_i;
    logic [11:0] three_i;
    logic [11:0] value;
    logic [4:2][7:0] dj;
    logic [4:2][1:0] wj;
    logic [4:2][7:0] vm;
    logic [4:2][1:0] um;
    one_i   = {4'd0, fetched.i};
    two_i   = {3'd0, fetched.i, 1'b0};
    three_i = {4'd0, fetched.i} + {3'd0, fetched.i, 1'b0};
    for (int m = 2; m <= 4; m++) begin
      value          = mod_small(12'(m) * {4'd0, fetched.dinv}, one_i, two_i, three_i);
      wj[m]          = value[11:10];
      dj[m]          = value[7:0];
      value          = mod_small(12'(m) * {4'd0, fetched.dr}, one_i, two_i, three_i);
      um[m]          = value[11:10];
      vm[m]          = value[7:0];
    end
    residue.dj = dj;
    residue.wj = wj;
    residue.vm = vm;
    residue.um = um;
  end

  always_ff @(posedge f1_clk) begin
    f1_tag     <= beat_tag;
    f1_data    <= beat_data;
    f1_raw     <= fetched;
    f1_residue <= residue;
    f1_restart <= cfg_restart;
  end

  assign f1_residue_dj = f1_residue.dj;
  assign f1_residue_wj = f1_residue.wj;
  assign f1_residue_vm = f1_residue.vm;
  assign f1_residue_um = f1_residue.um;

  // F1 to L: multiples and context prefetch
  context_t context_mem [16];
  context_t w_context;
  logic     w_valid;
  logic [3:0] w_tag;
  context_t prefetch;
  context_t base;
  context_t base_load;
  context_t next;

  always_comb begin
    logic [11:0] one_d;
    logic [11:0] two_d;
    logic [11:0] three_d;
    logic [11:0] four_d;
    logic [15:0] three_id;
    walk_t [4:2] multiple;
    one_d    = {3'd0, f1_raw.d};
    two_d    = {2'd0, f1_raw.d, 1'b0};
    three_d  = {3'd0, f1_raw.d} + {2'd0, f1_raw.d, 1'b0};
    four_d   = {1'b0, f1_raw.d, 2'd0};
    three_id = f1_raw.id[15:0] + {f1_raw.id[14:0], 1'b0};

    prepared.walk[1].dj  = f1_raw.dinv;
    prepared.walk[1].fk0 = {3'd0, f1_raw.e};
    prepared.walk[1].fk1 = {3'd0, f1_raw.e} - one_d;
    prepared.walk[1].ak0 = f1_raw.ddi;
    prepared.walk[1].ak1 = f1_raw.ddi - f1_raw.id[15:0];
    prepared.walk[1].vm  = f1_raw.dr;
    prepared.walk[1].cm  = f1_raw.dq;
    prepared.walk[1].md0 = {7'd0, f1_raw.d};
    prepared.walk[1].md1 = {7'd0, f1_raw.d} - f1_raw.id[15:0];
    prepared.walk[1].md2 = {7'd0, f1_raw.d} - {f1_raw.id[14:0], 1'b0};
    prepared.walk[1]     = with_bounds(prepared.walk[1], f1_raw.i, f1_raw.d, 1);

    for (int m = 2; m <= 4; m++) begin
      walk_t       step;
      logic [11:0] times_e;
      logic [15:0] times_ddi;
      logic [11:0] wrap_d;
      logic [11:0] wrap_d1;
      logic [15:0] wrap_id;
      logic [15:0] wrap_id1;
      logic [11:0] total;
      logic [11:0] total_one;
      logic [2:0]  carry_one;
      slot_step_t  slot;
      times_e   = 12'(m) * {3'd0, f1_raw.e};
      times_ddi = 16'(m * f1_raw.ddi);
      case (f1_residue_wj[m])
        2'd0: begin
          wrap_d   = 12'd0;
          wrap_d1  = one_d;
          wrap_id  = 16'd0;
          wrap_id1 = f1_raw.id[15:0];
        end
        2'd1: begin
          wrap_d   = one_d;
          wrap_d1  = two_d;
          wrap_id  = f1_raw.id[15:0];
          wrap_id1 = {f1_raw.id[14:0], 1'b0};
        end
        2'd2: begin
          wrap_d   = two_d;
          wrap_d1  = three_d;
          wrap_id  = {f1_raw.id[14:0], 1'b0};
          wrap_id1 = three_id;
        end
        default: begin
          wrap_d   = three_d;
          wrap_d1  = four_d;
          wrap_id  = three_id;
          wrap_id1 = {f1_raw.id[13:0], 2'd0};
        end
      endcase
      step.dj  = f1_residue_dj[m];
      step.fk0 = times_e - wrap_d;
      step.fk1 = times_e - wrap_d1;
      step.ak0 = times_ddi - wrap_id;
      step.ak1 = times_ddi - wrap_id1;
      step.vm  = f1_residue_vm[m];
      step.md0 = 16'(12'(m) * one_d);
      step.md1 = 16'(12'(m) * one_d) - f1_raw.id[15:0];
      step.md2 = 16'(12'(m) * one_d) - {f1_raw.id[14:0], 1'b0};
      // (D+1) div I is at most (D+1)/2, so m*dq + carry stays below 4D for D >= 2
      carry_one = {1'b0, f1_residue_um[m]} + 3'd1;
      total     = 12'(m) * {3'd0, f1_raw.dq} + {10'd0, f1_residue_um[m]};
      total_one = 12'(m) * {3'd0, f1_raw.dq} + {9'd0, carry_one};
      slot      = slot_step(total, total_one, {four_d, three_d, two_d, one_d});
      step.cm   = slot.cm;
      step             = with_bounds(step, f1_raw.i, f1_raw.d, m);
      step.cm_over     = slot.cm_over;
      step.cm_one      = slot.cm_one;
      step.cm_one_over = slot.cm_one_over;
      multiple[m]      = step;
    end
    prepared.walk[4:2] = multiple;
    prepared.rb  = f1_raw.id[15:0] - {6'd0, f1_raw.d, 1'b0};
    prepared.pre = f1_raw.id - {8'd0, f1_raw.d} - {9'd0, f1_raw.i} + 17'd1;
  end

  assign prefetch = context_mem[f1_tag];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      l_valid <= 1'b0;
      l_stale <= 1'b0;
    end else if (l_free) begin
      l_valid <= f1_valid & ~same_path;
      l_stale <= stale_load;
    end
  end

  // A beat fetched before a depth change took effect, and the rest of the beat in which
  // it takes effect, run with the new settings, which are loaded here so that the loop
  // never selects between two sets.
  raw_t  f1_replaced;
  raw_t  l_replaced;
  walk_t replaced_walk;

  always_comb begin
    f1_replaced      = f1_raw;
    f1_replaced.d    = new_d;
    f1_replaced.dinv = new_dinv;
    f1_replaced.e    = new_e;
    f1_replaced.dq   = new_dq;
    f1_replaced.dr   = new_dr;
    f1_replaced.id   = new_id;
    f1_replaced.ddi  = new_ddi;
    l_replaced       = f1_replaced;
    l_replaced.i     = l_raw.i;
    l_replaced.base  = l_raw.base;
    replaced_walk     = prepared.walk[1];
    replaced_walk.dj  = new_dinv;
    replaced_walk.fk0 = {3'd0, new_e};
    replaced_walk.fk1 = new_fk1;
    replaced_walk.ak0 = new_ddi;
    replaced_walk.ak1 = new_ak1;
    replaced_walk.vm  = new_dr;
    replaced_walk.cm  = new_dq;
    replaced_walk.md0 = {7'd0, new_d};
    replaced_walk.md1 = new_md1;
  end

  assign stale_load = f1_stale | (commit & (f1_tag == rcfg_path));

  clk_gate u_l_gate (
    .clk         (core_clk),
    .enable      (l_load | commit),
    .test_enable (test_enable),
    .gclk        (l_clk)
  );

  always_ff @(posedge l_clk) begin
    if (l_load) begin
      l_tag  <= f1_tag;
      l_data <= f1_data;
      l_raw  <= stale_load ? f1_replaced : f1_raw;
      l_step <= prepared;
      if (stale_load) begin
        l_step.walk[1] <= with_bounds(replaced_walk, f1_raw.i, new_d, 1);
        l_step.rb      <= new_rb;
      end
    end else begin
      l_raw          <= l_replaced;
      l_step.walk[1] <= with_bounds(replaced_walk, l_raw.i, new_d, 1);
      l_step.rb      <= new_rb;
    end
  end

  // The loop register holds the context that the beat in L starts from. A beat of the
  // path whose context is still in the write register takes it from there.
  always_comb begin
    if (l_wait) begin
      base_load = w_context;
    end else if (f1_restart) begin
      base_load = fresh(f1_raw, prepared.pre);
    end else if (w_valid && w_tag == f1_tag) begin
      base_load = w_context;
    end else begin
      base_load = prefetch;
    end
  end

  clk_gate u_base_gate (
    .clk         (core_clk),
    .enable      (l_wait | l_load),
    .test_enable (test_enable),
    .gclk        (base_clk)
  );

  always_ff @(posedge base_clk) begin
    base <= base_load;
  end

  // ---------------------------------------------------------------------------
  // L: context loop

  logic        slow_active;
  logic [1:0]  slow_position;
  logic        first_pass;
  logic        slow;
  logic        match_path;
  logic        near_end;
  logic        at_end;
  logic        has_departure;
  logic [15:0] to_block;

  arrive_t     [4:1] arrive_variant;
  depart_t     [4:1] depart_variant;

  lane_t       [3:0] lane_out;
  logic        [3:0] block_hit;

  assign first_pass = ~slow_active;
  assign loop_tag   = l_tag;
  assign match_path = rcfg_armed & (l_tag == rcfg_path);

  walk_t [4:1] l_walk;

  assign l_walk = l_step.walk;

  // variants for one to four positions ahead
  always_comb begin
    for (int m = 1; m <= 4; m++) begin
      arrive_variant[m] = arrive_step(base.arrive, m, l_walk[m]);
      depart_variant[m] = depart_step(base.depart, m, l_walk[m]);
    end
  end

  // The end of a depth change is found exactly only in slow beats, so a beat that may
  // hold the last old position is made slow. Blocks under four positions are
  // handled by a coarser window.
  always_comb begin
    logic [4:0] at_block;
    at_block[0] = base.arrive.qb == rcfg_end_block;
    for (int k = 1; k <= 4; k++) begin
      at_block[k] = base.arrive.qb == rcfg_end_before[k];
    end
    if (l_raw.i < 8'd4) begin
      near_end = at_block != 5'd0;
    end else begin
      near_end = (at_block[0] && (base.arrive.qm <= rcfg_end_pos) &&
                  (rcfg_end_pos - base.arrive.qm <= 8'd3)) ||
                 (at_block[1] &&
                  (rcfg_end_pos_plus_i - {1'b0, base.arrive.qm} <= 9'd3));
    end
    near_end = near_end & match_path;
  end

  assign at_end = match_path & (base.arrive.qb == rcfg_end_block) &
                  (base.arrive.qm == rcfg_end_pos);

  assign slow = first_pass ? (l_stale | near_end |
                              ((base.depart.pre != 17'd0) && (base.depart.pre < 17'd4)))
                           : 1'b1;
  assign loop_last = ~slow | (slow_position == 2'd3);

  assign has_departure = base.depart.pre == 17'd0;
  assign loop_process  = l_valid & ~l_wait & advance & (~has_departure | credit_ok[l_tag[3:2]]);
  assign commit        = loop_process & slow & at_end;

  always_comb begin
    credit_take = 4'd0;
    credit_take[l_tag[3:2]] = loop_process & has_departure;
  end

  // next context
  logic [16:0] pre_count;

  assign pre_count = pick(slow, base.depart.pre - 17'd1, base.depart.pre - 17'd4);

  always_comb begin
    next = base;
    if (slow && at_end) begin
      next = fresh(l_replaced, new_pre);
    end else if (slow) begin
      next.arrive = arrive_variant[1];
      if (has_departure) begin
        next.depart = depart_variant[1];
      end else begin
        next.depart.pre = pre_count;
      end
    end else begin
      next.arrive = arrive_variant[4];
      if (l_raw.i == 8'd1) begin
        next.arrive.qm = 8'd0;
        next.arrive.qb = base.arrive.qb + 16'd4;
      end
      if (has_departure) begin
        next.depart = depart_variant[4];
      end else begin
        next.depart.pre = pre_count;
      end
    end
  end

  // write register
  logic write_clk;

  clk_gate u_write_gate (
    .clk         (core_clk),
    .enable      (loop_process),
    .test_enable (test_enable),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    w_tag     <= l_tag;
    w_context <= next;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      w_valid <= 1'b0;
      l_wait  <= 1'b0;
    end else begin
      w_valid <= loop_process;
      l_wait  <= loop_process & ~loop_last;
    end
  end

  for (genvar p = 0; p < 16; p++) begin : gen_context
    logic     context_clk;
    context_t context_q;

    clk_gate u_context_gate (
      .clk         (core_clk),
      .enable      (w_valid && w_tag == 4'(p)),
      .test_enable (test_enable),
      .gclk        (context_clk)
    );

    always_ff @(posedge context_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        context_q <= '0;
      end else begin
        context_q <= w_context;
      end
    end

    assign context_mem[p] = context_q;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slow_active   <= 1'b0;
      slow_position <= 2'd0;
    end else if (loop_process) begin
      if (loop_last) begin
        slow_active   <= 1'b0;
        slow_position <= 2'd0;
      end else begin
        slow_active   <= 1'b1;
        slow_position <= slow_position + 2'd1;
      end
    end
  end

  context_t stat_context;

  assign stat_context = context_mem[stat_tag];
  assign stat_block   = stat_context.arrive.qb;

  // lanes of this pass; a slow pass carries its one position in lane 0
  assign to_block = rcfg_block - base.arrive.qb;

  always_comb begin
    logic  seen;
    lane_t lane;
    seen = rcfg_draining;
    for (int m = 0; m < 4; m++) begin
      lane         = '0;
      block_hit[m] = 1'b0;
      if (slow) begin
        if (m == 0) begin
          lane.active  = 1'b1;
          lane.data    = l_data[8*slow_position +: 8];
          lane.arrive  = base.arrive;
          lane.dvalid  = has_departure;
          lane.depart  = base.depart;
          block_hit[m] = match_path & (to_block == 16'd0);
        end
      end else begin
        lane.active = 1'b1;
        lane.data   = l_data[8*m +: 8];
        lane.dvalid = has_departure;
        if (m == 0) begin
          lane.arrive  = base.arrive;
          lane.depart  = base.depart;
          block_hit[m] = match_path & (to_block == 16'd0);
        end else begin
          lane.arrive  = arrive_variant[m];
          lane.depart  = depart_variant[m];
          block_hit[m] = match_path &
                         (to_block == {14'd0, position_wraps(base.arrive.qm, l_walk[m])});
        end
      end
      seen        = seen | block_hit[m];
      lane.drain  = match_path & seen;
      lane_out[m] = lane;
    end
  end

  assign drain_set = loop_process & (block_hit != 4'd0);

  // ---------------------------------------------------------------------------
  // A1: slots and row bases

  logic            a_valid;
  logic [3:0]      a_tag;
  lane_t [3:0]     a_lane;
  logic [7:0]      a_i;
  logic [8:0]      a_d;
  logic [8:0]      a_dq;
  logic [7:0]      a_dr;
  logic [15:0]     a_base;
  logic [15:0]     a_rb;
  logic [15:0]     a_block;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      a_valid <= 1'b0;
    end else if (advance) begin
      a_valid <= loop_process;
    end
  end

  clk_gate u_stage_gate (
    .clk         (core_clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    a_tag   <= l_tag;
    a_lane  <= lane_out;
    a_i     <= l_raw.i;
    a_d     <= l_raw.d;
    a_dq    <= l_raw.dq;
    a_dr    <= l_raw.dr;
    a_base  <= l_raw.base;
    a_rb    <= l_step.rb;
    a_block <= rcfg_block;
  end

  logic [3:0]       s_write;
  logic [3:0][15:0] s_row_base;
  logic [3:0][8:0]  s_slot;
  logic [3:0]       s_read;
  logic [3:0]       s_pass;
  logic [3:0][15:0] s_read_address;
  logic [3:0]       s_kept;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      arrive_t    a;
      depart_t    p;
      logic       pass_arrive;
      logic       fill;
      logic [15:0] from_block;
      logic       branch_a;
      logic [8:0] slot_a;
      logic [9:0] sum;
      logic [1:0] f;
      logic [9:0] y;
      logic [8:0] y0;
      logic [8:0] y1;
      logic [8:0] y2;
      logic       depart_a;
      a = a_lane[m].arrive;
      p = a_lane[m].depart;

      // arrival: the j = I-1 branch, I = 1 and D = 1 pass straight through; for I = 1 a
      // fast beat does not keep the walking counters, only the block count
      pass_arrive = (a_d == 9'd1) || (a_i == 8'd1) || (a.aj == a_i - 8'd1);
      from_block  = a.qb - a_block;
      fill = (!a.steady && (a.qb[8:0] < a.fdj)) ||
             (a_lane[m].drain && ((from_block[15:9] != 7'd0) || (from_block[8:0] >= a.fdj)));
      s_write[m] = a_lane[m].active && !pass_arrive && !fill;
      branch_a   = ({1'b0, a.aj, 1'b0} + 10'd2) <= {2'd0, a_i};
      slot_a     = (a.qbd >= a.fdj) ? a.qbd - a.fdj : a.qbd + a_d - a.fdj;
      sum        = {2'd0, a.qm} + {2'd0, a.aj} + {2'd0, a_dr};
      f          = (sum >= {1'b0, a_i, 1'b0}) ? 2'd2 : (sum >= {2'd0, a_i}) ? 2'd1 : 2'd0;
      // The three B-slot candidates are reduced mod D in parallel. qbd + dq + 2 stays
      // below 2D in every setting where f can reach 2.
      y          = {1'b0, a.qbd} + {1'b0, a_dq};
      y0         = (y >= {1'b0, a_d}) ? 9'(y - {1'b0, a_d}) : y[8:0];
      y          = {1'b0, a.qbd} + {1'b0, a_dq} + 10'd1;
      y1         = (y >= {1'b0, a_d}) ? 9'(y - {1'b0, a_d}) : y[8:0];
      y          = {1'b0, a.qbd} + {1'b0, a_dq} + 10'd2;
      y2         = (y >= {1'b0, a_d}) ? 9'(y - {1'b0, a_d}) : y[8:0];
      s_slot[m]     = branch_a ? slot_a : (f == 2'd0) ? y0 : (f == 2'd1) ? y1 : y2;
      s_row_base[m] = a_base + (branch_a ? a.ajd : a_rb - a.ajd);

      // departure
      s_kept[m]  = a_lane[m].active && a_lane[m].dvalid;
      s_pass[m]  = (a_d == 9'd1) || (a_i == 8'd1) || (p.dj == a_i - 8'd1);
      s_read[m]  = s_kept[m] && !s_pass[m];
      depart_a   = ({1'b0, p.dj, 1'b0} + 10'd2) <= {2'd0, a_i};
      s_read_address[m] = a_base + (depart_a ? p.djd : a_rb - p.djd) +
                          {7'd0, depart_a ? p.dsa : p.dsb};
    end
  end

  // ---------------------------------------------------------------------------
  // A2: write addresses, forwarding within the beat, read bank mapping

  logic             a2_valid;
  logic [3:0]       a2_tag;
  logic [3:0]       a2_write;
  logic [3:0][15:0] a2_row_base;
  logic [3:0][8:0]  a2_slot;
  logic [3:0][7:0]  a2_data;
  logic [3:0]       a2_read;
  logic [3:0]       a2_pass;
  logic [3:0][15:0] a2_read_address;
  logic [3:0]       a2_kept;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      a2_valid <= 1'b0;
    end else if (advance) begin
      a2_valid <= a_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    a2_tag          <= a_tag;
    a2_write        <= s_write;
    a2_row_base     <= s_row_base;
    a2_slot         <= s_slot;
    a2_read         <= s_read;
    a2_pass         <= s_pass;
    a2_read_address <= s_read_address;
    a2_kept         <= s_kept;
    for (int m = 0; m < 4; m++) begin
      a2_data[m] <= a_lane[m].data;
    end
  end

  logic [3:0][15:0] t_write_address;
  logic [3:0]       t_forward;
  logic [3:0][7:0]  t_forward_data;
  logic [3:0]       t_consumed;
  logic [3:0][15:0] t_read_map;

  // A read takes the byte of the latest earlier write of the same beat to its location,
  // and that write is then dropped because its byte has already left.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      t_write_address[m] = a2_row_base[m] + {7'd0, a2_slot[m]};
    end
    t_consumed = 4'd0;
    for (int m = 0; m < 4; m++) begin
      t_forward[m]      = 1'b0;
      t_forward_data[m] = 8'd0;
      for (int prev = 0; prev < m; prev++) begin
        if (a2_read[m] && a2_write[prev] && t_write_address[prev] == a2_read_address[m]) begin
          t_forward[m]      = 1'b1;
          t_forward_data[m] = a2_data[prev];
        end
      end
      for (int prev = 0; prev < m; prev++) begin
        logic later;
        later = 1'b0;
        for (int other = prev + 1; other < m; other++) begin
          if (a2_write[other] && t_write_address[other] == a2_read_address[m]) begin
            later = 1'b1;
          end
        end
        if (a2_read[m] && a2_write[prev] && t_write_address[prev] == a2_read_address[m] &&
            !later) begin
          t_consumed[prev] = 1'b1;
        end
      end
      t_read_map[m] = bank_map(a2_read_address[m]);
    end
  end

  // ---------------------------------------------------------------------------
  // B: write bank mapping, lane packing

  logic             b_valid;
  logic [3:0]       b_tag;
  logic [3:0]       b_kept;
  logic [3:0]       b_bypass;
  logic [3:0][7:0]  b_bypass_data;
  logic [3:0]       b_read;
  logic [3:0][15:0] b_read_map;
  logic [3:0]       b_write;
  logic [3:0][15:0] b_write_address;
  logic [3:0][7:0]  b_write_data;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      b_valid <= 1'b0;
    end else if (advance) begin
      b_valid <= a2_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    b_tag           <= a2_tag;
    b_kept          <= a2_kept;
    b_read_map      <= t_read_map;
    b_write_address <= t_write_address;
    b_write_data    <= a2_data;
    for (int m = 0; m < 4; m++) begin
      b_bypass[m]      <= a2_pass[m] | t_forward[m];
      b_bypass_data[m] <= a2_pass[m] ? a2_data[m] : t_forward_data[m];
      b_read[m]        <= a2_read[m] & ~t_forward[m];
      b_write[m]       <= a2_write[m] & ~t_consumed[m];
    end
  end

  logic [3:0][15:0] u_write_map;
  logic [3:0]       u_keep;
  logic [3:0]       u_rd;
  logic [3:0]       u_byp;
  logic [3:0][7:0]  u_byp_data;
  logic [3:0][15:0] u_read_map;
  logic [3:0][3:0]  u_same_bank;
  logic [3:0][3:0]  u_same_word;
  logic [3:0][3:0]  u_wsame_bank;

  logic [3:0][3:0]  u_read_bank;
  logic [3:0][8:0]  u_read_row;
  logic [3:0][2:0]  u_read_lane;
  logic [3:0][3:0]  u_write_bank;
  logic [3:0][8:0]  u_write_row;
  logic [3:0][2:0]  u_write_lane;

  always_comb begin
    logic [2:0]  count;
    logic [15:0] map;
    for (int m = 0; m < 4; m++) begin
      map             = bank_map(b_write_address[m]);
      u_write_map[m]  = map;
      u_write_bank[m] = map[15:12];
      u_write_row[m]  = map[11:3];
      u_write_lane[m] = map[2:0];
    end
    u_rd       = 4'd0;
    u_byp      = 4'd0;
    u_byp_data = '0;
    u_read_map = '0;
    count      = 3'd0;
    for (int m = 0; m < 4; m++) begin
      if (b_kept[m]) begin
        u_rd[count[1:0]]       = b_read[m];
        u_byp[count[1:0]]      = b_bypass[m];
        u_byp_data[count[1:0]] = b_bypass_data[m];
        u_read_map[count[1:0]] = b_read_map[m];
        count = count + 3'd1;
      end
    end
    u_keep = 4'((5'd1 << count) - 5'd1);
    for (int o = 0; o < 4; o++) begin
      map            = u_read_map[o];
      u_read_bank[o] = map[15:12];
      u_read_row[o]  = map[11:3];
      u_read_lane[o] = map[2:0];
    end
  end

  for (genvar o = 0; o < 4; o++) begin : gen_same
    for (genvar prev = 0; prev < 4; prev++) begin : gen_prev
      assign u_same_bank[o][prev]  = u_read_bank[o] == u_read_bank[prev];
      assign u_same_word[o][prev]  = (u_read_bank[o] == u_read_bank[prev]) &&
                                     (u_read_row[o] == u_read_row[prev]);
      assign u_wsame_bank[o][prev] = u_write_bank[o] == u_write_bank[prev];
    end
  end

  // ---------------------------------------------------------------------------
  // Q: request register (edge 0) and skid entry

  // The stages ahead of Q advance whenever the skid entry is empty, so the bank stall
  // (req_take) never fans out beyond the request register.
  logic     rq_free;
  logic     skid_valid;
  logic     request_clk;
  logic     skid_clk;
  request_t u_request;
  request_t skid_request;
  request_t rq_request;

  assign rq_free = ~rq_valid | req_take;
  assign advance = ~skid_valid;

  always_comb begin
    u_request.tag        = b_tag;
    u_request.keep       = u_keep;
    u_request.rd         = u_rd;
    u_request.byp        = u_byp;
    u_request.byp_data   = u_byp_data;
    u_request.bank       = u_read_bank;
    u_request.row        = u_read_row;
    u_request.lane       = u_read_lane;
    u_request.same_bank  = u_same_bank;
    u_request.same_word  = u_same_word;
    u_request.wr         = b_write;
    u_request.wbank      = u_write_bank;
    u_request.wrow       = u_write_row;
    u_request.wlane      = u_write_lane;
    u_request.wdata      = b_write_data;
    u_request.wsame_bank = u_wsame_bank;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rq_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (rq_free) begin
      rq_valid   <= skid_valid | b_valid;
      skid_valid <= 1'b0;
    end else if (!skid_valid) begin
      skid_valid <= b_valid;
    end
  end

  clk_gate u_request_gate (
    .clk         (core_clk),
    .enable      (rq_free),
    .test_enable (test_enable),
    .gclk        (request_clk)
  );

  clk_gate u_skid_gate (
    .clk         (core_clk),
    .enable      (~rq_free & ~skid_valid),
    .test_enable (test_enable),
    .gclk        (skid_clk)
  );

  always_ff @(posedge request_clk) begin
    rq_request <= skid_valid ? skid_request : u_request;
  end

  always_ff @(posedge skid_clk) begin
    skid_request <= u_request;
  end

  assign rq_tag        = rq_request.tag;
  assign rq_keep       = rq_request.keep;
  assign rq_rd         = rq_request.rd;
  assign rq_byp        = rq_request.byp;
  assign rq_byp_data   = rq_request.byp_data;
  assign rq_bank       = rq_request.bank;
  assign rq_row        = rq_request.row;
  assign rq_lane       = rq_request.lane;
  assign rq_same_bank  = rq_request.same_bank;
  assign rq_same_word  = rq_request.same_word;
  assign rq_wr         = rq_request.wr;
  assign rq_wbank      = rq_request.wbank;
  assign rq_wrow       = rq_request.wrow;
  assign rq_wlane      = rq_request.wlane;
  assign rq_wdata      = rq_request.wdata;
  assign rq_wsame_bank = rq_request.wsame_bank;

endmodule
