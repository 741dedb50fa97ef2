-- ---------------------------------------------------------------------------
-- pri_messages.m   Message protocol of faults, groups and replays
-- ---------------------------------------------------------------------------

-- ---------------------------------------------------------------------------
-- Sizes and rule switches
-- ---------------------------------------------------------------------------
-- INDEX_RULE 0 frees an index with its coalescing entry. INDEX_RULE 1 also
-- keeps it while a stream run carries it as a tag. APPEND_RULE 1 appends a
-- fault only to an unreleased tail run of its own unanswered group, and
-- APPEND_RULE 0 to any tail run with its tag. ENABLE_RULE 0 lets software
-- enable once the host holds no old request. ENABLE_RULE 1 also waits until
-- every response the host sent has arrived. APPEND_RULE 0 fails with
-- INDEX_RULE 0, and ENABLE_RULE 0 fails.

const
  ENGINES      : 2;
  STREAMS      : 1;
  PAGES        : 2;
  PASIDS       : 1;
  INDICES      : 2;
  ENTRIES      : 2;
  DEPTH        : 2;
  DEPTH1       : 1;
  SLOTS        : 3;
  PORT_DEPTH   : 2;
  REQUEST_DEPTH: 1;
  RESPONSE_DEPTH: 1;
  RESETS       : 1;
  INDEX_RULE   : 0;
  APPEND_RULE  : 1;
  ENABLE_RULE  : 1;

type
  Engine       : 0..ENGINES-1;
  Stream       : 0..STREAMS-1;
  Page         : scalarset(PAGES);
  Pasid        : 0..PASIDS;
  Index        : 0..INDICES-1;
  Entry        : 0..ENTRIES-1;
  Seq          : 0..DEPTH-1;
  Position     : 0..DEPTH-1;
  Count        : 0..DEPTH;
  Code         : 0..1;
  DescState    : enum { Idle, Stored, Held };

  -- Fault port word
  Fault : record
    engine     : Engine;
    stream     : Stream;
    seq        : Seq;
    parked     : boolean;
    page       : Page;
  end;

  -- Page Request and PRG Response words (stale and duplicate are ghosts)
  Request : record
    index      : Index;
    pasid      : Pasid;
  end;

  Response : record
    index      : Index;
    pasid      : Pasid;
    code       : Code;
    stale      : boolean;
    duplicate  : boolean;
    twice      : boolean;
  end;

  -- Engine side of one stream
  HeldDesc : record
    seq        : Seq;
    fault      : boolean;
    page       : Page;
  end;

  EngineStream : record
    nextDone   : Seq;
    state      : array [Seq] of DescState;
    old        : array [Seq] of boolean;
    held       : array [Position] of HeldDesc;
    heldCount  : Count;
    order      : array [Position] of Seq;
    orderCount : Count;
  end;

  -- Stream list of at most two runs
  Run : record
    tag        : Index;
    released   : boolean;
    code       : Code;
    length     : 1..DEPTH;
    direct     : boolean;
    orphan     : boolean;
    expected   : Code;
  end;

  Context : record
    runs       : 0..2;
    run        : array [0..1] of Run;
    list       : array [Position] of Seq;
    length     : Count;
    lastCode   : Code;
    ghostLast  : Code;
  end;

  CoalesceEntry : record
    valid      : boolean;
    answered   : boolean;
    pasid      : Pasid;
    page       : Page;
    index      : Index;
    code       : Code;
  end;

  HostRequest : record
    valid      : boolean;
    pasid      : Pasid;
  end;

var
  engine       : array [Engine] of array [Stream] of EngineStream;
  port         : array [0..PORT_DEPTH-1] of Fault;
  portCount    : 0..PORT_DEPTH;
  enabled      : boolean;
  entries      : array [Entry] of CoalesceEntry;
  lastIndex    : Index;
  requests     : array [0..REQUEST_DEPTH-1] of Request;
  requestCount : 0..REQUEST_DEPTH;
  context      : array [Engine] of array [Stream] of Context;
  stored       : 0..SLOTS;
  host         : array [Index] of HostRequest;
  responses    : array [0..RESPONSE_DEPTH-1] of Response;
  responseCount: 0..RESPONSE_DEPTH;
  resets       : 0..RESETS;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function streamPasid(s : Stream) : Pasid;
begin
  return s % PASIDS;
end;

function seqNext(s : Seq) : Seq;
begin
  return (s + 1) % DEPTH;
end;

-- Engine 1 keeps at most DEPTH1 descriptors in the block
function limit(e : Engine) : Count;
begin
  if e = 0 then return DEPTH; else return DEPTH1; endif;
end;

function outstanding(e : Engine; s : Stream) : Count;
var n : Count;
begin
  n := 0;
  for q : Seq do
    if engine[e][s].state[q] != Idle then n := n + 1; endif;
  endfor;
  return n;
end;

function openEntry(i : Index; p : Pasid) : boolean;
begin
  return exists e : Entry do
    entries[e].valid & !entries[e].answered & entries[e].index = i & entries[e].pasid = p
  endexists;
end;

-- Holders of an index besides the allocator. A released run holds no index,
-- because no broadcast or append matches it again.
function indexHeld(i : Index) : boolean;
begin
  if host[i].valid then return true; endif;
  if exists e : Entry do entries[e].valid & entries[e].index = i endexists then return true; endif;
  if exists r : 0..REQUEST_DEPTH-1 do r < requestCount & requests[r].index = i endexists then return true; endif;
  if exists r : 0..RESPONSE_DEPTH-1 do
       r < responseCount & responses[r].pasid < PASIDS & responses[r].index = i
       & !responses[r].stale
     endexists then return true; endif;
  return exists e : Engine do exists s : Stream do exists r : 0..1 do
    r < context[e][s].runs & !context[e][s].run[r].direct & context[e][s].run[r].tag = i
    & !context[e][s].run[r].released
  endexists endexists endexists;
end;

-- Indices the allocator may take
function indexFree(i : Index) : boolean;
begin
  if exists e : Entry do entries[e].valid & entries[e].index = i endexists then return false; endif;
  if INDEX_RULE = 1 & exists e : Engine do exists s : Stream do exists r : 0..1 do
       r < context[e][s].runs & !context[e][s].run[r].direct & context[e][s].run[r].tag = i
     endexists endexists endexists then return false; endif;

  -- A duplicate to come stands for the reuse distance of the full block
  return !exists r : 0..RESPONSE_DEPTH-1 do
    r < responseCount & (responses[r].twice | responses[r].duplicate) & responses[r].index = i
  endexists;
end;

-- Head fault of the port matches entry e
function hits(e : Entry) : boolean;
begin
  return entries[e].valid & entries[e].pasid = streamPasid(port[0].stream) & entries[e].page = port[0].page;
end;

-- Head fault of the port needs a run of its own
function needsRun() : boolean;
var tail : 0..1; hit : Entry;
begin
  for e : Entry do
    if hits(e) then hit := e; endif;
  endfor;
  alias c : context[port[0].engine][port[0].stream] do
    if c.runs = 0 then return true; endif;
    tail := c.runs - 1;
    if c.run[tail].direct then return true; endif;
    if APPEND_RULE = 1 & (entries[hit].answered | c.run[tail].released) then return true; endif;
    return c.run[tail].tag != entries[hit].index;
  endalias;
end;

function canResolveParked() : boolean;
begin
  return portCount > 0 & port[0].parked & stored < SLOTS;
end;

function canResolveHit() : boolean;
begin
  return portCount > 0 & !port[0].parked & stored < SLOTS
         & exists e : Entry do hits(e) endexists
         & !(context[port[0].engine][port[0].stream].runs = 2 & needsRun());
end;

function canResolveMiss() : boolean;
begin
  return portCount > 0 & !port[0].parked & stored < SLOTS & requestCount < REQUEST_DEPTH
         & !exists e : Entry do hits(e) endexists
         & exists e : Entry do !entries[e].valid endexists
         & exists i : Index do indexFree(i) endexists
         & context[port[0].engine][port[0].stream].runs < 2;
end;

function canEnable() : boolean;
begin
  return !enabled & !exists i : Index do host[i].valid endexists
         & (ENABLE_RULE = 0 | responseCount = 0);
end;

-- Some step that needs no new descriptor and no host noise is possible
function canDrain() : boolean;
begin
  return canResolveParked() | canResolveHit() | canResolveMiss() | canEnable()
         | requestCount > 0 | responseCount > 0
         | (responseCount < RESPONSE_DEPTH & exists i : Index do host[i].valid endexists)
         | exists e : Entry do entries[e].valid & entries[e].answered endexists
         | exists e : Engine do exists s : Stream do
             (context[e][s].runs > 0 & context[e][s].run[0].released)
             | (enabled & portCount < PORT_DEPTH & engine[e][s].heldCount > 0)
           endexists endexists;
end;

function quiescent() : boolean;
begin
  return forall e : Engine do forall s : Stream do
    outstanding(e, s) = 0
  endforall endforall;
end;

procedure clearEngine(e : Engine; s : Stream);
begin
  engine[e][s].nextDone := 0;
  for q : Seq do
    engine[e][s].state[q] := Idle;
    engine[e][s].old[q] := false;
  endfor;
  for r : Position do
    undefine engine[e][s].held[r];
    undefine engine[e][s].order[r];
  endfor;
  engine[e][s].heldCount := 0;
  engine[e][s].orderCount := 0;
end;

procedure clearBlock();
begin
  for r : 0..PORT_DEPTH-1 do undefine port[r]; endfor;
  portCount := 0;
  for e : Entry do
    entries[e].valid := false;
    undefine entries[e].answered;
    undefine entries[e].pasid;
    undefine entries[e].page;
    undefine entries[e].index;
    undefine entries[e].code;
  endfor;
  lastIndex := INDICES - 1;
  for r : 0..REQUEST_DEPTH-1 do undefine requests[r]; endfor;
  requestCount := 0;
  for e : Engine do
    for s : Stream do
      context[e][s].runs := 0;
      undefine context[e][s].run;
      undefine context[e][s].list;
      context[e][s].length := 0;
      context[e][s].lastCode := 0;
      context[e][s].ghostLast := 0;
    endfor;
  endfor;
  stored := 0;
end;

-- Engine sends a descriptor on the fault port
procedure send(e : Engine; s : Stream; q : Seq; parked : boolean; page : Page);
begin
  port[portCount].engine := e;
  port[portCount].stream := s;
  port[portCount].seq := q;
  port[portCount].parked := parked;
  port[portCount].page := page;
  if parked then undefine port[portCount].page; endif;
  portCount := portCount + 1;
  engine[e][s].state[q] := Stored;
  engine[e][s].order[engine[e][s].orderCount] := q;
  engine[e][s].orderCount := engine[e][s].orderCount + 1;
end;

procedure popPort();
begin
  for r : 0..PORT_DEPTH-1 do
    if r + 1 < PORT_DEPTH then port[r] := port[r+1]; endif;
  endfor;
  undefine port[PORT_DEPTH-1];
  portCount := portCount - 1;
end;

-- Append to the stream list, starting a run when asked
procedure append(e : Engine; s : Stream; q : Seq; newRun : boolean; tag : Index;
                 released : boolean; code : Code; direct : boolean; expected : Code);
var r : 0..1;
begin
  alias c : context[e][s] do
    if newRun then
      assert c.runs < 2 "third run in a stream";
      r := c.runs;
      c.run[r].tag := tag;
      c.run[r].released := released;
      c.run[r].code := code;
      c.run[r].length := 1;
      c.run[r].direct := direct;
      c.run[r].orphan := false;
      c.run[r].expected := expected;
      if direct then undefine c.run[r].tag; else undefine c.run[r].expected; endif;
      if !released then undefine c.run[r].code; endif;
      c.runs := c.runs + 1;
    else
      r := c.runs - 1;
      c.run[r].length := c.run[r].length + 1;
    endif;
    c.list[c.length] := q;
    c.length := c.length + 1;
  endalias;
  stored := stored + 1;
end;

-- ---------------------------------------------------------------------------
-- Engines
-- ---------------------------------------------------------------------------

ruleset e : Engine; s : Stream; pg : Page do
  rule "engine issues a descriptor"
    enabled & portCount < PORT_DEPTH
    & outstanding(e, s) < limit(e)
    & engine[e][s].heldCount = 0
    & !exists q : Seq do engine[e][s].old[q] endexists
  ==>
  var q : Seq;
  begin
    q := (engine[e][s].nextDone + outstanding(e, s)) % DEPTH;

    -- Parked behind any stored descriptor, else its own translation faulted
    if outstanding(e, s) > 0 then
      send(e, s, q, true, pg);
    else
      send(e, s, q, false, pg);
    endif;
  end;
end;

ruleset e : Engine; s : Stream; pg : Page do
  rule "engine resends a held descriptor"
    enabled & portCount < PORT_DEPTH & engine[e][s].heldCount > 0
  ==>
  var h : HeldDesc;
  begin
    h := engine[e][s].held[0];
    for r : Position do
      if r + 1 < DEPTH then engine[e][s].held[r] := engine[e][s].held[r+1]; endif;
    endfor;
    undefine engine[e][s].held[DEPTH-1];
    engine[e][s].heldCount := engine[e][s].heldCount - 1;
    if h.fault then
      send(e, s, h.seq, false, h.page);
    else
      send(e, s, h.seq, true, pg);
    endif;
  end;
end;

-- ---------------------------------------------------------------------------
-- Fault resolve (coalescing table, PRG index, stream context)
-- ---------------------------------------------------------------------------

rule "resolve parked descriptor"
  canResolveParked()
==>
var f : Fault;
begin
  f := port[0];
  alias c : context[f.engine][f.stream] do
    if c.length = 0 then
      append(f.engine, f.stream, f.seq, true, 0, true, c.lastCode, true, c.ghostLast);
    else
      append(f.engine, f.stream, f.seq, false, 0, false, 0, false, 0);
    endif;
  endalias;
  popPort();
end;

rule "resolve fault on an open or answered group"
  canResolveHit()
==>
var f : Fault; hit : Entry; newRun : boolean;
begin
  f := port[0];
  for e : Entry do
    if hits(e) then hit := e; endif;
  endfor;
  newRun := needsRun();
  alias c : context[f.engine][f.stream]; x : entries[hit] do
    if !newRun then
      assert !c.run[c.runs-1].orphan "fault appended to a run whose index was reused";
    endif;
    if x.answered then
      append(f.engine, f.stream, f.seq, newRun, x.index, true, x.code, false, 0);
    else
      append(f.engine, f.stream, f.seq, newRun, x.index, false, 0, false, 0);
    endif;
  endalias;
  popPort();
end;

rule "resolve fault with a new group"
  canResolveMiss()
==>
var f : Fault; slot : Entry; i : Index; found : boolean;
begin
  f := port[0];

  -- Lowest free entry, next free index after the last one allocated
  for e : Entry do
    if !entries[e].valid & isundefined(slot) then slot := e; endif;
  endfor;
  i := lastIndex;
  found := false;
  for k : Index do
    if !found then
      if i = INDICES - 1 then i := 0; else i := i + 1; endif;
      found := indexFree(i);
    endif;
  endfor;
  assert !indexHeld(i) "PRG index reused while a holder remains";
  lastIndex := i;

  -- Ghost marks on whatever still names the index
  for r : 0..RESPONSE_DEPTH-1 do
    if r < responseCount & responses[r].index = i then responses[r].stale := true; endif;
  endfor;
  for x : Engine do
    for s : Stream do
      for r : 0..1 do
        if r < context[x][s].runs then
          if !context[x][s].run[r].direct & context[x][s].run[r].tag = i then
            context[x][s].run[r].orphan := true;
          endif;
        endif;
      endfor;
    endfor;
  endfor;

  entries[slot].valid := true;
  entries[slot].answered := false;
  entries[slot].pasid := streamPasid(f.stream);
  entries[slot].page := f.page;
  entries[slot].index := i;
  undefine entries[slot].code;

  requests[requestCount].index := i;
  requests[requestCount].pasid := streamPasid(f.stream);
  requestCount := requestCount + 1;

  append(f.engine, f.stream, f.seq, true, i, false, 0, false, 0);
  popPort();
end;

-- An answered entry stays joinable until it is freed at any later step
ruleset e : Entry do
  rule "free answered entry"
    entries[e].valid & entries[e].answered
  ==>
  begin
    entries[e].valid := false;
    undefine entries[e].answered;
    undefine entries[e].pasid;
    undefine entries[e].page;
    undefine entries[e].index;
    undefine entries[e].code;
  end;
end;

-- ---------------------------------------------------------------------------
-- Host
-- ---------------------------------------------------------------------------

rule "host takes a Page Request"
  requestCount > 0
==>
var r : Request;
begin
  r := requests[0];
  assert !host[r.index].valid "Page Request on an index the host still holds";
  host[r.index].valid := true;
  host[r.index].pasid := r.pasid;
  for k : 0..REQUEST_DEPTH-1 do
    if k + 1 < REQUEST_DEPTH then requests[k] := requests[k+1]; endif;
  endfor;
  undefine requests[REQUEST_DEPTH-1];
  requestCount := requestCount - 1;
end;

-- A response sent twice arrives twice in a row
ruleset i : Index; code : Code; twice : boolean do
  rule "host answers a Page Request"
    host[i].valid & responseCount < RESPONSE_DEPTH
  ==>
  begin
    responses[responseCount].index := i;
    responses[responseCount].pasid := host[i].pasid;
    responses[responseCount].code := code;
    responses[responseCount].stale := false;
    responses[responseCount].duplicate := false;
    responses[responseCount].twice := twice;
    responseCount := responseCount + 1;
    host[i].valid := false;
    undefine host[i].pasid;
  end;
end;


-- PASID value PASIDS belongs to no stream, so the response matches nothing
rule "host sends an unexpected response"
  responseCount = 0
==>
begin
  responses[responseCount].index := 0;
  responses[responseCount].pasid := PASIDS;
  responses[responseCount].code := 0;
  responses[responseCount].stale := false;
  responses[responseCount].duplicate := false;
  responses[responseCount].twice := false;
  responseCount := responseCount + 1;
end;

-- ---------------------------------------------------------------------------
-- Tracker and release broadcast
-- ---------------------------------------------------------------------------

rule "tracker takes a PRG Response"
  responseCount > 0
==>
var r : Response;
begin
  r := responses[0];
  if r.twice then
    responses[0].twice := false;
    responses[0].duplicate := true;
  else
    for k : 0..RESPONSE_DEPTH-1 do
      if k + 1 < RESPONSE_DEPTH then responses[k] := responses[k+1]; endif;
    endfor;
    undefine responses[RESPONSE_DEPTH-1];
    responseCount := responseCount - 1;
  endif;

  for e : Entry do
    if entries[e].valid & !entries[e].answered & entries[e].index = r.index & entries[e].pasid = r.pasid then
      assert !r.stale & !r.duplicate "response released another group";
      entries[e].answered := true;
      entries[e].code := r.code;

      -- Broadcast to every stream context, without an engine filter
      for x : Engine do
        for s : Stream do
          for k : 0..1 do
            if k < context[x][s].runs then
              if !context[x][s].run[k].direct & !context[x][s].run[k].released & context[x][s].run[k].tag = r.index then
                assert !context[x][s].run[k].orphan "run released by the answer of another group";
                context[x][s].run[k].released := true;
                context[x][s].run[k].code := r.code;
              endif;
            endif;
          endfor;
        endfor;
      endfor;
    endif;
  endfor;
end;

-- ---------------------------------------------------------------------------
-- Replay of a released head run
-- ---------------------------------------------------------------------------

-- The oldest descriptor completes, or after a success may fault again on pg
ruleset e : Engine; s : Stream; refault : boolean; pg : Page do
  rule "replay head descriptor"
    context[e][s].runs > 0 & context[e][s].run[0].released
    & (!refault | (context[e][s].list[0] = engine[e][s].nextDone & context[e][s].run[0].code = 0))
  ==>
  var q : Seq; code : Code;
  begin
    alias c : context[e][s]; g : engine[e][s] do
      q := c.list[0];
      code := c.run[0].code;

      -- Order, data, no duplication
      assert g.state[q] = Stored "replay of a descriptor the engine has not stored";
      assert g.orderCount > 0 & g.order[0] = q "replay out of stream order";
      if c.run[0].direct then
        assert code = c.run[0].expected "replayed code differs from the stream's last outcome";
      endif;
      c.ghostLast := code;

      for k : Position do
        if k + 1 < c.length then c.list[k] := c.list[k+1]; endif;
        if k + 1 < g.orderCount then g.order[k] := g.order[k+1]; endif;
      endfor;
      undefine c.list[c.length-1];
      c.length := c.length - 1;
      undefine g.order[g.orderCount-1];
      g.orderCount := g.orderCount - 1;
      stored := stored - 1;

      -- Run done
      if c.run[0].length = 1 then
        if c.runs = 2 then
          c.run[0] := c.run[1];
        else
          c.lastCode := code;
        endif;
        undefine c.run[1];
        if c.runs = 1 then undefine c.run[0]; endif;
        c.runs := c.runs - 1;
      else
        c.run[0].length := c.run[0].length - 1;
      endif;

      -- Engine holds, completes or faults again
      g.old[q] := false;
      if q != g.nextDone then
        g.state[q] := Held;
        g.held[g.heldCount].seq := q;
        g.held[g.heldCount].fault := false;
        undefine g.held[g.heldCount].page;
        g.heldCount := g.heldCount + 1;
      elsif !refault then
        g.state[q] := Idle;
        g.nextDone := seqNext(q);
      else
        for k : Seq do
          if g.state[k] = Stored then g.old[k] := true; endif;
        endfor;
        g.state[q] := Held;
        g.held[g.heldCount].seq := q;
        g.held[g.heldCount].fault := true;
        g.held[g.heldCount].page := pg;
        g.heldCount := g.heldCount + 1;
      endif;
    endalias;
  end;
end;

-- ---------------------------------------------------------------------------
-- Clock reset of the core alone and software enable
-- ---------------------------------------------------------------------------

rule "clk reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  clearBlock();
  enabled := false;

  -- The engines abort what the block held
  for e : Engine do for s : Stream do clearEngine(e, s); endfor; endfor;
end;

rule "software enables the core"
  canEnable()
==>
begin
  enabled := true;
end;

-- ---------------------------------------------------------------------------
-- Start state and properties
-- ---------------------------------------------------------------------------

startstate "power on"
begin
  clearBlock();
  for e : Engine do for s : Stream do clearEngine(e, s); endfor; endfor;
  enabled := true;
  for i : Index do
    host[i].valid := false;
    undefine host[i].pasid;
  endfor;
  for r : 0..RESPONSE_DEPTH-1 do undefine responses[r]; endfor;
  responseCount := 0;
  resets := 0;
end;

invariant "core stopped while disabled"
  enabled | (portCount = 0 & requestCount = 0 & stored = 0
             & forall e : Entry do !entries[e].valid endforall);

invariant "at most one open group per key"
  forall a : Entry do forall b : Entry do
    (a != b & entries[a].valid & entries[b].valid) ->
      (entries[a].index != entries[b].index
       & !(entries[a].pasid = entries[b].pasid & entries[a].page = entries[b].page))
  endforall endforall;

invariant "unreleased runs name an open group"
  forall e : Engine do forall s : Stream do forall r : 0..1 do
    (r < context[e][s].runs & !context[e][s].run[r].released) ->
      exists x : Entry do
        entries[x].valid & !entries[x].answered & entries[x].index = context[e][s].run[r].tag
      endexists
  endforall endforall endforall;

-- Without new descriptors every stored one drains, so a stop is a deadlock
invariant "no deadlock"
  quiescent() | canDrain();
