-- ats_checker fill, tracker, hold and replay protocol, message level

const
  HOLD_DEPTH: 2;
  EGRESS_DEPTH: 1;
  MAX_INFLIGHT: 3;

type
  -- one region a requester: with two, the run did not end within five minutes
  Rid: scalarset(2);
  Region: scalarset(1);
  Mshr: scalarset(2);
  Itag: scalarset(2);
  HoldSlot: scalarset(2);
  Rank: 0..MAX_INFLIGHT;
  EgressPos: 0..EGRESS_DEPTH - 1;
  EgressCount: 0..EGRESS_DEPTH;

  -- TW translated write (posted), TR translated read, CPL completion
  Kind: enum { TW, TR, CPL };

  -- oid is the ordering ID: requester ID of a request, completer ID of a completion
  Tlp: record
    kind: Kind;
    oid: Rid;
    region: Region;
    rank: Rank;
    allow: boolean;
    stale: boolean;
  end;

  HoldState: enum { EMPTY, ORDER, WAIT_FILL, NEED_MSHR, READY };
  HoldEntry: record
    state: HoldState;
    tlp: Tlp;
    mshr: Mshr;
  end;

  Line: record
    valid: boolean;
    perm: boolean;
    stale: boolean;
  end;

  MshrState: enum { VACANT, UNSENT, WAIT };
  MshrEntry: record
    state: MshrState;
    rid: Rid;
    region: Region;
    stale: boolean;
  end;

  FillState: enum { NONE, ANSWERED };
  Fill: record
    state: FillState;
    rid: Rid;
    region: Region;
    perm: boolean;
    stale: boolean;
  end;

  ItagState: enum { FREE, QUIET, LOADED, SENT, COUNTED, TIMED };
  ItagEntry: record
    state: ItagState;
    rid: Rid;
    region: Region;
    sweep: boolean;
    drain: Rank;
  end;

  DescState: enum { NO_DESC, QUEUED, ACCEPTED };

  Done: record
    valid: boolean;
    rid: Rid;
    region: Region;
  end;

  TxReg: record
    valid: boolean;
    itag: Itag;
  end;

  Pending: record
    valid: boolean;
    rid: Rid;
  end;

var
  -- block
  cache: array[Rid] of array[Region] of Line;
  mshr: array[Mshr] of MshrEntry;
  hold: array[HoldSlot] of HoldEntry;
  egress: array[EgressPos] of Tlp;
  egress_count: EgressCount;
  itag: array[Itag] of ItagEntry;
  tx: TxReg;
  done: Done;
  fill_quiet: boolean;

  -- IOMMU
  table: array[Rid] of array[Region] of boolean;
  desc: array[Rid] of array[Region] of DescState;
  fill: array[Mshr] of Fill;
  late_fill: array[Mshr] of Fill;

  -- endpoint: Invalidate Requests it has taken and not answered
  endpoint: array[Itag] of Pending;

-- queries

function inflight(): Rank;
var n: Rank;
begin
  n := egress_count;
  for h: HoldSlot do
    if hold[h].state != EMPTY then n := n + 1; end;
  end;
  return n;
end;

function hold_free(): boolean;
begin
  return exists h: HoldSlot do hold[h].state = EMPTY end;
end;

function overlap(r: Rid; g: Region): boolean;
begin
  return exists t: Itag do
    itag[t].state != FREE & itag[t].state != QUIET & itag[t].rid = r & itag[t].region = g
  end;
end;

-- a TLP of kind k and ordering ID o waits behind every held posted request
-- of o, and a completion also behind every held completion of o
function blocks(x: Tlp; k: Kind; o: Rid): boolean;
begin
  return x.oid = o & (x.kind = TW | (x.kind = CPL & k = CPL));
end;

function held_ahead(k: Kind; o: Rid): boolean;
begin
  return exists h: HoldSlot do hold[h].state != EMPTY & blocks(hold[h].tlp, k, o) end;
end;

function blocked(h: HoldSlot): boolean;
begin
  return exists x: HoldSlot do
    x != h & hold[x].state != EMPTY & hold[x].tlp.rank < hold[h].tlp.rank
    & blocks(hold[x].tlp, hold[h].tlp.kind, hold[h].tlp.oid)
  end;
end;

-- fills

-- The IOMMU reads its table as the request goes out, the earliest it can;
-- a later read could only be fresher.
procedure request(m: Mshr);
begin
  if fill[m].state = NONE then
    fill[m].state := ANSWERED;
    fill[m].rid := mshr[m].rid;
    fill[m].region := mshr[m].region;
    fill[m].perm := table[mshr[m].rid][mshr[m].region];
    fill[m].stale := false;
    mshr[m].state := WAIT;
  else
    mshr[m].state := UNSENT;
  end;
end;

procedure allocate(m: Mshr; r: Rid; g: Region);
begin
  mshr[m].rid := r;
  mshr[m].region := g;
  mshr[m].stale := false;
  request(m);
end;

procedure ask_fill(h: HoldSlot);
var placed: boolean;
begin
  placed := false;
  for m: Mshr do
    if !placed & mshr[m].state != VACANT
       & mshr[m].rid = hold[h].tlp.oid & mshr[m].region = hold[h].tlp.region then
      hold[h].state := WAIT_FILL;
      hold[h].mshr := m;
      placed := true;
    end;
  end;
  for m: Mshr do
    if !placed & !fill_quiet & mshr[m].state = VACANT then
      allocate(m, hold[h].tlp.oid, hold[h].tlp.region);
      hold[h].state := WAIT_FILL;
      hold[h].mshr := m;
      placed := true;
    end;
  end;
  if !placed then
    hold[h].state := NEED_MSHR;
    undefine hold[h].mshr;
  end;
end;

-- a freed MSHR goes to the oldest held request that found none
procedure give_mshr(m: Mshr);
var found: boolean; oldest: Rank; r: Rid; g: Region;
begin
  found := false;
  for h: HoldSlot do
    if hold[h].state = NEED_MSHR & (!found | hold[h].tlp.rank < oldest) then
      oldest := hold[h].tlp.rank;
      r := hold[h].tlp.oid;
      g := hold[h].tlp.region;
      found := true;
    end;
  end;
  if found then
    allocate(m, r, g);
    for h: HoldSlot do
      if hold[h].state = NEED_MSHR & hold[h].tlp.oid = r & hold[h].tlp.region = g then
        hold[h].state := WAIT_FILL;
        hold[h].mshr := m;
      end;
    end;
  end;
end;

procedure install(m: Mshr; perm: boolean; stale: boolean);
var r: Rid; g: Region;
begin
  r := mshr[m].rid;
  g := mshr[m].region;
  cache[r][g].valid := true;
  cache[r][g].perm := perm;
  cache[r][g].stale := stale;
  for h: HoldSlot do
    if hold[h].state = WAIT_FILL & hold[h].mshr = m then
      hold[h].state := READY;
      undefine hold[h].mshr;
      hold[h].tlp.allow := perm;
      hold[h].tlp.stale := stale;
    end;
  end;
  undefine mshr[m];
  mshr[m].state := VACANT;
  give_mshr(m);
end;

-- the response key must match the MSHR, and a stale MSHR asks again
procedure receive(m: Mshr; f: Fill);
begin
  if mshr[m].state = WAIT & mshr[m].rid = f.rid & mshr[m].region = f.region then
    if mshr[m].stale then
      mshr[m].stale := false;
      request(m);
    else
      install(m, f.perm, f.stale);
    end;
  end;
end;

-- egress and hold queue

procedure push_egress(x: Tlp);
begin
  assert egress_count < EGRESS_DEPTH "egress overflow";
  egress[egress_count] := x;
  egress_count := egress_count + 1;
end;

procedure place_hold(x: Tlp; lookup: boolean);
var placed: boolean;
begin
  placed := false;
  for h: HoldSlot do
    if !placed & hold[h].state = EMPTY then
      hold[h].tlp := x;
      undefine hold[h].tlp.allow;
      undefine hold[h].tlp.stale;
      if lookup then
        ask_fill(h);
      else
        hold[h].state := ORDER;
      end;
      placed := true;
    end;
  end;
  assert placed "hold queue overflow";
end;

procedure empty_hold(h: HoldSlot);
begin
  undefine hold[h];
  hold[h].state := EMPTY;
end;

-- S2 and S3 of a translated request
procedure lookup(x: Tlp);
var y: Tlp;
begin
  y := x;
  if overlap(y.oid, y.region) | !cache[y.oid][y.region].valid then
    place_hold(y, true);
  else
    y.allow := cache[y.oid][y.region].perm;
    y.stale := cache[y.oid][y.region].stale;
    push_egress(y);
  end;
end;

procedure replay_lookup(h: HoldSlot);
var y: Tlp;
begin
  y := hold[h].tlp;
  if overlap(y.oid, y.region) | !cache[y.oid][y.region].valid then
    ask_fill(h);
  else
    y.allow := cache[y.oid][y.region].perm;
    y.stale := cache[y.oid][y.region].stale;
    push_egress(y);
    empty_hold(h);
  end;
end;

procedure clear_block();
begin
  for r: Rid do
    for g: Region do
      undefine cache[r][g];
      cache[r][g].valid := false;
    end;
  end;
  for m: Mshr do
    undefine mshr[m];
    mshr[m].state := VACANT;
  end;
  for h: HoldSlot do
    empty_hold(h);
  end;
  undefine egress;
  egress_count := 0;
  undefine tx;
  tx.valid := false;
  undefine done;
  done.valid := false;
end;

startstate
begin
  clear_block();
  fill_quiet := false;
  for t: Itag do
    undefine itag[t];
    itag[t].state := FREE;
    undefine endpoint[t];
    endpoint[t].valid := false;
  end;
  for r: Rid do
    for g: Region do
      table[r][g] := true;
      desc[r][g] := NO_DESC;
    end;
  end;
  for m: Mshr do
    undefine fill[m];
    fill[m].state := NONE;
    undefine late_fill[m];
    late_fill[m].state := NONE;
  end;
end;

-- endpoint

ruleset k: Kind; o: Rid; g: Region do
  rule "endpoint sends a TLP"
    hold_free() & egress_count < EGRESS_DEPTH
  ==>
  var x: Tlp;
  begin
    x.kind := k;
    x.oid := o;
    if k != CPL then
      x.region := g;
    end;
    x.rank := inflight();
    if held_ahead(k, o) then
      place_hold(x, false);
    elsif k = CPL then
      push_egress(x);
    else
      lookup(x);
    end;
  end;
end;

ruleset t: Itag do
  rule "endpoint answers an Invalidate Request"
    endpoint[t].valid & hold_free() & egress_count < EGRESS_DEPTH
  ==>
  var r: Rid;
  begin
    r := endpoint[t].rid;
    assert (itag[t].state = SENT & itag[t].rid = r) | itag[t].state = TIMED | itag[t].state = QUIET
      "Invalidate Completion that no ITag expects";
    undefine endpoint[t];
    endpoint[t].valid := false;
    if itag[t].state = SENT & itag[t].rid = r then
      itag[t].state := COUNTED;
      itag[t].drain := inflight();
    end;
  end;

  rule "endpoint never answers"
    endpoint[t].valid
  ==>
  begin
    undefine endpoint[t];
    endpoint[t].valid := false;
  end;
end;

-- tracker

ruleset t: Itag; r: Rid; g: Region do
  rule "accept descriptor"
    desc[r][g] = QUEUED & itag[t].state = FREE & !tx.valid
  ==>
  begin
    desc[r][g] := ACCEPTED;
    itag[t].state := LOADED;
    itag[t].rid := r;
    itag[t].region := g;
    itag[t].sweep := true;
    tx.valid := true;
    tx.itag := t;
    for m: Mshr do
      if mshr[m].state = WAIT & mshr[m].rid = r & mshr[m].region = g then
        mshr[m].stale := true;
      end;
    end;
    for h: HoldSlot do
      if hold[h].state = READY & hold[h].tlp.oid = r & hold[h].tlp.region = g then
        undefine hold[h].tlp.allow;
        undefine hold[h].tlp.stale;
        ask_fill(h);
      end;
    end;
  end;
end;

rule "send Invalidate Request"
  tx.valid
==>
begin
  assert !endpoint[tx.itag].valid "Invalidate Request on an ITag the endpoint still holds";
  endpoint[tx.itag].valid := true;
  endpoint[tx.itag].rid := itag[tx.itag].rid;
  itag[tx.itag].state := SENT;
  undefine tx;
  tx.valid := false;
end;

ruleset t: Itag do
  rule "timeout"
    itag[t].state = SENT
  ==>
  begin
    itag[t].state := TIMED;
    itag[t].drain := inflight();
  end;

  rule "sweep"
    itag[t].state != FREE & itag[t].state != QUIET & itag[t].sweep
  ==>
  begin
    undefine cache[itag[t].rid][itag[t].region];
    cache[itag[t].rid][itag[t].region].valid := false;
    itag[t].sweep := false;
  end;

  rule "retire"
    (itag[t].state = COUNTED | itag[t].state = TIMED)
    & !itag[t].sweep & itag[t].drain = 0 & !done.valid
  ==>
  begin
    done.valid := true;
    done.rid := itag[t].rid;
    done.region := itag[t].region;
    if itag[t].state = TIMED then
      undefine itag[t];
      itag[t].state := QUIET;
    else
      undefine itag[t];
      itag[t].state := FREE;
    end;
  end;

  -- Abstracts one full timeout: by then every Invalidate Completion and
  -- fill response sent before it has arrived.
  rule "quiet period ends"
    itag[t].state = QUIET & !endpoint[t].valid
    & forall m: Mshr do late_fill[m].state = NONE end
  ==>
  begin
    itag[t].state := FREE;
  end;
end;

-- fills

ruleset m: Mshr do
  rule "send fill request"
    mshr[m].state = UNSENT & fill[m].state = NONE
  ==>
  begin
    request(m);
  end;

  rule "fill response"
    fill[m].state = ANSWERED
  ==>
  var f: Fill;
  begin
    assert mshr[m].state = WAIT & mshr[m].rid = fill[m].rid & mshr[m].region = fill[m].region
      "fill response that no MSHR expects";
    f := fill[m];
    undefine fill[m];
    fill[m].state := NONE;
    receive(m, f);
  end;

  rule "fill response from before reset"
    late_fill[m].state = ANSWERED
  ==>
  var f: Fill;
  begin
    f := late_fill[m];
    undefine late_fill[m];
    late_fill[m].state := NONE;
    receive(m, f);
  end;
end;

-- hold queue

ruleset h: HoldSlot do
  rule "replay"
    (hold[h].state = ORDER | hold[h].state = READY) & !blocked(h)
    & egress_count < EGRESS_DEPTH
  ==>
  begin
    if hold[h].state = READY | hold[h].tlp.kind = CPL then
      push_egress(hold[h].tlp);
      empty_hold(h);
    else
      replay_lookup(h);
    end;
  end;
end;

ruleset r: Rid; g: Region do
  rule "evict"
    cache[r][g].valid
  ==>
  begin
    undefine cache[r][g];
    cache[r][g].valid := false;
  end;
end;

-- egress to the IOMMU, with the order and ownership checks

rule "deliver"
  egress_count > 0
==>
var y: Tlp;
begin
  y := egress[0];

  for h: HoldSlot do
    if hold[h].state != EMPTY & hold[h].tlp.rank < y.rank & blocks(hold[h].tlp, y.kind, y.oid) then
      error "TLP passed an earlier held TLP of its ordering ID";
    end;
  end;
  for p: EgressPos do
    if p > 0 & p < egress_count then
      if egress[p].rank < y.rank & blocks(egress[p], y.kind, y.oid) then
        error "TLP passed an earlier TLP of its ordering ID in egress";
      end;
    end;
  end;
  if y.kind != CPL then
    if y.allow & y.stale & desc[y.oid][y.region] = NO_DESC then
      error "request passed on a permission withdrawn before done";
    end;
  end;

  for p: EgressPos do
    if p + 1 < egress_count then
      egress[p] := egress[p + 1];
    end;
  end;
  egress_count := egress_count - 1;
  for p: EgressPos do
    if p >= egress_count then
      undefine egress[p];
    end;
  end;

  for h: HoldSlot do
    if hold[h].state != EMPTY & hold[h].tlp.rank > y.rank then
      hold[h].tlp.rank := hold[h].tlp.rank - 1;
    end;
  end;
  for p: EgressPos do
    if p < egress_count then
      if egress[p].rank > y.rank then
        egress[p].rank := egress[p].rank - 1;
      end;
    end;
  end;
  for t: Itag do
    if itag[t].state = COUNTED | itag[t].state = TIMED then
      if y.rank < itag[t].drain then
        itag[t].drain := itag[t].drain - 1;
      end;
    end;
  end;
end;

rule "deliver done"
  done.valid
==>
begin
  assert desc[done.rid][done.region] = ACCEPTED "done report for no descriptor";
  desc[done.rid][done.region] := NO_DESC;
  undefine done;
  done.valid := false;
end;

-- IOMMU table changes

ruleset r: Rid; g: Region do
  rule "IOMMU withdraws a permission"
    table[r][g] & desc[r][g] = NO_DESC
  ==>
  begin
    table[r][g] := false;
    desc[r][g] := QUEUED;
    if cache[r][g].valid then
      if cache[r][g].perm then
        cache[r][g].stale := true;
      end;
    end;
    for m: Mshr do
      if fill[m].state = ANSWERED & fill[m].rid = r & fill[m].region = g then
        if fill[m].perm then fill[m].stale := true; end;
      end;
      if late_fill[m].state = ANSWERED & late_fill[m].rid = r & late_fill[m].region = g then
        if late_fill[m].perm then late_fill[m].stale := true; end;
      end;
    end;
    for h: HoldSlot do
      if hold[h].state = READY & hold[h].tlp.oid = r & hold[h].tlp.region = g then
        if hold[h].tlp.allow then hold[h].tlp.stale := true; end;
      end;
    end;
    for p: EgressPos do
      if p < egress_count then
        if egress[p].kind != CPL & egress[p].oid = r & egress[p].region = g then
          if egress[p].allow then egress[p].stale := true; end;
        end;
      end;
    end;
  end;

  rule "IOMMU grants a permission"
    !table[r][g] & desc[r][g] = NO_DESC
  ==>
  begin
    table[r][g] := true;
  end;
end;

-- reset of the block alone: the IOMMU reissues what it had not seen done,
-- and answers fills it took before the reset

rule "reset"
  forall m: Mshr do late_fill[m].state = NONE end
==>
begin
  clear_block();
  fill_quiet := true;
  for t: Itag do
    undefine itag[t];
    itag[t].state := QUIET;
  end;
  for r: Rid do
    for g: Region do
      if desc[r][g] = ACCEPTED then
        desc[r][g] := QUEUED;
      end;
    end;
  end;
  for m: Mshr do
    late_fill[m] := fill[m];
    undefine fill[m];
    fill[m].state := NONE;
  end;
end;

-- No fill request goes out for one full timeout after reset, so that every
-- response to a request from before the reset finds its MSHR vacant.
rule "fill quiet period ends"
  fill_quiet & forall m: Mshr do late_fill[m].state = NONE end
==>
begin
  fill_quiet := false;
  for m: Mshr do
    give_mshr(m);
  end;
end;

-- properties

function usable_stale(r: Rid; g: Region): boolean;
begin
  return
    (cache[r][g].valid & cache[r][g].perm & cache[r][g].stale)
    | (exists h: HoldSlot do
         hold[h].state = READY & hold[h].tlp.oid = r & hold[h].tlp.region = g
         & hold[h].tlp.allow & hold[h].tlp.stale
       end)
    | (exists p: EgressPos do
         p < egress_count & egress[p].kind != CPL & egress[p].oid = r & egress[p].region = g
         & egress[p].allow & egress[p].stale
       end)
    | (exists m: Mshr do
         mshr[m].state = WAIT & !mshr[m].stale & mshr[m].rid = r & mshr[m].region = g
         & ((fill[m].state = ANSWERED & fill[m].rid = r & fill[m].region = g
             & fill[m].perm & fill[m].stale)
            | (late_fill[m].state = ANSWERED & late_fill[m].rid = r & late_fill[m].region = g
               & late_fill[m].perm & late_fill[m].stale))
       end);
end;

invariant "no withdrawn permission usable after done"
  forall r: Rid do forall g: Region do
    desc[r][g] = NO_DESC -> !usable_stale(r, g)
  end end;

invariant "fresh permission matches the IOMMU table"
  forall r: Rid do forall g: Region do
    (cache[r][g].valid & cache[r][g].perm & !cache[r][g].stale -> table[r][g])
    & (forall h: HoldSlot do
         hold[h].state = READY & hold[h].tlp.oid = r & hold[h].tlp.region = g
         & hold[h].tlp.allow & !hold[h].tlp.stale -> table[r][g]
       end)
    & (forall m: Mshr do
         fill[m].state = ANSWERED & fill[m].rid = r & fill[m].region = g
         & fill[m].perm & !fill[m].stale -> table[r][g]
       end)
  end end;

invariant "one MSHR per key"
  forall m: Mshr do forall n: Mshr do
    m != n & mshr[m].state != VACANT & mshr[n].state != VACANT
    -> !(mshr[m].rid = mshr[n].rid & mshr[m].region = mshr[n].region)
  end end;

invariant "a free MSHR leaves no request waiting"
  (!fill_quiet & exists m: Mshr do mshr[m].state = VACANT end)
  -> forall h: HoldSlot do hold[h].state != NEED_MSHR end;

liveness "everything drains"
  egress_count = 0
  & (forall h: HoldSlot do hold[h].state = EMPTY end)
  & (forall m: Mshr do mshr[m].state = VACANT end)
  & (forall t: Itag do itag[t].state = FREE end);
