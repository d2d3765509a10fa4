-- ============================================================================
-- protocol.m : miss, merge, fill and invalidate messages
-- ============================================================================

-- Sizes
const
  PORTS       : 2;
  ENTRIES     : 2;
  WALKERS     : 2;
  PAGES       : 1;
  INVALIDATES : 1;

  -- 0 checks the plan. 1 to 4 each remove one of its rules so that
  -- model.mk can show the counterexample that the rule prevents.
  HAZARD      : 0;

  HAZARD_FREE_AT_RETURN  : 1;
  HAZARD_OPEN_AFTER_SWEEP : 2;
  HAZARD_CACHE_FILL_LATE : 3;
  HAZARD_FOLLOWER_LINKED : 4;

type
  Port   : scalarset(PORTS);
  Walker : scalarset(WALKERS);
  Page   : scalarset(PAGES);
  Entry  : 0..ENTRIES-1;
  Stamp  : 0..INVALIDATES;
  -- A walk stays counted after its walker is freed, until its fill is
  -- written, so the count is bounded by leaders and fill-done links.
  Count  : 0..PORTS * ENTRIES;

  EntryState  : enum { Free, Leader, Follower };
  LeaderPhase : enum { Queued, Requested };
  WalkerState : enum { Idle, Granted, Done };
  InvalState  : enum { InvalIdle, InvalHold, InvalSweep };

  -- Miss-queue entry (one per missed lookup)
  MissEntry : record
    state      : EntryState;
    page       : Page;
    seen       : Stamp;
    phase      : LeaderPhase;
    open       : boolean;
    has_result : boolean;
    result     : Stamp;
    fault      : boolean;
    answered   : boolean;
    filled     : boolean;
    leader     : Entry;
  end;

  TlbEntry : record
    valid : boolean;
    stamp : Stamp;
  end;

  -- Registered links and slots
  WalkRequest : record
    valid : boolean;
    entry : Entry;
    page  : Page;
  end;

  WalkResult : record
    valid : boolean;
    entry : Entry;
    stamp : Stamp;
    fault : boolean;
  end;

  PortState : record
    entries     : array [Entry] of MissEntry;
    tlb         : array [Page] of TlbEntry;
    credit      : boolean;
    result      : WalkResult;
  end;

  WalkerRecord : record
    state : WalkerState;
    port  : Port;
    entry : Entry;
    page  : Page;
    stamp : Stamp;
    fault : boolean;
  end;

  CacheFill : record
    valid : boolean;
    stamp : Stamp;
  end;

var
  ports        : array [Port] of PortState;
  slots        : array [Port] of WalkRequest;
  walkers      : array [Walker] of WalkerRecord;
  cache        : CacheFill;
  cache_fills  : array [Walker] of CacheFill;
  outstanding  : Count;
  inval        : InvalState;
  began        : Stamp;
  ended        : Stamp;

-- Helpers
function free_entry(p : Port; e : Entry) : boolean;
begin
  return ports[p].entries[e].state = Free;
end;

function open_leader(p : Port; g : Page; e : Entry) : boolean;
begin
  return ports[p].entries[e].state = Leader
       & ports[p].entries[e].page = g
       & ports[p].entries[e].open;
end;

function min_stamp(a : Stamp; b : Stamp) : Stamp;
begin
  if a < b then
    return a;
  end;
  return b;
end;

-- Walks from grant until the fill is written or dropped
function walks_in_flight() : Count;
var
  count : 0..WALKERS + 3 * PORTS * ENTRIES;
begin
  count := 0;
  for w : Walker do
    if walkers[w].state != Idle then
      count := count + 1;
    end;
  end;
  for p : Port do
    if ports[p].result.valid then
      count := count + 1;
    end;
    for e : Entry do
      if ports[p].entries[e].state = Leader & ports[p].entries[e].has_result & !ports[p].entries[e].filled then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure clear_entry(p : Port; e : Entry);
begin
  undefine ports[p].entries[e];
  ports[p].entries[e].state := Free;
end;

procedure check_answer(p : Port; e : Entry);
begin
  assert ports[p].entries[e].result >= ports[p].entries[e].seen
    "answer from a walk older than an invalidation completed before acceptance";
end;

startstate
begin
  undefine ports;
  undefine slots;
  undefine walkers;
  undefine cache;
  undefine cache_fills;

  for p : Port do
    for e : Entry do
      clear_entry(p, e);
    end;
    for g : Page do
      undefine ports[p].tlb[g];
      ports[p].tlb[g].valid := false;
    end;
    ports[p].credit := true;
    ports[p].result.valid := false;
    slots[p].valid := false;
  end;

  for w : Walker do
    walkers[w].state := Idle;
    cache_fills[w].valid := false;
  end;

  cache.valid := false;
  outstanding := 0;
  inval := InvalIdle;
  began := 0;
  ended := 0;
end;

-- ============================================================================
-- Translation port
-- ============================================================================

-- Lookup accepted, TLB read and miss-queue compared in one step. A miss
-- with no free entry is not accepted, as if held in the replay buffer.
ruleset p : Port; g : Page do
  rule "lookup"
    inval != InvalSweep
    & ( ports[p].tlb[g].valid
      | exists e : Entry do free_entry(p, e) end )
  ==>
  var
    found  : boolean;
    leader : Entry;
    slot   : Entry;
    room   : boolean;
  begin
    if ports[p].tlb[g].valid then
      assert ports[p].tlb[g].stamp >= ended
        "hit on an entry older than an invalidation completed before acceptance";
    else
      found := false;
      room := false;
      for e : Entry do
        if open_leader(p, g, e) then
          found := true;
          leader := e;
        end;
        if free_entry(p, e) then
          room := true;
          slot := e;
        end;
      end;

      if room then
        ports[p].entries[slot].state := Leader;
        ports[p].entries[slot].page := g;
        ports[p].entries[slot].seen := ended;
        ports[p].entries[slot].has_result := false;
        ports[p].entries[slot].answered := false;
        if found then
          ports[p].entries[slot].state := Follower;
          ports[p].entries[slot].leader := leader;
          -- A follower that takes the result drops its leader index, because
          -- the leader can then be freed and its entry reused.
          if ports[p].entries[leader].has_result then
            if HAZARD != HAZARD_FOLLOWER_LINKED then
              undefine ports[p].entries[slot].leader;
            end;
            ports[p].entries[slot].has_result := true;
            ports[p].entries[slot].result := ports[p].entries[leader].result;
            ports[p].entries[slot].fault := ports[p].entries[leader].fault;
          end;
        else
          ports[p].entries[slot].phase := Queued;
          ports[p].entries[slot].open := true;
          ports[p].entries[slot].filled := false;
        end;
      end;
    end;
  end;
end;

-- Leader to request slot (one credit). The link's register and the
-- credit's return are taken as immediate.
ruleset p : Port; e : Entry do
  rule "send walk request"
    ports[p].entries[e].state = Leader
    & ports[p].entries[e].phase = Queued
    & ports[p].credit
  ==>
  begin
    assert !slots[p].valid "request for a full slot";
    slots[p].valid := true;
    slots[p].entry := e;
    slots[p].page := ports[p].entries[e].page;
    ports[p].credit := false;
    ports[p].entries[e].phase := Requested;
  end;
end;

-- Result into its entry, copied to every follower
ruleset p : Port do
  rule "take walk result"
    ports[p].result.valid
  ==>
  var
    e : Entry;
  begin
    e := ports[p].result.entry;
    assert ports[p].entries[e].state = Leader
         & ports[p].entries[e].phase = Requested
         & !ports[p].entries[e].has_result
      "walk result for an entry that is not waiting";
    ports[p].entries[e].has_result := true;
    ports[p].entries[e].result := ports[p].result.stamp;
    ports[p].entries[e].fault := ports[p].result.fault;

    for f : Entry do
      if ports[p].entries[f].state = Follower
         & (HAZARD = HAZARD_FOLLOWER_LINKED | !ports[p].entries[f].has_result)
         & ports[p].entries[f].leader = e then
        assert !ports[p].entries[f].has_result "follower takes a second result";
        if HAZARD != HAZARD_FOLLOWER_LINKED then
          undefine ports[p].entries[f].leader;
        end;
        ports[p].entries[f].has_result := true;
        ports[p].entries[f].result := ports[p].result.stamp;
        ports[p].entries[f].fault := ports[p].result.fault;
      end;
    end;

    undefine ports[p].result;
    ports[p].result.valid := false;
  end;
end;

-- Fill written, or a fault dropped (one fill at a time)
ruleset p : Port; e : Entry do
  rule "write or drop fill"
    ports[p].entries[e].state = Leader
    & ports[p].entries[e].has_result
    & !ports[p].entries[e].filled
  ==>
  var
    g : Page;
  begin
    g := ports[p].entries[e].page;
    if !ports[p].entries[e].fault then
      ports[p].tlb[g].valid := true;
      ports[p].tlb[g].stamp := ports[p].entries[e].result;
    end;
    ports[p].entries[e].filled := true;

    -- The fill-done link is taken as immediate. Its delay only holds the
    -- idle condition longer.
    if HAZARD != HAZARD_FREE_AT_RETURN then
      assert outstanding > 0 "fill done with no walk outstanding";
      outstanding := outstanding - 1;
    end;
  end;
end;

-- Answer one requester
ruleset p : Port; e : Entry do
  rule "answer"
    ports[p].entries[e].state != Free
    & ports[p].entries[e].has_result
    & !ports[p].entries[e].answered
  ==>
  begin
    check_answer(p, e);
    ports[p].entries[e].answered := true;
    if ports[p].entries[e].state = Follower then
      clear_entry(p, e);
    end;
  end;
end;

-- Leader freed once answered and filled
ruleset p : Port; e : Entry do
  rule "free leader"
    ports[p].entries[e].state = Leader
    & ports[p].entries[e].answered
    & ports[p].entries[e].filled
  ==>
  begin
    clear_entry(p, e);
  end;
end;

-- ============================================================================
-- Allocator, walkers and crossbars
-- ============================================================================

-- Grant a slot to a free walker (round robin taken as any order)
ruleset p : Port; w : Walker do
  rule "grant"
    slots[p].valid & walkers[w].state = Idle & inval = InvalIdle
  ==>
  begin
    assert !ports[p].credit "credit returned twice";
    walkers[w].state := Granted;
    walkers[w].port := p;
    walkers[w].entry := slots[p].entry;
    walkers[w].page := slots[p].page;
    undefine slots[p];
    slots[p].valid := false;
    ports[p].credit := true;
    outstanding := outstanding + 1;
  end;
end;

-- Walk (base sampled, walk cache probed, memory read). A walker holds
-- its walk-cache fill until the arbiter writes it, so it starts no walk
-- while one is pending.
ruleset w : Walker; fault : boolean do
  rule "walk"
    walkers[w].state = Granted & !cache_fills[w].valid
  ==>
  var
    stamp : Stamp;
  begin
    stamp := began;
    if cache.valid then
      stamp := min_stamp(stamp, cache.stamp);
    end;

    -- Only an OKAY table entry fills the walk cache
    if !cache.valid & !fault then
      cache_fills[w].valid := true;
      cache_fills[w].stamp := stamp;
    end;

    walkers[w].state := Done;
    walkers[w].stamp := stamp;
    walkers[w].fault := fault;
  end;
end;

-- Walk-cache fill through the fill arbiter
ruleset w : Walker do
  rule "write walk cache"
    cache_fills[w].valid
  ==>
  begin
    cache.valid := true;
    cache.stamp := cache_fills[w].stamp;
    undefine cache_fills[w];
    cache_fills[w].valid := false;
  end;
end;

-- Return crossbar frees the walker
ruleset w : Walker do
  rule "return result"
    walkers[w].state = Done & !ports[walkers[w].port].result.valid
  ==>
  var
    p : Port;
  begin
    p := walkers[w].port;
    ports[p].result.valid := true;
    ports[p].result.entry := walkers[w].entry;
    ports[p].result.stamp := walkers[w].stamp;
    ports[p].result.fault := walkers[w].fault;
    if HAZARD = HAZARD_FREE_AT_RETURN then
      outstanding := outstanding - 1;
    end;
    undefine walkers[w];
    walkers[w].state := Idle;
  end;
end;

-- ============================================================================
-- Invalidation controller
-- ============================================================================

rule "invalidate header"
  inval = InvalIdle & began < INVALIDATES
==>
begin
  began := began + 1;
  inval := InvalHold;
end;

-- Sweep once no walk is outstanding and walk-cache fills are written
rule "start sweep"
  inval = InvalHold
  & outstanding = 0
  & (HAZARD = HAZARD_CACHE_FILL_LATE | forall w : Walker do !cache_fills[w].valid end)
==>
begin
  for p : Port do
    for g : Page do
      undefine ports[p].tlb[g];
      ports[p].tlb[g].valid := false;
    end;
    if HAZARD != HAZARD_OPEN_AFTER_SWEEP then
      for e : Entry do
        if ports[p].entries[e].state = Leader then
          ports[p].entries[e].open := false;
        end;
      end;
    end;
  end;
  undefine cache;
  cache.valid := false;
  inval := InvalSweep;
end;

rule "end sweep"
  inval = InvalSweep
==>
begin
  ended := ended + 1;
  inval := InvalIdle;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Ownership
invariant "walker owns a waiting leader"
  forall w : Walker do
    walkers[w].state != Idle
    ->
    ( ports[walkers[w].port].entries[walkers[w].entry].state = Leader
    & ports[walkers[w].port].entries[walkers[w].entry].phase = Requested
    & ports[walkers[w].port].entries[walkers[w].entry].page = walkers[w].page
    & !ports[walkers[w].port].entries[walkers[w].entry].has_result )
  end;

invariant "one request per leader"
  forall p : Port do
    forall e : Entry do
      ( ports[p].entries[e].state = Leader
      & ports[p].entries[e].phase = Requested
      & !ports[p].entries[e].has_result )
      ->
      ( (slots[p].valid & slots[p].entry = e ? 1 : 0)
      + (ports[p].result.valid & ports[p].result.entry = e ? 1 : 0)
      + (exists w : Walker do walkers[w].state != Idle & walkers[w].port = p & walkers[w].entry = e end ? 1 : 0)
      ) = 1
    end
  end;

invariant "one credit per port"
  forall p : Port do
    (ports[p].credit ? 1 : 0)
    + (slots[p].valid ? 1 : 0)
 = 1
  end;

-- Data
invariant "follower has or awaits its leader's result"
  forall p : Port do
    forall f : Entry do
      ports[p].entries[f].state = Follower
      ->
      ( ( ports[p].entries[f].has_result
        & (HAZARD = HAZARD_FOLLOWER_LINKED | isundefined(ports[p].entries[f].leader)) )
      | ( !ports[p].entries[f].has_result
        & ports[p].entries[ports[p].entries[f].leader].state = Leader
        & ports[p].entries[ports[p].entries[f].leader].page = ports[p].entries[f].page
        & !ports[p].entries[ports[p].entries[f].leader].has_result ) )
    end
  end;

-- Order of the sweep against walks and fills
invariant "sweep sees no walk, result or fill in flight"
  inval = InvalSweep
  ->
  ( outstanding = 0
  & (forall w : Walker do walkers[w].state = Idle & !cache_fills[w].valid end)
  & (forall p : Port do !ports[p].result.valid  end) )
  | HAZARD != 0;

invariant "every outstanding walk is counted"
  HAZARD != 0 | outstanding = walks_in_flight();

-- Deadlock freedom
liveness "every accepted lookup is answered"
  forall p : Port do
    forall e : Entry do ports[p].entries[e].state = Free end
  end;
