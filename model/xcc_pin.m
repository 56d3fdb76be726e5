-- ============================================================================
-- xcc_pin.m : way pins of the exchange miss entries
-- ============================================================================

const
  XID_COUNT    : 2;
  WAY_COUNT    : 1;
  SLOT_COUNT   : 3;

  -- Fault switch, 0 in every clean run.
  --   1  pin held until the entry retires
  --   2  pin dropped once the head is answered
  FAULT        : 0;

type
  xid_t    : scalarset(XID_COUNT);
  way_t    : scalarset(WAY_COUNT);
  pos_t    : 0..SLOT_COUNT-1;
  count_t  : 0..SLOT_COUNT;

  op_t     : enum { READ, CLOSE, OPEN };
  status_t : enum { S_NONE, S_OPENED, S_UNKNOWN, S_EXISTS };
  rstate_t : enum { FREE, RESIDENT, HOST };
  estate_t : enum { E_NONE, E_DIR, E_FETCH, E_INSTALL, E_EVICT, E_REPLAY };

  lookup_r : record
    op  : op_t;
    xid : xid_t;
  end;

  way_r : record
    valid : boolean;
    xid   : xid_t;
    dirty : boolean;
  end;

  entry_r : record
    state  : estate_t;
    status : status_t;
    zeros  : boolean;
    pinned : boolean;
    pin    : way_t;
    filled : boolean;
    fresh  : boolean;
    again  : boolean;
    victim : xid_t;
    count  : count_t;
    list   : array [pos_t] of lookup_r;
  end;

var
  ways  : array [way_t] of way_r;
  dir   : array [xid_t] of rstate_t;
  entry : array [xid_t] of entry_r;

-- ----------------------------------------------------------------------------
-- Queries
-- ----------------------------------------------------------------------------

function live(x : xid_t) : boolean;
begin
  return entry[x].state != E_NONE;
end;

function waiting(x : xid_t) : boolean;
begin
  return entry[x].state = E_DIR | entry[x].state = E_FETCH | entry[x].state = E_INSTALL;
end;

function pinned(w : way_t) : boolean;
begin
  for x : xid_t do
    if live(x) & entry[x].pinned then
      if entry[x].pin = w then return true; endif;
    endif;
  endfor;
  return false;
end;

function free_way() : boolean;
begin
  for w : way_t do
    if !ways[w].valid & !pinned(w) then return true; endif;
  endfor;
  return false;
end;

function hit(x : xid_t) : boolean;
begin
  for w : way_t do
    if ways[w].valid & ways[w].xid = x then return true; endif;
  endfor;
  return false;
end;

function held() : count_t;
var n : 0..XID_COUNT*SLOT_COUNT;
begin
  n := 0;
  for x : xid_t do
    if live(x) then n := n + entry[x].count; endif;
  endfor;
  assert n <= SLOT_COUNT "parking overflow";
  return n;
end;

-- An exchange is keyed by its own entry and, while its evict is outstanding,
-- by the entry that installed over it.
function keyed(y : xid_t) : boolean;
begin
  if live(y) then return true; endif;
  for x : xid_t do
    if entry[x].state = E_EVICT then
      if entry[x].victim = y then return true; endif;
    endif;
  endfor;
  return false;
end;

function key_entry(y : xid_t) : xid_t;
begin
  if live(y) then return y; endif;
  for x : xid_t do
    if entry[x].state = E_EVICT then
      if entry[x].victim = y then return x; endif;
    endif;
  endfor;
  error "exchange not keyed";
  return y;
end;

-- The exchange chain is left out. A new lookup of an exchange is not taken
-- while an older one of it waits in another entry's list that no longer
-- holds its key, so that it cannot pass that lookup.
function held_elsewhere(y : xid_t) : boolean;
begin
  for x : xid_t do
    if x != y & live(x) & !(entry[x].state = E_EVICT & entry[x].victim = y) then
      for i : pos_t do
        if i < entry[x].count then
          if entry[x].list[i].xid = y then return true; endif;
        endif;
      endfor;
    endif;
  endfor;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

procedure clear_entry(x : xid_t);
begin
  undefine entry[x];
  entry[x].state := E_NONE;
end;

startstate "reset"
  for w : way_t do
    undefine ways[w];
    ways[w].valid := false;
  endfor;
  for x : xid_t do
    dir[x] := FREE;
    clear_entry(x);
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Lists and answers
-- ----------------------------------------------------------------------------

procedure park_back(x : xid_t; l : lookup_r);
begin
  assert entry[x].count < SLOT_COUNT "list overflow";
  entry[x].list[entry[x].count] := l;
  entry[x].count := entry[x].count + 1;
end;

procedure park_front(x : xid_t; l : lookup_r);
var j : pos_t;
begin
  assert entry[x].count < SLOT_COUNT "list overflow";
  for i : pos_t do
    j := SLOT_COUNT - 1 - i;
    if j > 0 & j <= entry[x].count then entry[x].list[j] := entry[x].list[j-1]; endif;
  endfor;
  entry[x].list[0] := l;
  entry[x].count := entry[x].count + 1;
end;

procedure pop_head(x : xid_t);
begin
  for i : pos_t do
    if i + 1 < entry[x].count then entry[x].list[i] := entry[x].list[i+1]; endif;
  endfor;
  entry[x].count := entry[x].count - 1;
  undefine entry[x].list[entry[x].count];
end;

procedure create_entry(l : lookup_r);
var y : xid_t;
begin
  y := l.xid;
  assert !live(y) "second entry for an exchange";
  undefine entry[y];
  entry[y].state := E_DIR;
  entry[y].status := S_NONE;
  entry[y].zeros := false;
  entry[y].pinned := false;
  entry[y].filled := false;
  entry[y].fresh := false;
  entry[y].again := false;
  entry[y].count := 0;
  park_back(y, l);
end;

procedure unpin(x : xid_t);
begin
  entry[x].pinned := false;
  undefine entry[x].pin;
end;

-- READ answers FILLED or DONE and OPEN answers EXISTS, with no change here.
procedure serve(l : lookup_r);
begin
  if l.op = CLOSE then
    dir[l.xid] := FREE;
    for w : way_t do
      if ways[w].valid & ways[w].xid = l.xid then
        undefine ways[w];
        ways[w].valid := false;
      endif;
    endfor;
  endif;
end;

-- ----------------------------------------------------------------------------
-- New lookups
-- ----------------------------------------------------------------------------

ruleset o : op_t; x : xid_t do
  rule "new lookup"
    held() < SLOT_COUNT & !held_elsewhere(x)
  ==>
  var l : lookup_r;
  begin
    l.op := o;
    l.xid := x;
    if keyed(x) then
      park_back(key_entry(x), l);
    elsif hit(x) then
      serve(l);
    else
      create_entry(l);
    endif;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Directory, fills and evicts
-- ----------------------------------------------------------------------------

ruleset x : xid_t do
  rule "directory read"
    entry[x].state = E_DIR
  ==>
  var l : lookup_r;
  begin
    l := entry[x].list[0];
    assert l.xid = x "head of another exchange at the directory read";
    switch dir[x]
    case FREE:
      if l.op = OPEN then
        dir[x] := RESIDENT;
        entry[x].status := S_OPENED;
        entry[x].zeros := true;
        entry[x].state := E_INSTALL;
      else
        entry[x].status := S_UNKNOWN;
        entry[x].state := E_REPLAY;
      endif;
    case HOST:
      if l.op = OPEN then
        entry[x].status := S_EXISTS;
        entry[x].state := E_REPLAY;
      else
        entry[x].state := E_FETCH;
      endif;
    case RESIDENT:
      error "RESIDENT record for a lookup that missed";
    endswitch;
  endrule;

  rule "fill returns"
    entry[x].state = E_FETCH
  ==>
    entry[x].state := E_INSTALL;
  endrule;

  rule "evict accepted"
    entry[x].state = E_EVICT
  ==>
    undefine entry[x].victim;
    entry[x].state := E_REPLAY;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Install
-- ----------------------------------------------------------------------------

-- Any way not pinned may be the victim once no such way is invalid, which
-- covers every pseudo-LRU state. With every way pinned the rule is not
-- enabled, which stands for the retry.
ruleset x : xid_t; w : way_t do
  rule "install"
    entry[x].state = E_INSTALL & !pinned(w) & (ways[w].valid -> !free_way())
  ==>
  var y : xid_t;
      evict : boolean;
  begin
    -- victim
    evict := false;
    if ways[w].valid then
      y := ways[w].xid;
      assert dir[y] = RESIDENT "victim without a RESIDENT record";
      dir[y] := HOST;
      if ways[w].dirty then
        evict := true;
        entry[x].victim := y;
      endif;
    endif;

    -- new tag and pin
    ways[w].valid := true;
    ways[w].xid := x;
    ways[w].dirty := entry[x].zeros;
    dir[x] := RESIDENT;
    cover "entry installs again after its head went back" entry[x].again;
    entry[x].again := false;
    entry[x].filled := true;
    entry[x].zeros := false;
    entry[x].pinned := true;
    entry[x].pin := w;
    entry[x].fresh := FAULT = 2;
    if evict then
      entry[x].state := E_EVICT;
    else
      entry[x].state := E_REPLAY;
    endif;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Replay, head first
-- ----------------------------------------------------------------------------

ruleset x : xid_t do
  rule "replay"
    entry[x].state = E_REPLAY & entry[x].count > 0
  ==>
  var l : lookup_r;
  begin
    l := entry[x].list[0];
    pop_head(x);
    -- fault 2 keeps the pin only until the head is answered
    if entry[x].fresh then
      unpin(x);
      entry[x].fresh := false;
    endif;

    if entry[x].status != S_NONE then
      assert l.xid = x "answer fixed for another exchange";
      if entry[x].status = S_OPENED then
        assert hit(x) "allocated exchange missing at its head's replay";
      endif;
      entry[x].status := S_NONE;
    elsif l.xid != x & keyed(l.xid) then
      park_back(key_entry(l.xid), l);
    elsif hit(l.xid) then
      serve(l);
    elsif l.xid = x then
      -- back to the head, which reads the directory again
      assert !entry[x].filled | dir[x] = FREE
             "head goes back before its list closed the exchange";
      entry[x].again := entry[x].filled;
      entry[x].filled := false;
      if FAULT != 1 then unpin(x); endif;
      park_front(x, l);
      entry[x].state := E_DIR;
    else
      create_entry(l);
    endif;

    if entry[x].state = E_REPLAY & entry[x].count = 0 then clear_entry(x); endif;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no waiting entry holds a pin"
  forall x : xid_t do
    waiting(x) -> !entry[x].pinned
  endforall;

invariant "no install waits for a way pinned by a waiting entry"
  forall x : xid_t do forall y : xid_t do
    (entry[x].state = E_INSTALL & waiting(y)) -> !entry[y].pinned
  endforall endforall;

invariant "one pin per way"
  forall x : xid_t do forall y : xid_t do
    (x != y & live(x) & live(y) & entry[x].pinned & entry[y].pinned)
    -> entry[x].pin != entry[y].pin
  endforall endforall;

invariant "pinned way holds its entry's exchange"
  forall x : xid_t do
    (live(x) & entry[x].pinned)
    -> (!ways[entry[x].pin].valid | ways[entry[x].pin].xid = x)
  endforall;

invariant "one way per exchange"
  forall w : way_t do forall v : way_t do
    (w != v & ways[w].valid & ways[v].valid) -> ways[w].xid != ways[v].xid
  endforall endforall;

invariant "live tag has its RESIDENT record"
  forall w : way_t do
    ways[w].valid -> dir[ways[w].xid] = RESIDENT
  endforall;

invariant "RESIDENT record has its tag or its zero install"
  forall x : xid_t do
    dir[x] = RESIDENT -> (hit(x) | (entry[x].state = E_INSTALL & entry[x].zeros))
  endforall;

cover "every way pinned while an install waits"
  (exists x : xid_t do entry[x].state = E_INSTALL endexists)
  & (forall w : way_t do pinned(w) endforall);

liveness "every lookup and entry completes"
  forall x : xid_t do entry[x].state = E_NONE endforall;
