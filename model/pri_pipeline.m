-- ---------------------------------------------------------------------------
-- pri_pipeline.m   Fault and release pipelines, cycle by cycle
-- ---------------------------------------------------------------------------

-- ---------------------------------------------------------------------------
-- Sizes and rule switches
-- ---------------------------------------------------------------------------
-- Each port is one cluster with one engine, one stream and one replay queue.
-- LIMIT and LIMIT1 bound the descriptors that port 0 and port 1 have in the
-- block. PARKED lets port 0 send parked descriptors. FAILING is the number of
-- indices that the host may answer with a failure. AGAIN lets it send a
-- response twice. CHECK_DRAIN turns on the liveness check. FREE_RULE 0
-- restores the pending counters of the first design and APPEND_RULE 0 its
-- append rule. Both must fail.

const
  PORTS        : 2;
  PAGES        : 2;
  ENTRIES      : 2;
  INDICES      : 2;
  INTAKE       : 2;
  LIMIT        : 3;
  LIMIT1       : 0;
  PARKED       : true;
  FAILING      : 1;
  AGAIN        : true;
  CHECK_DRAIN  : false;
  SLOTS        : 4;
  CHAINS       : 3;
  GROUPS       : 5;
  FREE_RULE    : 1;
  APPEND_RULE  : 1;

type
  Port         : 0..PORTS-1;
  Page         : 0..PAGES-1;
  Entry        : 0..ENTRIES-1;
  Index        : 0..INDICES-1;
  Slot         : 0..SLOTS-1;
  Seq          : 0..LIMIT-1;
  Code         : 0..1;
  Chain        : 0..CHAINS-1;
  Group        : scalarset(GROUPS);

  -- Intake entry, with its compare result once queued and a ghost chain of
  -- faults on one page accepted a cycle apart
  Fault : record
    parked     : boolean;
    page       : Page;
    seq        : Seq;
    chain      : Chain;
    hit        : boolean;
    entry      : Entry;
  end;

  -- F4 result register. tailReleased and newRun are the core's own view,
  -- used to correct the cluster flags in the next cycle.
  Result : record
    valid      : boolean;
    parked     : boolean;
    tag        : Index;
    released   : boolean;
    code       : Code;
    newRun     : boolean;
    tailReleased : boolean;
    group      : Group;
    seq        : Seq;
  end;

  -- Intake FIFO: the first queued faults are in the resolve queue, the next
  -- one is in F1 when f1 is set, and the rest wait in F0
  Lane : record
    fifo       : array [0..INTAKE-1] of Fault;
    count      : 0..INTAKE;
    queued     : 0..INTAKE;
    f1         : boolean;
    ready      : boolean;
    result     : Result;
  end;

  CoalesceEntry : record
    valid      : boolean;
    answered   : boolean;
    page       : Page;
    index      : Index;
    code       : Code;
    pending    : array [Port] of 0..INTAKE;
    group      : Group;
  end;

  Allocation : record
    valid      : boolean;
    entry      : Entry;
    page       : Page;
  end;

  -- Stream run, direct when a parked descriptor starts it in an empty list
  Run : record
    direct     : boolean;
    tag        : Index;
    released   : boolean;
    code       : Code;
    group      : Group;
  end;

  SramEntry : record
    used       : boolean;
    seq        : Seq;
    next       : Slot;
    nextNext   : Slot;
  end;

  Cluster : record
    runs       : 0..2;
    run        : array [0..1] of Run;
    head       : Slot;
    headNext   : Slot;
    tailFirst  : Slot;
    tailSecond : Slot;
    first      : Slot;
    second     : Slot;
    lastCode   : Code;
    sram       : array [Slot] of SramEntry;
    walking    : boolean;
    address    : Slot;
    addressNext: Slot;
    walkCode   : Code;
    stored     : 0..LIMIT;
  end;

  Request : record
    valid      : boolean;
    index      : Index;
    group      : Group;
  end;

  Response : record
    valid      : boolean;
    index      : Index;
    code       : Code;
    again      : boolean;
    group      : Group;
  end;

  Answer : record
    valid      : boolean;
    entry      : Entry;
    code       : Code;
    group      : Group;
  end;

  Release : record
    valid      : boolean;
    tag        : Index;
    code       : Code;
    group      : Group;
  end;

  HostRequest : record
    valid      : boolean;
    group      : Group;
  end;

  Bond : record
    valid      : boolean;
    group      : Group;
  end;

  Block : record
    lane       : array [Port] of Lane;
    entry      : array [Entry] of CoalesceEntry;
    alloc      : Allocation;
    lastIndex  : Index;
    request    : Request;
    host       : array [Index] of HostRequest;
    r0         : Response;
    r1         : Answer;
    r2         : Release;
    cluster    : array [Port] of Cluster;
    acceptedPrev : array [Page] of boolean;
    chain      : array [Page] of Chain;
    bond       : array [Page] of array [Chain] of Bond;
  end;

var
  b : Block;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function freeSlots(var c : Cluster) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for x : Slot do
    if !c.sram[x].used then n := n + 1; endif;
  endfor;
  return n;
end;

function tailRun(var c : Cluster) : 0..1;
begin
  if c.runs = 2 then return 1; else return 0; endif;
end;

-- A queued fault pins the entry it hit
function pinned(var o : Block; e : Entry) : boolean;
begin
  return exists p : Port do exists k : 0..INTAKE-1 do
    k < o.lane[p].queued & o.lane[p].fifo[k].hit & o.lane[p].fifo[k].entry = e
  endexists endexists;
end;

-- Ghost group still named somewhere
function groupUsed(var o : Block; g : Group) : boolean;
begin
  if exists e : Entry do o.entry[e].valid & o.entry[e].group = g endexists then return true; endif;
  if exists q : Page do exists h : Chain do o.bond[q][h].valid & o.bond[q][h].group = g endexists endexists then return true; endif;
  if exists p : Port do
       (o.lane[p].result.valid & !o.lane[p].result.parked & o.lane[p].result.group = g)
       | exists r : 0..1 do
           r < o.cluster[p].runs & !o.cluster[p].run[r].direct & !isundefined(o.cluster[p].run[r].group)
           & o.cluster[p].run[r].group = g
         endexists
     endexists then return true; endif;
  if o.request.valid & o.request.group = g then return true; endif;
  if exists i : Index do o.host[i].valid & o.host[i].group = g endexists then return true; endif;
  if o.r0.valid & o.r0.group = g then return true; endif;
  if o.r1.valid & o.r1.group = g then return true; endif;
  return o.r2.valid & o.r2.group = g;
end;

-- An index is held from its allocation until its entry is freed
function indexFree(var o : Block; i : Index) : boolean;
begin
  return !exists e : Entry do o.entry[e].valid & o.entry[e].index = i endexists;
end;

-- Holders that must be gone when an index is reused
function indexHeld(var o : Block; i : Index) : boolean;
begin
  if o.host[i].valid then return true; endif;
  if o.request.valid & o.request.index = i then return true; endif;
  if exists e : Entry do o.entry[e].valid & o.entry[e].index = i endexists then return true; endif;
  return exists p : Port do
    (o.lane[p].result.valid & !o.lane[p].result.parked & !o.lane[p].result.released & o.lane[p].result.tag = i)
    | exists r : 0..1 do
        r < o.cluster[p].runs & !o.cluster[p].run[r].direct & !o.cluster[p].run[r].released
        & o.cluster[p].run[r].tag = i
      endexists
  endexists;
end;

procedure clearSlot(var m : SramEntry);
begin
  m.used := false;
  undefine m.seq;
  undefine m.next;
  undefine m.nextNext;
end;

procedure clearResult(var r : Result);
begin
  r.valid := false;
  undefine r.parked;
  undefine r.tag;
  undefine r.released;
  undefine r.code;
  undefine r.newRun;
  undefine r.tailReleased;
  undefine r.group;
  undefine r.seq;
end;

procedure clearEntry(var x : CoalesceEntry);
begin
  x.valid := false;
  undefine x.answered;
  undefine x.page;
  undefine x.index;
  undefine x.code;
  undefine x.pending;
  undefine x.group;
end;

function quiescent() : boolean;
begin
  return forall p : Port do b.cluster[p].stored = 0 endforall;
end;

-- ---------------------------------------------------------------------------
-- Replay of one SRAM entry by the walker
-- ---------------------------------------------------------------------------

procedure replay(var c : Cluster; x : Slot);
begin
  assert c.sram[x].used & !isundefined(c.sram[x].seq) "read of an unwritten slot";
  assert c.sram[x].seq = 0 "replay out of stream order";
  c.stored := c.stored - 1;
  c.address := c.addressNext;
  c.addressNext := c.sram[x].nextNext;
  clearSlot(c.sram[x]);
end;

-- ---------------------------------------------------------------------------
-- One clock cycle
-- ---------------------------------------------------------------------------
-- offer: 0 nothing, 1 parked descriptor (port 0 only), 2.. fault on page offer-2.
-- answer: 0 none, 1..2*INDICES a response (index, code) to a held request,
-- 2*INDICES+1 the previous response once more, in the next cycle.

ruleset offer0 : 0..PAGES+1; offer1 : 0..PAGES+1; answer : 0..2*INDICES+1 do
rule "clock"
  (offer0 = 0 | b.cluster[0].stored < LIMIT)
  & (offer1 = 0 | b.cluster[1].stored < LIMIT1)
  & (offer0 != 1 | PARKED) & offer1 != 1
  & (answer = 0 | answer > 2*INDICES | (answer-1)%2 = 0 | (answer-1)/2 < FAILING)
  & (answer = 0 | answer > 2*INDICES | b.host[(answer-1)/2].valid)
  & (answer != 2*INDICES+1 | (AGAIN & b.r0.valid & !b.r0.again))
==>
var
  o          : Block;
  kind       : array [Port] of 0..PAGES+1;
  page       : array [Port] of Page;
  accept     : array [Port] of boolean;
  runsFull   : array [Port] of boolean;
  tailValid  : array [Port] of boolean;
  tailReleased : array [Port] of boolean;
  tailDirect : array [Port] of boolean;
  tailTag    : array [Port] of Index;
  slotOk     : array [Port] of boolean;
  hit        : array [Port] of boolean;
  hitEntry   : array [Port] of Entry;
  eligible   : array [Port] of boolean;
  ok         : array [Port] of boolean;
  result     : array [Port] of Result;
  joined     : array [Entry] of boolean;
  load       : array [Entry] of boolean;
  free       : array [Entry] of boolean;
  allocated  : boolean;
  newEntry   : Entry;
  newIndex   : Index;
  newGroup   : Group;
  found      : boolean;
  winner     : Port;
  inflight   : 0..INTAKE;
  take       : boolean;
  write      : boolean;
  boundary   : Slot;
  freeSlot   : Slot;
  newRun     : boolean;
  append     : boolean;
  r          : 0..1;
  live       : boolean;
  g          : Group;
  before     : array [Port] of 0..LIMIT;
begin
  o := b;
  kind[0] := offer0;
  kind[1] := offer1;
  if offer0 >= 2 then kind[0] := 2; page[0] := offer0 - 2; endif;
  if offer1 >= 2 then kind[1] := 2; page[1] := offer1 - 2; endif;

  -- Fault port transfers
  for p : Port do
    accept[p] := kind[p] != 0 & o.lane[p].ready;
  endfor;

  -- Cluster flags corrected by the previous resolve of the same port
  for p : Port do
    alias c : o.cluster[p]; f4 : o.lane[p].result do
      tailValid[p] := c.runs > 0;
      tailDirect[p] := false;
      if tailValid[p] then
        tailReleased[p] := c.run[tailRun(c)].released;
        tailDirect[p] := c.run[tailRun(c)].direct;
        if !tailDirect[p] then tailTag[p] := c.run[tailRun(c)].tag; endif;
      endif;
      runsFull[p] := c.runs = 2 | (c.runs = 1 & f4.valid & f4.newRun);
      if f4.valid then
        if APPEND_RULE = 1 then
          tailValid[p] := true;
          tailReleased[p] := f4.tailReleased;
          tailDirect[p] := false;
          if isundefined(f4.tag) then undefine tailTag[p]; else tailTag[p] := f4.tag; endif;
        elsif !f4.parked then
          tailValid[p] := true;
          tailReleased[p] := f4.released;
          tailDirect[p] := false;
          tailTag[p] := f4.tag;
        endif;
      endif;

      -- Exact slot check: one free slot beyond this cycle's write
      if f4.valid then
        slotOk[p] := freeSlots(c) >= 2;
      else
        slotOk[p] := freeSlots(c) >= 1;
      endif;
    endalias;
  endfor;

  -- Joins and pending counter loads of this cycle
  for e : Entry do
    joined[e] := false;
    load[e] := false;
  endfor;

  -- F3 resolve at the head of each resolve queue
  for p : Port do
    ok[p] := false;
    hit[p] := false;
    eligible[p] := false;
    clearResult(result[p]);
    if o.lane[p].queued > 0 then
      alias f : o.lane[p].fifo[0] do
        if f.parked then
          if slotOk[p] then
            ok[p] := true;
            result[p].valid := true;
            result[p].parked := true;
            result[p].released := false;
            result[p].seq := f.seq;
            result[p].newRun := !tailValid[p];
            result[p].tailReleased := !tailValid[p] | tailReleased[p];
            if tailValid[p] & !isundefined(tailTag[p]) then result[p].tag := tailTag[p]; endif;
          endif;
        else
          -- The first design compared the head again in every cycle
          if FREE_RULE = 0 then
            for e : Entry do
              if o.entry[e].valid & o.entry[e].page = f.page then
                hit[p] := true;
                hitEntry[p] := e;
              endif;
            endfor;
          elsif f.hit then
            hit[p] := true;
            hitEntry[p] := f.entry;
          endif;
          if hit[p] then
            alias x : o.entry[hitEntry[p]] do
              assert x.valid & x.page = f.page "queued hit on a freed entry";
              if APPEND_RULE = 1 then
                newRun := x.answered | !(tailValid[p] & !tailReleased[p] & tailTag[p] = x.index);
              else
                newRun := !(tailValid[p] & !tailDirect[p] & tailTag[p] = x.index);
              endif;
              if slotOk[p] & !(newRun & runsFull[p]) then
                ok[p] := true;
                result[p].valid := true;
                result[p].parked := false;
                result[p].tag := x.index;
                result[p].newRun := newRun;
                result[p].released := x.answered;
                result[p].tailReleased := x.answered;
                if x.answered then result[p].code := x.code; endif;
                result[p].group := x.group;
                result[p].seq := f.seq;
                joined[hitEntry[p]] := true;
                if x.answered then load[hitEntry[p]] := true; endif;
              endif;
            endalias;
          else
            eligible[p] := slotOk[p] & !runsFull[p];
          endif;
        endif;
      endalias;
    endif;
  endfor;

  -- Free rule: answered, no join and no pin (or no pending fault)
  for e : Entry do
    free[e] := false;
    if o.entry[e].valid & o.entry[e].answered & !joined[e] then
      if FREE_RULE = 1 then
        free[e] := !pinned(o, e);
      else
        free[e] := forall p : Port do o.entry[e].pending[p] = 0 endforall;
      endif;
    endif;
  endfor;

  -- One allocation by the lowest eligible port, never in two cycles in a row
  allocated := false;
  for p : Port do
    if eligible[p] & isundefined(winner) then winner := p; endif;
  endfor;
  if !isundefined(winner) & !o.alloc.valid & exists e : Entry do !o.entry[e].valid endexists then
    for e : Entry do
      if !o.entry[e].valid & isundefined(newEntry) then newEntry := e; endif;
    endfor;
    newIndex := o.lastIndex;
    found := false;
    for k : Index do
      if !found then
        newIndex := (newIndex + 1) % INDICES;
        found := indexFree(o, newIndex);
      endif;
    endfor;
    assert found "model: no free index for a free entry";
    assert !indexHeld(o, newIndex) "PRG index reused while a holder remains";
    found := false;
    for k : Group do
      if !found & !groupUsed(o, k) then
        newGroup := k;
        found := true;
      endif;
    endfor;
    assert found "model: no free ghost group";
    allocated := true;
    ok[winner] := true;
    result[winner].valid := true;
    result[winner].parked := false;
    result[winner].tag := newIndex;
    result[winner].newRun := true;
    result[winner].released := false;
    result[winner].tailReleased := false;
    result[winner].group := newGroup;
    result[winner].seq := o.lane[winner].fifo[0].seq;
  endif;

  -- R1 marks the entry matched in R0 if it is still open
  b.r2.valid := false;
  undefine b.r2.tag;
  undefine b.r2.code;
  undefine b.r2.group;
  if o.r1.valid then
    alias x : o.entry[o.r1.entry] do
      if x.valid & !x.answered then
        assert x.group = o.r1.group "response released another group";
        b.entry[o.r1.entry].answered := true;
        b.entry[o.r1.entry].code := o.r1.code;
        load[o.r1.entry] := true;
        b.r2.valid := true;
        b.r2.tag := x.index;
        b.r2.code := o.r1.code;
        b.r2.group := x.group;
      endif;
    endalias;
  endif;

  -- Entries freed, and the pending counters of the first design
  for e : Entry do
    if free[e] then clearEntry(b.entry[e]); endif;
    if FREE_RULE = 0 & b.entry[e].valid then
      for p : Port do
        inflight := o.lane[p].count;
        if accept[p] then inflight := inflight + 1; endif;
        if ok[p] then inflight := inflight - 1; endif;
        if load[e] then
          b.entry[e].pending[p] := inflight;
        elsif ok[p] & o.entry[e].pending[p] > 0 then
          b.entry[e].pending[p] := o.entry[e].pending[p] - 1;
        endif;
      endfor;
    endif;
  endfor;

  -- Allocation writes the entry, the F4 allocation register and the request
  b.alloc.valid := false;
  undefine b.alloc.entry;
  undefine b.alloc.page;
  b.request.valid := false;
  undefine b.request.index;
  undefine b.request.group;
  if o.request.valid then
    b.host[o.request.index].valid := true;
    b.host[o.request.index].group := o.request.group;
  endif;
  if allocated then
    b.entry[newEntry].valid := true;
    b.entry[newEntry].answered := false;
    b.entry[newEntry].page := o.lane[winner].fifo[0].page;
    b.entry[newEntry].index := newIndex;
    undefine b.entry[newEntry].code;
    if FREE_RULE = 0 then
      for p : Port do b.entry[newEntry].pending[p] := 0; endfor;
    endif;
    b.entry[newEntry].group := newGroup;
    b.alloc.valid := true;
    b.alloc.entry := newEntry;
    b.alloc.page := o.lane[winner].fifo[0].page;
    b.lastIndex := newIndex;
    b.request.valid := true;
    b.request.index := newIndex;
    b.request.group := newGroup;
  endif;

  -- Same or consecutive cycles on one page land in one group
  for p : Port do
    if ok[p] & !o.lane[p].fifo[0].parked then
      alias f : o.lane[p].fifo[0]; d : b.bond[f.page][f.chain] do
        if d.valid then
          assert d.group = result[p].group "faults on one page a cycle apart in two groups";
        else
          d.valid := true;
          d.group := result[p].group;
        endif;
      endalias;
    endif;
  endfor;

  -- Lanes: queue pop, conversion at allocation, F1 compare, F0 to F1
  for p : Port do
    alias l : b.lane[p]; m : o.lane[p] do

      -- Queued misses on the key allocated last cycle become hits and pin it
      if o.alloc.valid then
        for k : 0..INTAKE-1 do
          if k < m.queued then
            if !m.fifo[k].parked & !m.fifo[k].hit & m.fifo[k].page = o.alloc.page then
              l.fifo[k].hit := true;
              l.fifo[k].entry := o.alloc.entry;
            endif;
          endif;
        endfor;
      endif;

      -- F1 compare; a hit on an entry freed in this cycle is a miss
      if m.f1 then
        alias f : l.fifo[m.queued] do
          f.hit := false;
          undefine f.entry;
          if !f.parked then
            for e : Entry do
              if o.entry[e].valid & o.entry[e].page = f.page & !free[e] then
                f.hit := true;
                f.entry := e;
              endif;
            endfor;
          endif;
        endalias;
      endif;
      take := m.queued + (m.f1 ? 1 : 0) < m.count;

      -- Intake FIFO pops the resolved head and pushes the transfer
      l.queued := m.queued + (m.f1 ? 1 : 0);
      if ok[p] then
        for k : 0..INTAKE-1 do
          if k + 1 < m.count then l.fifo[k] := l.fifo[k+1]; endif;
        endfor;
        undefine l.fifo[m.count-1];
        l.count := m.count - 1;
        l.queued := l.queued - 1;
      endif;
      l.f1 := take;
      if accept[p] then
        alias f : l.fifo[l.count]; c : b.cluster[p] do
          f.parked := kind[p] = 1;
          f.seq := c.stored;
          c.stored := c.stored + 1;
          if kind[p] = 2 then
            f.page := page[p];

            -- Ghost chain: joins the page's chain if it took a fault last cycle
            if !o.acceptedPrev[page[p]] & !(p = 1 & accept[0] & kind[0] = 2 & page[0] = page[1]) then
              live := false;
              for h : Chain do
                if !live & !b.bond[page[p]][h].valid
                   & !exists q : Port do exists k : 0..INTAKE-1 do
                        k < o.lane[q].count & !o.lane[q].fifo[k].parked
                        & o.lane[q].fifo[k].page = page[p] & o.lane[q].fifo[k].chain = h
                      endexists endexists then
                  b.chain[page[p]] := h;
                  live := true;
                endif;
              endfor;
              assert live "model: no free ghost chain";
            endif;
            f.chain := b.chain[page[p]];
          else
            undefine f.page;
            undefine f.chain;
          endif;
        endalias;
        l.count := l.count + 1;
      endif;
      for k : 0..INTAKE-1 do
        if k >= l.queued then
          undefine l.fifo[k].hit;
          undefine l.fifo[k].entry;
        elsif !l.fifo[k].hit then
          undefine l.fifo[k].entry;
        endif;
      endfor;
      l.ready := l.count <= INTAKE - 1;
      l.result := result[p];
    endalias;
  endfor;

  -- Ghost chains end when no member is left and none can join
  for q : Page do
    b.acceptedPrev[q] := exists p : Port do accept[p] & kind[p] = 2 & page[p] = q endexists;
    if !b.acceptedPrev[q] then b.chain[q] := 0; endif;
    for h : Chain do
      if !(b.acceptedPrev[q] & b.chain[q] = h)
         & !exists p : Port do exists k : 0..INTAKE-1 do
              k < b.lane[p].count & !b.lane[p].fifo[k].parked
              & b.lane[p].fifo[k].page = q & b.lane[p].fifo[k].chain = h
            endexists endexists then
        b.bond[q][h].valid := false;
        undefine b.bond[q][h].group;
      endif;
    endfor;
  endfor;

  -- Host and R0 compare
  b.r1.valid := false;
  undefine b.r1.entry;
  undefine b.r1.code;
  undefine b.r1.group;
  if o.r0.valid then
    for e : Entry do
      if o.entry[e].valid & !o.entry[e].answered & o.entry[e].index = o.r0.index then
        b.r1.valid := true;
        b.r1.entry := e;
        b.r1.code := o.r0.code;
        b.r1.group := o.r0.group;
      endif;
    endfor;
  endif;
  if answer = 0 then
    b.r0.valid := false;
    undefine b.r0.index;
    undefine b.r0.code;
    undefine b.r0.again;
    undefine b.r0.group;
  elsif answer <= 2*INDICES then
    b.r0.valid := true;
    b.r0.again := false;
    b.r0.index := (answer - 1) / 2;
    b.r0.code := (answer - 1) % 2;
    b.r0.group := o.host[b.r0.index].group;
    b.host[b.r0.index].valid := false;
    undefine b.host[b.r0.index].group;
  else
    b.r0.again := true;
  endif;

  -- Stream contexts, replay queues and walkers
  for p : Port do
    before[p] := b.cluster[p].stored;
  endfor;
  for p : Port do
    alias c : b.cluster[p]; oc : o.cluster[p]; f4 : o.lane[p].result do
      write := f4.valid;

      -- R2 broadcast to unreleased runs
      for k : 0..1 do
        if k < oc.runs & o.r2.valid then
          if !oc.run[k].direct & !oc.run[k].released & oc.run[k].tag = o.r2.tag then
            assert oc.run[k].group = o.r2.group "response released a run of another group";
            c.run[k].released := true;
            c.run[k].code := o.r2.code;
            if APPEND_RULE = 1 then undefine c.run[k].group; endif;
          endif;
        endif;
      endfor;

      -- Walker stops at the boundary or reads one entry
      if oc.walking & !write then
        if oc.runs = 2 then boundary := oc.tailFirst; else boundary := oc.first; endif;
        if oc.address = boundary then
          c.walking := false;
          undefine c.address;
          undefine c.addressNext;
          undefine c.walkCode;
          if oc.runs = 2 then
            c.head := oc.tailFirst;
            c.headNext := oc.tailSecond;
            c.run[0] := c.run[1];
            undefine c.tailFirst;
            undefine c.tailSecond;
          else
            c.lastCode := c.run[0].code;
            undefine c.head;
            undefine c.headNext;
            undefine c.run[0];
          endif;
          undefine c.run[1];
          c.runs := oc.runs - 1;
        else
          replay(c, oc.address);
        endif;
      elsif !oc.walking & oc.runs > 0 then
        if oc.run[0].released then
          c.walking := true;
          c.address := oc.head;
          c.addressNext := oc.headNext;
          c.walkCode := oc.run[0].code;
          if !write then replay(c, oc.head); endif;
        endif;
      endif;

      -- F4 write appends to the tail run or starts a new run
      if write then
        if oc.runs = 0 then
          append := false;
        elsif f4.parked then
          append := true;
        elsif APPEND_RULE = 1 then
          r := tailRun(oc);
          append := !f4.released & !oc.run[r].released & !oc.run[r].direct & oc.run[r].tag = f4.tag;
        else
          r := tailRun(oc);
          append := !oc.run[r].direct & oc.run[r].tag = f4.tag;
        endif;
        for x : Slot do
          if !c.sram[x].used & isundefined(freeSlot) then freeSlot := x; endif;
        endfor;
        assert !isundefined(freeSlot) "write without a free slot";
        if !append then
          assert oc.runs < 2 "third run in a stream";
          r := oc.runs;
          if r = 0 then
            c.head := oc.first;
            c.headNext := oc.second;
          else
            c.tailFirst := oc.first;
            c.tailSecond := oc.second;
          endif;
          c.run[r].direct := f4.parked;
          undefine c.run[r].group;
          if f4.parked then
            undefine c.run[r].tag;
            c.run[r].released := true;
            c.run[r].code := oc.lastCode;
          else
            c.run[r].tag := f4.tag;
            c.run[r].released := f4.released;
            if f4.released then
              c.run[r].code := f4.code;
              if APPEND_RULE = 0 then c.run[r].group := f4.group; endif;
            else
              undefine c.run[r].code;
              c.run[r].group := f4.group;
              if o.r2.valid then
                if o.r2.tag = f4.tag then
                  assert f4.group = o.r2.group "response released a run of another group";
                  c.run[r].released := true;
                  c.run[r].code := o.r2.code;
                  if APPEND_RULE = 1 then undefine c.run[r].group; endif;
                endif;
              endif;
            endif;
          endif;
          c.runs := oc.runs + 1;
        else
          r := tailRun(oc);
          if !f4.parked then
            assert !oc.run[r].direct & oc.run[r].group = f4.group
                   "descriptor appended to a run of another group";
          endif;
        endif;
        alias m : c.sram[oc.first] do
          m.used := true;
          m.seq := f4.seq;
          m.next := oc.second;
          m.nextNext := freeSlot;
        endalias;
        c.first := oc.second;
        c.second := freeSlot;
        c.sram[freeSlot].used := true;
      endif;
    endalias;
  endfor;

  -- Ghost sequence numbers count from the next replay
  for p : Port do
    if b.cluster[p].stored < before[p] then
      for k : 0..INTAKE-1 do
        if k < b.lane[p].count then b.lane[p].fifo[k].seq := b.lane[p].fifo[k].seq - 1; endif;
      endfor;
      if b.lane[p].result.valid then b.lane[p].result.seq := b.lane[p].result.seq - 1; endif;
      for x : Slot do
        if !isundefined(b.cluster[p].sram[x].seq) then
          b.cluster[p].sram[x].seq := b.cluster[p].sram[x].seq - 1;
        endif;
      endfor;
    endif;
  endfor;
end;
end;

-- ---------------------------------------------------------------------------
-- Reset state and properties
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  for p : Port do
    alias l : b.lane[p]; c : b.cluster[p] do
      undefine l.fifo;
      l.count := 0;
      l.queued := 0;
      l.f1 := false;
      l.ready := true;
      clearResult(l.result);

      -- Stream 0 owns slots 0 and 1
      c.runs := 0;
      undefine c.run;
      undefine c.head;
      undefine c.headNext;
      undefine c.tailFirst;
      undefine c.tailSecond;
      c.first := 0;
      c.second := 1;
      c.lastCode := 0;
      for x : Slot do clearSlot(c.sram[x]); endfor;
      c.sram[0].used := true;
      c.sram[1].used := true;
      c.walking := false;
      undefine c.address;
      undefine c.addressNext;
      undefine c.walkCode;
      c.stored := 0;
    endalias;
  endfor;
  for e : Entry do
    clearEntry(b.entry[e]);
  endfor;
  b.alloc.valid := false;
  undefine b.alloc.entry;
  undefine b.alloc.page;
  b.lastIndex := INDICES - 1;
  b.request.valid := false;
  undefine b.request.index;
  undefine b.request.group;
  for i : Index do
    b.host[i].valid := false;
    undefine b.host[i].group;
  endfor;
  b.r0.valid := false;
  undefine b.r0.index;
  undefine b.r0.code;
  undefine b.r0.again;
  undefine b.r0.group;
  b.r1.valid := false;
  undefine b.r1.entry;
  undefine b.r1.code;
  undefine b.r1.group;
  b.r2.valid := false;
  undefine b.r2.tag;
  undefine b.r2.code;
  undefine b.r2.group;
  for q : Page do
    b.acceptedPrev[q] := false;
    b.chain[q] := 0;
    for h : Chain do
      b.bond[q][h].valid := false;
      undefine b.bond[q][h].group;
    endfor;
  endfor;
end;

invariant "at most one entry per page and per index"
  forall x : Entry do forall y : Entry do
    (x != y & b.entry[x].valid & b.entry[y].valid) ->
      (b.entry[x].page != b.entry[y].page & b.entry[x].index != b.entry[y].index)
  endforall endforall;

invariant "unreleased runs name the open entry of their group"
  forall p : Port do forall r : 0..1 do
    (r < b.cluster[p].runs & !b.cluster[p].run[r].released) ->
      (!b.cluster[p].run[r].direct
       & exists x : Entry do
           b.entry[x].valid & b.entry[x].index = b.cluster[p].run[r].tag
           & b.entry[x].group = b.cluster[p].run[r].group
         endexists)
  endforall endforall;

liveness "every stored descriptor is released"
  !CHECK_DRAIN | quiescent();
