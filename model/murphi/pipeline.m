-- ============================================================================
-- pipeline.m
-- Partition buffer pipeline, cycle by cycle
-- ============================================================================

const
  VCS       : 1;
  DEPTH     : 2;
  SLOTS     : 8;
  SLOTS_VC1 : 8;
  SEQS      : 10;
  WARM      : 5;
  HOLD      : SLOTS + WARM;
  PATIENCE  : 2;

type
  vc_t     : 0..VCS-1;
  choice_t : 0..VCS;
  seq_t    : 0..SEQS-1;

  flit_t : record
    valid : boolean;
    vc    : vc_t;
    seq   : seq_t;
  end;

  entry_t : record
    valid : boolean;
    seq   : seq_t;
  end;

  sram_t : record
    count : 0..SLOTS;
    slot  : array [0..SLOTS-1] of seq_t;
  end;

  prefetch_t : record
    count : 0..DEPTH;
    slot  : array [0..DEPTH-1] of seq_t;
  end;

var
  -- data path
  input_reg  : flit_t;
  route_reg  : flit_t;
  sram       : array [vc_t] of sram_t;
  read       : flit_t;
  prefetch   : array [vc_t] of prefetch_t;
  request    : array [vc_t] of array [0..1] of entry_t;
  grant      : flit_t;
  credit_reg : array [vc_t] of boolean;
  last_read  : vc_t;

  -- upstream sender and checkers
  credit     : array [vc_t] of 0..SLOTS;
  send_seq   : array [vc_t] of seq_t;
  pop_seq    : array [vc_t] of seq_t;
  streak     : 0..HOLD;
  granted    : boolean;
  starved    : array [vc_t] of 0..PATIENCE;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function slots(v : vc_t) : 0..SLOTS;
begin
  return (v = 0 ? SLOTS : SLOTS_VC1);
end;

function next_seq(s : seq_t) : seq_t;
begin
  return (s + 1) % SEQS;
end;

procedure clear_flit(var f : flit_t);
begin
  f.valid := false;
  undefine f.vc;
  undefine f.seq;
end;

function held(v : vc_t) : 0..4*SLOTS;
var n : 0..4*SLOTS;
begin
  n := credit[v] + sram[v].count + prefetch[v].count;
  if credit_reg[v] then n := n + 1; endif;
  if input_reg.valid & input_reg.vc = v then n := n + 1; endif;
  if route_reg.valid & route_reg.vc = v then n := n + 1; endif;
  if read.valid & read.vc = v then n := n + 1; endif;
  return n;
end;

-- The head the allocator sees: a VC granted at the previous edge is popped
-- at this one, so its second request entry stands in for the first.
function head_entry(v : vc_t) : 0..1;
begin
  return (grant.valid & grant.vc = v ? 1 : 0);
end;

function head_valid(v : vc_t) : boolean;
begin
  return request[v][head_entry(v)].valid;
end;

function vc_flits(v : vc_t) : 0..4*SLOTS;
begin
  return held(v) - credit[v] - (credit_reg[v] ? 1 : 0);
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

-- s: VC on which the upstream sends (VCS for none). a: VC granted by the
-- allocator (VCS for none), which stands for contention and output credit.
ruleset s : choice_t; a : choice_t do
rule "edge"
  (s = VCS | credit[s] > 0)
  & (a = VCS | head_valid(a))
==>
var
  pop      : choice_t;
  read_vc  : choice_t;
  need     : array [vc_t] of boolean;
  ideal    : boolean;
  new_pf   : array [vc_t] of prefetch_t;
  new_sram : array [vc_t] of sram_t;
  new_read : flit_t;
  new_gnt  : flit_t;
  v        : vc_t;
begin
  new_pf := prefetch;
  new_sram := sram;

  -- allocator, from the registered requests and grant
  clear_flit(new_gnt);
  if a != VCS then
    new_gnt.valid := true;
    new_gnt.vc := a;
    new_gnt.seq := request[a][head_entry(a)].seq;
  endif;

  -- lone VC streaming: the upstream sends in every cycle (at a depth of 1
  -- whenever it holds a credit), the allocator grants whenever it can, and
  -- every other VC is empty
  ideal := (credit[0] > 0 ? s = 0 : DEPTH = 1 & s = VCS)
           & a = (head_valid(0) ? 0 : VCS)
           & forall w : vc_t do w = 0 | vc_flits(w) = 0 end;

  -- traversal pop of the VC granted at the previous edge
  pop := VCS;
  if grant.valid then
    pop := grant.vc;
    if prefetch[pop].count = 0 then
      error "pop of an empty prefetch";
    endif;
    if prefetch[pop].slot[0] != grant.seq then
      error "granted flit is not the prefetch head";
    endif;
    if prefetch[pop].slot[0] != pop_seq[pop] then
      error "flit out of order";
    endif;
    pop_seq[pop] := next_seq(pop_seq[pop]);
    for i := 0 to DEPTH-1 do
      if i + 1 < new_pf[pop].count then
        new_pf[pop].slot[i] := new_pf[pop].slot[i+1];
      endif;
    endfor;
    new_pf[pop].count := new_pf[pop].count - 1;
    undefine new_pf[pop].slot[new_pf[pop].count];
  endif;

  -- read data lands in the prefetch
  if read.valid then
    if new_pf[read.vc].count = DEPTH then
      error "prefetch overflow on refill";
    endif;
    new_pf[read.vc].slot[new_pf[read.vc].count] := read.seq;
    new_pf[read.vc].count := new_pf[read.vc].count + 1;
  endif;

  -- refill read on the single port, the granted VC first
  for w : vc_t do
    need[w] := sram[w].count > 0
               & prefetch[w].count + (read.valid & read.vc = w ? 1 : 0)
                 < DEPTH + (pop = w ? 1 : 0);
  endfor;
  read_vc := VCS;
  if pop != VCS then
    if need[pop] then
      read_vc := pop;
    endif;
  endif;
  if read_vc = VCS then
    for w : vc_t do
      if need[w] & (read_vc = VCS | w != last_read) then
        read_vc := w;
      endif;
    endfor;
  endif;
  clear_flit(new_read);
  if read_vc != VCS then
    new_read.valid := true;
    new_read.vc := read_vc;
    new_read.seq := sram[read_vc].slot[0];
    last_read := read_vc;
    for i := 0 to SLOTS-1 do
      if i + 1 < new_sram[read_vc].count then
        new_sram[read_vc].slot[i] := new_sram[read_vc].slot[i+1];
      endif;
    endfor;
    new_sram[read_vc].count := new_sram[read_vc].count - 1;
    undefine new_sram[read_vc].slot[new_sram[read_vc].count];
  endif;
  for w : vc_t do
    if need[w] & read_vc != w then
      if starved[w] < PATIENCE then
        starved[w] := starved[w] + 1;
      endif;
    else
      starved[w] := 0;
    endif;
  endfor;

  -- route register: bypass into the prefetch, or write the SRAM
  if route_reg.valid then
    v := route_reg.vc;
    if sram[v].count = 0
       & !(read.valid & read.vc = v)
       & prefetch[v].count < DEPTH + (pop = v ? 1 : 0) then
      if new_pf[v].count = DEPTH then
        error "prefetch overflow on bypass";
      endif;
      new_pf[v].slot[new_pf[v].count] := route_reg.seq;
      new_pf[v].count := new_pf[v].count + 1;
    else
      if new_sram[v].count = SLOTS then
        error "SRAM overflow";
      endif;
      new_sram[v].slot[new_sram[v].count] := route_reg.seq;
      new_sram[v].count := new_sram[v].count + 1;
    endif;
  endif;

  -- upstream counter: sampled credits add one, a flit sent takes one
  for w : vc_t do
    credit[w] := credit[w] - (s = w ? 1 : 0) + (credit_reg[w] ? 1 : 0);
    credit_reg[w] := pop = w;
  endfor;

  -- input and route registers
  route_reg := input_reg;
  clear_flit(input_reg);
  if s != VCS then
    input_reg.valid := true;
    input_reg.vc := s;
    input_reg.seq := send_seq[s];
    send_seq[s] := next_seq(send_seq[s]);
  endif;

  -- request register: the first two flits in the prefetch or landing at
  -- the next edge
  for w : vc_t do
    for e := 0 to 1 do
      if e < new_pf[w].count then
        request[w][e].valid := true;
        request[w][e].seq := new_pf[w].slot[e];
      elsif e = new_pf[w].count & new_read.valid & new_read.vc = w then
        request[w][e].valid := true;
        request[w][e].seq := new_read.seq;
      else
        request[w][e].valid := false;
        undefine request[w][e].seq;
      endif;
    endfor;
  endfor;

  granted := grant.valid;
  grant := new_gnt;

  if ideal then
    if streak < HOLD then streak := streak + 1; endif;
  else
    streak := 0;
  endif;

  read := new_read;
  prefetch := new_pf;
  sram := new_sram;
end;
end;

-- ----------------------------------------------------------------------------
-- Start: empty buffers, every credit at the upstream sender
-- ----------------------------------------------------------------------------

startstate "empty"
  clear_flit(input_reg);
  clear_flit(route_reg);
  clear_flit(read);
  clear_flit(grant);
  last_read := 0;
  streak := 0;
  granted := false;
  for w : vc_t do
    sram[w].count := 0;
    undefine sram[w].slot;
    prefetch[w].count := 0;
    undefine prefetch[w].slot;
    for e := 0 to 1 do
      request[w][e].valid := false;
      undefine request[w][e].seq;
    endfor;
    credit_reg[w] := false;
    credit[w] := slots(w);
    send_seq[w] := 0;
    pop_seq[w] := 0;
    starved[w] := 0;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "slots accounted"
  forall w : vc_t do
    held(w) = slots(w)
  end;

invariant "request register matches the prefetch"
  forall w : vc_t do
    request[w][0].valid
    -> (prefetch[w].count > 0 & request[w][0].seq = prefetch[w].slot[0])
       | (prefetch[w].count = 0 & read.valid & read.vc = w
          & request[w][0].seq = read.seq)
  end;

-- With a depth of 2 a lone VC is granted in every cycle once the stream has
-- run for WARM cycles, and at a depth of 1 in every other cycle.
invariant "lone VC throughput"
  streak >= WARM
  -> (DEPTH >= 2 ? grant.valid : grant.valid != granted);

invariant "refill read within bounded time"
  forall w : vc_t do
    starved[w] < PATIENCE
  end;

-- A stream that outlasts every slot shows that the rate is sustained, not
-- fed from slack.
liveness "lone VC can stream again"
  VCS > 1 | streak = HOLD;

liveness "drains"
  forall w : vc_t do
    vc_flits(w) = 0
  end;
