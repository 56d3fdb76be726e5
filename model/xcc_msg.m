-- ============================================================================
-- xcc_msg.m : message model of the xcc miss and flush protocol
-- ============================================================================

const
  LOGIN_COUNT  : 2;
  LOGIN_SLOTS  : 1;
  XID_COUNT    : 2;
  WAY_COUNT    : 1;
  ENTRY_COUNT  : 2;
  PARK_COUNT   : 2;
  PARK_RESERVE : 1;
  LOOKUP_COUNT : 2;
  CREDIT_COUNT : 2;
  GEN_COUNT    : 4;
  DATA_MOD     : 2;

  -- Fault switch, 0 in every clean run.
  --   1  victim exchange not keyed in the miss buffer
  --   2  core reset leaves the DMA engine's side as it was
  --   3  lookup generation not compared at the directory read
  --   4  sweep does not decrement the open count of a stale record
  FAULT        : 0;

type
  login_t   : scalarset(LOGIN_COUNT);
  xid_t     : scalarset(XID_COUNT);
  way_t     : 0..WAY_COUNT-1;
  entry_t   : 0..ENTRY_COUNT-1;
  lookup_t  : scalarset(LOOKUP_COUNT);
  fpos_t    : 0..LOOKUP_COUNT-1;
  gen_t     : scalarset(GEN_COUNT);
  data_t    : 0..DATA_MOD-1;
  park_t    : 0..PARK_COUNT-1;
  pcount_t  : 0..PARK_COUNT;
  fcount_t  : 0..LOOKUP_COUNT;
  credit_t  : 0..CREDIT_COUNT;
  open_t    : 0..XID_COUNT;
  sweep_t   : 0..WAY_COUNT;

  op_t      : enum { FRAME, OPEN, CLOSE, LOGOUT };
  status_t  : enum { S_DONE, S_OPENED, S_CLOSED, S_LOGGED_OUT,
                     S_BUSY, S_ABORTED, S_UNKNOWN, S_EXISTS };
  rstate_t  : enum { FREE, RESIDENT, HOST };
  lphase_t  : enum { L_IDLE, L_FLIGHT, L_PARKED };
  ephase_t  : enum { E_FREE, E_WAIT, E_FILLED, E_DONE };
  vphase_t  : enum { V_NONE, V_EVICT };
  fphase_t  : enum { F_IDLE, F_DRAIN, F_SWEEP };

  lookup_r : record
    phase  : lphase_t;
    op     : op_t;
    login  : login_t;
    xid    : xid_t;
    cam    : boolean;
    gen    : gen_t;
    parked : boolean;
    waits  : boolean;
    entry  : entry_t;
    drain  : boolean;
    ahead  : array [lookup_t] of boolean;
  end;

  login_r : record
    resident   : boolean;
    gen        : gen_t;
    prev_valid : boolean;
    prev_gen   : gen_t;
    open_count : open_t;
  end;

  way_r : record
    valid : boolean;
    xid   : xid_t;
    gen   : gen_t;
    data  : data_t;
    dirty : boolean;
  end;

  record_r : record
    state : rstate_t;
    gen   : gen_t;
    login : login_t;
  end;

  entry_r : record
    phase    : ephase_t;
    is_login : boolean;
    is_open  : boolean;
    login    : login_t;
    xid      : xid_t;
    gen      : gen_t;
    flushed  : boolean;
    beats    : 0..2;
    data     : data_t;
    vphase   : vphase_t;
    vxid     : xid_t;
    vlogin   : login_t;
    vdata    : data_t;
  end;

  fetch_r : record
    pending  : boolean;
    is_login : boolean;
    xid      : xid_t;
  end;

  wb_r : record
    xid   : xid_t;
    login : login_t;
  end;

var
  lookups      : array [lookup_t] of lookup_r;
  flight       : array [fpos_t] of lookup_t;
  flight_count : fcount_t;
  park         : array [park_t] of lookup_t;
  park_count   : pcount_t;

  logins       : array [login_t] of login_r;
  ways         : array [way_t] of way_r;
  dir          : array [xid_t] of record_r;
  entries      : array [entry_t] of entry_r;
  evict_order  : array [entry_t] of entry_t;
  evict_count  : 0..ENTRY_COUNT;

  flush        : fphase_t;
  flush_login  : login_t;
  sweep_pos    : sweep_t;
  swept        : array [xid_t] of boolean;

  -- DMA engine
  dma_fetch    : array [entry_t] of fetch_r;
  dma_credits  : credit_t;
  dma_wb       : array [entry_t] of wb_r;
  dma_wb_count : 0..ENTRY_COUNT;
  host         : array [xid_t] of data_t;

  -- reference state
  truth        : array [xid_t] of data_t;
  owner        : array [xid_t] of login_t;
  owner_gen    : array [xid_t] of gen_t;

-- ----------------------------------------------------------------------------
-- Queries
-- ----------------------------------------------------------------------------

function live_gen(g : gen_t) : boolean;
begin
  for l : login_t do
    if logins[l].resident & logins[l].gen = g then return true; endif;
  endfor;
  return false;
end;

function gen_in_use(g : gen_t) : boolean;
begin
  for l : login_t do
    if logins[l].resident & logins[l].gen = g then return true; endif;
    if logins[l].resident & logins[l].prev_valid & logins[l].prev_gen = g then
      return true;
    endif;
  endfor;
  for e : entry_t do
    if entries[e].phase != E_FREE & !entries[e].is_login & entries[e].gen = g then
      return true;
    endif;
  endfor;
  return false;
end;

function resident_count() : 0..LOGIN_COUNT;
var n : 0..LOGIN_COUNT;
begin
  n := 0;
  for l : login_t do
    if logins[l].resident then n := n + 1; endif;
  endfor;
  return n;
end;

function login_busy(l : login_t) : boolean;
begin
  for t : lookup_t do
    if lookups[t].phase != L_IDLE & lookups[t].login = l then return true; endif;
  endfor;
  return false;
end;

function evictable(l : login_t) : boolean;
begin
  return logins[l].resident & logins[l].open_count = 0 & !logins[l].prev_valid
         & !login_busy(l) & !(flush != F_IDLE & flush_login = l);
end;

function login_room() : boolean;
begin
  if resident_count() < LOGIN_SLOTS then return true; endif;
  for l : login_t do
    if evictable(l) then return true; endif;
  endfor;
  return false;
end;

function login_entry(l : login_t) : 0..ENTRY_COUNT;
begin
  for e : entry_t do
    if entries[e].phase != E_FREE & entries[e].is_login & entries[e].login = l then
      return e;
    endif;
  endfor;
  return ENTRY_COUNT;
end;

-- An exchange is keyed by the entry fetching it and, from the install on,
-- by the entry that holds it as a victim until its evict is accepted.
function xid_entry(x : xid_t) : 0..ENTRY_COUNT;
begin
  for e : entry_t do
    if entries[e].phase != E_FREE & !entries[e].is_login & entries[e].xid = x then
      return e;
    endif;
    if FAULT != 1 & entries[e].phase != E_FREE & entries[e].vphase != V_NONE
       & entries[e].vxid = x then
      return e;
    endif;
  endfor;
  return ENTRY_COUNT;
end;

function free_entry() : 0..ENTRY_COUNT;
begin
  for e : entry_t do
    if entries[e].phase = E_FREE then return e; endif;
  endfor;
  return ENTRY_COUNT;
end;

function new_in_flight() : fcount_t;
var n : fcount_t;
begin
  n := 0;
  for t : lookup_t do
    if lookups[t].phase = L_FLIGHT & !lookups[t].parked then n := n + 1; endif;
  endfor;
  return n;
end;

function xid_in_flight(x : xid_t) : boolean;
begin
  for t : lookup_t do
    if lookups[t].phase = L_FLIGHT & lookups[t].op != LOGOUT & lookups[t].xid = x then
      return true;
    endif;
  endfor;
  return false;
end;

function parked_on(e : entry_t) : boolean;
begin
  for t : lookup_t do
    if lookups[t].phase != L_IDLE & lookups[t].parked & !lookups[t].waits
       & lookups[t].entry = e then
      return true;
    endif;
  endfor;
  return false;
end;

function exchange_open_for(l : login_t; x : xid_t) : boolean;
begin
  return !isundefined(truth[x]) & owner[x] = l & logins[l].resident
         & owner_gen[x] = logins[l].gen;
end;

-- ----------------------------------------------------------------------------
-- Requests to the DMA engine
-- ----------------------------------------------------------------------------

-- The engine takes a miss request in the cycle it is offered. Its answer
-- comes at any later point, in any order, so nothing is lost by this.
procedure request_fetch(e : entry_t);
begin
  assert !dma_fetch[e].pending "fetch request reuses an outstanding tag";
  dma_fetch[e].pending := true;
  dma_fetch[e].is_login := entries[e].is_login;
  if !entries[e].is_login then
    dma_fetch[e].xid := entries[e].xid;
  endif;
  entries[e].phase := E_WAIT;
end;

procedure request_write_back(e : entry_t);
begin
  dma_wb[dma_wb_count].xid := entries[e].vxid;
  dma_wb[dma_wb_count].login := entries[e].vlogin;
  dma_wb_count := dma_wb_count + 1;
  evict_order[evict_count] := e;
  evict_count := evict_count + 1;
  entries[e].vphase := V_EVICT;
end;

-- ----------------------------------------------------------------------------
-- Parking and responses
-- ----------------------------------------------------------------------------

procedure unpark(t : lookup_t);
var found : boolean;
begin
  found := false;
  for i : park_t do
    if i < park_count then
      if found then
        park[i-1] := park[i];
      elsif park[i] = t then
        found := true;
      endif;
    endif;
  endfor;
  assert found "parked lookup missing from the parking list";
  park_count := park_count - 1;
  undefine park[park_count];
end;

procedure park_lookup(t : lookup_t; e : 0..ENTRY_COUNT);
begin
  if lookups[t].parked then
    unpark(t);
  endif;
  assert park_count < PARK_COUNT "parking overflow";
  park[park_count] := t;
  park_count := park_count + 1;
  lookups[t].parked := true;
  lookups[t].phase := L_PARKED;
  undefine lookups[t].gen;
  lookups[t].cam := false;
  lookups[t].drain := false;
  if e = ENTRY_COUNT then
    lookups[t].waits := true;
    undefine lookups[t].entry;
  else
    lookups[t].waits := false;
    lookups[t].entry := e;
  endif;
end;

procedure respond(t : lookup_t; s : status_t);
begin
  if lookups[t].op != LOGOUT then
    for u : lookup_t do
      assert !lookups[t].ahead[u] "response passes an older lookup of its exchange";
    endfor;
  endif;

  if s = S_UNKNOWN | s = S_ABORTED then
    assert !exchange_open_for(lookups[t].login, lookups[t].xid)
           "open exchange answered UNKNOWN or ABORTED";
  endif;

  if lookups[t].parked then
    unpark(t);
  endif;
  for u : lookup_t do
    if lookups[u].phase != L_IDLE then
      lookups[u].ahead[t] := false;
    endif;
  endfor;
  undefine lookups[t];
  lookups[t].phase := L_IDLE;
end;

function first_on(e : entry_t) : lookup_t;
begin
  for i : park_t do
    if i < park_count then
      if !lookups[park[i]].waits & lookups[park[i]].entry = e then
        return park[i];
      endif;
    endif;
  endfor;
  error "entry has no parked lookup";
  return park[0];
end;

procedure answer_parked(e : entry_t; s : status_t);
var t : lookup_t;
begin
  for i : park_t do
    if parked_on(e) then
      t := first_on(e);
      respond(t, s);
    endif;
  endfor;
end;

-- An entry frees in the cycle its last parked lookup leaves and its evict
-- has been accepted.
procedure retire_entries();
begin
  for e : entry_t do
    if entries[e].phase = E_DONE & entries[e].vphase = V_NONE & !parked_on(e) then
      undefine entries[e];
      entries[e].phase := E_FREE;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Generations
-- ----------------------------------------------------------------------------

function new_gen() : gen_t;
begin
  for g : gen_t do
    if !gen_in_use(g) then
      for w : way_t do
        assert !(ways[w].valid & ways[w].gen = g) "generation reused while a tag holds it";
      endfor;
      for x : xid_t do
        assert !(dir[x].state != FREE & dir[x].gen = g)
               "generation reused while a record holds it";
      endfor;
      return g;
    endif;
  endfor;
  error "generation pool empty";
  for g : gen_t do return g; endfor;
end;

procedure mark_entries(l : login_t);
begin
  for e : entry_t do
    if entries[e].phase != E_FREE & !entries[e].is_login & entries[e].login = l
       & entries[e].gen != logins[l].gen then
      entries[e].flushed := true;
    endif;
  endfor;
end;

procedure bump(l : login_t);
var g : gen_t;
begin
  g := new_gen();
  logins[l].prev_valid := true;
  logins[l].prev_gen := logins[l].gen;
  logins[l].gen := g;
  mark_entries(l);
  for t : lookup_t do
    if lookups[t].phase = L_FLIGHT then
      lookups[t].drain := true;
    endif;
  endfor;
  flush := F_DRAIN;
  flush_login := l;
end;

-- ----------------------------------------------------------------------------
-- Lookup resolution, in pipeline order
-- ----------------------------------------------------------------------------

-- While a lookup waits for a free entry, every later miss waits behind it.
function other_waits(t : lookup_t) : boolean;
begin
  if lookups[t].parked & lookups[t].waits then return false; endif;
  for u : lookup_t do
    if u != t & lookups[u].phase != L_IDLE & lookups[u].parked & lookups[u].waits then
      return true;
    endif;
  endfor;
  return false;
end;

function xid_waits(t : lookup_t; x : xid_t) : boolean;
begin
  for u : lookup_t do
    if u != t & lookups[u].phase != L_IDLE & lookups[u].parked & lookups[u].waits
       & lookups[u].op != LOGOUT & lookups[u].xid = x then
      return true;
    endif;
  endfor;
  return false;
end;

function own_entry(t : lookup_t; e : entry_t) : boolean;
begin
  return lookups[t].parked & !lookups[t].waits & lookups[t].entry = e;
end;

procedure resolve(t : lookup_t);
var l : login_t;
    x : xid_t;
    g : gen_t;
    e : 0..ENTRY_COUNT;
    hit : 0..WAY_COUNT;
begin
  l := lookups[t].login;

  if lookups[t].op = LOGOUT then
    respond(t, S_LOGGED_OUT);
    return;
  endif;
  x := lookups[t].xid;

  -- An older parked lookup of the same exchange keeps its place.
  for u : lookup_t do
    if lookups[t].ahead[u] then
      if lookups[u].parked then
        if lookups[u].waits then
          park_lookup(t, ENTRY_COUNT);
        else
          park_lookup(t, lookups[u].entry);
        endif;
        return;
      endif;
    endif;
  endfor;

  -- login stage
  e := login_entry(l);
  if e != ENTRY_COUNT & !own_entry(t, e) then
    park_lookup(t, e);
    return;
  endif;
  if !lookups[t].cam & logins[l].resident then
    lookups[t].cam := true;
    lookups[t].gen := logins[l].gen;
  endif;
  if !lookups[t].cam then
    if other_waits(t) then
      park_lookup(t, ENTRY_COUNT);
    elsif !login_room() then
      respond(t, S_BUSY);
    else
      e := free_entry();
      if e != ENTRY_COUNT then
        undefine entries[e];
        entries[e].is_login := true;
        entries[e].is_open := false;
        entries[e].login := l;
        entries[e].flushed := false;
        entries[e].beats := 0;
        entries[e].vphase := V_NONE;
        request_fetch(e);
      endif;
      park_lookup(t, e);
    endif;
    return;
  endif;
  g := lookups[t].gen;

  -- pending exchange
  e := xid_entry(x);
  if e != ENTRY_COUNT & !own_entry(t, e) then
    park_lookup(t, e);
    return;
  endif;
  if !(lookups[t].parked & lookups[t].waits) & xid_waits(t, x) then
    park_lookup(t, ENTRY_COUNT);
    return;
  endif;

  -- L1 compare
  hit := WAY_COUNT;
  for w : way_t do
    if ways[w].valid & ways[w].xid = x & ways[w].gen = g then hit := w; endif;
  endfor;

  if hit != WAY_COUNT then
    assert ways[hit].data = truth[x] "hit returns a stale context";
    switch lookups[t].op
    case FRAME:
      ways[hit].data := (ways[hit].data + 1) % DATA_MOD;
      ways[hit].dirty := true;
      truth[x] := ways[hit].data;
      respond(t, S_DONE);
    case OPEN:
      respond(t, S_EXISTS);
    case CLOSE:
      assert logins[l].open_count > 0 "open count underflow at CLOSE";
      logins[l].open_count := logins[l].open_count - 1;
      undefine ways[hit];
      ways[hit].valid := false;
      undefine dir[x];
      dir[x].state := FREE;
      undefine host[x];
      undefine truth[x];
      undefine owner[x];
      undefine owner_gen[x];
      respond(t, S_CLOSED);
    endswitch;
    return;
  endif;

  if other_waits(t) then
    park_lookup(t, ENTRY_COUNT);
    return;
  endif;

  -- directory read
  if g != logins[l].gen & FAULT != 3 then
    respond(t, S_ABORTED);
    return;
  endif;

  if dir[x].state = FREE then
    if lookups[t].op = OPEN then
      e := free_entry();
      if e != ENTRY_COUNT then
        undefine entries[e];
        entries[e].phase := E_FILLED;
        entries[e].is_login := false;
        entries[e].is_open := true;
        entries[e].login := l;
        entries[e].xid := x;
        entries[e].gen := g;
        entries[e].flushed := false;
        entries[e].beats := 0;
        entries[e].vphase := V_NONE;
      endif;
      park_lookup(t, e);
    else
      respond(t, S_UNKNOWN);
    endif;
    return;
  endif;

  if dir[x].gen != logins[l].gen then
    if logins[l].prev_valid & dir[x].gen = logins[l].prev_gen then
      respond(t, S_ABORTED);
    else
      respond(t, S_UNKNOWN);
    endif;
    return;
  endif;

  assert dir[x].state = HOST "record RESIDENT but the exchange missed the L1";

  if lookups[t].op = OPEN then
    respond(t, S_EXISTS);
    return;
  endif;

  e := free_entry();
  if e != ENTRY_COUNT then
    undefine entries[e];
    entries[e].is_login := false;
    entries[e].is_open := false;
    entries[e].login := l;
    entries[e].xid := x;
    entries[e].gen := dir[x].gen;
    entries[e].flushed := false;
    entries[e].beats := 0;
    entries[e].vphase := V_NONE;
    request_fetch(e);
  endif;
  park_lookup(t, e);
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

procedure reset_core();
begin
  undefine lookups;
  for t : lookup_t do lookups[t].phase := L_IDLE; endfor;
  undefine flight;
  flight_count := 0;
  undefine park;
  park_count := 0;

  undefine logins;
  for l : login_t do logins[l].resident := false; endfor;
  undefine ways;
  for w : way_t do ways[w].valid := false; endfor;
  undefine dir;
  for x : xid_t do dir[x].state := FREE; endfor;
  undefine entries;
  for e : entry_t do entries[e].phase := E_FREE; endfor;
  undefine evict_order;
  evict_count := 0;

  flush := F_IDLE;
  undefine flush_login;
  undefine sweep_pos;
  undefine swept;

  undefine truth;
  undefine owner;
  undefine owner_gen;
end;

procedure reset_dma();
begin
  undefine dma_fetch;
  for e : entry_t do dma_fetch[e].pending := false; endfor;
  dma_credits := CREDIT_COUNT;
  undefine dma_wb;
  dma_wb_count := 0;
end;

startstate "reset"
  reset_core();
  reset_dma();
  undefine host;
end;

rule "core reset"
  true
==>
  reset_core();
  if FAULT != 2 then
    reset_dma();
  endif;
end;

-- ----------------------------------------------------------------------------
-- S1 and S2: new lookups and replays
-- ----------------------------------------------------------------------------

procedure enter_pipe(t : lookup_t);
var l : login_t;
begin
  l := lookups[t].login;
  lookups[t].phase := L_FLIGHT;
  lookups[t].drain := false;
  if logins[l].resident then
    lookups[t].cam := true;
    lookups[t].gen := logins[l].gen;
  else
    lookups[t].cam := false;
    undefine lookups[t].gen;
  endif;
  flight[flight_count] := t;
  flight_count := flight_count + 1;
end;

ruleset t : lookup_t; o : op_t; l : login_t; x : xid_t do
  rule "issue"
    lookups[t].phase = L_IDLE
    & PARK_COUNT - park_count > new_in_flight()
    & (o = LOGOUT
       | (login_entry(l) = ENTRY_COUNT & xid_entry(x) = ENTRY_COUNT & !xid_waits(t, x))
       | PARK_COUNT - park_count > new_in_flight() + PARK_RESERVE)
    & !(o = LOGOUT & logins[l].resident & flush != F_IDLE)
  ==>
    undefine lookups[t];
    lookups[t].op := o;
    lookups[t].login := l;
    lookups[t].parked := false;
    lookups[t].waits := false;
    for u : lookup_t do
      lookups[t].ahead[u] := o != LOGOUT & u != t & lookups[u].phase != L_IDLE
                             & lookups[u].op != LOGOUT
                             & lookups[u].login = l & lookups[u].xid = x;
    endfor;
    if o != LOGOUT then
      lookups[t].xid := x;
    endif;
    enter_pipe(t);
    if o = LOGOUT & logins[l].resident then
      bump(l);
    endif;
  endrule;
endruleset;

function first_in_queue(t : lookup_t) : boolean;
var u : lookup_t;
begin
  for i : park_t do
    if i < park_count then
      u := park[i];
      if u = t then return true; endif;
      if lookups[u].phase = L_PARKED & lookups[u].waits = lookups[t].waits then
        if lookups[t].waits then return false; endif;
        if lookups[u].entry = lookups[t].entry then return false; endif;
      endif;
    endif;
  endfor;
  return false;
end;

-- A parked lookup replays when its entry is done, behind every lookup that
-- parked earlier on the same entry.
ruleset t : lookup_t do
  rule "replay"
    lookups[t].phase = L_PARKED
    & (lookups[t].waits
       -> free_entry() != ENTRY_COUNT)
    & (!lookups[t].waits
       -> (entries[lookups[t].entry].phase = E_DONE
           & (entries[lookups[t].entry].vphase = V_NONE
              | entries[lookups[t].entry].is_login
              | entries[lookups[t].entry].vxid != lookups[t].xid)))
    & first_in_queue(t)
  ==>
    enter_pipe(t);
  endrule;
endruleset;

rule "resolve"
  flight_count > 0
==>
  var t : lookup_t;
  begin
    t := flight[0];
    for i : fpos_t do
      if i + 1 < flight_count then flight[i] := flight[i+1]; endif;
    endfor;
    flight_count := flight_count - 1;
    undefine flight[flight_count];
    resolve(t);
    retire_entries();
endrule;

-- ----------------------------------------------------------------------------
-- Fills and evicts
-- ----------------------------------------------------------------------------

ruleset e : entry_t do
  rule "fill beat"
    dma_fetch[e].pending
    & dma_credits >= (dma_fetch[e].is_login ? 2 : 1)
  ==>
    dma_fetch[e].pending := false;
    assert entries[e].phase = E_WAIT "fill beat for an entry that waits for none";
    assert entries[e].is_login = dma_fetch[e].is_login "fill beat of the wrong kind";
    if dma_fetch[e].is_login then
      dma_credits := dma_credits - 2;
      entries[e].beats := 2;
      entries[e].phase := E_FILLED;
    else
      dma_credits := dma_credits - 1;
      entries[e].beats := 1;
      assert entries[e].xid = dma_fetch[e].xid "fill beat for another exchange";
      -- a flushed fetch can read a slot that the sweep has freed
      if isundefined(host[dma_fetch[e].xid]) then
        entries[e].data := 0;
      else
        entries[e].data := host[dma_fetch[e].xid];
      endif;
      entries[e].phase := E_FILLED;
    endif;
    undefine dma_fetch[e].is_login;
    undefine dma_fetch[e].xid;
  endrule;

  rule "evict accepted"
    evict_count > 0 & evict_order[0] = e
  ==>
    assert dma_wb_count > 0 "evict without a write-back request";
    assert dma_wb[0].xid = entries[e].vxid "evict paired with another write-back";
    host[entries[e].vxid] := entries[e].vdata;
    for i : entry_t do
      if i + 1 < dma_wb_count then dma_wb[i] := dma_wb[i+1]; endif;
      if i + 1 < evict_count then evict_order[i] := evict_order[i+1]; endif;
    endfor;
    dma_wb_count := dma_wb_count - 1;
    undefine dma_wb[dma_wb_count];
    evict_count := evict_count - 1;
    undefine evict_order[evict_count];
    entries[e].vphase := V_NONE;
    undefine entries[e].vxid;
    undefine entries[e].vlogin;
    undefine entries[e].vdata;
    retire_entries();
  endrule;

endruleset;

-- ----------------------------------------------------------------------------
-- Installs
-- ----------------------------------------------------------------------------

procedure return_credits(e : entry_t);
begin
  dma_credits := dma_credits + entries[e].beats;
  entries[e].beats := 0;
end;

procedure drop_flushed(e : entry_t);
begin
  return_credits(e);
  entries[e].phase := E_DONE;
  answer_parked(e, S_ABORTED);
end;

procedure install_exchange(e : entry_t; w : way_t);
var x : xid_t;
    l : login_t;
    t : lookup_t;
begin
  x := entries[e].xid;
  l := entries[e].login;

  -- victim
  if ways[w].valid then
    if live_gen(ways[w].gen) then
      assert dir[ways[w].xid].state = RESIDENT & dir[ways[w].xid].gen = ways[w].gen
             "victim without a RESIDENT record";
      dir[ways[w].xid].state := HOST;
      if ways[w].dirty then
        entries[e].vxid := ways[w].xid;
        entries[e].vlogin := dir[ways[w].xid].login;
        entries[e].vdata := ways[w].data;
        request_write_back(e);
      endif;
    endif;
  endif;

  ways[w].valid := true;
  ways[w].xid := x;
  ways[w].gen := entries[e].gen;
  if entries[e].is_open then
    assert logins[l].resident & logins[l].gen = entries[e].gen
           "OPEN installs with a dead generation";
    t := first_on(e);
    assert lookups[t].op = OPEN & lookups[t].xid = x "OPEN entry without its opener";
    ways[w].data := 1 % DATA_MOD;
    ways[w].dirty := true;
    dir[x].state := RESIDENT;
    dir[x].gen := entries[e].gen;
    dir[x].login := l;
    logins[l].open_count := logins[l].open_count + 1;
    truth[x] := ways[w].data;
    owner[x] := l;
    owner_gen[x] := entries[e].gen;
    respond(t, S_OPENED);
  else
    assert entries[e].data = truth[x] "fill returns a stale context";
    assert dir[x].state = HOST & dir[x].gen = entries[e].gen "fill of an exchange not at the host";
    ways[w].data := entries[e].data;
    ways[w].dirty := false;
    dir[x].state := RESIDENT;
  endif;
  return_credits(e);
  entries[e].phase := E_DONE;
end;

function way_eligible(w : way_t) : boolean;
begin
  if !ways[w].valid then return true; endif;
  if xid_in_flight(ways[w].xid) then return false; endif;
  if xid_entry(ways[w].xid) != ENTRY_COUNT then return false; endif;
  return true;
end;

function first_invalid() : 0..WAY_COUNT;
begin
  for w : way_t do
    if !ways[w].valid then return w; endif;
  endfor;
  return WAY_COUNT;
end;

ruleset e : entry_t; w : way_t do
  rule "install exchange"
    entries[e].phase = E_FILLED & !entries[e].is_login & !entries[e].flushed
    & way_eligible(w)
    & (first_invalid() = WAY_COUNT | first_invalid() = w)
  ==>
    install_exchange(e, w);
    retire_entries();
  endrule;
endruleset;

ruleset e : entry_t do
  rule "drop flushed fill"
    entries[e].phase = E_FILLED & !entries[e].is_login & entries[e].flushed
  ==>
    drop_flushed(e);
    retire_entries();
  endrule;
endruleset;

ruleset e : entry_t; v : login_t do
  rule "install login"
    entries[e].phase = E_FILLED & entries[e].is_login
    & (resident_count() < LOGIN_SLOTS | evictable(v))
    & (resident_count() < LOGIN_SLOTS -> v = entries[e].login)
  ==>
    var l : login_t;
    begin
      l := entries[e].login;
      assert !logins[l].resident "login installed twice";
      if resident_count() >= LOGIN_SLOTS then
        undefine logins[v];
        logins[v].resident := false;
      endif;
      logins[l].gen := new_gen();
      logins[l].resident := true;
      logins[l].prev_valid := false;
      undefine logins[l].prev_gen;
      logins[l].open_count := 0;
      return_credits(e);
      entries[e].phase := E_DONE;
  endrule;
endruleset;

ruleset e : entry_t do
  rule "drop login fill"
    entries[e].phase = E_FILLED & entries[e].is_login & !login_room()
  ==>
    return_credits(e);
    entries[e].phase := E_DONE;
    answer_parked(e, S_BUSY);
    retire_entries();
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Flush: drain, sweep of tags then records
-- ----------------------------------------------------------------------------

rule "drain ends"
  flush = F_DRAIN
  & !exists t : lookup_t do lookups[t].phase = L_FLIGHT & lookups[t].drain endexists
==>
  if FAULT != 3 then
    mark_entries(flush_login);
  endif;
  flush := F_SWEEP;
  sweep_pos := 0;
  for x : xid_t do swept[x] := false; endfor;
end;

function has_prev_owner(g : gen_t) : boolean;
begin
  for l : login_t do
    if logins[l].resident & logins[l].prev_valid & logins[l].prev_gen = g then
      return true;
    endif;
  endfor;
  return false;
end;

rule "sweep tag"
  flush = F_SWEEP & sweep_pos < WAY_COUNT
==>
  var w : way_t;
  begin
    w := sweep_pos;
    if ways[w].valid & !live_gen(ways[w].gen) then
      assert has_prev_owner(ways[w].gen) "stale tag of no login";
      undefine ways[w];
      ways[w].valid := false;
    endif;
    sweep_pos := sweep_pos + 1;
endrule;

-- Records are taken in any order, to stand for any position of the walker.
ruleset x : xid_t; o : login_t do
  rule "sweep record"
    flush = F_SWEEP & sweep_pos = WAY_COUNT & !swept[x]
    & (dir[x].state != FREE & !live_gen(dir[x].gen)
       -> (logins[o].resident & logins[o].prev_valid & logins[o].prev_gen = dir[x].gen))
    & (!(dir[x].state != FREE & !live_gen(dir[x].gen)) -> o = flush_login)
  ==>
    if dir[x].state != FREE & !live_gen(dir[x].gen) then
      assert !isundefined(truth[x]) & owner[x] = o "sweep frees an exchange that is not open";
      if FAULT != 4 then
        assert logins[o].open_count > 0 "open count underflow in the sweep";
        logins[o].open_count := logins[o].open_count - 1;
      endif;
      undefine dir[x];
      dir[x].state := FREE;
      undefine host[x];
      undefine truth[x];
      undefine owner[x];
      undefine owner_gen[x];
    endif;
    swept[x] := true;
  endrule;
endruleset;

ruleset x : xid_t do
  rule "stale record of no login"
    flush = F_SWEEP & sweep_pos = WAY_COUNT & !swept[x]
    & dir[x].state != FREE & !live_gen(dir[x].gen) & !has_prev_owner(dir[x].gen)
  ==>
    error "stale record of no login";
  endrule;
endruleset;

rule "sweep ends"
  flush = F_SWEEP & sweep_pos = WAY_COUNT
  & forall x : xid_t do swept[x] endforall
==>
  logins[flush_login].prev_valid := false;
  undefine logins[flush_login].prev_gen;
  flush := F_IDLE;
  undefine flush_login;
  undefine sweep_pos;
  undefine swept;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function records_of(l : login_t) : 0..XID_COUNT;
var n : 0..XID_COUNT;
begin
  n := 0;
  for x : xid_t do
    if dir[x].state != FREE then
      if dir[x].gen = logins[l].gen then
        n := n + 1;
      elsif logins[l].prev_valid then
        if dir[x].gen = logins[l].prev_gen then n := n + 1; endif;
      endif;
    endif;
  endfor;
  return n;
end;

function beats_held() : 0..2*ENTRY_COUNT;
var n : 0..2*ENTRY_COUNT;
begin
  n := 0;
  for e : entry_t do
    if entries[e].phase != E_FREE then n := n + entries[e].beats; endif;
  endfor;
  return n;
end;

invariant "one live copy of an exchange"
  forall w : way_t do forall v : way_t do
    (w != v & ways[w].valid & ways[v].valid & ways[w].xid = ways[v].xid)
    -> !(live_gen(ways[w].gen) & live_gen(ways[v].gen))
  endforall endforall;

invariant "live tag has its RESIDENT record"
  forall w : way_t do
    (ways[w].valid & live_gen(ways[w].gen))
    -> (dir[ways[w].xid].state = RESIDENT & dir[ways[w].xid].gen = ways[w].gen)
  endforall;

invariant "RESIDENT record has its tag"
  forall x : xid_t do
    (dir[x].state = RESIDENT & live_gen(dir[x].gen))
    -> exists w : way_t do ways[w].valid & ways[w].xid = x & ways[w].gen = dir[x].gen endexists
  endforall;

invariant "live context holds the latest update"
  forall w : way_t do
    (ways[w].valid & live_gen(ways[w].gen)) -> ways[w].data = truth[ways[w].xid]
  endforall;

invariant "host copy holds the latest update"
  forall x : xid_t do
    (dir[x].state = HOST & live_gen(dir[x].gen)
     & !exists e : entry_t do entries[e].phase != E_FREE & entries[e].vphase != V_NONE
                              & entries[e].vxid = x endexists)
    -> host[x] = truth[x]
  endforall;

invariant "open count matches the records"
  forall l : login_t do
    logins[l].resident -> logins[l].open_count = records_of(l)
  endforall;

invariant "login slots"
  resident_count() <= LOGIN_SLOTS;

invariant "fill credits conserved"
  dma_credits + beats_held() = CREDIT_COUNT;

liveness "every lookup and miss completes"
  flight_count = 0 & park_count = 0 & flush = F_IDLE
  & (forall e : entry_t do entries[e].phase = E_FREE endforall);
