-- ============================================================================
-- bank.m: bank queue, pick, fill replay and write holds
-- ============================================================================

-- One rule firing is one clock cycle of one bank and of the parts of the
-- top that feed it: the tag response register, one conflict buffer entry,
-- grants and the fill and store stations. Registers are read at their value
-- at the start of the cycle (the copy "o") and written for the next cycle.
-- Data is tracked by identity: a data SRAM word holds the tag of its line,
-- and the tag block answers from the same words.
--
-- TOGETHER lets a fill and a store be accepted in one cycle and written
-- fill first; the store then writes into the line that the fill brought
-- (finding M4 in the README). At 0 the top never raises fl_ready and
-- st_ready in the same cycle. The make fragment runs this file with other
-- values of LOADS, QUEUE and WRITES.
const
  QUEUE      : 3;
  SETS       : 2;
  WAYS       : 2;
  TAGS       : 3;
  LOADS      : 3;
  WRITES     : 1;
  LATE_LIMIT : 2;
  WAIT_LIMIT : 32;
  TOGETHER   : 0;

type
  entry_t  : scalarset(QUEUE);
  index_n  : 0..QUEUE;
  set_t    : 0..SETS-1;
  way_t    : 0..WAYS-1;
  tag_t    : 0..TAGS-1;
  id_t     : scalarset(LOADS);
  slot_n   : 0..1;
  wait_t   : 0..WAIT_LIMIT;
  alloc_t  : 0..3*TAGS+1;
  write_t  : 0..5*SETS*WAYS;

  -- tag result of a load: not yet known, a hit in "way", or a replay (tag
  -- miss, or replayed by a fill)
  result_t : enum { R_UNKNOWN, R_HIT, R_REPLAY };
  stage_t  : enum { S_WAIT, S_DUE, S_LATE };
  op_k     : enum { W_NONE, W_FILL, W_FULL, W_PARTIAL };

  load_t : record
    valid : boolean;
    id    : id_t;
    set   : set_t;
    tag   : tag_t;
    res   : result_t;
    way   : way_t;
  end;

  -- queue entry; copy0 and copy1 say which payload copies hold its payload
  entry_rec : record
    valid : boolean;
    id    : id_t;
    set   : set_t;
    tag   : tag_t;
    res   : result_t;
    way   : way_t;
    stage : stage_t;
    copy0 : boolean;
    copy1 : boolean;
  end;

  tw_t : record
    valid : boolean;
    res   : result_t;
    way   : way_t;
  end;

  -- a fill or store from acceptance to its write; the tag of a store is
  -- the line it hit when it was accepted
  op_t : record
    kind   : op_k;
    set    : set_t;
    way    : way_t;
    tag    : tag_t;
    count  : 0..7;
    rcycle : 0..7;
    wcycle : 0..7;
    merged : boolean;
  end;

  state_t : record
    -- bank
    queue   : array [entry_t] of entry_rec;
    older   : array [entry_t] of array [entry_t] of boolean;
    same    : array [entry_t] of array [entry_t] of boolean;
    payload : array [slot_n] of array [entry_t] of id_t;
    al      : array [slot_n] of load_t;
    alate   : boolean;
    twreg   : array [slot_n] of tw_t;
    grin    : 0..2;
    pkfree  : 0..2;
    pklate  : 0..3;
    pkpair  : boolean;
    -- data SRAM words, also the tag block's contents
    sram    : array [set_t] of array [way_t] of tag_t;
    -- top
    pend    : array [slot_n] of load_t;
    tw      : array [slot_n] of tw_t;
    buf     : load_t;
    credit  : index_n;
    gr      : 0..2;
    ontime  : boolean;
    waitc   : 0..LATE_LIMIT;
    head    : 0..LATE_LIMIT;
    ops     : array [slot_n] of op_t;
    budget  : 0..WRITES;
    -- checker
    live    : array [id_t] of boolean;
    idle    : wait_t;
  end;

var
  st : state_t;

-- ============================================================================
-- Record helpers
-- ============================================================================

procedure clear_load(var l: load_t);
begin
  l.valid := false;
  undefine l.id;
  undefine l.set;
  undefine l.tag;
  undefine l.res;
  undefine l.way;
end;

procedure clear_entry(var e: entry_rec);
begin
  e.valid := false;
  undefine e.id;
  undefine e.set;
  undefine e.tag;
  undefine e.res;
  undefine e.way;
  undefine e.stage;
  undefine e.copy0;
  undefine e.copy1;
end;

procedure clear_tw(var t: tw_t);
begin
  t.valid := false;
  undefine t.res;
  undefine t.way;
end;

procedure clear_op(var w: op_t);
begin
  w.kind := W_NONE;
  undefine w.set;
  undefine w.way;
  undefine w.tag;
  undefine w.count;
  undefine w.rcycle;
  undefine w.wcycle;
  undefine w.merged;
end;

-- tag response from the tag block: the way that holds the line, else a miss
procedure lookup(var l: load_t);
begin
  l.res := R_REPLAY;
  undefine l.way;
  for w: way_t do
    if st.sram[l.set][w] = l.tag then
      l.res := R_HIT;
      l.way := w;
    endif;
  endfor;
end;

-- ============================================================================
-- Write schedule
-- ============================================================================

-- Cycles are counted from acceptance (count 1 in the next cycle), and the
-- read and write cycles are set when the write is accepted.
function writes_now(w: op_t): boolean;
begin
  if w.kind = W_NONE then
    return false;
  endif;
  return w.count = w.wcycle;
end;

function reads_now(w: op_t): boolean;
begin
  if w.kind != W_PARTIAL then
    return false;
  endif;
  return w.count = w.rcycle;
end;

-- loads to the word of a partial store are held from its read to its write
function holds(w: op_t; s: set_t; y: way_t): boolean;
begin
  if w.kind != W_PARTIAL then
    return false;
  endif;
  return w.set = s & w.way = y & w.count >= w.rcycle & w.count <= w.wcycle;
end;

-- ============================================================================
-- Bank: pick, results, fill snoop, allocation and status
-- ============================================================================

-- The payload copy read for a result must hold that load, and a load that
-- reads data must find the line it hit, with no write to its data SRAM or
-- its check row and no partial-store read in the same cycle.
procedure result(var o: state_t; e: entry_rec; res: result_t; way: way_t;
                 copy: slot_n; i: entry_t);
begin
  if !st.live[e.id] then
    error "second result for one load";
  endif;
  st.live[e.id] := false;

  if isundefined(o.payload[copy][i]) then
    error "payload copy read for a result does not hold that load";
  endif;
  if o.payload[copy][i] != e.id then
    error "payload copy read for a result does not hold that load";
  endif;

  if res = R_HIT then
    for k: slot_n do
      if o.ops[k].kind != W_NONE then
        if writes_now(o.ops[k]) then
          if o.ops[k].way = way then
            error "data SRAM read and written in one cycle";
          endif;
          if o.ops[k].set = e.set then
            error "check row read in the cycle it is written";
          endif;
        endif;
        if reads_now(o.ops[k]) then
          error "check SRAM read by a load and a partial store in one cycle";
        endif;
        if holds(o.ops[k], e.set, way) then
          error "load reads a word during its read-modify-write";
        endif;
      endif;
    endfor;
    if o.sram[e.set][way] != e.tag then
      error "load returns the data of another line";
    endif;
  endif;
end;

procedure bank_cycle(var o: state_t);
var
  e       : entry_rec;
  res     : array [entry_t] of result_t;
  way     : array [entry_t] of way_t;
  ready   : array [entry_t] of boolean;
  first   : array [entry_t] of boolean;
  second  : array [entry_t] of boolean;
  used    : array [entry_t] of boolean;
  due     : index_n;
  picks   : 0..2;
  pair    : boolean;
  copy    : slot_n;
  writing : boolean;
  reading : boolean;
  fill    : boolean;
  wset    : set_t;
  wway    : way_t;
  late    : index_n;
  found   : boolean;
  x       : entry_t;
  l       : load_t;
begin
  -- this cycle's SRAM write and partial-store read
  writing := false;
  reading := false;
  fill := false;
  undefine wset;
  undefine wway;
  for k: slot_n do
    if writes_now(o.ops[k]) then
      writing := true;
      wset := o.ops[k].set;
      wway := o.ops[k].way;
      fill := o.ops[k].kind = W_FILL;
    endif;
    if reads_now(o.ops[k]) then
      reading := true;
    endif;
  endfor;

  -- tag result of each entry; in its pick cycle an on-time entry takes it
  -- from the tw_ register
  due := 0;
  for i: entry_t do
    undefine res[i];
    undefine way[i];
    e := o.queue[i];
    if e.valid then
      res[i] := e.res;
      if e.res = R_HIT then
        way[i] := e.way;
      endif;
      if e.stage = S_DUE then
        due := due + 1;
        if e.res = R_UNKNOWN then
          if !o.twreg[(e.copy0 ? 0 : 1)].valid then
            error "on-time pick without its tag result";
          endif;
          res[i] := o.twreg[(e.copy0 ? 0 : 1)].res;
          if res[i] = R_HIT then
            way[i] := o.twreg[(e.copy0 ? 0 : 1)].way;
          endif;
        endif;
      endif;
    endif;
  endfor;
  if due > 0 & o.grin > 0 then
    error "grant for a cycle with an on-time pick";
  endif;

  -- ready: tag result known, on time or granted, and not blocked; a replay
  -- reads no SRAM and is never blocked
  for i: entry_t do
    ready[i] := false;
    e := o.queue[i];
    if e.valid then
      if res[i] != R_UNKNOWN then
        if e.stage = S_DUE | (e.stage = S_LATE & o.grin > 0) then
          ready[i] := true;
          if res[i] = R_HIT then
            if reading then
              ready[i] := false;
            endif;
            if writing then
              if wway = way[i] | wset = e.set then
                ready[i] := false;
              endif;
            endif;
            for k: slot_n do
              if holds(o.ops[k], e.set, way[i]) then
                ready[i] := false;
              endif;
            endfor;
          endif;
        endif;
      endif;
    endif;
  endfor;

  -- oldest ready entry
  for i: entry_t do
    first[i] := ready[i];
    for j: entry_t do
      if ready[j] & o.older[j][i] then
        first[i] := false;
      endif;
    endfor;
  endfor;

  -- oldest ready entry to the same line with its payload in the other copy
  for i: entry_t do
    second[i] := false;
  endfor;
  if due = 2 | o.grin = 2 then
    for f: entry_t do
      if first[f] then
        for i: entry_t do
          if ready[i] & i != f then
            if o.same[f][i]
               & ((o.queue[f].copy0 & o.queue[i].copy1)
                  | (o.queue[f].copy1 & o.queue[i].copy0)) then
              second[i] := true;
              for j: entry_t do
                if ready[j] & j != f & j != i then
                  if o.same[f][j] & o.older[j][i]
                     & ((o.queue[f].copy0 & o.queue[j].copy1)
                        | (o.queue[f].copy1 & o.queue[j].copy0)) then
                    second[i] := false;
                  endif;
                endif;
              endfor;
            endif;
          endif;
        endfor;
      endif;
    endfor;
  endif;

  -- results; the first reads the copy that the second does not need
  picks := 0;
  pair := false;
  for i: entry_t do
    if second[i] then
      pair := true;
    endif;
  endfor;
  for f: entry_t do
    if first[f] then
      picks := picks + 1;
      if pair then
        for i: entry_t do
          if second[i] then
            copy := (o.queue[i].copy1 & o.queue[f].copy0 ? 0 : 1);
            result(o, o.queue[i], res[i], way[i], 1 - copy, i);
            picks := picks + 1;
          endif;
        endfor;
      else
        copy := (o.queue[f].copy0 ? 0 : 1);
      endif;
      result(o, o.queue[f], res[f], way[f], copy, f);
    endif;
  endfor;

  -- picked entries leave; the others take their tag result into the entry
  for i: entry_t do
    if first[i] | second[i] then
      clear_entry(st.queue[i]);
      for k: slot_n do
        undefine st.payload[k][i];
      endfor;
      for j: entry_t do
        st.older[i][j] := false;
        st.older[j][i] := false;
        st.same[i][j] := false;
        st.same[j][i] := false;
      endfor;
    elsif o.queue[i].valid then
      if o.queue[i].stage = S_DUE then
        st.queue[i].stage := S_LATE;
        st.queue[i].res := res[i];
        if res[i] = R_HIT then
          st.queue[i].way := way[i];
        endif;
      elsif o.queue[i].stage = S_WAIT then
        st.queue[i].stage := S_DUE;
      endif;
    endif;
  endfor;

  -- fill snoop: replay entries to the filled set whose way is the filled
  -- way or not yet known in the entry, and a late allocation in the
  -- allocation register to the filled set and way
  if writing & fill then
    for i: entry_t do
      if st.queue[i].valid then
        if st.queue[i].set = wset then
          if o.queue[i].res = R_UNKNOWN then
            st.queue[i].res := R_REPLAY;
            undefine st.queue[i].way;
          elsif st.queue[i].res = R_HIT then
            if st.queue[i].way = wway then
              st.queue[i].res := R_REPLAY;
              undefine st.queue[i].way;
            endif;
          endif;
        endif;
      endif;
    endfor;
  endif;

  -- allocation register into free entries, found from the valid bits at
  -- the start of the cycle
  for i: entry_t do
    used[i] := false;
  endfor;
  for k: slot_n do
    l := o.al[k];
    if l.valid then
      found := false;
      for i: entry_t do
        if !found & !o.queue[i].valid & !used[i] then
          x := i;
          found := true;
          used[i] := true;
        endif;
      endfor;
      if !found then
        error "allocation to a bank with no free entry";
      endif;
      if o.alate & writing & fill then
        if l.res = R_HIT & l.set = wset & l.way = wway then
          l.res := R_REPLAY;
          undefine l.way;
        endif;
      endif;
      st.queue[x].valid := true;
      st.queue[x].id := l.id;
      st.queue[x].set := l.set;
      st.queue[x].tag := l.tag;
      st.queue[x].res := (o.alate ? l.res : R_UNKNOWN);
      undefine st.queue[x].way;
      if o.alate & l.res = R_HIT then
        st.queue[x].way := l.way;
      endif;
      st.queue[x].stage := (o.alate ? S_LATE : S_WAIT);
      st.queue[x].copy0 := !o.al[1].valid | k = 0;
      st.queue[x].copy1 := !o.al[1].valid | k = 1;
      if !o.al[1].valid | k = 0 then
        st.payload[0][x] := l.id;
      endif;
      if !o.al[1].valid | k = 1 then
        st.payload[1][x] := l.id;
      endif;

      -- every queued entry is older; a matching line sets the bit in its
      -- row and the new entry's row
      for j: entry_t do
        if st.queue[j].valid & j != x then
          st.older[j][x] := true;
          if st.queue[j].set = l.set & st.queue[j].tag = l.tag then
            st.same[j][x] := true;
            st.same[x][j] := true;
          endif;
        endif;
      endfor;
    endif;
  endfor;

  st.twreg := o.tw;

  -- status to the top, registered
  st.pkfree := picks;
  late := 0;
  st.pkpair := false;
  for i: entry_t do
    if st.queue[i].valid then
      if st.queue[i].stage = S_LATE then
        late := late + 1;
        for j: entry_t do
          if j != i & st.queue[j].valid then
            if st.queue[j].stage = S_LATE & st.same[i][j]
               & ((st.queue[i].copy0 & st.queue[j].copy1)
                  | (st.queue[i].copy1 & st.queue[j].copy0)) then
              st.pkpair := true;
            endif;
          endif;
        endfor;
      endif;
    endif;
  endfor;
  st.pklate := (late > 3 ? 3 : late);
  st.grin := o.gr;
end;

-- ============================================================================
-- Top: writes, tag responses, conflict buffer, allocation and grants
-- ============================================================================

function new_id(): id_t;
begin
  for i: id_t do
    if !st.live[i] then
      return i;
    endif;
  endfor;
  error "no free load id";
end;

function free_ids(): 0..LOADS;
var n: 0..LOADS;
begin
  n := 0;
  for i: id_t do
    if !st.live[i] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure start_load(var l: load_t; s: set_t; t: tag_t);
begin
  l.valid := true;
  l.id := new_id();
  l.set := s;
  l.tag := t;
  l.res := R_UNKNOWN;
  undefine l.way;
  st.live[l.id] := true;
end;

procedure writes(var o: state_t);
var
  w : op_t;
begin
  for k: slot_n do
    w := o.ops[k];
    if writes_now(w) then
      switch w.kind
        case W_FILL:
          st.sram[w.set][w.way] := w.tag;
        case W_FULL, W_PARTIAL:
          if st.sram[w.set][w.way] != w.tag then
            error "store written into a line other than the one it hit";
          endif;
          if w.kind = W_PARTIAL & w.merged then
            error "read-modify-write overlaps another write to its word";
          endif;
      endswitch;

      -- a write between a partial store's read and write is lost by it
      for j: slot_n do
        if j != k & o.ops[j].kind = W_PARTIAL then
          if o.ops[j].set = w.set & o.ops[j].way = w.way
             & o.ops[j].count > o.ops[j].rcycle then
            st.ops[j].merged := true;
          endif;
        endif;
      endfor;
      clear_op(st.ops[k]);
    elsif w.kind != W_NONE then
      st.ops[k].count := w.count + 1;
    endif;
  endfor;
end;

-- A fill is written two cycles after acceptance. A store leaves the store
-- register one cycle after acceptance; a full store is written in the next
-- cycle, and a partial store reads in the next cycle and writes three
-- cycles after its read. A fill and a store accepted together are written
-- fill first, so the store leaves one cycle later.
procedure accept(choice: write_t);
var
  kind : 0..4;
  s    : set_t;
  y    : way_t;
  t    : tag_t;
  late : 0..7;
begin
  kind := (choice - 1) / (SETS * WAYS);
  s := ((choice - 1) % (SETS * WAYS)) / WAYS;
  y := (choice - 1) % WAYS;

  -- a fill brings the line that its set does not hold
  for x: tag_t do
    if st.sram[s][0] != x & st.sram[s][1] != x then
      t := x;
    endif;
  endfor;

  if kind != 0 then
    late := (kind >= 3 ? 1 : 0);
    st.ops[1].kind := ((kind = 1 | kind = 3) ? W_FULL : W_PARTIAL);
    st.ops[1].set := s;
    st.ops[1].way := y;
    st.ops[1].tag := st.sram[s][y];
    st.ops[1].count := 1;
    st.ops[1].rcycle := late + 2;
    st.ops[1].wcycle := late + (st.ops[1].kind = W_FULL ? 2 : 5);
    st.ops[1].merged := false;
  endif;
  if kind = 0 | kind >= 3 then
    st.ops[0].kind := W_FILL;
    st.ops[0].set := s;
    st.ops[0].way := y;
    st.ops[0].tag := t;
    st.ops[0].count := 1;
    st.ops[0].rcycle := 0;
    st.ops[0].wcycle := 2;
    st.ops[0].merged := false;
  endif;
  st.budget := st.budget - 1;
end;

-- allocation choice: 0 none, then for each line of set 0 a single, a pair
-- and a load that enters the conflict buffer, and last the buffer entry.
-- Loads use set 0 only; writes use both sets, so a write to the other set
-- still meets a load in its data SRAM.
function alloc_kind(choice: alloc_t): 0..4;
begin
  if choice = 0 then
    return 0;
  elsif choice = 3 * TAGS + 1 then
    return 4;
  else
    return (choice - 1) / TAGS + 1;
  endif;
end;

procedure top_cycle(var o: state_t; choice: alloc_t; grant: 0..2;
                    wchoice: write_t);
var
  kind     : 0..4;
  s        : set_t;
  t        : tag_t;
  inflight : 0..4;
  avail    : 0..3;
begin
  -- fills and stores
  writes(o);

  -- tag responses to last cycle's requests see this cycle's fill write
  for k: slot_n do
    clear_tw(st.tw[k]);
    if o.pend[k].valid then
      lookup(st.pend[k]);
      st.tw[k].valid := true;
      st.tw[k].res := st.pend[k].res;
      if st.pend[k].res = R_HIT then
        st.tw[k].way := st.pend[k].way;
      endif;
    endif;
    clear_load(st.pend[k]);
  endfor;

  -- conflict buffer: fill snoop on entries that know their tag result,
  -- then the response for an entry that came in last cycle
  if st.buf.valid then
    if st.buf.res = R_HIT then
      for k: slot_n do
        if o.ops[k].kind = W_FILL then
          if writes_now(o.ops[k]) & o.ops[k].set = st.buf.set
             & o.ops[k].way = st.buf.way then
            st.buf.res := R_REPLAY;
            undefine st.buf.way;
          endif;
        endif;
      endfor;
    elsif st.buf.res = R_UNKNOWN then
      lookup(st.buf);
    endif;
  endif;

  -- allocation on the al_ bus
  kind := alloc_kind(choice);
  for k: slot_n do
    clear_load(st.al[k]);
  endfor;
  st.alate := kind = 4;
  st.ontime := kind = 1 | kind = 2;
  if kind >= 1 & kind <= 3 then
    s := 0;
    t := (choice - 1) % TAGS;
  endif;
  switch kind
    case 1:
      start_load(st.al[0], s, t);
      st.pend[0] := st.al[0];
    case 2:
      start_load(st.al[0], s, t);
      start_load(st.al[1], s, t);
      st.pend := st.al;
    case 3:
      start_load(st.buf, s, t);
    case 4:
      if o.buf.res = R_UNKNOWN then
        error "conflict buffer entry allocated before its tag result";
      endif;
      st.al[0] := st.buf;
      clear_load(st.buf);
  endswitch;
  if o.credit + o.pkfree > QUEUE then
    error "credit above the queue size";
  endif;
  st.credit := o.credit + o.pkfree - (kind = 2 ? 2 : (kind = 1 | kind = 4 ? 1 : 0));

  -- grants for the pick two cycles on, never for a cycle with an on-time
  -- pick; a waiting bank is granted once no on-time pick is in the way
  inflight := o.gr + o.grin;
  avail := (o.pklate > inflight ? o.pklate - inflight : 0);
  st.gr := grant;
  if grant > 0 | o.pklate = 0 then
    st.waitc := 0;
  elsif avail > 0 & o.waitc < LATE_LIMIT then
    st.waitc := o.waitc + 1;
  endif;

  -- cycles the buffer entry has waited with its tag result known
  if kind = 4 | !o.buf.valid then
    st.head := 0;
  elsif o.buf.res = R_UNKNOWN then
    st.head := 0;
  elsif o.head < LATE_LIMIT then
    st.head := o.head + 1;
  endif;

  -- fill and store acceptance
  if wchoice != 0 then
    accept(wchoice);
  endif;

  -- progress: with loads in flight a result comes within WAIT_LIMIT
  -- cycles; oldest-first picks and the bounded write budget make this a
  -- bound on the wait of every load
  if free_ids() = LOADS | st.pkfree > 0 then
    st.idle := 0;
  elsif o.idle + 1 >= WAIT_LIMIT then
    error "loads in flight and no result for WAIT_LIMIT cycles";
  else
    st.idle := o.idle + 1;
  endif;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- grants: none, or as many as the bank can use (two for a same-line pair)
function grants(): 0..2;
var
  inflight : 0..4;
  avail    : 0..3;
begin
  inflight := st.gr + st.grin;
  avail := (st.pklate > inflight ? st.pklate - inflight : 0);
  if st.ontime | avail = 0 then
    return 0;
  elsif avail >= 2 & st.pkpair then
    return 2;
  else
    return 1;
  endif;
end;

-- a bank that has waited LATE_LIMIT cycles is granted when it can be
function grant_ok(grant: 0..1): boolean;
begin
  if grant = 1 then
    return grants() > 0;
  endif;
  return st.waitc < LATE_LIMIT | grants() = 0;
end;

-- The conflict buffer entry goes to the bank in every cycle without a lane
-- allocation once its tag result is known, and before any lane once it has
-- waited LATE_LIMIT cycles (finding M1 in the README).
function buffer_due(): boolean;
begin
  if !st.buf.valid then
    return false;
  endif;
  return st.buf.res != R_UNKNOWN & st.credit >= 1;
end;

function alloc_ok(choice: alloc_t): boolean;
var
  kind : 0..4;
begin
  kind := alloc_kind(choice);
  switch kind
    case 0:
      return !buffer_due();
    case 1, 2:
      -- a waiting bank gets no on-time allocation, so a grant can follow
      if st.waitc = LATE_LIMIT | (buffer_due() & st.head = LATE_LIMIT) then
        return false;
      endif;
      return st.credit >= kind & free_ids() >= kind;
    case 3:
      return !st.buf.valid & free_ids() >= 1;
    else
      if !st.buf.valid then
        return false;
      endif;
      return st.buf.res != R_UNKNOWN & st.credit >= 1;
  endswitch;
end;

function write_ok(wchoice: write_t): boolean;
begin
  if wchoice = 0 then
    return true;
  endif;
  if TOGETHER = 0 & wchoice > 3 * SETS * WAYS then
    return false;
  endif;
  return st.budget > 0 & st.ops[0].kind = W_NONE & st.ops[1].kind = W_NONE;
end;

ruleset choice: alloc_t; grant: 0..1; wchoice: write_t do
  rule "cycle"
    alloc_ok(choice) & grant_ok(grant) & write_ok(wchoice)
  ==>
  var
    o : state_t;
  begin
    o := st;
    bank_cycle(o);
    top_cycle(o, choice, (grant = 1 ? grants() : 0), wchoice);
  endrule;
endruleset;

-- ============================================================================
-- Reset state
-- ============================================================================

startstate "reset"
begin
  for i: entry_t do
    clear_entry(st.queue[i]);
    for j: entry_t do
      st.older[i][j] := false;
      st.same[i][j] := false;
    endfor;
    for k: slot_n do
      undefine st.payload[k][i];
    endfor;
  endfor;
  for k: slot_n do
    clear_load(st.al[k]);
    clear_tw(st.twreg[k]);
    clear_load(st.pend[k]);
    clear_tw(st.tw[k]);
    clear_op(st.ops[k]);
  endfor;
  st.alate := false;
  st.grin := 0;
  st.pkfree := 0;
  st.pklate := 0;
  st.pkpair := false;
  for s: set_t do
    for w: way_t do
      st.sram[s][w] := w;
    endfor;
  endfor;
  clear_load(st.buf);
  st.credit := QUEUE;
  st.gr := 0;
  st.ontime := false;
  st.waitc := 0;
  st.head := 0;
  st.budget := WRITES;
  for i: id_t do
    st.live[i] := false;
  endfor;
  st.idle := 0;
end;
