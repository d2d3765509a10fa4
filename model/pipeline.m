-- ============================================================================
-- pipeline.m : one translation port, cycle by cycle
-- ============================================================================

-- Sizes
const
  PAGES       : 2;
  WAYS        : 2;
  ENTRIES     : 2;
  REPLAYS     : 6;
  INVALIDATES : 0;
  SCHEDULE    : 4;

  -- Left out at six replay places, where rumur's proof of the liveness
  -- property runs for far longer than the states take to explore
  CHECK_LIVENESS : 0;

  -- Replay rule. Under RULE_QUEUE every miss joins the tail while the
  -- buffer holds a miss, so only the head's replay takes an entry then.
  -- RULE_LOWEST is the rule that the queue replaced: the lowest valid place
  -- is replayed, a miss waits only when no entry is free and nothing is
  -- reserved, so a newer lookup can take the freed entry.
  RULE_LOWEST : 0;
  RULE_QUEUE  : 1;
  REPLAY_RULE : RULE_QUEUE;

  -- Entry frees that a waiting miss may see before its replay is claimed:
  -- REPLAYS, or with BUDGET_BY_PLACE one for each miss ahead of it and one
  -- for itself
  BUDGET_BY_PLACE : 0;

  -- 0 watches no miss, which leaves out the budget to shrink the states
  -- for the liveness check
  CHECK_BOUND     : 1;

  -- 0 checks the plan. 1 to 7 each remove one of its rules so that
  -- model.mk can show the counterexample that the rule prevents.
  HAZARD      : 0;

  HAZARD_NO_RESULT_BYPASS     : 1;
  HAZARD_FREE_BEFORE_FILL     : 2;
  HAZARD_ANSWER_OVER_HIT      : 3;
  HAZARD_CLAIM_ONE_AHEAD      : 4;
  HAZARD_FAULT_KEEPS_OPEN     : 5;
  HAZARD_READY_COUNTS_ENTRIES : 6;
  HAZARD_FOLLOWER_TAKES_ENTRY : 7;

type
  Page       : 1..PAGES;
  Way        : 0..WAYS-1;
  Entry      : 0..ENTRIES-1;
  EntryArg   : 0..ENTRIES;
  EntryCount : 0..ENTRIES;
  PageArg    : 0..PAGES;
  Stamp      : 0..INVALIDATES;
  Slot       : 0..SCHEDULE-1;
  Place      : 0..REPLAYS-1;
  PlaceCount : 0..REPLAYS;
  Budget     : -ENTRIES-1..REPLAYS;
  Flight     : 0..16;

  -- SRAM operation of a cycle, claimed two cycles ahead
  Operation   : enum { OpLookup, OpFillRead, OpFillWrite, OpSweepRead, OpSweepWrite, OpReplay, OpGap };
  EntryState  : enum { Free, Leader, Follower };
  InvalState  : enum { InvalIdle, InvalHold, InvalSweep };

  Lookup : record
    valid  : boolean;
    page   : Page;
    seen   : Stamp;
    replay : boolean;
    hit    : boolean;
    stamp  : Stamp;
  end;

  Waiting : record
    valid   : boolean;
    page    : Page;
    seen    : Stamp;
    watched : boolean;
  end;

  TlbWay : record
    valid : boolean;
    page  : Page;
    stamp : Stamp;
  end;

  TlbRow : array [Way] of TlbWay;

  MissEntry : record
    state      : EntryState;
    page       : Page;
    seen       : Stamp;
    walking    : boolean;
    open       : boolean;
    has_result : boolean;
    result     : Stamp;
    fault      : boolean;
    answered   : boolean;
    filled     : boolean;
    leader     : Entry;
  end;

  Answer : record
    valid : boolean;
    seen  : Stamp;
    stamp : Stamp;
  end;

var
  ready        : boolean;
  skid         : array [0..1] of Lookup;
  schedule     : array [Slot] of Operation;
  stage2       : Lookup;
  stage3       : Lookup;
  output       : Answer;
  tlb          : TlbRow;
  toggle       : Way;
  fill_entry   : EntryArg;
  fill_page    : Page;
  fill_stamp   : Stamp;
  fill_row     : TlbRow;
  entries      : array [Entry] of MissEntry;
  replay       : array [Place] of Waiting;
  replay_busy  : boolean;
  replay_place : Place;
  reserved     : boolean;
  walk_stamp   : array [Entry] of Stamp;
  inval        : InvalState;
  began        : Stamp;
  ended        : Stamp;
  in_flight    : Flight;
  written      : array [Page] of boolean;
  unfilled     : array [Page] of boolean;

  -- One miss in the replay buffer, chosen freely when it joins, counts
  -- down its budget of entry frees while it waits for its replay's claim
  watching     : boolean;
  frees_left   : Budget;

-- Helpers
function row_hit(row : TlbRow; g : Page) : boolean;
begin
  return exists w : Way do row[w].valid & row[w].page = g end;
end;

function row_stamp(row : TlbRow; g : Page) : Stamp;
begin
  for w : Way do
    if row[w].valid & row[w].page = g then
      return row[w].stamp;
    end;
  end;
  return 0;
end;

function free_count() : EntryCount;
var
  count : EntryCount;
begin
  count := 0;
  for e : Entry do
    if entries[e].state = Free then
      count := count + 1;
    end;
  end;
  return count;
end;

function waiting_count() : PlaceCount;
var
  count : PlaceCount;
begin
  count := 0;
  for p : Place do
    if replay[p].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function held_count() : EntryCount;
var
  count : EntryCount;
begin
  count := 0;
  for e : Entry do
    if entries[e].state != Free & !entries[e].answered then
      count := count + 1;
    end;
  end;
  return count;
end;

function answer_pending() : boolean;
begin
  return exists e : Entry do
    entries[e].state != Free & entries[e].has_result & !entries[e].answered
  end;
end;

-- Walks counted from start until the fill is written or dropped
function walk_outstanding() : boolean;
begin
  return exists e : Entry do
    entries[e].state = Leader
    & (entries[e].walking | (entries[e].has_result & !entries[e].filled))
  end;
end;

-- The watched miss waits and its replay is not claimed
function watched_waits() : boolean;
begin
  if !watching then
    return false;
  elsif replay_busy then
    return !replay[replay_place].watched;
  else
    return true;
  end;
end;

procedure clear_lookup(var l : Lookup);
begin
  undefine l;
  l.valid := false;
end;

procedure clear_waiting(var w : Waiting);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_entry(var entry : MissEntry);
begin
  undefine entry;
  entry.state := Free;
end;

startstate
begin
  undefine skid;
  undefine stage2;
  undefine stage3;
  undefine output;
  undefine tlb;
  undefine fill_row;
  undefine fill_page;
  undefine fill_stamp;
  undefine replay;
  undefine replay_place;
  undefine entries;
  undefine walk_stamp;
  undefine frees_left;

  ready := true;
  for i : 0..1 do
    clear_lookup(skid[i]);
  end;
  for s : Slot do
    schedule[s] := OpLookup;
  end;
  clear_lookup(stage2);
  clear_lookup(stage3);
  output.valid := false;
  for w : Way do
    tlb[w].valid := false;
  end;
  toggle := 0;
  fill_entry := ENTRIES;
  for e : Entry do
    clear_entry(entries[e]);
  end;
  for p : Place do
    clear_waiting(replay[p]);
  end;
  replay_busy := false;
  reserved := false;
  inval := InvalIdle;
  began := 0;
  ended := 0;
  in_flight := 0;
  for g : Page do
    written[g] := false;
    unfilled[g] := false;
  end;
  watching := false;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- Inputs of the cycle: request page (0 for none), the entry whose walk
-- result arrives (ENTRIES for none), its fault flag, an INVALIDATE header,
-- and whether a miss joining the replay buffer is the one watched.
-- xl_rsp_ready is high throughout.
ruleset request : PageArg; arrival : EntryArg; fault : boolean; header : boolean; watch : boolean do
  rule "cycle"
    ( arrival = ENTRIES
    | ( entries[arrival].state = Leader & entries[arrival].walking ) )
    & ( arrival != ENTRIES | !fault )
    & ( !header | ( inval = InvalIdle & began < INVALIDATES ) )
    & ( !watch | ( CHECK_BOUND = 1 & !watching ) )
  ==>
  var
    next_entries : array [Entry] of MissEntry;
    next_tlb     : TlbRow;
    issued       : Lookup;
    leader       : Entry;
    found        : boolean;
    slot         : Entry;
    spare        : boolean;
    queued       : boolean;
    place        : Place;
    leaves       : boolean;
    hit_out      : boolean;
    answered     : boolean;
    way          : Way;
    placed       : boolean;
    claim        : Slot;
    needed       : Flight;
    places       : Flight;
    room_next    : boolean;
    accepted     : boolean;
    freed        : EntryCount;
    counted      : boolean;
  begin
    next_entries := entries;
    next_tlb := tlb;

    -- Places for the ready register, from the registers of this cycle. The
    -- lookups counted are the P3 miss, the P2 miss, the lookup in the skid
    -- buffer, the one that the current ready may admit and the one that the
    -- new value admits. Free entries are no places under the queue, since
    -- after one miss joins the buffer every later miss joins it too.
    needed := 1;
    if ready then
      needed := needed + 1;
    end;
    if skid[0].valid then
      needed := needed + 1;
    end;
    if stage2.valid & !stage2.replay & !stage2.hit then
      needed := needed + 1;
    end;
    if stage3.valid & !stage3.replay & !stage3.hit then
      needed := needed + 1;
    end;
    places := REPLAYS - waiting_count();
    if REPLAY_RULE = RULE_LOWEST | HAZARD = HAZARD_READY_COUNTS_ENTRIES then
      places := places + free_count() - (reserved ? 1 : 0);
    end;
    room_next := needed <= places;

    -- Output register, taken because xl_rsp_ready is high
    if output.valid then
      assert output.stamp >= output.seen
        "answer from a walk older than an invalidation completed before acceptance";
      assert in_flight > 0 "answer without a lookup";
      in_flight := in_flight - 1;
    end;
    undefine output;
    output.valid := false;

    -- Walk result into its entry and its waiting followers
    if arrival != ENTRIES then
      next_entries[arrival].walking := false;
      next_entries[arrival].has_result := true;
      next_entries[arrival].result := walk_stamp[arrival];
      next_entries[arrival].fault := fault;
      if fault & HAZARD != HAZARD_FAULT_KEEPS_OPEN then
        next_entries[arrival].open := false;
      end;
      if !fault & entries[arrival].open then
        unfilled[entries[arrival].page] := true;
      end;
      for f : Entry do
        if entries[f].state = Follower & !entries[f].has_result & entries[f].leader = arrival then
          next_entries[f].has_result := true;
          next_entries[f].result := walk_stamp[arrival];
          undefine next_entries[f].leader;
        end;
      end;
    end;

    -- P3: a hit loads the output register, a miss joins the miss queue or
    -- the replay buffer
    hit_out := false;
    leaves := false;
    if stage3.valid then
      if stage3.hit then
        assert stage3.stamp >= stage3.seen
          "hit on an entry older than an invalidation completed before acceptance";
        hit_out := true;
        output.valid := true;
        output.seen := stage3.seen;
        output.stamp := stage3.stamp;
        leaves := stage3.replay;
      else
        -- An entry taking a fault in this cycle is already closed
        found := false;
        spare := false;
        for e : Entry do
          if entries[e].state = Leader & entries[e].open & entries[e].page = stage3.page
             & !( arrival = e & fault & HAZARD != HAZARD_FAULT_KEEPS_OPEN ) then
            found := true;
            leader := e;
          end;
          if entries[e].state = Free then
            spare := true;
            slot := e;
          end;
        end;

        -- While the buffer holds a miss only the replay takes an entry.
        -- The hazard lets a follower take any entry not reserved for a
        -- claimed replay.
        if reserved & !stage3.replay & free_count() < 2 then
          spare := false;
        end;
        queued := !stage3.replay & !spare;
        if REPLAY_RULE = RULE_QUEUE & !stage3.replay & waiting_count() > 0
           & !(found & HAZARD = HAZARD_FOLLOWER_TAKES_ENTRY) then
          queued := true;
        end;

        if REPLAY_RULE != RULE_LOWEST & stage3.replay then
          assert spare "replay finds its reserved entry taken";
        end;

        if queued then
          assert waiting_count() < REPLAYS "miss with no room in the replay buffer";
          placed := false;
          for p : Place do
            if !placed & !replay[p].valid then
              placed := true;
              place := p;
            end;
          end;
          replay[place].valid := true;
          replay[place].page := stage3.page;
          replay[place].seen := stage3.seen;
          replay[place].watched := watch;
          if watch then
            watching := true;
            frees_left := BUDGET_BY_PLACE = 1 ? waiting_count() : REPLAYS;
          end;
        elsif spare then
          leaves := stage3.replay;
          next_entries[slot].state := Leader;
          next_entries[slot].page := stage3.page;
          next_entries[slot].seen := stage3.seen;
          next_entries[slot].has_result := false;
          next_entries[slot].answered := false;
          if found then
            assert !(entries[leader].has_result & entries[leader].fault) & !(arrival = leader & fault)
              "follower joins a walk that returned a fault";
            next_entries[slot].state := Follower;
            next_entries[slot].leader := leader;

            -- The follower takes the result when it joins or when it
            -- arrives, whichever is later, so a result arriving in this
            -- cycle is bypassed into the merge.
            if entries[leader].has_result then
              next_entries[slot].has_result := true;
              next_entries[slot].result := entries[leader].result;
              undefine next_entries[slot].leader;
            elsif arrival = leader & HAZARD != HAZARD_NO_RESULT_BYPASS then
              next_entries[slot].has_result := true;
              next_entries[slot].result := walk_stamp[leader];
              undefine next_entries[slot].leader;
            end;
          else
            assert !row_hit(tlb, stage3.page) & !unfilled[stage3.page]
              "second walk for a page whose result is held or filled";
            next_entries[slot].walking := false;
            next_entries[slot].open := true;
            next_entries[slot].filled := false;
          end;
        end;
      end;

      -- A replay leaves the buffer when it hits or takes an entry, and its
      -- compare ends the reservation either way
      if stage3.replay then
        if leaves then
          if replay[replay_place].watched then
            watching := false;
            undefine frees_left;
          end;
          if REPLAY_RULE != RULE_LOWEST then
            for p : Place do
              if p < REPLAYS - 1 then
                replay[p] := replay[p + 1];
              end;
            end;
            clear_waiting(replay[REPLAYS - 1]);
          else
            clear_waiting(replay[replay_place]);
          end;
        end;
        replay_busy := false;
        undefine replay_place;
        reserved := false;
      end;
    end;

    -- Answer a miss in a cycle that no hit uses
    answered := false;
    if answer_pending() & (!hit_out | HAZARD = HAZARD_ANSWER_OVER_HIT) then
      assert !hit_out "hit waits for a miss answer";
      for e : Entry do
        if !answered & entries[e].state != Free & entries[e].has_result & !entries[e].answered then
          answered := true;
          next_entries[e].answered := true;
          output.valid := true;
          output.seen := entries[e].seen;
          output.stamp := entries[e].result;
          if entries[e].state = Follower then
            clear_entry(next_entries[e]);
          end;
        end;
      end;
    end;

    -- Leader freed once answered and filled
    for e : Entry do
      if entries[e].state = Leader & entries[e].answered
         & (entries[e].filled | HAZARD = HAZARD_FREE_BEFORE_FILL) then
        clear_entry(next_entries[e]);
        undefine walk_stamp[e];
      end;
    end;

    -- P2: compare result registered
    stage3 := stage2;

    -- P1: the SRAM operation of the cycle
    clear_lookup(issued);
    switch schedule[0]
    case OpLookup:
      if skid[0].valid then
        issued := skid[0];
        skid[0] := skid[1];
        clear_lookup(skid[1]);
      end;
    case OpReplay:
      issued.valid := true;
      issued.page := replay[replay_place].page;
      issued.seen := replay[replay_place].seen;
      issued.replay := true;
    case OpFillRead:
      fill_row := tlb;
    case OpFillWrite:
      -- Way that holds the page, else an invalid way, else the toggle
      placed := false;
      for w : Way do
        if !placed & fill_row[w].valid & fill_row[w].page = fill_page then
          placed := true;
          way := w;
        end;
      end;
      for w : Way do
        if !placed & !fill_row[w].valid then
          placed := true;
          way := w;
        end;
      end;
      if !placed then
        way := toggle;
        toggle := (toggle + 1) % WAYS;
      end;
      next_tlb := fill_row;
      next_tlb[way].valid := true;
      next_tlb[way].page := fill_page;
      next_tlb[way].stamp := fill_stamp;
      written[fill_page] := true;
      unfilled[fill_page] := false;
      if entries[fill_entry].state = Leader & next_entries[fill_entry].state = Leader then
        next_entries[fill_entry].filled := true;
      end;
      fill_entry := ENTRIES;
      undefine fill_row;
      undefine fill_page;
      undefine fill_stamp;
    case OpSweepRead:
      -- One context, so the read data is not needed
    case OpSweepWrite:
      for w : Way do
        undefine next_tlb[w];
        next_tlb[w].valid := false;
      end;
      for g : Page do
        written[g] := false;
      end;
      ended := ended + 1;
      inval := InvalIdle;
    case OpGap:
    end;
    assert !skid[0].valid "accepted lookup waits for the SRAM";

    if issued.valid then
      issued.hit := row_hit(tlb, issued.page);
      issued.stamp := row_stamp(tlb, issued.page);
      if !issued.hit then
        undefine issued.stamp;
      end;
    end;
    stage2 := issued;

    -- P0: skid buffer
    accepted := ready & request != 0;
    if accepted then
      skid[0].valid := true;
      skid[0].page := request;
      skid[0].seen := ended;
      skid[0].replay := false;
      in_flight := in_flight + 1;
    end;

    -- Faults are answered and never written
    for e : Entry do
      if next_entries[e].state = Leader & next_entries[e].has_result
         & !next_entries[e].filled & next_entries[e].fault then
        next_entries[e].filled := true;
      end;
    end;

    -- Walk start, held while an invalidation is pending
    for e : Entry do
      if entries[e].state = Leader & !entries[e].walking & !entries[e].has_result
         & inval = InvalIdle then
        next_entries[e].walking := true;
        walk_stamp[e] := began;
      end;
    end;

    -- Entries freed at this edge, counted by the watched miss unless its
    -- replay is on the way to its compare
    freed := 0;
    for e : Entry do
      if entries[e].state != Free & next_entries[e].state = Free then
        freed := freed + 1;
      end;
    end;
    if watching & freed > 0 then
      if replay_busy then
        counted := !replay[replay_place].watched;
      else
        counted := true;
      end;
      if counted & frees_left - freed < -ENTRIES then
        frees_left := -ENTRIES - 1;
      elsif counted then
        frees_left := frees_left - freed;
      end;
    end;

    entries := next_entries;
    tlb := next_tlb;

    -- Claims for the cycle after next
    for s : Slot do
      if s < SCHEDULE - 1 then
        schedule[s] := schedule[s + 1];
      end;
    end;
    schedule[SCHEDULE - 1] := OpLookup;
    claim := 1;
    if HAZARD = HAZARD_CLAIM_ONE_AHEAD then
      claim := 0;
    end;

    if inval = InvalHold & !walk_outstanding() & fill_entry = ENTRIES
       & schedule[claim] = OpLookup & schedule[claim + 1] = OpLookup then
      -- The sweep closes every entry to new followers
      schedule[claim] := OpSweepRead;
      schedule[claim + 1] := OpSweepWrite;
      inval := InvalSweep;
      for e : Entry do
        if entries[e].state = Leader then
          entries[e].open := false;
        end;
      end;
    end;

    if fill_entry = ENTRIES & schedule[claim] = OpLookup & schedule[claim + 1] = OpLookup then
      for e : Entry do
        if fill_entry = ENTRIES & entries[e].state = Leader & entries[e].has_result
           & !entries[e].filled then
          fill_entry := e;
          fill_page := entries[e].page;
          fill_stamp := entries[e].result;
          schedule[claim] := OpFillRead;
          schedule[claim + 1] := OpFillWrite;
        end;
      end;
    end;

    -- The replay is the lowest valid place, which under the queue rule is
    -- the head, and the queue reserves a free entry for it
    if waiting_count() > 0 & !replay_busy & free_count() > 0 & schedule[claim] = OpLookup then
      schedule[claim] := OpReplay;
      replay_busy := true;
      placed := false;
      for p : Place do
        if !placed & replay[p].valid then
          placed := true;
          replay_place := p;
        end;
      end;
      reserved := REPLAY_RULE != RULE_LOWEST;
    end;

    if answer_pending() & hit_out & schedule[claim] = OpLookup
       & !(exists s : Slot do schedule[s] = OpGap end) then
      schedule[claim] := OpGap;
    end;

    -- Invalidation header
    if header then
      began := began + 1;
      inval := InvalHold;
    end;

    -- Dead data. A follower's page only ties it to a walk not yet
    -- returned, and a closed leader's page and fault flag are read only
    -- until its fill is claimed or dropped. Followers never carry the
    -- fault flag, because the answer's flag is not checked.
    for e : Entry do
      if entries[e].state != Free & entries[e].has_result then
        undefine walk_stamp[e];
        if entries[e].state = Follower then
          undefine entries[e].page;
        elsif !entries[e].open & (entries[e].filled | fill_entry = e) then
          undefine entries[e].page;
          if entries[e].filled then
            undefine entries[e].fault;
          end;
          if entries[e].answered then
            undefine entries[e].result;
          end;
        end;
      end;
      if entries[e].state = Leader & entries[e].answered then
        undefine entries[e].seen;
      end;
    end;

    -- Registered ready: the SRAM cycle after next is left to lookups and
    -- every lookup in flight finds a place should it miss
    ready := schedule[1] = OpLookup & room_next;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Ownership: no lost or duplicated answer
invariant "every lookup in flight is held once"
  in_flight =
    (skid[0].valid ? 1 : 0) + (skid[1].valid ? 1 : 0)
    + (stage2.valid & !stage2.replay ? 1 : 0)
    + (stage3.valid & !stage3.replay ? 1 : 0)
    + waiting_count()
    + (output.valid ? 1 : 0)
    + held_count();

invariant "second skid entry unused without back-pressure"
  !skid[1].valid;

invariant "replay in flight refers to a waiting miss"
  replay_busy -> replay[replay_place].valid;

invariant "reserved entry stays free until the replay's compare"
  reserved -> ( replay_busy & free_count() >= 1 );

invariant "replay buffer is a queue"
  REPLAY_RULE != RULE_LOWEST
  ->
  forall p : 1..REPLAYS-1 do
    replay[p].valid -> replay[p - 1].valid
  end;

-- Data
invariant "follower has or awaits its leader's result"
  forall f : Entry do
    entries[f].state = Follower
    ->
    ( entries[f].has_result
    | ( entries[entries[f].leader].state = Leader
      & !entries[entries[f].leader].has_result
      & entries[entries[f].leader].page = entries[f].page ) )
  end;

invariant "a written fill stays until the sweep"
  forall g : Page do
    written[g] -> row_hit(tlb, g)
  end;

-- Order: a miss is replayed within its budget of entry frees, so the frees
-- that it has seen and that were taken by others, counted as those seen
-- less the entries free now, stay below its budget
invariant "a waiting miss is replayed within its budget of entry frees"
  watched_waits() -> frees_left + free_count() >= 1;

-- Deadlock freedom
liveness "every accepted lookup is answered"
  CHECK_LIVENESS = 0 | in_flight = 0;
