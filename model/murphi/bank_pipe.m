-- Deinterleaver bank pipeline for one path, one rule per core_clk edge.
--
-- The memory is cut to 2 banks of 2 rows by 2 byte lanes (8 bytes) and one path, so a
-- location is written and read again inside a beat or a few beats later. Other paths are
-- stood in for by foreign beats, which take the request register for a cycle, read banks
-- and queue writes to locations outside this path's region. Input credits are left out
-- because a missing credit only holds in_ready low, which an idle input already covers.
-- Edge 5 is not a register here: bytes are checked as they leave the crossbar register.

const
  -- path settings, replaced per run by run.sh
  I_: 3;
  D_: 2;
  DINV_: 2;
  BASE_: 0;
  PERIOD: 24;

  BANKS: 2;
  LANES: 2;
  ROWS: 2;
  SLOTS: 4;
  QUEUE_DEPTH: 4;
  FOREIGN: true;

  -- rule variants seen to fail, 0 is the design
  MUTANT: 0;

  M_: D_ - 1;
  WARMUP: M_ * (I_ - 1);
  LOCATIONS: BANKS * LANES * ROWS;
  MASKS: 4;

type
  tag_t: 0..PERIOD-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  lane_t: 0..LANES-1;
  slot_t: 0..SLOTS-1;
  length_t: 0..SLOTS;
  location_t: 0..LOCATIONS-1;
  entry_t: 0..QUEUE_DEPTH-1;
  count_t: 0..QUEUE_DEPTH;
  mask_t: 0..MASKS-1;
  source_t: enum { NOTHING, MEMORY, FORWARD, PASS };
  op_t: enum { IDLE, READ, WRITE };

  slot_r: record
    depart: boolean;
    source: source_t;
    rd_loc: location_t;
    data: tag_t;
    sent: boolean;
    wr: boolean;
    wr_loc: location_t;
    wr_data: tag_t;
  end;

  request_r: record
    valid: boolean;
    foreign: boolean;
    first: boolean;
    slot: array[slot_t] of slot_r;
    foreign_rd: array[bank_t] of boolean;
    foreign_wr: array[bank_t] of boolean;
  end;

  dest_r: record
    use: boolean;
    lane: lane_t;
  end;

  command_r: record
    op: op_t;
    row: row_t;
    lane: lane_t;
    data: tag_t;
    foreign: boolean;
    dest: array[slot_t] of dest_r;
  end;

  entry_r: record
    foreign: boolean;
    loc: location_t;
    data: tag_t;
  end;

  queue_r: record
    count: count_t;
    entry: array[entry_t] of entry_r;
  end;

  readreg_r: record
    valid: boolean;
    word: array[lane_t] of tag_t;
    dest: array[slot_t] of dest_r;
  end;

  bypass_r: record
    valid: boolean;
    depart: array[slot_t] of boolean;
    has: array[slot_t] of boolean;
    data: array[slot_t] of tag_t;
  end;

  crossbar_r: record
    valid: boolean;
    depart: array[slot_t] of boolean;
    got: array[slot_t] of boolean;
    data: array[slot_t] of tag_t;
  end;

var
  position: tag_t;
  wrapped: boolean;
  next_out: tag_t;
  live: array[location_t] of boolean;

  req: request_r;
  cmd: array[bank_t] of command_r;
  sram: array[bank_t] of array[row_t] of array[lane_t] of tag_t;
  queue: array[bank_t] of queue_r;
  sram_q: array[bank_t] of readreg_r;
  readreg: array[bank_t] of readreg_r;
  bypass1: bypass_r;
  bypass2: bypass_r;
  bypass3: bypass_r;
  xbar: crossbar_r;

-- address mapping
function bank_of(a: location_t): bank_t;
begin
  return a % BANKS;
end;

function row_of(a: location_t): row_t;
begin
  return (a / BANKS) / LANES;
end;

function lane_of(a: location_t): lane_t;
begin
  return (a / BANKS) % LANES;
end;

function location_of(b: bank_t; r: row_t; l: lane_t): location_t;
begin
  return (r * LANES + l) * BANKS + b;
end;

-- row layout of the delay lines
function slot_address(j: 0..255; kmod: 0..511): location_t;
var
  rho: 0..255;
  offset: 0..1023;
begin
  if j <= I_ - 2 - j then
    rho := j;
  else
    rho := I_ - 2 - j;
  end;
  if j = rho then
    offset := 0;
  else
    offset := ((D_ - 1) * (I_ - 1) + I_ - 2 - (D_ + 1) * rho) / I_ + 1;
  end;
  return BASE_ + rho * D_ + (kmod + offset) % D_;
end;

procedure undefine_slot(var s: slot_r);
begin
  undefine s;
  s.depart := false;
  s.source := NOTHING;
  s.sent := false;
  s.wr := false;
end;

procedure clear_request();
begin
  undefine req;
  req.valid := false;
  req.foreign := false;
  req.first := false;
  for s: slot_t do
    undefine_slot(req.slot[s]);
  end;
  for b: bank_t do
    req.foreign_rd[b] := false;
    req.foreign_wr[b] := false;
  end;
end;

procedure clear_command(var c: command_r);
begin
  undefine c;
  c.op := IDLE;
  for s: slot_t do
    c.dest[s].use := false;
  end;
end;

procedure clear_readreg(var r: readreg_r);
begin
  undefine r;
  r.valid := false;
  for s: slot_t do
    r.dest[s].use := false;
  end;
end;

procedure clear_bypass(var r: bypass_r);
begin
  undefine r;
  r.valid := false;
  for s: slot_t do
    r.depart[s] := false;
    r.has[s] := false;
  end;
end;

procedure clear_crossbar();
begin
  undefine xbar;
  xbar.valid := false;
  for s: slot_t do
    xbar.depart[s] := false;
    xbar.got[s] := false;
  end;
end;

-- copy that keeps a dead byte undefined
procedure move_tag(var dst: tag_t; src: tag_t);
begin
  if isundefined(src) then
    undefine dst;
  else
    dst := src;
  end;
end;

function queue_match(b: bank_t; a: location_t): count_t;
begin
  for e: entry_t do
    if e < queue[b].count then
      if !queue[b].entry[e].foreign then
        if queue[b].entry[e].loc = a then
          return e;
        end;
      end;
    end;
  end;
  return QUEUE_DEPTH;
end;

procedure queue_pop(b: bank_t);
begin
  for e: entry_t do
    if e + 1 < queue[b].count then
      queue[b].entry[e] := queue[b].entry[e + 1];
    end;
  end;
  queue[b].count := queue[b].count - 1;
  undefine queue[b].entry[queue[b].count];
end;

procedure queue_write(b: bank_t; a: location_t; d: tag_t);
var
  e: count_t;
begin
  e := queue_match(b, a);
  if e < QUEUE_DEPTH & MUTANT != 3 then
    move_tag(queue[b].entry[e].data, d);
  else
    assert queue[b].count < QUEUE_DEPTH "write queue overflow";
    queue[b].entry[queue[b].count].foreign := false;
    queue[b].entry[queue[b].count].loc := a;
    move_tag(queue[b].entry[queue[b].count].data, d);
    queue[b].count := queue[b].count + 1;
  end;
end;

procedure queue_foreign(b: bank_t);
begin
  assert queue[b].count < QUEUE_DEPTH "write queue overflow";
  queue[b].entry[queue[b].count].foreign := true;
  queue[b].count := queue[b].count + 1;
end;

-- new beat into the request register, in slot order
procedure load_beat(length: length_t);
var
  p: tag_t;
  j_in: 0..255;
  tag_in: tag_t;
  kmod_in: 0..511;
  fill: boolean;
  tag_out: tag_t;
  j_out: 0..255;
  a: location_t;
  e: count_t;
  found: boolean;
begin
  clear_request();
  req.valid := true;
  req.first := true;
  for s: slot_t do
    if s < length then
      p := position;

      -- departing byte
      if wrapped | p >= WARMUP then
        tag_out := (p + PERIOD - WARMUP) % PERIOD;
        j_out := tag_out % I_;
        req.slot[s].depart := true;
        if j_out = I_ - 1 then
          req.slot[s].source := PASS;
          req.slot[s].data := tag_out;
        else
          a := slot_address(j_out, (tag_out / I_) % D_);
          assert live[a] "departing byte missing from its location";
          live[a] := false;
          req.slot[s].rd_loc := a;
          found := false;
          for t: slot_t do
            if t < s & req.slot[t].wr & MUTANT != 1 then
              if req.slot[t].wr_loc = a then
                found := true;
                req.slot[s].source := FORWARD;
                move_tag(req.slot[s].data, req.slot[t].wr_data);
                assert !isundefined(req.slot[s].data) "byte forwarded twice";
                undefine req.slot[t].wr_data;
              end;
            end;
          end;
          if !found then
            e := queue_match(bank_of(a), a);
            if e < QUEUE_DEPTH & MUTANT != 2 then
              req.slot[s].source := FORWARD;
              move_tag(req.slot[s].data, queue[bank_of(a)].entry[e].data);
              assert !isundefined(req.slot[s].data) "byte forwarded twice";
              undefine queue[bank_of(a)].entry[e].data;
            else
              req.slot[s].source := MEMORY;
            end;
          end;
        end;
      end;

      -- arriving byte
      j_in := (DINV_ * (p % I_)) % I_;
      fill := !wrapped & p < D_ * j_in;
      if !fill & j_in != I_ - 1 then
        tag_in := (p + PERIOD - M_ * j_in) % PERIOD;
        kmod_in := (((p + PERIOD - D_ * j_in) % PERIOD) / I_) % D_;
        a := slot_address(j_in, kmod_in);
        assert !live[a] "arriving byte lands on a live byte";
        live[a] := true;
        for t: slot_t do
          if t < s & req.slot[t].wr then
            if req.slot[t].wr_loc = a then
              req.slot[t].wr := false;
              undefine req.slot[t].wr_loc;
              undefine req.slot[t].wr_data;
            end;
          end;
        end;
        req.slot[s].wr := true;
        req.slot[s].wr_loc := a;
        req.slot[s].wr_data := tag_in;
      end;

      if position = PERIOD - 1 then
        wrapped := true;
        position := 0;
      else
        position := position + 1;
      end;
    end;
  end;
end;

function bit(m: mask_t; b: bank_t): boolean;
var
  v: mask_t;
begin
  v := m;
  for i: bank_t do
    if i < b then
      v := v / 2;
    end;
  end;
  return v % 2 = 1;
end;

procedure load_foreign(rdmask: mask_t; wrmask: mask_t);
begin
  clear_request();
  req.valid := true;
  req.foreign := true;
  for b: bank_t do
    req.foreign_rd[b] := bit(rdmask, b);
    req.foreign_wr[b] := bit(wrmask, b);
  end;
end;

-- one core_clk edge
procedure clock(offer: 0..2; length: length_t; rdmask: mask_t; wrmask: mask_t);
var
  read_any: array[bank_t] of boolean;
  read_row: array[bank_t] of row_t;
  read_now: array[slot_t] of boolean;
  needed: array[bank_t] of count_t;
  all_sent: boolean;
  room: boolean;
  leaving: boolean;
  complete: boolean;
  b: bank_t;
  a: location_t;
  l: lane_t;
begin
  -- edge 5: bytes leave the crossbar register in order
  if xbar.valid then
    complete := true;
    for s: slot_t do
      if xbar.depart[s] & !xbar.got[s] then
        complete := false;
      end;
    end;
    if complete then
      for s: slot_t do
        if xbar.depart[s] then
          assert !isundefined(xbar.data[s]) "dead byte delivered";
          assert xbar.data[s] = next_out "byte out of order or wrong";
          next_out := (next_out + 1) % PERIOD;
        end;
      end;
      clear_crossbar();
    end;
  end;

  -- edge 4: crossbar register collects bypass and read bytes
  if bypass3.valid then
    assert !xbar.valid "crossbar register overrun";
    xbar.valid := true;
    for s: slot_t do
      xbar.depart[s] := bypass3.depart[s];
      xbar.got[s] := bypass3.has[s];
      if bypass3.has[s] then
        move_tag(xbar.data[s], bypass3.data[s]);
      end;
    end;
  end;
  for bb: bank_t do
    if readreg[bb].valid then
      for s: slot_t do
        if readreg[bb].dest[s].use then
          assert xbar.valid "read data without a beat";
          assert xbar.depart[s] & !xbar.got[s] "read data for a slot already filled";
          xbar.got[s] := true;
          move_tag(xbar.data[s], readreg[bb].word[readreg[bb].dest[s].lane]);
        end;
      end;
    end;
  end;

  -- edge 3: read register
  for bb: bank_t do
    readreg[bb] := sram_q[bb];
  end;

  -- edge 2: SRAM access
  for bb: bank_t do
    clear_readreg(sram_q[bb]);
    if cmd[bb].op = READ then
      for s: slot_t do
        if cmd[bb].dest[s].use then
          l := cmd[bb].dest[s].lane;
          assert !isundefined(sram[bb][cmd[bb].row][l]) "read of a location holding no live byte";
          sram_q[bb].valid := true;
          sram_q[bb].dest[s] := cmd[bb].dest[s];
          sram_q[bb].word[l] := sram[bb][cmd[bb].row][l];
        end;
      end;
      for s: slot_t do
        if cmd[bb].dest[s].use then
          undefine sram[bb][cmd[bb].row][cmd[bb].dest[s].lane];
        end;
      end;
    elsif cmd[bb].op = WRITE & !cmd[bb].foreign then
      assert isundefined(sram[bb][cmd[bb].row][cmd[bb].lane]) "write lands on a byte not yet read";
      move_tag(sram[bb][cmd[bb].row][cmd[bb].lane], cmd[bb].data);
    end;
  end;

  -- bypass lane, delayed to edge 3
  bypass3 := bypass2;
  bypass2 := bypass1;
  clear_bypass(bypass1);
  if req.valid & !req.foreign & req.first then
    bypass1.valid := true;
    for s: slot_t do
      bypass1.depart[s] := req.slot[s].depart;
      if req.slot[s].source = FORWARD | req.slot[s].source = PASS then
        bypass1.has[s] := true;
        move_tag(bypass1.data[s], req.slot[s].data);
      end;
    end;
    if MUTANT = 4 then
      bypass3 := bypass1;
      clear_bypass(bypass1);
    end;
  end;

  -- reads: one word per bank, reads of one word merge
  for bb: bank_t do
    read_any[bb] := false;
    undefine read_row[bb];
  end;
  for s: slot_t do
    read_now[s] := false;
  end;
  all_sent := true;
  if req.valid & !req.foreign then
    for s: slot_t do
      if req.slot[s].source = MEMORY & !req.slot[s].sent then
        b := bank_of(req.slot[s].rd_loc);
        if !read_any[b] then
          read_any[b] := true;
          read_row[b] := row_of(req.slot[s].rd_loc);
        end;
        if read_row[b] = row_of(req.slot[s].rd_loc) then
          read_now[s] := true;
        else
          all_sent := false;
        end;
      end;
    end;
  end;
  if req.valid & req.foreign & req.first then
    for bb: bank_t do
      if req.foreign_rd[bb] then
        read_any[bb] := true;
      end;
    end;
  end;

  -- write room, counted before this edge's drain
  for bb: bank_t do
    needed[bb] := 0;
  end;
  if req.valid & !req.foreign then
    for s: slot_t do
      if req.slot[s].wr then
        b := bank_of(req.slot[s].wr_loc);
        if queue_match(b, req.slot[s].wr_loc) = QUEUE_DEPTH then
          needed[b] := needed[b] + 1;
        end;
      end;
    end;
  end;
  if req.valid & req.foreign then
    for bb: bank_t do
      if req.foreign_wr[bb] then
        needed[bb] := 1;
      end;
    end;
  end;
  room := true;
  for bb: bank_t do
    if queue[bb].count + needed[bb] > QUEUE_DEPTH then
      room := false;
    end;
  end;
  leaving := req.valid & all_sent & (room | MUTANT = 6);

  -- edge 1: bank command registers, reads first, writes drain otherwise
  for bb: bank_t do
    clear_command(cmd[bb]);
    if read_any[bb] then
      cmd[bb].op := READ;
      if !req.foreign then
        cmd[bb].row := read_row[bb];
        for s: slot_t do
          if read_now[s] & bank_of(req.slot[s].rd_loc) = bb then
            cmd[bb].dest[s].use := true;
            cmd[bb].dest[s].lane := lane_of(req.slot[s].rd_loc);
          end;
        end;
      end;
    elsif queue[bb].count > 0 then
      cmd[bb].op := WRITE;
      cmd[bb].foreign := queue[bb].entry[0].foreign;
      if !queue[bb].entry[0].foreign then
        cmd[bb].row := row_of(queue[bb].entry[0].loc);
        cmd[bb].lane := lane_of(queue[bb].entry[0].loc);
        move_tag(cmd[bb].data, queue[bb].entry[0].data);
      end;
      queue_pop(bb);
    end;
  end;

  -- writes of a leaving beat enter the queues
  if MUTANT = 5 & req.valid & !req.foreign & req.first then
    for s: slot_t do
      if req.slot[s].wr then
        queue_write(bank_of(req.slot[s].wr_loc), req.slot[s].wr_loc, req.slot[s].wr_data);
      end;
    end;
  end;
  if leaving & !req.foreign & MUTANT != 5 then
    for s: slot_t do
      if req.slot[s].wr then
        queue_write(bank_of(req.slot[s].wr_loc), req.slot[s].wr_loc, req.slot[s].wr_data);
      end;
    end;
  end;
  if leaving & req.foreign then
    for bb: bank_t do
      if req.foreign_wr[bb] then
        queue_foreign(bb);
      end;
    end;
  end;

  -- edge 0: request register
  if leaving | !req.valid then
    if offer = 1 then
      load_beat(length);
    elsif offer = 2 then
      load_foreign(rdmask, wrmask);
    else
      clear_request();
    end;
  else
    req.first := false;
    for s: slot_t do
      if read_now[s] then
        req.slot[s].sent := true;
      end;
    end;
  end;
end;

startstate "reset"
begin
  position := 0;
  wrapped := false;
  next_out := 0;
  for a: location_t do
    live[a] := false;
  end;
  clear_request();
  for b: bank_t do
    clear_command(cmd[b]);
    undefine sram[b];
    undefine queue[b];
    queue[b].count := 0;
    clear_readreg(sram_q[b]);
    clear_readreg(readreg[b]);
  end;
  clear_bypass(bypass1);
  clear_bypass(bypass2);
  clear_bypass(bypass3);
  clear_crossbar();
end;

rule "idle input"
  true
==>
begin
  clock(0, 0, 0, 0);
end;

ruleset length: 1..SLOTS do
  rule "beat offered"
    length = SLOTS | position = 0 & !wrapped
  ==>
  begin
    clock(1, length, 0, 0);
  end;
end;

-- foreign beats read and write one bank, or read both banks
ruleset rdmask: 1..MASKS-1 do
  ruleset wrmask: 0..MASKS-1 do
    rule "foreign beat offered"
      FOREIGN & (wrmask = rdmask & rdmask != MASKS-1 | wrmask = 0 & rdmask = MASKS-1)
    ==>
    begin
      clock(2, 0, rdmask, wrmask);
    end;
  end;
end;

liveness "request register empties"
  !req.valid;

liveness "pipeline empties"
  !req.valid & !bypass1.valid & !bypass2.valid & !bypass3.valid & !xbar.valid;
