-- ============================================================================
-- slots.m: steering, slot, grant and throttle messages
-- ============================================================================

-- One rule firing is one clock cycle. Every register is read at its value
-- at the start of the cycle (the copy "o") and written for the next cycle.

-- BANKS banks are modelled in full. With OUTSIDE set, a lane can also load
-- from a bank outside the model, which never conflicts and is picked on
-- time. SATURATE makes every lane offer a load whenever it is ready.
-- PROGRESS turns on the wait counters, each bounded by WAIT_LIMIT. The
-- make fragment runs this file with other values of these constants.
--
-- The last three constants select rules that the model adds to the
-- interface; with any of them at 0 the model fails (findings M1 to M3 in
-- the README). HEAD_RULE gives a conflict buffer head that has waited
-- LATE_LIMIT cycles the allocation before any lane. FAIR_RULE orders the
-- lanes by the cycle in which each last steered a load, the lane that has
-- waited longer first, instead of from a pointer that moves one lane each
-- cycle. HOLD_RULE also holds the VA register of
-- the throttled lane in the diversion cycle.
const
  LANES      : 2;
  BANKS      : 2;
  OUTSIDE    : 0;
  QUEUE      : 3;
  BUFFER     : 2;
  LATE_LIMIT : 2;
  WRITES     : 1;
  SATURATE   : 1;
  PROGRESS   : 1;
  WAIT_LIMIT : 12;
  HEAD_RULE  : 1;
  FAIR_RULE  : 1;
  HOLD_RULE  : 1;

  TARGETS    : BANKS + OUTSIDE;

type
  lane_t    : 0..LANES-1;
  bank_t    : 0..BANKS-1;
  target_t  : 0..BANKS;
  route_t   : 0..TARGETS*TARGETS+BANKS-1;
  wait_t    : 0..WAIT_LIMIT;
  entry_n   : 1..QUEUE;
  index_n   : 0..QUEUE;
  buffer_n  : 0..BUFFER-1;
  count_b   : 0..BUFFER;
  slot_n    : 0..1;
  event_t   : 0..BANKS;

  -- a pair has its lower half (lane 0, payload copy 0) just before its
  -- upper half (lane 1, copy 1) in age order; a half whose mate has been
  -- picked becomes a single
  half_t    : enum { H_SINGLE, H_LOWER, H_UPPER };
  stage_t   : enum { S_WAIT, S_DUE, S_LATE };
  owner_k   : enum { O_NONE, O_ONTIME, O_GRANT };
  steer_t   : enum { R_NONE, R_ONTIME, R_BUFFERED, R_STALLED };
  outcome_a : array [lane_t] of steer_t;
  banks_a   : array [lane_t] of target_t;
  flags_a   : array [lane_t] of boolean;

  -- load in a lane register (issue, skid, VA); its bank is chosen when it
  -- is first steered and kept while it stalls
  lane_load_t : record
    valid : boolean;
    bank  : target_t;
  end;

  lane_state_t : record
    ir    : lane_load_t;
    sk    : lane_load_t;
    vr    : lane_load_t;
    ready : boolean;
    stall : wait_t;
  end;

  -- queue entry in age order; the lane of an on-time single is kept until
  -- its pick, a late entry returns on a granted lane
  entry_t : record
    valid : boolean;
    stage : stage_t;
    half  : half_t;
    lane  : lane_t;
  end;

  buffered_t : record
    valid : boolean;
    known : boolean;
  end;

  grant_t : record
    count : 0..2;
    lane  : array [slot_n] of lane_t;
  end;

  owner_t : record
    kind : owner_k;
    bank : target_t;
  end;

  throttle_t : record
    active : boolean;
    bank   : bank_t;
    lane   : lane_t;
    phase  : 0..3;
  end;

  bank_state_t : record
    queue  : array [entry_n] of entry_t;
    al     : array [slot_n] of entry_t;
    grin   : grant_t;
    pkfree : 0..2;
    pklate : 0..3;
    pkpair : boolean;
    starve : wait_t;
  end;

  state_t : record
    -- lanes and steering
    lane    : array [lane_t] of lane_state_t;
    ptr     : lane_t;
    first   : lane_t;
    buf     : array [bank_t] of array [buffer_n] of buffered_t;
    bufwait : array [bank_t] of wait_t;
    head    : array [bank_t] of 0..LATE_LIMIT;
    credit  : array [bank_t] of 0..QUEUE;
    onalloc : array [bank_t] of boolean;
    -- slot control; own[n][k] is the owner of slot t+k on lane n
    own     : array [lane_t] of array [5..7] of owner_t;
    gr      : array [bank_t] of grant_t;
    waitc   : array [bank_t] of 0..LATE_LIMIT;
    thr     : throttle_t;
    -- banks
    bank    : array [bank_t] of bank_state_t;
    -- environment
    budget  : 0..WRITES;
  end;

var
  st : state_t;

-- ============================================================================
-- Record helpers
-- ============================================================================

procedure clear_lane_load(var l: lane_load_t);
begin
  l.valid := false;
  undefine l.bank;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.stage;
  undefine e.half;
  undefine e.lane;
end;

procedure clear_buffered(var e: buffered_t);
begin
  e.valid := false;
  undefine e.known;
end;

procedure clear_grant(var g: grant_t);
begin
  g.count := 0;
  undefine g.lane;
end;

procedure clear_owner(var w: owner_t);
begin
  w.kind := O_NONE;
  undefine w.bank;
end;

procedure clear_throttle(var t: throttle_t);
begin
  t.active := false;
  undefine t.bank;
  undefine t.lane;
  undefine t.phase;
end;

-- Progress counters. A stalled lane, a conflict buffer head and a bank with
-- late entries must each move within WAIT_LIMIT cycles. With a FIFO buffer
-- and oldest-first picks this bounds the wait of every load.
procedure older(var a: wait_t; what: 0..2);
begin
  if PROGRESS = 0 then
    return;
  endif;
  if a + 1 >= WAIT_LIMIT then
    switch what
      case 0: error "a lane stalled for WAIT_LIMIT cycles";
      case 1: error "a conflict buffer head waited WAIT_LIMIT cycles";
      else    error "a bank had late entries but no late pick for WAIT_LIMIT cycles";
    endswitch;
  endif;
  a := a + 1;
end;

function entry_lane(e: entry_t): lane_t;
begin
  switch e.half
    case H_LOWER: return 0;
    case H_UPPER: return 1;
    else          return e.lane;
  endswitch;
end;

-- ============================================================================
-- Bank: pick, results, queue write and status
-- ============================================================================

-- Results leave the model at the pick. The result tags follow two cycles
-- later, the wakeup three, the data four and the writeback five, so each
-- result is checked against the owner of slot t+5.
procedure retire(var o: state_t; b: bank_t; lane: lane_t; granted: boolean);
begin
  if o.own[lane][5].kind = O_NONE then
    error "result for a slot that nobody owns";
  endif;
  if o.own[lane][5].bank != b then
    error "result for a slot owned by another bank";
  endif;
  if granted & o.own[lane][5].kind != O_GRANT then
    error "late result on an on-time slot";
  endif;
  if !granted & o.own[lane][5].kind != O_ONTIME then
    error "on-time result on a granted slot";
  endif;
end;

procedure bank_cycle(var o: state_t; b: bank_t; event: event_t);
var
  g       : grant_t;
  due     : index_n;
  late    : index_n;
  first   : index_n;
  second  : index_n;
  q       : array [entry_n] of entry_t;
  n       : index_n;
  used    : index_n;
  e       : entry_t;
  blocked : boolean;
begin
  g := o.bank[b].grin;
  blocked := event = b + 1;

  due := 0;
  late := 0;
  for i: entry_n do
    e := o.bank[b].queue[i];
    if e.valid then
      if e.stage = S_DUE then
        due := due + 1;
      elsif e.stage = S_LATE then
        late := late + 1;
      endif;
    endif;
  endfor;
  if due > 0 & g.count > 0 then
    error "grant for a cycle with an on-time pick";
  endif;

  -- pick: the on-time entries, or the oldest late entry and its mate with
  -- two grants; a write in this cycle blocks every pick of the bank
  first := 0;
  second := 0;
  if !blocked then
    for i: entry_n do
      e := o.bank[b].queue[i];
      if e.valid & first = 0 then
        if e.stage = S_DUE | (e.stage = S_LATE & g.count > 0) then
          first := i;
        endif;
      endif;
    endfor;
    if first != 0 & first < QUEUE then
      e := o.bank[b].queue[first];
      if e.half = H_LOWER & (e.stage = S_DUE | g.count = 2) then
        second := first + 1;
      endif;
    endif;
  endif;

  if first != 0 then
    e := o.bank[b].queue[first];
    if e.stage = S_DUE then
      retire(o, b, entry_lane(e), false);
    else
      retire(o, b, g.lane[0], true);
    endif;
  endif;
  if second != 0 then
    e := o.bank[b].queue[second];
    if e.stage = S_DUE then
      retire(o, b, entry_lane(e), false);
    else
      retire(o, b, g.lane[1], true);
    endif;
  endif;

  -- free entries are found from the valid bits at the start of the cycle
  used := 0;
  for i: entry_n do
    if o.bank[b].queue[i].valid then used := used + 1; endif;
  endfor;
  for k: slot_n do
    if o.bank[b].al[k].valid then
      if used = QUEUE then
        error "allocation to a bank with no free entry";
      endif;
      used := used + 1;
    endif;
  endfor;

  -- survivors in age order, then the allocation register
  for i: entry_n do
    clear_entry(q[i]);
  endfor;
  n := 0;
  for i: entry_n do
    e := o.bank[b].queue[i];
    if e.valid & i != first & i != second then
      if e.half = H_UPPER & i = first + 1 then
        e.half := H_SINGLE;
        e.lane := 1;
      endif;
      if e.stage = S_DUE then
        e.stage := S_LATE;
      elsif e.stage = S_WAIT then
        e.stage := S_DUE;
      endif;
      if e.stage = S_LATE then
        undefine e.lane;
      endif;
      n := n + 1;
      q[n] := e;
    endif;
  endfor;
  for k: slot_n do
    if o.bank[b].al[k].valid then
      n := n + 1;
      q[n] := o.bank[b].al[k];
    endif;
  endfor;
  st.bank[b].queue := q;

  -- status to the top, registered
  st.bank[b].pkfree := (first != 0 ? 1 : 0) + (second != 0 ? 1 : 0);
  late := 0;
  st.bank[b].pkpair := false;
  for i: entry_n do
    if q[i].valid then
      if q[i].stage = S_LATE then
        late := late + 1;
        if q[i].half = H_LOWER then
          st.bank[b].pkpair := true;
        endif;
      endif;
    endif;
  endfor;
  st.bank[b].pklate := (late > 3 ? 3 : late);

  -- progress of the late entries
  if late = 0 then
    st.bank[b].starve := 0;
  elsif first != 0 & g.count > 0 then
    st.bank[b].starve := 0;
  else
    older(st.bank[b].starve, 2);
  endif;

  st.bank[b].grin := o.gr[b];
end;

-- ============================================================================
-- Top: steering, conflict buffers and credits
-- ============================================================================

-- the throttled lane allocates nothing in the diversion cycle
function held(var o: state_t; n: lane_t): boolean;
begin
  if HOLD_RULE = 0 | !o.thr.active then
    return false;
  endif;
  return o.thr.phase = 2 & o.thr.lane = n;
end;

procedure steer(var o: state_t; vb: banks_a; pairq: 0..1;
                var outcome: outcome_a; var outside: flags_a);
var
  cand     : array [slot_n] of lane_t;
  ncand    : 0..2;
  l        : lane_t;
  diverted : boolean;
  older_ok : boolean;
  take_buf : boolean;
  pair     : boolean;
  winners  : 0..2;
  bf       : array [buffer_n] of buffered_t;
  cnt      : count_b;
  al       : array [slot_n] of entry_t;
  other    : lane_t;
begin
  for n: lane_t do
    outcome[n] := R_NONE;
    outside[n] := false;
    if o.lane[n].vr.valid then
      if held(o, n) then
        outcome[n] := R_STALLED;
        st.lane[n].vr.bank := vb[n];
      elsif vb[n] = BANKS then
        outcome[n] := R_ONTIME;
        outside[n] := true;
      endif;
    endif;
  endfor;

  for b: bank_t do
    -- requests in priority order from the pointer
    ncand := 0;
    undefine cand;
    for i: lane_t do
      l := ((FAIR_RULE = 1 ? o.first : o.ptr) + i) % LANES;
      if o.lane[l].vr.valid & !held(o, l) then
        if vb[l] = b then
          cand[ncand] := l;
          ncand := ncand + 1;
        endif;
      endif;
    endfor;

    -- the tag results of last cycle's buffer entries arrive now
    bf := o.buf[b];
    cnt := 0;
    for i: buffer_n do
      if bf[i].valid then cnt := cnt + 1; endif;
    endfor;

    diverted := false;
    if o.thr.active then
      diverted := o.thr.phase = 2 & o.thr.bank = b;
    endif;
    older_ok := false;
    if cnt > 0 & o.credit[b] >= 1 then
      older_ok := bf[0].known;
    endif;

    -- who takes the bank's one allocation
    take_buf := false;
    pair := false;
    winners := 0;
    if (cnt = BUFFER | (HEAD_RULE = 1 & o.head[b] = LATE_LIMIT)) & older_ok then
      take_buf := true;
    elsif !diverted & ncand > 0 & o.credit[b] >= 1 then
      pair := ncand = 2 & pairq = 1 & o.credit[b] >= 2;
      winners := (pair ? 2 : 1);
    elsif older_ok then
      take_buf := true;
    endif;

    for k: slot_n do
      clear_entry(al[k]);
    endfor;

    -- the older buffer entry leaves as a late allocation
    if take_buf then
      al[0].valid := true;
      al[0].stage := S_LATE;
      al[0].half := H_SINGLE;
      for i: buffer_n do
        if i < BUFFER - 1 then
          bf[i] := bf[i + 1];
        endif;
      endfor;
      clear_buffered(bf[BUFFER - 1]);
      cnt := cnt - 1;
    endif;

    -- lane allocations, on time in this cycle
    for k: slot_n do
      if k < winners then
        l := (pair ? k : cand[0]);
        al[k].valid := true;
        al[k].stage := S_WAIT;
        if pair then
          al[k].half := (k = 0 ? H_LOWER : H_UPPER);
        else
          al[k].half := H_SINGLE;
          al[k].lane := l;
        endif;
        outcome[l] := R_ONTIME;
      endif;
    endfor;
    st.bank[b].al := al;
    st.onalloc[b] := winners > 0;
    st.credit[b] := o.credit[b] - winners - (take_buf ? 1 : 0);

    for i: buffer_n do
      if bf[i].valid then
        bf[i].known := true;
      endif;
    endfor;

    -- losers go to the buffer or stall their lane
    for i: slot_n do
      if i < ncand then
        l := cand[i];
        if outcome[l] = R_NONE then
          if cnt < BUFFER then
            bf[cnt].valid := true;
            bf[cnt].known := false;
            cnt := cnt + 1;
            outcome[l] := R_BUFFERED;
          else
            outcome[l] := R_STALLED;
            st.lane[l].vr.bank := b;
          endif;
        endif;
      endif;
    endfor;
    st.buf[b] := bf;

    -- progress of the buffer head
    if take_buf | cnt = 0 then
      st.bufwait[b] := 0;
    else
      older(st.bufwait[b], 1);
    endif;

    -- cycles the head has waited with its tag result known
    if take_buf | cnt = 0 | !o.buf[b][0].valid then
      st.head[b] := 0;
    elsif !o.buf[b][0].known then
      st.head[b] := 0;
    elsif o.head[b] < LATE_LIMIT then
      st.head[b] := o.head[b] + 1;
    endif;
  endfor;

  -- with two lanes the order is the lane ahead; it passes to the other
  -- lane when only the lane ahead steered its load
  other := (o.first + 1) % LANES;
  if (outcome[o.first] = R_ONTIME | outcome[o.first] = R_BUFFERED)
     & outcome[other] != R_ONTIME & outcome[other] != R_BUFFERED then
    st.first := other;
  endif;

  -- pk_free is registered at the top and counted one cycle later
  for b: bank_t do
    if st.credit[b] + o.bank[b].pkfree > QUEUE then
      error "credit above the queue size";
    endif;
    st.credit[b] := st.credit[b] + o.bank[b].pkfree;
  endfor;
end;

-- ============================================================================
-- Top: grants, starvation counters, throttle
-- ============================================================================

procedure grant(var o: state_t);
var
  avail    : array [bank_t] of 0..3;
  inflight : 0..4;
  b        : bank_t;
  given    : array [bank_t] of 0..2;
  free     : array [lane_t] of boolean;
  start    : boolean;
  first_b  : bank_t;
begin
  -- late entries reported on pk_late less the grants still on their way
  for x: bank_t do
    inflight := o.gr[x].count + o.bank[x].grin.count;
    avail[x] := (o.bank[x].pklate > inflight ? o.bank[x].pklate - inflight : 0);
    given[x] := 0;
    clear_grant(st.gr[x]);
  endfor;

  -- slot t+7 is free on a lane that allocated nothing in t-1
  for n: lane_t do
    free[n] := o.own[n][7].kind = O_NONE;
  endfor;

  -- the throttled bank first, then from the rotating pointer
  first_b := o.ptr % BANKS;
  if o.thr.active then
    if o.thr.phase = 3 then
      first_b := o.thr.bank;
    endif;
  endif;
  for i: bank_t do
    b := (first_b + i) % BANKS;
    if avail[b] > 0 & !o.onalloc[b] then
      for n: lane_t do
        if free[n] & (given[b] = 0 | (given[b] = 1 & o.bank[b].pkpair & avail[b] >= 2)) then
          st.gr[b].lane[given[b]] := n;
          given[b] := given[b] + 1;
          free[n] := false;
          if st.own[n][7].kind != O_NONE then
            error "slot granted that already has an owner";
          endif;
          st.own[n][7].kind := O_GRANT;
          st.own[n][7].bank := b;
        endif;
      endfor;
    endif;
    st.gr[b].count := given[b];
  endfor;

  -- a throttle ends in a grant unless its bank's late entries have all
  -- been granted meanwhile
  if o.thr.active then
    if o.thr.phase = 3 & avail[o.thr.bank] > 0 & given[o.thr.bank] = 0 then
      error "throttle freed no slot for its bank";
    endif;
  endif;

  -- starvation counters
  for x: bank_t do
    if given[x] > 0 | o.bank[x].pklate = 0 then
      st.waitc[x] := 0;
    elsif avail[x] > 0 & o.waitc[x] < LATE_LIMIT then
      st.waitc[x] := o.waitc[x] + 1;
    endif;
  endfor;

  -- throttle: one lane's ready low next cycle, diversion two cycles later
  if o.thr.active then
    if o.thr.phase = 3 then
      clear_throttle(st.thr);
    else
      st.thr.phase := o.thr.phase + 1;
    endif;
  else
    start := false;
    for i: bank_t do
      b := (o.ptr + i) % BANKS;
      if !start & st.waitc[b] = LATE_LIMIT then
        start := true;
        st.thr.active := true;
        st.thr.bank := b;
        st.thr.lane := o.ptr;
        st.thr.phase := 0;
      endif;
    endfor;
  endif;
end;

-- ============================================================================
-- Lanes: issue, skid and VA registers
-- ============================================================================

procedure lanes(var o: state_t; issue0: 0..1; issue1: 0..1;
                var outcome: outcome_a);
var
  nl   : lane_load_t;
  hold : boolean;
begin
  for n: lane_t do
    clear_lane_load(nl);
    if (n = 0 ? issue0 : issue1) = 1 then
      assert o.lane[n].ready "load accepted while ready is low";
      nl.valid := true;
    endif;

    if outcome[n] = R_STALLED then
      if nl.valid then
        if !o.lane[n].ir.valid then
          st.lane[n].ir := nl;
        else
          assert !o.lane[n].sk.valid "skid buffer overrun";
          st.lane[n].sk := nl;
        endif;
      endif;
      older(st.lane[n].stall, 0);
    else
      st.lane[n].vr := o.lane[n].ir;
      if o.lane[n].sk.valid then
        assert !nl.valid "load accepted with a full skid buffer";
        st.lane[n].ir := o.lane[n].sk;
        clear_lane_load(st.lane[n].sk);
      else
        st.lane[n].ir := nl;
      endif;
      st.lane[n].stall := 0;
    endif;

    hold := false;
    if st.thr.active then
      hold := st.thr.phase = 0 & st.thr.lane = n;
    endif;
    st.lane[n].ready := outcome[n] != R_STALLED & !st.lane[n].sk.valid & !hold;
  endfor;
end;

-- ============================================================================
-- End of cycle: slot owners move on by one cycle
-- ============================================================================

procedure tick(var outside: flags_a);
begin
  -- a slot taken on time outside the model is needed only by the grant
  -- decision, which reads slot t+7, so it is forgotten after that
  for n: lane_t do
    for k := 5 to 6 do
      st.own[n][k] := st.own[n][k + 1];
    endfor;
    if st.own[n][6].kind = O_ONTIME then
      if st.own[n][6].bank = BANKS then
        clear_owner(st.own[n][6]);
      endif;
    endif;
    clear_owner(st.own[n][7]);
    if outside[n] then
      if st.own[n][7].kind != O_NONE then
        error "two on-time allocations for one lane slot";
      endif;
      st.own[n][7].kind := O_ONTIME;
      st.own[n][7].bank := BANKS;
    endif;
  endfor;

  -- this cycle's on-time allocations own slot t+8, which is t+7 seen from
  -- the next cycle
  for x: bank_t do
    for k: slot_n do
      if st.bank[x].al[k].valid then
        if st.bank[x].al[k].stage = S_WAIT then
          if st.own[entry_lane(st.bank[x].al[k])][7].kind != O_NONE then
            error "two on-time allocations for one lane slot";
          endif;
          st.own[entry_lane(st.bank[x].al[k])][7].kind := O_ONTIME;
          st.own[entry_lane(st.bank[x].al[k])][7].bank := x;
        endif;
      endif;
    endfor;
  endfor;

  st.ptr := (st.ptr + 1) % LANES;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- A route names the bank of each VA register load that steers for the
-- first time (a stalled load keeps its bank), or a pair to one bank: routes
-- below TARGETS * TARGETS give a bank to each lane, the rest pair both lanes
-- on bank route - TARGETS * TARGETS.
function route_bank(n: lane_t; route: route_t): target_t;
begin
  if st.lane[n].vr.valid then
    if !isundefined(st.lane[n].vr.bank) then
      return st.lane[n].vr.bank;
    endif;
  endif;
  if route >= TARGETS * TARGETS then
    return route - TARGETS * TARGETS;
  endif;
  return (n = 0 ? route % TARGETS : route / TARGETS);
end;

-- every route is offered only where it differs from the others
function route_ok(route: route_t): boolean;
var
  choice : target_t;
begin
  if route >= TARGETS * TARGETS then
    if !st.lane[0].vr.valid | !st.lane[1].vr.valid then
      return false;
    endif;
    return route_bank(0, route) = route - TARGETS * TARGETS
           & route_bank(1, route) = route - TARGETS * TARGETS;
  endif;
  for n: lane_t do
    choice := (n = 0 ? route % TARGETS : route / TARGETS);
    if choice != 0 then
      if !st.lane[n].vr.valid then
        return false;
      endif;
      if !isundefined(st.lane[n].vr.bank) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- a write is offered only in a cycle in which it blocks a pick
function pickable(b: bank_t): boolean;
begin
  for i: entry_n do
    if st.bank[b].queue[i].valid then
      if st.bank[b].queue[i].stage = S_DUE then
        return true;
      endif;
      if st.bank[b].queue[i].stage = S_LATE & st.bank[b].grin.count > 0 then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function issue_ok(issue: 0..3): boolean;
var
  want : boolean;
begin
  for n: lane_t do
    want := (n = 0 ? issue % 2 : issue / 2) = 1;
    if want & !st.lane[n].ready then
      return false;
    endif;
    if SATURATE = 1 & !want & st.lane[n].ready then
      return false;
    endif;
  endfor;
  return true;
end;

ruleset issue: 0..3; route: route_t; event: event_t do
  rule "cycle"
    issue_ok(issue) & route_ok(route)
    & (event = 0 | (st.budget > 0 & pickable(event - 1)))
  ==>
  var
    o       : state_t;
    outcome : outcome_a;
    outside : flags_a;
    vb      : banks_a;
  begin
    vb[0] := route_bank(0, route);
    vb[1] := route_bank(1, route);
    o := st;
    for b: bank_t do
      bank_cycle(o, b, event);
    endfor;
    steer(o, vb, (route >= TARGETS * TARGETS ? 1 : 0), outcome, outside);
    grant(o);
    lanes(o, issue % 2, issue / 2, outcome);
    tick(outside);
    if event != 0 then
      st.budget := st.budget - 1;
    endif;
  endrule;
endruleset;

-- ============================================================================
-- Reset state
-- ============================================================================

startstate "reset"
begin
  for n: lane_t do
    clear_lane_load(st.lane[n].ir);
    clear_lane_load(st.lane[n].sk);
    clear_lane_load(st.lane[n].vr);
    st.lane[n].ready := true;
    st.lane[n].stall := 0;
    for k := 5 to 7 do
      clear_owner(st.own[n][k]);
    endfor;
  endfor;
  st.ptr := 0;
  st.first := 0;
  for b: bank_t do
    for i: buffer_n do
      clear_buffered(st.buf[b][i]);
    endfor;
    st.bufwait[b] := 0;
    st.head[b] := 0;
    st.credit[b] := QUEUE;
    st.onalloc[b] := false;
    clear_grant(st.gr[b]);
    st.waitc[b] := 0;
    for i: entry_n do
      clear_entry(st.bank[b].queue[i]);
    endfor;
    for k: slot_n do
      clear_entry(st.bank[b].al[k]);
    endfor;
    clear_grant(st.bank[b].grin);
    st.bank[b].pkfree := 0;
    st.bank[b].pklate := 0;
    st.bank[b].pkpair := false;
    st.bank[b].starve := 0;
  endfor;
  clear_throttle(st.thr);
  st.budget := WRITES;
end;
