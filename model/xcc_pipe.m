-- ============================================================================
-- xcc_pipe.m : cycle model of the xcc lookup pipeline
-- ============================================================================

const
  XID_COUNT    : 3;
  WAY_COUNT    : 2;
  PARK_COUNT   : 2;
  PARK_RESERVE : 1;
  WQ_DEPTH     : 2;
  DATA_MOD     : 2;
  AHEAD_MAX    : 7;

  -- Fault switch, 0 in every clean run.
  --   1  set guard off: installs ignore lookups in S2 and S3
  --   2  no forwarding at S4
  --   3  way guard off: installs ignore lookups in S4 to S6 and the queue
--   4  parked lookups never replay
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

startstate "reset"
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
    (can_install(vway)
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
    mstate[x] = M_FETCH
  ==>
    fill[x] := host[x];
    mstate[x] := M_READY;
  endrule;

  rule "evict accepted"
    mstate[x] = M_VICTIM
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
  & (forall x : xid_t do mstate[x] = M_NONE endforall);
