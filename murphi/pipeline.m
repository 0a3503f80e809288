-- ats_checker lookup pipeline, cycle by cycle

const
  HOLD_DEPTH: 2;
  EGRESS_DEPTH: 2;
  MAX_INFLIGHT: 5;

type
  -- one region, so a key is a requester ID; both keys share the one set
  Rid: scalarset(2);
  -- with two MSHRs the drain check did not end within five minutes
  Mshr: scalarset(1);
  Itag: scalarset(1);
  HoldSlot: scalarset(2);
  Rank: 0..MAX_INFLIGHT;
  EgressPos: 0..EGRESS_DEPTH - 1;
  EgressCount: 0..EGRESS_DEPTH;

  -- a translated write; its ordering ID is its requester ID
  Tlp: record
    oid: Rid;
    rank: Rank;
    allow: boolean;
    stale: boolean;
  end;

  Line: record
    valid: boolean;
    perm: boolean;
    stale: boolean;
  end;
  TagWord: array[Rid] of Line;

  -- work in S1, S2 and S3
  Op: enum { BUBBLE, LOOKUP, REPLAY, INSTALL, SWEEP };
  -- hold decision registered at the end of S2
  Decision: enum { PASS, HOLD_ORDER, HOLD_FILL };
  Stage: record
    op: Op;
    tlp: Tlp;
    slot: HoldSlot;
    mshr: Mshr;
    itag: Itag;
    perm: boolean;
    stale: boolean;
    decision: Decision;
    word: TagWord;
  end;

  HoldState: enum { EMPTY, ORDER, WAIT_FILL, NEED_MSHR, READY };
  HoldEntry: record
    state: HoldState;
    busy: boolean;
    tlp: Tlp;
    mshr: Mshr;
  end;

  MshrState: enum { VACANT, WAIT, INSTALLING };
  MshrEntry: record
    state: MshrState;
    rid: Rid;
    stale: boolean;
  end;

  Fill: record
    valid: boolean;
    perm: boolean;
    stale: boolean;
  end;

  ItagState: enum { FREE, ACTIVE, COMPLETE };
  ItagEntry: record
    state: ItagState;
    rid: Rid;
    sweep: boolean;
    drain: Rank;
  end;

  DescState: enum { NO_DESC, QUEUED, ACCEPTED };

var
  ingress: record valid: boolean; tlp: Tlp; end;
  s1: Stage;
  s2: Stage;
  s3: Stage;
  cache: TagWord;
  mshr: array[Mshr] of MshrEntry;
  hold: array[HoldSlot] of HoldEntry;
  itag: array[Itag] of ItagEntry;
  egress: array[EgressPos] of Tlp;
  egress_count: EgressCount;

  -- IOMMU
  table: array[Rid] of boolean;
  desc: array[Rid] of DescState;
  fill: array[Mshr] of Fill;

-- queries

function pipeline_tlps(): Rank;
var n: Rank;
begin
  n := 0;
  if ingress.valid then n := n + 1; end;
  if s1.op = LOOKUP then n := n + 1; end;
  if s2.op = LOOKUP then n := n + 1; end;
  if s3.op = LOOKUP then n := n + 1; end;
  return n;
end;

function inflight(): Rank;
var n: Rank;
begin
  n := pipeline_tlps() + egress_count;
  for h: HoldSlot do
    if hold[h].state != EMPTY then n := n + 1; end;
  end;
  return n;
end;

function free_entries(): 0..HOLD_DEPTH;
var n: 0..HOLD_DEPTH;
begin
  n := 0;
  for h: HoldSlot do
    if hold[h].state = EMPTY then n := n + 1; end;
  end;
  return n;
end;

function to_egress(x: Stage): boolean;
begin
  return x.op = LOOKUP | x.op = REPLAY;
end;

-- egress credits: every TLP and replay in S1 to S3 has a place in egress
function egress_credit(): boolean;
var n: 0..EGRESS_DEPTH + 3;
begin
  n := egress_count;
  if to_egress(s1) then n := n + 1; end;
  if to_egress(s2) then n := n + 1; end;
  if to_egress(s3) then n := n + 1; end;
  return n < EGRESS_DEPTH;
end;

function rmw(x: Stage): boolean;
begin
  return x.op = INSTALL | x.op = SWEEP;
end;

-- the read-modify-write in S1 writes in S3, so the macros have no read for
-- the slot after it
function slot_open(): boolean;
begin
  return !rmw(s1);
end;

-- set lock: a read-modify-write must not read the set (in S2) in the cycle
-- another one writes it (in S3)
function set_locked(): boolean;
begin
  return rmw(s1);
end;

function overlap(r: Rid): boolean;
begin
  return exists t: Itag do itag[t].state != FREE & itag[t].rid = r end;
end;

function blocked(h: HoldSlot): boolean;
begin
  return exists x: HoldSlot do
    x != h & hold[x].state != EMPTY & hold[x].tlp.rank < hold[h].tlp.rank
    & hold[x].tlp.oid = hold[h].tlp.oid
  end;
end;

-- S2 requester compare: held entries, and the TLP in S3 that is about to be held
function order_hold(x: Tlp): boolean;
begin
  return (exists h: HoldSlot do hold[h].state != EMPTY & hold[h].tlp.oid = x.oid end)
    | (s3.op = LOOKUP & s3.decision != PASS & s3.tlp.oid = x.oid);
end;

-- fills

-- The IOMMU reads its table as the request goes out, the earliest it can;
-- a later read could only be fresher.
procedure request(m: Mshr);
begin
  fill[m].valid := true;
  fill[m].perm := table[mshr[m].rid];
  fill[m].stale := false;
  mshr[m].state := WAIT;
  mshr[m].stale := false;
end;

procedure ask_fill(h: HoldSlot);
var placed: boolean;
begin
  placed := false;
  for m: Mshr do
    if !placed & mshr[m].state != VACANT & mshr[m].rid = hold[h].tlp.oid then
      hold[h].state := WAIT_FILL;
      hold[h].mshr := m;
      placed := true;
    end;
  end;
  for m: Mshr do
    if !placed & mshr[m].state = VACANT then
      mshr[m].rid := hold[h].tlp.oid;
      request(m);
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

procedure give_mshr(m: Mshr);
var found: boolean; oldest: Rank; r: Rid;
begin
  found := false;
  for h: HoldSlot do
    if hold[h].state = NEED_MSHR & (!found | hold[h].tlp.rank < oldest) then
      oldest := hold[h].tlp.rank;
      r := hold[h].tlp.oid;
      found := true;
    end;
  end;
  if found then
    mshr[m].rid := r;
    request(m);
    for h: HoldSlot do
      if hold[h].state = NEED_MSHR & hold[h].tlp.oid = r then
        hold[h].state := WAIT_FILL;
        hold[h].mshr := m;
      end;
    end;
  end;
end;

-- egress

procedure push_egress(x: Tlp);
begin
  assert egress_count < EGRESS_DEPTH "egress overflow";
  egress[egress_count] := x;
  egress_count := egress_count + 1;
end;

procedure deliver();
var y: Tlp;
begin
  y := egress[0];

  for h: HoldSlot do
    if hold[h].state != EMPTY & hold[h].tlp.rank < y.rank & hold[h].tlp.oid = y.oid then
      error "TLP passed an earlier held TLP of its ordering ID";
    end;
  end;
  for p: EgressPos do
    if p > 0 & p < egress_count then
      if egress[p].rank < y.rank & egress[p].oid = y.oid then
        error "TLP passed an earlier TLP of its ordering ID in egress";
      end;
    end;
  end;
  if s1.op = LOOKUP then
    if s1.tlp.rank < y.rank & s1.tlp.oid = y.oid then
      error "TLP passed an earlier TLP of its ordering ID in S1";
    end;
  end;
  if s2.op = LOOKUP then
    if s2.tlp.rank < y.rank & s2.tlp.oid = y.oid then
      error "TLP passed an earlier TLP of its ordering ID in S2";
    end;
  end;
  if s3.op = LOOKUP then
    if s3.tlp.rank < y.rank & s3.tlp.oid = y.oid then
      error "TLP passed an earlier TLP of its ordering ID in S3";
    end;
  end;
  if y.allow & y.stale & desc[y.oid] = NO_DESC then
    error "write passed on a permission withdrawn before done";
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

  if ingress.valid then
    if ingress.tlp.rank > y.rank then ingress.tlp.rank := ingress.tlp.rank - 1; end;
  end;
  if s1.op = LOOKUP then
    if s1.tlp.rank > y.rank then s1.tlp.rank := s1.tlp.rank - 1; end;
  end;
  if s2.op = LOOKUP then
    if s2.tlp.rank > y.rank then s2.tlp.rank := s2.tlp.rank - 1; end;
  end;
  if s3.op = LOOKUP then
    if s3.tlp.rank > y.rank then s3.tlp.rank := s3.tlp.rank - 1; end;
  end;
  for h: HoldSlot do
    if hold[h].state != EMPTY then
      if hold[h].tlp.rank > y.rank then hold[h].tlp.rank := hold[h].tlp.rank - 1; end;
    end;
  end;
  for p: EgressPos do
    if p < egress_count then
      if egress[p].rank > y.rank then egress[p].rank := egress[p].rank - 1; end;
    end;
  end;
  for t: Itag do
    if itag[t].state = COMPLETE then
      if y.rank < itag[t].drain then itag[t].drain := itag[t].drain - 1; end;
    end;
  end;
end;

procedure empty_stage(var x: Stage);
begin
  undefine x;
  x.op := BUBBLE;
end;

procedure empty_hold(h: HoldSlot);
begin
  undefine hold[h];
  hold[h].state := EMPTY;
end;

-- S2: macros read, overlap and requester compares, hold decision
procedure stage2(var x: Stage);
begin
  if x.op = LOOKUP then
    if order_hold(x.tlp) then
      x.decision := HOLD_ORDER;
    elsif overlap(x.tlp.oid) | !cache[x.tlp.oid].valid then
      x.decision := HOLD_FILL;
    else
      x.decision := PASS;
      x.perm := cache[x.tlp.oid].perm;
      x.stale := cache[x.tlp.oid].stale;
    end;
  elsif x.op = REPLAY then
    if hold[x.slot].state = READY then
      x.decision := PASS;
      x.perm := hold[x.slot].tlp.allow;
      x.stale := hold[x.slot].tlp.stale;
    elsif overlap(hold[x.slot].tlp.oid) | !cache[hold[x.slot].tlp.oid].valid then
      x.decision := HOLD_FILL;
    else
      x.decision := PASS;
      x.perm := cache[hold[x.slot].tlp.oid].perm;
      x.stale := cache[hold[x.slot].tlp.oid].stale;
    end;
  elsif rmw(x) then
    x.word := cache;
  end;
end;

-- S3: verdict, hold write, MSHR allocate or merge, read-modify-write
procedure stage3(x: Stage; install_stale: boolean);
var y: Tlp; placed: boolean; r: Rid;
begin
  if x.op = LOOKUP then
    y := x.tlp;
    if x.decision = PASS then
      y.allow := x.perm;
      y.stale := x.stale;
      push_egress(y);
    else
      placed := false;
      for h: HoldSlot do
        if !placed & hold[h].state = EMPTY then
          hold[h].tlp := y;
          hold[h].busy := false;
          if x.decision = HOLD_FILL then
            ask_fill(h);
          else
            hold[h].state := ORDER;
          end;
          placed := true;
        end;
      end;
      assert placed "hold queue overflow";
    end;

  elsif x.op = REPLAY then
    if x.decision = PASS then
      y := hold[x.slot].tlp;
      y.allow := x.perm;
      y.stale := x.stale;
      push_egress(y);
      empty_hold(x.slot);
    else
      hold[x.slot].busy := false;
      undefine hold[x.slot].tlp.allow;
      undefine hold[x.slot].tlp.stale;
      ask_fill(x.slot);
    end;

  elsif x.op = INSTALL then
    if install_stale then
      request(x.mshr);
    else
      r := mshr[x.mshr].rid;
      cache := x.word;
      cache[r].valid := true;
      cache[r].perm := x.perm;
      cache[r].stale := x.stale;
      for h: HoldSlot do
        if hold[h].state = WAIT_FILL & hold[h].mshr = x.mshr then
          hold[h].state := READY;
          undefine hold[h].mshr;
          hold[h].tlp.allow := x.perm;
          hold[h].tlp.stale := x.stale;
        end;
      end;
      undefine mshr[x.mshr];
      mshr[x.mshr].state := VACANT;
      give_mshr(x.mshr);
    end;

  elsif x.op = SWEEP then
    r := itag[x.itag].rid;
    cache := x.word;
    undefine cache[r];
    cache[r].valid := false;
    itag[x.itag].sweep := false;
  end;
end;

-- one clock cycle
--   offer, o: the endpoint presents a write of requester o on tl_rx
--   ready: mmu_eg_ready
--   win: the op that takes the S1 slot (BUBBLE for none)
procedure clock(offer: boolean; o: Rid; ready: boolean; win: Op;
                m: Mshr; h: HoldSlot; t: Itag);
var
  next2: Stage;
  next1: Stage;
  install_stale: boolean;
  was_ready: array[HoldSlot] of boolean;
  was_waiting: array[Mshr] of boolean;
  accept: boolean;
  accept_rid: Rid;
  taken: boolean;
begin
  -- egress port
  if ready & egress_count > 0 then
    deliver();
  end;

  -- Everything below decides on the flops as they were before this edge, so
  -- a descriptor taken now does not see the verdicts an install copies now.
  next2 := s2;
  stage2(next2);
  install_stale := false;
  if s3.op = INSTALL then
    install_stale := mshr[s3.mshr].stale;
  end;
  for hh: HoldSlot do
    was_ready[hh] := hold[hh].state = READY;
  end;
  for mm: Mshr do
    was_waiting[mm] := mshr[mm].state != VACANT;
  end;
  accept := false;
  for r: Rid do
    if desc[r] = QUEUED & exists tt: Itag do itag[tt].state = FREE end then
      accept := true;
      accept_rid := r;
    end;
  end;

  -- S1 slot
  undefine next1;
  next1.op := BUBBLE;
  if win = LOOKUP then
    next1.op := LOOKUP;
    next1.tlp := ingress.tlp;
  elsif win = INSTALL then
    next1.op := INSTALL;
    next1.mshr := m;
    next1.perm := fill[m].perm;
    next1.stale := fill[m].stale;
    undefine fill[m];
    fill[m].valid := false;
    mshr[m].state := INSTALLING;
  elsif win = REPLAY then
    next1.op := REPLAY;
    next1.slot := h;
    hold[h].busy := true;
  elsif win = SWEEP then
    next1.op := SWEEP;
    next1.itag := t;
  end;

  stage3(s3, install_stale);

  -- descriptor taken in this cycle: overlap entry, stale marks, sweep
  if accept then
    taken := false;
    for tt: Itag do
      if !taken & itag[tt].state = FREE then
        itag[tt].state := ACTIVE;
        itag[tt].rid := accept_rid;
        itag[tt].sweep := true;
        taken := true;
      end;
    end;
    desc[accept_rid] := ACCEPTED;
    for mm: Mshr do
      if was_waiting[mm] & mshr[mm].state != VACANT & mshr[mm].rid = accept_rid then
        mshr[mm].stale := true;
      end;
    end;
    for hh: HoldSlot do
      if was_ready[hh] & hold[hh].state = READY & hold[hh].tlp.oid = accept_rid then
        undefine hold[hh].tlp.allow;
        undefine hold[hh].tlp.stale;
        ask_fill(hh);
      end;
    end;
  end;

  -- a stale MSHR asks again when its response comes
  for mm: Mshr do
    if mshr[mm].state = WAIT & mshr[mm].stale & fill[mm].valid then
      request(mm);
    end;
  end;

  -- shift
  s3 := next2;
  s2 := s1;
  s1 := next1;
  if win = LOOKUP then
    undefine ingress;
    ingress.valid := false;
  end;

  -- tl_rx: taken while the free hold entries cover every TLP before S3
  if offer & !ingress.valid & free_entries() > pipeline_tlps() then
    ingress.tlp.rank := inflight();
    ingress.tlp.oid := o;
    ingress.valid := true;
  end;
end;

startstate
begin
  undefine ingress;
  ingress.valid := false;
  empty_stage(s1);
  empty_stage(s2);
  empty_stage(s3);
  for r: Rid do
    undefine cache[r];
    cache[r].valid := false;
    table[r] := true;
    desc[r] := NO_DESC;
  end;
  for m: Mshr do
    undefine mshr[m];
    mshr[m].state := VACANT;
    undefine fill[m];
    fill[m].valid := false;
  end;
  for h: HoldSlot do
    empty_hold(h);
  end;
  for t: Itag do
    undefine itag[t];
    itag[t].state := FREE;
  end;
  undefine egress;
  egress_count := 0;
end;

-- clock, by the owner of the S1 slot

ruleset offer: boolean; o: Rid; ready: boolean do
  rule "cycle, slot empty"
    true
  ==>
  var m: Mshr; h: HoldSlot; t: Itag;
  begin
    clear m;
    clear h;
    clear t;
    clock(offer, o, ready, BUBBLE, m, h, t);
  end;

  rule "cycle, ingress takes the slot"
    ingress.valid & slot_open() & egress_credit()
  ==>
  var m: Mshr; h: HoldSlot; t: Itag;
  begin
    clear m;
    clear h;
    clear t;
    clock(offer, o, ready, LOOKUP, m, h, t);
  end;
end;

ruleset offer: boolean; o: Rid; ready: boolean; m: Mshr do
  rule "cycle, fill install takes the slot"
    mshr[m].state = WAIT & !mshr[m].stale & fill[m].valid & slot_open() & !set_locked()
  ==>
  var h: HoldSlot; t: Itag;
  begin
    clear h;
    clear t;
    clock(offer, o, ready, INSTALL, m, h, t);
  end;
end;

ruleset offer: boolean; o: Rid; ready: boolean; h: HoldSlot do
  rule "cycle, replay takes the slot"
    (hold[h].state = ORDER | hold[h].state = READY) & !hold[h].busy & !blocked(h)
    & slot_open() & egress_credit()
  ==>
  var m: Mshr; t: Itag;
  begin
    clear m;
    clear t;
    clock(offer, o, ready, REPLAY, m, h, t);
  end;
end;

ruleset offer: boolean; o: Rid; ready: boolean; t: Itag do
  rule "cycle, sweep step takes the slot"
    itag[t].state != FREE & itag[t].sweep & slot_open() & !set_locked()
    & !(s2.op = SWEEP & s2.itag = t) & !(s3.op = SWEEP & s3.itag = t)
  ==>
  var m: Mshr; h: HoldSlot;
  begin
    clear m;
    clear h;
    clock(offer, o, ready, SWEEP, m, h, t);
  end;
end;

-- tracker events between edges

ruleset t: Itag do
  -- completions counted, or timed out
  rule "invalidation complete"
    itag[t].state = ACTIVE
  ==>
  begin
    itag[t].state := COMPLETE;
    itag[t].drain := inflight();
  end;

  rule "retire"
    itag[t].state = COMPLETE & !itag[t].sweep & itag[t].drain = 0
    & !(s1.op = SWEEP & s1.itag = t) & !(s2.op = SWEEP & s2.itag = t)
    & !(s3.op = SWEEP & s3.itag = t)
  ==>
  begin
    assert desc[itag[t].rid] = ACCEPTED "done report for no descriptor";
    desc[itag[t].rid] := NO_DESC;
    undefine itag[t];
    itag[t].state := FREE;
  end;
end;

-- IOMMU

ruleset r: Rid do
  rule "IOMMU withdraws a permission"
    table[r] & desc[r] = NO_DESC & forall q: Rid do desc[q] != QUEUED end
  ==>
  begin
    table[r] := false;
    desc[r] := QUEUED;
    if cache[r].valid then
      if cache[r].perm then cache[r].stale := true; end;
    end;
    for m: Mshr do
      if fill[m].valid & mshr[m].rid = r then
        if fill[m].perm then fill[m].stale := true; end;
      end;
    end;
    for h: HoldSlot do
      if hold[h].state = READY & hold[h].tlp.oid = r then
        if hold[h].tlp.allow then hold[h].tlp.stale := true; end;
      end;
    end;
    for p: EgressPos do
      if p < egress_count then
        if egress[p].oid = r then
          if egress[p].allow then egress[p].stale := true; end;
        end;
      end;
    end;
    if s1.op = INSTALL then
      if mshr[s1.mshr].rid = r & s1.perm then s1.stale := true; end;
    end;
    if s2.op = INSTALL then
      if mshr[s2.mshr].rid = r & s2.perm then s2.stale := true; end;
    end;
    if s3.op = INSTALL then
      if mshr[s3.mshr].rid = r & s3.perm then s3.stale := true; end;
    end;
    if rmw(s3) then
      if s3.word[r].valid then
        if s3.word[r].perm then s3.word[r].stale := true; end;
      end;
    end;
    if s3.op = LOOKUP | s3.op = REPLAY then
      if s3.decision = PASS & !isundefined(s3.perm) then
        if s3.perm & ((s3.op = LOOKUP & s3.tlp.oid = r)
                      | (s3.op = REPLAY & hold[s3.slot].tlp.oid = r)) then
          s3.stale := true;
        end;
      end;
    end;
  end;

end;

-- properties

-- the read-modify-write in S3 writes line r back as it read it
function written_back(r: Rid): boolean;
begin
  return (s3.op = INSTALL & mshr[s3.mshr].rid != r) | (s3.op = SWEEP & itag[s3.itag].rid != r);
end;

function usable_stale(r: Rid): boolean;
begin
  return
    (cache[r].valid & cache[r].perm & cache[r].stale)
    | (written_back(r) & s3.word[r].valid & s3.word[r].perm & s3.word[r].stale)
    | (exists h: HoldSlot do
         hold[h].state = READY & hold[h].tlp.oid = r & hold[h].tlp.allow & hold[h].tlp.stale
       end)
    | (exists p: EgressPos do
         p < egress_count & egress[p].oid = r
         & egress[p].allow & egress[p].stale
       end)
    | (exists m: Mshr do
         mshr[m].state = WAIT & !mshr[m].stale & mshr[m].rid = r
         & fill[m].valid & fill[m].perm & fill[m].stale
       end)
    | (s3.op = INSTALL & mshr[s3.mshr].rid = r & !mshr[s3.mshr].stale & s3.perm & s3.stale)
    | (s2.op = INSTALL & mshr[s2.mshr].rid = r & !mshr[s2.mshr].stale & s2.perm & s2.stale)
    | (s1.op = INSTALL & mshr[s1.mshr].rid = r & !mshr[s1.mshr].stale & s1.perm & s1.stale);
end;

invariant "no withdrawn permission usable after done"
  forall r: Rid do desc[r] = NO_DESC -> !usable_stale(r) end;

invariant "fresh permission matches the IOMMU table"
  forall r: Rid do
    (cache[r].valid & cache[r].perm & !cache[r].stale -> table[r])
    & (forall h: HoldSlot do
         hold[h].state = READY & hold[h].tlp.oid = r & hold[h].tlp.allow & !hold[h].tlp.stale
         -> table[r]
       end)
  end;

invariant "fill response only for a waiting MSHR"
  forall m: Mshr do fill[m].valid -> mshr[m].state = WAIT end;

invariant "a free MSHR leaves no request waiting"
  (exists m: Mshr do mshr[m].state = VACANT end)
  -> forall h: HoldSlot do hold[h].state != NEED_MSHR end;

liveness "everything drains"
  !ingress.valid & s1.op = BUBBLE & s2.op = BUBBLE & s3.op = BUBBLE & egress_count = 0
  & (forall h: HoldSlot do hold[h].state = EMPTY end)
  & (forall m: Mshr do mshr[m].state = VACANT end)
  & (forall t: Itag do itag[t].state = FREE end);
