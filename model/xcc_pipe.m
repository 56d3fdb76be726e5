-- ============================================================================
-- xcc_pipe.m : cycle model of the xcc lookup pipeline
-- ============================================================================

-- Two parts, each from its own start state, so their states add. The keys
-- part holds the lists and keys of the miss entries for one login and one
-- exchange ID. It leaves out login entries and login misses, OPEN and its
-- allocation, victims and their keys, the list without an entry (two entries
-- always suffice), a second LOGOUT and the sweep.

const
  XID_COUNT    : 3;
  WAY_COUNT    : 2;
  PARK_COUNT   : 2;
  PARK_RESERVE : 1;
  WQ_DEPTH     : 2;
  DATA_MOD     : 2;
  AHEAD_MAX    : 7;

  -- keys part
  KEY_SLOTS    : 4;
  KEY_ENTRIES  : 2;
  HOP_MAX      : 1;

  -- Fault switch, 0 in every clean run.
  --   1  set guard off: installs ignore lookups in S2 and S3
  --   2  no forwarding at S4
  --   3  way guard off: installs ignore lookups in S4 to S6 and the queue
  --   4  parked lookups never replay
  --   5  release 1.5 keying: logout entry keys every replay of its login
  FAULT        : 0;

type
  xid_t    : 0..XID_COUNT-1;
  way_t    : 0..WAY_COUNT-1;
  data_t   : 0..DATA_MOD-1;
  ahead_t  : 0..AHEAD_MAX;
  park_t   : 0..PARK_COUNT-1;
  pcount_t : 0..PARK_COUNT;
  wq_t     : 0..WQ_DEPTH-1;
  wqcount_t: 0..WQ_DEPTH;
  request_t: 0..XID_COUNT;

  mstate_t : enum { M_NONE, M_FETCH, M_READY, M_REPLAY, M_VICTIM };

  word_r : record
    bad   : boolean;
    xid   : xid_t;
    value : data_t;
  end;

  tag_r : record
    bad   : boolean;
    valid : boolean;
    xid   : xid_t;
  end;

  stage_r : record
    valid     : boolean;
    xid       : xid_t;
    replay    : boolean;
    ahead     : ahead_t;
    tags      : array [way_t] of tag_r;
    way       : way_t;
    sram      : word_r;
    fwd_valid : boolean;
    fwd       : word_r;
    data      : word_r;
  end;

  parked_r : record
    xid   : xid_t;
    ahead : ahead_t;
  end;

  queued_r : record
    way  : way_t;
    word : word_r;
  end;

  -- keys part
  part_t    : enum { PART_PIPE, PART_KEYS };
  opcode_t  : enum { OP_FRAME, OP_LOGOUT };
  kind_t    : enum { KIND_XCH, KIND_BUMP };
  estate_t  : enum { E_DIR, E_FETCH, E_BUMP, E_REPLAY };
  lstate_t  : enum { L_FREE, L_FLIGHT, L_PARKED };
  slot_t    : 0..KEY_SLOTS-1;
  scount_t  : 0..KEY_SLOTS;
  entry_t   : 0..KEY_ENTRIES-1;
  ecount_t  : 0..KEY_ENTRIES;
  gen_t     : 0..1;
  hop_t     : 0..HOP_MAX;
  place_t   : 1..4;
  arrival_t : 0..2;

  lookup_r : record
    state      : lstate_t;
    opcode     : opcode_t;
    gen        : gen_t;
    held       : boolean;
    flushed    : boolean;
    list       : entry_t;
    tail       : boolean;
    prev_valid : boolean;
    prev       : slot_t;
    hops       : hop_t;
  end;

  entry_r : record
    valid   : boolean;
    kind    : kind_t;
    state   : estate_t;
    gen     : gen_t;
    flushed : boolean;
    status  : boolean;
    flight  : boolean;
    count   : scount_t;
    list    : array [slot_t] of slot_t;
  end;

  op_r : record
    valid  : boolean;
    slot   : slot_t;
    replay : boolean;
    entry  : entry_t;
    gen    : gen_t;
    forced : boolean;
  end;

var
  s2, s3, s4, s5, s6 : stage_r;
  last        : queued_r;
  last_valid  : boolean;
  wq          : array [wq_t] of queued_r;
  wq_count    : wqcount_t;

  tags        : array [way_t] of tag_r;
  bank        : array [way_t] of word_r;

  park        : array [park_t] of parked_r;
  park_count  : pcount_t;
  mstate      : array [xid_t] of mstate_t;
  fill        : array [xid_t] of data_t;
  victim      : array [xid_t] of data_t;
  host        : array [xid_t] of data_t;

  -- reference state
  truth       : array [xid_t] of data_t;

  part        : part_t;

  -- keys part
  login_gen   : gen_t;
  bump_wait   : boolean;
  bumped      : boolean;
  remarked    : boolean;
  logout_sent : boolean;
  tag_valid   : boolean;
  tag_gen     : gen_t;
  lookup      : array [slot_t] of lookup_r;
  entry       : array [entry_t] of entry_r;
  pipe        : array [place_t] of op_r;

-- ----------------------------------------------------------------------------
-- Queries
-- ----------------------------------------------------------------------------

function parked_of(x : xid_t) : boolean;
begin
  for i : park_t do
    if i < park_count then
      if park[i].xid = x then return true; endif;
    endif;
  endfor;
  return false;
end;

function outstanding(x : xid_t) : ahead_t;
var n : ahead_t;
begin
  n := 0;
  if s2.valid & s2.xid = x then n := n + 1; endif;
  if s3.valid & s3.xid = x then n := n + 1; endif;
  if s4.valid & s4.xid = x then n := n + 1; endif;
  if s5.valid & s5.xid = x then n := n + 1; endif;
  if s6.valid & s6.xid = x then n := n + 1; endif;
  for i : park_t do
    if i < park_count then
      if park[i].xid = x then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function new_in_flight() : pcount_t;
var n : 0..5;
begin
  n := 0;
  if s2.valid & !s2.replay then n := n + 1; endif;
  if s3.valid & !s3.replay then n := n + 1; endif;
  if s4.valid & !s4.replay then n := n + 1; endif;
  if s5.valid & !s5.replay then n := n + 1; endif;
  if s6.valid & !s6.replay then n := n + 1; endif;
  if n > PARK_COUNT then return PARK_COUNT; endif;
  return n;
end;

function slots_held() : pcount_t;
var n : 0..PARK_COUNT+2;
begin
  n := park_count;
  if s2.valid & s2.replay then n := n + 1; endif;
  if s3.valid & s3.replay then n := n + 1; endif;
  assert n <= PARK_COUNT "parking slots over-committed";
  return n;
end;

function free_slots() : pcount_t;
begin
  return PARK_COUNT - slots_held();
end;

function install_waiting() : boolean;
begin
  for x : xid_t do
    if mstate[x] = M_READY then return true; endif;
  endfor;
  return false;
end;

-- Set guard and way guard for an install into way w.
function way_free(w : way_t) : boolean;
begin
  if FAULT != 1 & (s2.valid | s3.valid) then return false; endif;
  if FAULT != 3 then
    if s4.valid & s4.way = w then return false; endif;
    if s5.valid & s5.way = w then return false; endif;
    if s6.valid & s6.way = w then return false; endif;
    for i : wq_t do
      if i < wq_count then
        if wq[i].way = w then return false; endif;
      endif;
    endfor;
  endif;
  if tags[w].valid then
    if mstate[tags[w].xid] != M_NONE then return false; endif;
  endif;
  return true;
end;

function first_invalid() : 0..WAY_COUNT;
begin
  for w : way_t do
    if !tags[w].valid then return w; endif;
  endfor;
  return WAY_COUNT;
end;

function ready_xid() : 0..XID_COUNT;
begin
  for x : xid_t do
    if mstate[x] = M_READY then return x; endif;
  endfor;
  return XID_COUNT;
end;

function victim_choice(w : way_t) : boolean;
begin
  if first_invalid() != WAY_COUNT then return first_invalid() = w; endif;
  return true;
end;

function can_install(w : way_t) : boolean;
begin
  return ready_xid() != XID_COUNT & way_free(w) & victim_choice(w);
end;

function replay_ready() : 0..PARK_COUNT;
begin
  if FAULT = 4 then return PARK_COUNT; endif;
  for i : park_t do
    if i < park_count then
      if mstate[park[i].xid] = M_REPLAY then return i; endif;
    endif;
  endfor;
  return PARK_COUNT;
end;

function newest_match(w : way_t) : word_r;
var r : word_r;
begin
  r.bad := true;
  undefine r.xid;
  undefine r.value;
  for i : wq_t do
    if i < wq_count then
      if wq[i].way = w then r := wq[i].word; endif;
    endif;
  endfor;
  return r;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

procedure clear_stage(var s : stage_r);
begin
  undefine s;
  s.valid := false;
end;

procedure pipe_reset();
begin
  clear_stage(s2);
  clear_stage(s3);
  clear_stage(s4);
  clear_stage(s5);
  clear_stage(s6);
  undefine last;
  last_valid := false;
  undefine wq;
  wq_count := 0;
  for w : way_t do
    undefine tags[w];
    tags[w].bad := false;
    tags[w].valid := false;
    undefine bank[w];
  endfor;
  undefine park;
  park_count := 0;
  for x : xid_t do
    mstate[x] := M_NONE;
    host[x] := 0;
    truth[x] := 0;
  endfor;
  undefine fill;
  undefine victim;
end;

procedure clear_lookup(s : slot_t);
begin
  undefine lookup[s];
  lookup[s].state := L_FREE;
  lookup[s].held := false;
  lookup[s].flushed := false;
  lookup[s].tail := false;
  lookup[s].prev_valid := false;
  lookup[s].hops := 0;
end;

procedure clear_entry(e : entry_t);
begin
  undefine entry[e];
  entry[e].valid := false;
  entry[e].count := 0;
  entry[e].flight := false;
end;

procedure clear_op(var o : op_r);
begin
  undefine o;
  o.valid := false;
end;

procedure keys_reset();
begin
  login_gen := 0;
  bump_wait := false;
  bumped := false;
  remarked := false;
  logout_sent := false;
  tag_valid := false;
  undefine tag_gen;
  for s : slot_t do clear_lookup(s); endfor;
  for e : entry_t do clear_entry(e); endfor;
  for p : place_t do clear_op(pipe[p]); endfor;
end;

startstate "reset"
  pipe_reset();
  keys_reset();
  part := PART_PIPE;
end;

startstate "keys reset"
  pipe_reset();
  keys_reset();
  part := PART_KEYS;
end;

-- ----------------------------------------------------------------------------
-- One core_clk edge
-- ----------------------------------------------------------------------------

procedure younger_served(x : xid_t);
begin
  if s2.valid & s2.xid = x & s2.ahead > 0 then s2.ahead := s2.ahead - 1; endif;
  if s3.valid & s3.xid = x & s3.ahead > 0 then s3.ahead := s3.ahead - 1; endif;
  if s4.valid & s4.xid = x & s4.ahead > 0 then s4.ahead := s4.ahead - 1; endif;
  if s5.valid & s5.xid = x & s5.ahead > 0 then s5.ahead := s5.ahead - 1; endif;
  for i : park_t do
    if i < park_count then
      if park[i].xid = x & park[i].ahead > 0 then park[i].ahead := park[i].ahead - 1; endif;
    endif;
  endfor;
end;

procedure park_lookup(x : xid_t; a : ahead_t);
begin
  assert park_count < PARK_COUNT "parking overflow";
  park[park_count].xid := x;
  park[park_count].ahead := a;
  park_count := park_count + 1;
end;

procedure unpark(i : park_t);
begin
  for j : park_t do
    if j >= i & j + 1 < park_count then park[j] := park[j+1]; endif;
  endfor;
  park_count := park_count - 1;
  undefine park[park_count];
end;

ruleset request : request_t; vway : way_t do
  rule "edge"
    part = PART_PIPE
    & (can_install(vway)
       | (vway = 0 & !exists w : way_t do can_install(w) endexists))
  ==>
  var head_valid  : boolean;
      head        : queued_r;
      installing  : boolean;
      target      : xid_t;
      result      : word_r;
      input       : word_r;
      s6_valid    : boolean;
      s6_result   : queued_r;
      next2, next3, next4, next5, next6 : stage_r;
      hit         : 0..WAY_COUNT;
      keyed       : boolean;
      r           : 0..PARK_COUNT;
      x           : xid_t;
      a           : ahead_t;
  begin
    -- write queue head is written at this edge
    head_valid := wq_count > 0;
    if head_valid then head := wq[0]; endif;

    installing := can_install(vway);
    if installing then target := ready_xid(); endif;

    -- S6: update with bypass from the previous result
    s6_valid := s6.valid;
    if s6.valid then
      x := s6.xid;
      if last_valid & last.way = s6.way then
        input := last.word;
      else
        input := s6.data;
      endif;
      assert !input.bad "update reads an undefined word";
      assert input.xid = x "update reads another exchange's context";
      assert input.value = truth[x] "update misses the latest update of its exchange";
      assert s6.ahead = 0 "update passes an older lookup of its exchange";
      result.bad := false;
      result.xid := x;
      result.value := (input.value + 1) % DATA_MOD;
      truth[x] := result.value;
      s6_result.way := s6.way;
      s6_result.word := result;
      younger_served(x);
    endif;

    -- S5 to S6: forward from the queue, newest first, then from S4
    clear_stage(next6);
    if s5.valid then
      next6 := s5;
      input := newest_match(s5.way);
      if !input.bad then
        next6.data := input;
      elsif s5.fwd_valid then
        next6.data := s5.fwd;
      else
        next6.data := s5.sram;
      endif;
      undefine next6.sram;
      undefine next6.fwd;
      undefine next6.fwd_valid;
    endif;

    -- S4 to S5: bank read of the hit way and forward match
    clear_stage(next5);
    if s4.valid then
      next5 := s4;
      if (head_valid & head.way = s4.way) | (installing & vway = s4.way) then
        next5.sram.bad := true;
        undefine next5.sram.xid;
        undefine next5.sram.value;
      else
        next5.sram := bank[s4.way];
      endif;
      next5.fwd_valid := false;
      if FAULT != 2 then
        input := newest_match(s4.way);
        if !input.bad then
          next5.fwd_valid := true;
          next5.fwd := input;
        endif;
        if s6_valid & s6_result.way = s4.way then
          next5.fwd_valid := true;
          next5.fwd := s6_result.word;
        endif;
      endif;
      if !next5.fwd_valid then undefine next5.fwd; endif;
    endif;

    -- S3 to S4: tag compare, park on a miss or a pending exchange
    clear_stage(next4);
    if s3.valid then
      x := s3.xid;
      hit := WAY_COUNT;
      for w : way_t do
        assert !s3.tags[w].bad "tag read of a word written at the same edge";
        if s3.tags[w].valid & s3.tags[w].xid = x then hit := w; endif;
      endfor;
      keyed := mstate[x] != M_NONE & !(s3.replay & mstate[x] = M_REPLAY);
      if keyed | hit = WAY_COUNT then
        assert !s3.replay | keyed "replay misses the L1";
        park_lookup(x, s3.ahead);
        if mstate[x] = M_NONE then mstate[x] := M_FETCH; endif;
      else
        next4 := s3;
        next4.way := hit;
        undefine next4.tags;
      endif;
    endif;

    -- S2 to S3: tag read
    clear_stage(next3);
    if s2.valid then
      next3 := s2;
      for w : way_t do
        if installing & vway = w then
          next3.tags[w].bad := true;
          undefine next3.tags[w].valid;
          undefine next3.tags[w].xid;
        else
          next3.tags[w] := tags[w];
        endif;
      endfor;
    endif;

    -- S1: replays first, then the request if parking allows
    clear_stage(next2);
    r := replay_ready();
    if r != PARK_COUNT then
      next2.valid := true;
      next2.xid := park[r].xid;
      next2.ahead := park[r].ahead;
      next2.replay := true;
      unpark(r);
    elsif request != XID_COUNT & !install_waiting() then
      x := request;
      if free_slots() > new_in_flight()
         & (mstate[x] = M_NONE | free_slots() > new_in_flight() + PARK_RESERVE) then
        next2.valid := true;
        next2.xid := x;
        a := outstanding(x);
        if s6_valid & s6.xid = x then a := a - 1; endif;
        next2.ahead := a;
        next2.replay := false;
      endif;
    endif;

    -- memories
    if head_valid then
      bank[head.way] := head.word;
      for i : wq_t do
        if i + 1 < wq_count then wq[i] := wq[i+1]; endif;
      endfor;
      wq_count := wq_count - 1;
      undefine wq[wq_count];
    endif;
    if s6_valid then
      assert wq_count < WQ_DEPTH "write queue overflow";
      wq[wq_count] := s6_result;
      wq_count := wq_count + 1;
      last := s6_result;
      last_valid := true;
    else
      undefine last;
      last_valid := false;
    endif;

    if installing then
      if tags[vway].valid then
        x := tags[vway].xid;
        assert !bank[vway].bad & bank[vway].xid = x "victim read returns another word";
        assert bank[vway].value = truth[x] "victim read misses an update";
        victim[x] := bank[vway].value;
        mstate[x] := M_VICTIM;
      endif;
      assert fill[target] = truth[target] "fill returns a stale context";
      tags[vway].valid := true;
      tags[vway].xid := target;
      bank[vway].bad := false;
      bank[vway].xid := target;
      bank[vway].value := fill[target];
      undefine fill[target];
      mstate[target] := M_REPLAY;
    endif;

    s2 := next2;
    s3 := next3;
    s4 := next4;
    s5 := next5;
    s6 := next6;

    -- a pending exchange stays keyed until its queue has replayed past S3
    for y : xid_t do
      if mstate[y] = M_REPLAY & !parked_of(y)
         & !(s2.valid & s2.replay & s2.xid = y)
         & !(s3.valid & s3.replay & s3.xid = y) then
        mstate[y] := M_NONE;
      endif;
    endfor;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Miss buffer and DMA engine
-- ----------------------------------------------------------------------------

ruleset x : xid_t do
  rule "fill returns"
    part = PART_PIPE & mstate[x] = M_FETCH
  ==>
    fill[x] := host[x];
    mstate[x] := M_READY;
  endrule;

  rule "evict accepted"
    part = PART_PIPE & mstate[x] = M_VICTIM
  ==>
    host[x] := victim[x];
    undefine victim[x];
    if parked_of(x) then
      mstate[x] := M_FETCH;
    else
      mstate[x] := M_NONE;
    endif;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Keys part: queries
-- ----------------------------------------------------------------------------

function free_slot() : scount_t;
begin
  for s : slot_t do
    if lookup[s].state = L_FREE then return s; endif;
  endfor;
  return KEY_SLOTS;
end;

function free_entry() : ecount_t;
begin
  for e : entry_t do
    if !entry[e].valid then return e; endif;
  endfor;
  return KEY_ENTRIES;
end;

-- A new lookup follows the newest held lookup of its exchange, a replay the
-- one that arrived just before it while that one is held.
function follow_target(o : op_r) : scount_t;
var s : slot_t;
begin
  s := o.slot;
  if lookup[s].opcode = OP_LOGOUT then return KEY_SLOTS; endif;
  if o.replay then
    if lookup[s].prev_valid then
      if lookup[lookup[s].prev].held then return lookup[s].prev; endif;
    endif;
    return KEY_SLOTS;
  endif;
  for t : slot_t do
    if t != s & lookup[t].held then
      if lookup[t].tail then return t; endif;
    endif;
  endfor;
  return KEY_SLOTS;
end;

function logout_held(s : slot_t) : scount_t;
begin
  for t : slot_t do
    if t != s & lookup[t].held then
      if lookup[t].opcode = OP_LOGOUT then return t; endif;
    endif;
  endfor;
  return KEY_SLOTS;
end;

-- The logout entry keys a replay only with the generation that its bump
-- retires. Release 1.5 keyed every replay of the login (fault 5).
function key_entry(o : op_r) : ecount_t;
begin
  for e : entry_t do
    if entry[e].valid & !(o.replay & o.entry = e) then
      if entry[e].kind = KIND_XCH then
        if lookup[o.slot].opcode != OP_LOGOUT then return e; endif;
      elsif !o.replay | FAULT = 5 | entry[e].gen = o.gen then
        return e;
      endif;
    endif;
  endfor;
  return KEY_ENTRIES;
end;

-- ----------------------------------------------------------------------------
-- Keys part: lists
-- ----------------------------------------------------------------------------

procedure park_back(s : slot_t; e : entry_t);
begin
  assert entry[e].count < KEY_SLOTS "list overflow";
  entry[e].list[entry[e].count] := s;
  entry[e].count := entry[e].count + 1;
  lookup[s].state := L_PARKED;
  lookup[s].list := e;
  lookup[s].held := true;
end;

procedure park_front(s : slot_t; e : entry_t);
var j : slot_t;
begin
  assert entry[e].count < KEY_SLOTS "list overflow";
  for i : slot_t do
    j := KEY_SLOTS - 1 - i;
    if j > 0 & j <= entry[e].count then entry[e].list[j] := entry[e].list[j-1]; endif;
  endfor;
  entry[e].list[0] := s;
  entry[e].count := entry[e].count + 1;
  lookup[s].state := L_PARKED;
  lookup[s].list := e;
  lookup[s].held := true;
end;

procedure pop_head(e : entry_t);
begin
  for i : slot_t do
    if i + 1 < entry[e].count then entry[e].list[i] := entry[e].list[i+1]; endif;
  endfor;
  entry[e].count := entry[e].count - 1;
  undefine entry[e].list[entry[e].count];
end;

procedure create_entry(e : entry_t; k : kind_t; g : gen_t);
begin
  entry[e].valid := true;
  entry[e].kind := k;
  if k = KIND_XCH then entry[e].state := E_DIR; else entry[e].state := E_BUMP; endif;
  entry[e].gen := g;
  entry[e].flushed := false;
  entry[e].status := false;
  entry[e].flight := false;
  entry[e].count := 0;
end;

procedure answer(s : slot_t);
begin
  for t : slot_t do
    if lookup[t].prev_valid then
      if lookup[t].prev = s then
        lookup[t].prev_valid := false;
        undefine lookup[t].prev;
      endif;
    endif;
  endfor;
  clear_lookup(s);
end;

procedure mark_old();
begin
  for e : entry_t do
    if entry[e].valid then
      if entry[e].kind = KIND_XCH & entry[e].gen = 0 then entry[e].flushed := true; endif;
    endif;
  endfor;
  for s : slot_t do
    if lookup[s].state = L_PARKED then
      if lookup[s].gen = 0 & lookup[s].opcode != OP_LOGOUT then lookup[s].flushed := true; endif;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Keys part: S4 decision
-- ----------------------------------------------------------------------------

procedure decide(o : op_r; var parked : ecount_t);
var s : slot_t;
    t : scount_t;
    e : ecount_t;
begin
  s := o.slot;
  parked := KEY_ENTRIES;
  if o.replay then entry[o.entry].flight := false; endif;
  lookup[s].gen := o.gen;
  t := follow_target(o);

  -- follow the exchange chain
  if t != KEY_SLOTS then
    parked := lookup[t].list;
    park_back(s, parked);
    if !o.replay then
      lookup[t].tail := false;
      lookup[s].tail := true;
      lookup[s].prev_valid := true;
      lookup[s].prev := t;
      lookup[s].flushed := false;
    endif;
    return;
  endif;

  -- answer fixed while parked
  if o.forced then
    answer(s);
    return;
  endif;

  -- held LOGOUT of the login
  t := logout_held(s);
  if t != KEY_SLOTS & !(o.replay & lookup[s].opcode = OP_LOGOUT) then
    cover "replay read the CAM before the bump and waits behind the LOGOUT"
      o.replay & o.gen != login_gen;
    parked := lookup[t].list;
  else
    -- key of another entry
    e := key_entry(o);
    if e != KEY_ENTRIES then
      if bumped & o.replay then
        assert lookup[s].hops < HOP_MAX "lookup keyed from list to list after its login's bump";
        lookup[s].hops := lookup[s].hops + 1;
        cover "replay keyed from the logout entry into the exchange entry after the bump"
          entry[o.entry].kind = KIND_BUMP;
      endif;
      parked := e;

    -- settle
    elsif lookup[s].opcode = OP_LOGOUT then
      e := free_entry();
      assert e != KEY_ENTRIES "no free entry for the logout entry";
      create_entry(e, KIND_BUMP, o.gen);
      bump_wait := true;
      parked := e;
    elsif tag_valid & tag_gen = o.gen then
      answer(s);
      return;
    elsif o.replay & entry[o.entry].kind = KIND_XCH then
      entry[o.entry].state := E_DIR;
      entry[o.entry].flushed := false;
      entry[o.entry].gen := o.gen;
      park_front(s, o.entry);
      parked := o.entry;
      return;
    else
      e := free_entry();
      assert e != KEY_ENTRIES "no free entry for the exchange entry";
      create_entry(e, KIND_XCH, o.gen);
      parked := e;
    endif;
  endif;

  park_back(s, parked);
  if !o.replay then
    lookup[s].tail := lookup[s].opcode != OP_LOGOUT;
    lookup[s].flushed := false;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Keys part: one core_clk edge
-- ----------------------------------------------------------------------------

ruleset arrival : arrival_t do
  rule "keys edge"
    part = PART_KEYS
  ==>
  var pick     : ecount_t;
      retiring : array [entry_t] of boolean;
      parked   : ecount_t;
      s        : scount_t;
  begin
    -- replay stage and retirement, from the state before the edge
    pick := KEY_ENTRIES;
    for e : entry_t do
      retiring[e] := entry[e].valid & entry[e].state = E_REPLAY
                     & entry[e].count = 0 & !entry[e].flight;
      if pick = KEY_ENTRIES & entry[e].valid & entry[e].state = E_REPLAY
         & entry[e].count > 0 & !entry[e].flight then
        pick := e;
      endif;
    endfor;

    -- S4
    parked := KEY_ENTRIES;
    if pipe[4].valid then decide(pipe[4], parked); endif;

    -- S2 reads the login CAM
    pipe[4] := pipe[3];
    pipe[3] := pipe[2];
    pipe[2] := pipe[1];
    if pipe[2].valid then pipe[2].gen := login_gen; endif;

    -- S1: replays first
    clear_op(pipe[1]);
    if pick != KEY_ENTRIES then
      s := entry[pick].list[0];
      pop_head(pick);
      entry[pick].flight := true;
      pipe[1].valid := true;
      pipe[1].slot := s;
      pipe[1].replay := true;
      pipe[1].entry := pick;
      pipe[1].forced := entry[pick].status | lookup[s].flushed;
      entry[pick].status := false;
      lookup[s].state := L_FLIGHT;
    elsif arrival = 1 | (arrival = 2 & !logout_sent) then
      s := free_slot();
      if s != KEY_SLOTS then
        lookup[s].state := L_FLIGHT;
        if arrival = 2 then
          lookup[s].opcode := OP_LOGOUT;
          logout_sent := true;
        else
          lookup[s].opcode := OP_FRAME;
        endif;
        pipe[1].valid := true;
        pipe[1].slot := s;
        pipe[1].replay := false;
        pipe[1].forced := false;
      endif;
    endif;

    for e : entry_t do
      if retiring[e] & parked != e then clear_entry(e); endif;
    endfor;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Keys part: directory, DMA engine and flush engine
-- ----------------------------------------------------------------------------

-- Without OPEN no record holds the new generation, so only a lookup of the
-- first generation, live and unmarked, can fetch.
ruleset e : entry_t; fetch : boolean do
  rule "directory result"
    part = PART_KEYS & entry[e].valid & entry[e].state = E_DIR
    & (!fetch | (!entry[e].flushed & !bump_wait & !bumped))
  ==>
    if fetch then
      entry[e].state := E_FETCH;
    else
      entry[e].state := E_REPLAY;
      entry[e].status := true;
    endif;
  endrule;
endruleset;

ruleset e : entry_t do
  rule "exchange fill returns"
    part = PART_KEYS & entry[e].valid & entry[e].state = E_FETCH
  ==>
    if entry[e].flushed then
      entry[e].status := true;
    else
      tag_valid := true;
      tag_gen := entry[e].gen;
    endif;
    entry[e].state := E_REPLAY;
  endrule;
endruleset;

rule "bump taken"
  part = PART_KEYS & bump_wait
==>
  bump_wait := false;
  bumped := true;
  login_gen := 1;
  mark_old();
  for e : entry_t do
    if entry[e].valid then
      if entry[e].kind = KIND_BUMP & entry[e].state = E_BUMP then
        entry[e].state := E_REPLAY;
        entry[e].status := true;
      endif;
    endif;
  endfor;
endrule;

-- after the drain no operation in S2 to S4 carries the old generation
rule "second marking"
  part = PART_KEYS & bumped & !remarked
  & !exists p : place_t do p > 1 & pipe[p].valid & pipe[p].gen = 0 endexists
==>
  remarked := true;
  mark_old();
endrule;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one way per exchange"
  forall w : way_t do forall v : way_t do
    (w != v & tags[w].valid & tags[v].valid) -> tags[w].xid != tags[v].xid
  endforall endforall;

invariant "resident exchange not at the host"
  forall w : way_t do
    tags[w].valid -> (mstate[tags[w].xid] = M_NONE | mstate[tags[w].xid] = M_REPLAY)
  endforall;

liveness "every lookup completes"
  !s2.valid & !s3.valid & !s4.valid & !s5.valid & !s6.valid
  & wq_count = 0 & park_count = 0
  & (forall x : xid_t do mstate[x] = M_NONE endforall)
  & (forall s : slot_t do lookup[s].state = L_FREE endforall)
  & (forall e : entry_t do !entry[e].valid endforall)
  & (forall p : place_t do !pipe[p].valid endforall);
