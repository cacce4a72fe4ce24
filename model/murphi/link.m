-- ============================================================================
-- link.m
-- Link protocol between two routers, cycle by cycle
-- ============================================================================

const
  VCS        : 1;
  SLOTS      : 2;
  FLITS      : 3;
  EVENTS     : 1;
  MIN_DOWN   : 2;
  RESET_TAIL : 2;

type
  router_t : 0..1;
  vc_t     : 0..VCS-1;
  choice_t : 0..VCS;
  seq_t    : 0..FLITS-1;
  count_t  : 0..SLOTS;
  mode_t   : enum { running, resetting, closed };

  flit_t : record
    valid : boolean;
    vc    : vc_t;
    seq   : seq_t;
  end;

  queue_t : record
    count : count_t;
    slot  : array [0..SLOTS-1] of seq_t;
  end;

  -- Each router is the sender toward its peer and the receiver from it.
  -- The output register, the credit register and in_up are the wires.
  router_state_t : record
    mode       : mode_t;
    timer      : 0..7;
    in_up      : boolean;
    up_last    : boolean;
    up_before  : boolean;
    up_seen    : boolean;
    credit     : array [vc_t] of count_t;
    grant      : flit_t;
    out        : flit_t;
    credit_out : array [vc_t] of boolean;
    owed       : array [vc_t] of count_t;
    buffer     : array [vc_t] of queue_t;
    next       : array [vc_t] of 0..FLITS;
    last       : array [vc_t] of -1..FLITS-1;
  end;

var
  rtr    : array [router_t] of router_state_t;
  events : 0..EVENTS;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function link_up(r : router_t) : boolean;
begin
  return rtr[r].in_up & rtr[r].up_seen;
end;

function tickets(s : router_t; v : vc_t) : 0..4*SLOTS;
var n : 0..4*SLOTS;
begin
  n := rtr[s].credit[v];
  if rtr[1-s].credit_out[v] then n := n + 1; endif;
  if rtr[s].grant.valid & rtr[s].grant.vc = v then n := n + 1; endif;
  if rtr[s].out.valid & rtr[s].out.vc = v then n := n + 1; endif;
  return n;
end;

function event_router(e : 1..6) : router_t;
begin
  return (e - 1) / 3;
end;

function event_kind(e : 1..6) : 1..3;
begin
  return (e - 1) % 3 + 1;
end;

procedure clear_flit(var f : flit_t);
begin
  f.valid := false;
  undefine f.vc;
  undefine f.seq;
end;

procedure clear_queue(var q : queue_t);
begin
  q.count := 0;
  undefine q.slot;
end;

procedure pop_queue(var q : queue_t);
begin
  for i := 0 to SLOTS-2 do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i+1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

-- g: VC granted toward the link (VCS for none). p: VC that leaves the
-- input buffer toward the crossbar. e: 0 none, then for router 0 and 1 in
-- turn a core reset, an enable clear and an enable set.
ruleset g0 : choice_t; g1 : choice_t; p0 : choice_t; p1 : choice_t;
        e : 0..6 do
rule "edge"
  forall r : router_t do
    (r = 0 ? g0 : g1) = VCS
    | (link_up(r)
       & rtr[r].credit[(r = 0 ? g0 : g1)] > 0
       & rtr[r].next[(r = 0 ? g0 : g1)] < FLITS)
  end
  & forall r : router_t do
    (r = 0 ? p0 : p1) = VCS
    | rtr[r].buffer[(r = 0 ? p0 : p1)].count > 0
  end
  & (e = 0
     | (event_kind(e) <= 2 & rtr[event_router(e)].mode = running & events > 0)
     | (event_kind(e) = 3 & rtr[event_router(e)].mode = closed
        & rtr[event_router(e)].timer = 0))
==>
var
  nxt      : array [router_t] of router_state_t;
  g, p     : choice_t;
  q        : router_t;
  arrival  : flit_t;
  ev       : 0..3;
begin
  nxt := rtr;

  for r : router_t do
    q := 1 - r;
    if r = 0 then g := g0; p := p0; else g := g1; p := p1; endif;
    ev := (e != 0 & event_router(e) = r ? event_kind(e) : 0);

    -- sender toward the peer
    if link_up(r) then
      nxt[r].out := rtr[r].grant;
      clear_flit(nxt[r].grant);
      for v : vc_t do
        if rtr[q].credit_out[v] then
          assert rtr[r].credit[v] < SLOTS "credit beyond the slot count";
          nxt[r].credit[v] := rtr[r].credit[v] + 1;
        endif;
      endfor;
      if g < VCS then
        nxt[r].grant.valid := true;
        nxt[r].grant.vc := g;
        nxt[r].grant.seq := rtr[r].next[g];
        nxt[r].next[g] := rtr[r].next[g] + 1;
        nxt[r].credit[g] := nxt[r].credit[g] - 1;
      endif;
    else
      -- granted flits toward a link that is not up are dropped
      clear_flit(nxt[r].out);
      clear_flit(nxt[r].grant);
      for v : vc_t do
        nxt[r].credit[v] := 0;
      endfor;
    endif;

    -- input buffer toward the crossbar
    if p < VCS then
      pop_queue(nxt[r].buffer[p]);
    endif;

    -- receiver from the peer
    arrival := rtr[q].out;
    if arrival.valid then
      if !rtr[r].up_before then
        error "flit outside the acceptance window";
      endif;
      if rtr[r].buffer[arrival.vc].count = SLOTS then
        error "flit on a VC with no free slot";
      endif;
      if arrival.seq <= rtr[r].last[arrival.vc] then
        error "flit duplicated or out of order";
      endif;
      nxt[r].last[arrival.vc] := arrival.seq;
      nxt[r].buffer[arrival.vc].slot[nxt[r].buffer[arrival.vc].count] := arrival.seq;
      nxt[r].buffer[arrival.vc].count := nxt[r].buffer[arrival.vc].count + 1;
    endif;

    -- credit return
    for v : vc_t do
      if link_up(r) then
        nxt[r].credit_out[v] := rtr[r].owed[v] > 0;
        nxt[r].owed[v] := rtr[r].owed[v];
        if rtr[r].owed[v] > 0 then
          nxt[r].owed[v] := rtr[r].owed[v] - 1;
        endif;
        if p = v then
          nxt[r].owed[v] := nxt[r].owed[v] + 1;
        endif;
      else
        nxt[r].credit_out[v] := false;
        nxt[r].owed[v] := SLOTS - nxt[r].buffer[v].count;
      endif;
    endfor;

    -- up bits and their history
    nxt[r].up_before := rtr[r].up_last;
    nxt[r].up_last := rtr[r].in_up;
    nxt[r].up_seen := rtr[q].in_up;

    -- core reset and enable
    switch rtr[r].mode
    case running:
      if ev = 1 then
        nxt[r].mode := resetting;
        nxt[r].timer := RESET_TAIL;
        nxt[r].in_up := false;
      elsif ev = 2 then
        nxt[r].mode := closed;
        nxt[r].timer := MIN_DOWN - 1;
        nxt[r].in_up := false;
      endif;
    case resetting:
      if rtr[r].timer > 0 then
        nxt[r].timer := rtr[r].timer - 1;
      else
        -- the core logic is reset: flits and counters are lost
        nxt[r].mode := closed;
        nxt[r].timer := 0;
        clear_flit(nxt[r].grant);
        clear_flit(nxt[r].out);
        for v : vc_t do
          nxt[r].credit[v] := 0;
          nxt[r].credit_out[v] := false;
          clear_queue(nxt[r].buffer[v]);
          nxt[r].owed[v] := SLOTS;
        endfor;
      endif;
    case closed:
      if ev = 3 then
        nxt[r].mode := running;
        nxt[r].in_up := true;
      elsif rtr[r].timer > 0 then
        nxt[r].timer := rtr[r].timer - 1;
      endif;
    endswitch;
    if nxt[r].mode = running then
      undefine nxt[r].timer;
    endif;
  endfor;

  if e != 0 & event_kind(e) <= 2 then
    events := events - 1;
  endif;
  rtr := nxt;
end;
end;

-- ----------------------------------------------------------------------------
-- Start: both routers up, every credit returned
-- ----------------------------------------------------------------------------

startstate "links up"
  events := EVENTS;
  for r : router_t do
    rtr[r].mode := running;
    undefine rtr[r].timer;
    rtr[r].in_up := true;
    rtr[r].up_last := true;
    rtr[r].up_before := true;
    rtr[r].up_seen := true;
    clear_flit(rtr[r].grant);
    clear_flit(rtr[r].out);
    for v : vc_t do
      rtr[r].credit[v] := SLOTS;
      rtr[r].credit_out[v] := false;
      rtr[r].owed[v] := 0;
      clear_queue(rtr[r].buffer[v]);
      rtr[r].next[v] := 0;
      rtr[r].last[v] := -1;
    endfor;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Credits held or in flight, and flits granted or on the wire, never
-- exceed the free slots of the receiver.
invariant "credits within free slots"
  forall s : router_t do
    forall v : vc_t do
      tickets(s, v) + rtr[1-s].buffer[v].count <= SLOTS
    end
  end;

-- While the receiver sees the link up, every slot is accounted for exactly
-- once: occupied, owed, or a credit or flit on its way.
invariant "slots accounted while up"
  forall s : router_t do
    forall v : vc_t do
      link_up(1-s)
      -> tickets(s, v) + rtr[1-s].buffer[v].count + rtr[1-s].owed[v] = SLOTS
    end
  end;

-- From every state the pod can drain: every flit delivered, both routers
-- running with full credit.
liveness "drains with full credit"
  forall r : router_t do
    rtr[r].mode = running & link_up(r)
    & !rtr[r].grant.valid & !rtr[r].out.valid
    & forall v : vc_t do
        rtr[r].next[v] = FLITS
        & rtr[r].buffer[v].count = 0
        & rtr[r].credit[v] = SLOTS
      end
  end;
