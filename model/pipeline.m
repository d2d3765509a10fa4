-- ============================================================================
-- pipeline.m : one translation port, cycle by cycle
-- ============================================================================

-- Sizes
const
  PAGES       : 2;
  WAYS        : 2;
  ENTRIES     : 2;
  INVALIDATES : 2;
  SCHEDULE    : 4;

  -- 0 checks the plan. 1 to 4 each remove one of its rules so that
  -- model.mk can show the counterexample that the rule prevents.
  HAZARD      : 0;

  HAZARD_NO_RESULT_BYPASS : 1;
  HAZARD_FREE_BEFORE_FILL : 2;
  HAZARD_ANSWER_OVER_HIT  : 3;
  HAZARD_CLAIM_ONE_AHEAD  : 4;

type
  Page     : 1..PAGES;
  Way      : 0..WAYS-1;
  Entry    : 0..ENTRIES-1;
  EntryArg : 0..ENTRIES;
  PageArg  : 0..PAGES;
  Stamp    : 0..INVALIDATES;
  Slot     : 0..SCHEDULE-1;
  Flight   : 0..16;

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
  ready       : boolean;
  skid        : array [0..1] of Lookup;
  schedule    : array [Slot] of Operation;
  stage2      : Lookup;
  stage3      : Lookup;
  output      : Answer;
  tlb         : TlbRow;
  toggle      : Way;
  fill_entry  : EntryArg;
  fill_page   : Page;
  fill_stamp  : Stamp;
  fill_row    : TlbRow;
  entries     : array [Entry] of MissEntry;
  replay      : Lookup;
  replay_sent : boolean;
  walk_stamp  : array [Entry] of Stamp;
  inval       : InvalState;
  began       : Stamp;
  ended       : Stamp;
  in_flight   : Flight;
  written     : array [Page] of boolean;
  unfilled    : array [Page] of boolean;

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

function free_count() : 0..ENTRIES;
var
  count : 0..ENTRIES;
begin
  count := 0;
  for e : Entry do
    if entries[e].state = Free then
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

procedure clear_lookup(var l : Lookup);
begin
  undefine l;
  l.valid := false;
end;

procedure clear_entry(e : Entry);
begin
  undefine entries[e];
  undefine walk_stamp[e];
  entries[e].state := Free;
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
  undefine entries;
  undefine walk_stamp;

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
    clear_entry(e);
  end;
  clear_lookup(replay);
  replay_sent := false;
  inval := InvalIdle;
  began := 0;
  ended := 0;
  in_flight := 0;
  for g : Page do
    written[g] := false;
    unfilled[g] := false;
  end;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- Inputs of the cycle: request page (0 for none), the entry whose walk
-- result arrives (ENTRIES for none), its fault flag and an INVALIDATE
-- header. xl_rsp_ready is high throughout.
ruleset request : PageArg; arrival : EntryArg; fault : boolean; header : boolean do
  rule "cycle"
    ( arrival = ENTRIES
    | ( entries[arrival].state = Leader & entries[arrival].walking ) )
    & ( arrival != ENTRIES | !fault )
    & ( !header | ( inval = InvalIdle & began < INVALIDATES ) )
  ==>
  var
    next_entries : array [Entry] of MissEntry;
    next_tlb     : TlbRow;
    issued       : Lookup;
    leader       : Entry;
    found        : boolean;
    slot         : Entry;
    room         : boolean;
    hit_out      : boolean;
    answered     : boolean;
    way          : Way;
    placed       : boolean;
    claim        : Slot;
    needed       : Flight;
    accepted     : boolean;
  begin
    next_entries := entries;
    next_tlb := tlb;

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
      if !fault & entries[arrival].open then
        unfilled[entries[arrival].page] := true;
      end;
      for f : Entry do
        if entries[f].state = Follower & !entries[f].has_result & entries[f].leader = arrival then
          next_entries[f].has_result := true;
          next_entries[f].result := walk_stamp[arrival];
          next_entries[f].fault := fault;
          undefine next_entries[f].leader;
        end;
      end;
    end;

    -- P3: a hit loads the output register, a miss joins the miss queue
    hit_out := false;
    if stage3.valid then
      if stage3.hit then
        assert stage3.stamp >= stage3.seen
          "hit on an entry older than an invalidation completed before acceptance";
        hit_out := true;
        output.valid := true;
        output.seen := stage3.seen;
        output.stamp := stage3.stamp;
        if stage3.replay then
          clear_lookup(replay);
          replay_sent := false;
        end;
      else
        found := false;
        room := false;
        for e : Entry do
          if entries[e].state = Leader & entries[e].page = stage3.page & entries[e].open then
            found := true;
            leader := e;
          end;
          if entries[e].state = Free then
            room := true;
            slot := e;
          end;
        end;

        if room then
          next_entries[slot].state := Leader;
          next_entries[slot].page := stage3.page;
          next_entries[slot].seen := stage3.seen;
          next_entries[slot].has_result := false;
          next_entries[slot].answered := false;
          if found then
            next_entries[slot].state := Follower;
            next_entries[slot].leader := leader;

            -- The follower takes the result when it joins or when it
            -- arrives, whichever is later, so a result arriving in this
            -- cycle is bypassed into the merge.
            if entries[leader].has_result then
              next_entries[slot].has_result := true;
              next_entries[slot].result := entries[leader].result;
              next_entries[slot].fault := entries[leader].fault;
              undefine next_entries[slot].leader;
            elsif arrival = leader & HAZARD != HAZARD_NO_RESULT_BYPASS then
              next_entries[slot].has_result := true;
              next_entries[slot].result := walk_stamp[leader];
              next_entries[slot].fault := fault;
              undefine next_entries[slot].leader;
            end;
          else
            assert !row_hit(tlb, stage3.page) & !unfilled[stage3.page]
              "second walk for a page whose result is held or filled";
            next_entries[slot].walking := false;
            next_entries[slot].open := true;
            next_entries[slot].filled := false;
          end;
          if stage3.replay then
            clear_lookup(replay);
            replay_sent := false;
          end;
        elsif stage3.replay then
          replay_sent := false;
        else
          assert !replay.valid "miss with no room in the replay buffer";
          replay := stage3;
          replay.hit := false;
          undefine replay.stamp;
          replay_sent := false;
        end;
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
            clear_entry(e);
            next_entries[e] := entries[e];
          end;
        end;
      end;
    end;

    -- Leader freed once answered and filled
    for e : Entry do
      if entries[e].state = Leader & entries[e].answered
         & (entries[e].filled | HAZARD = HAZARD_FREE_BEFORE_FILL) then
        clear_entry(e);
        next_entries[e] := entries[e];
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
      issued := replay;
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
      if entries[fill_entry].state = Leader then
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
         & next_entries[e].fault & !next_entries[e].filled then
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

    if replay.valid & !replay_sent & free_count() > 0 & schedule[claim] = OpLookup then
      schedule[claim] := OpReplay;
      replay_sent := true;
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

    -- Registered ready: the SRAM cycle is free and every lookup in flight
    -- finds a miss-queue entry or the replay buffer should it miss
    needed := 1;
    if skid[0].valid then
      needed := needed + 1;
    end;
    if stage2.valid & !stage2.replay then
      needed := needed + 1;
    end;
    if stage3.valid & !stage3.replay & !stage3.hit then
      needed := needed + 1;
    end;
    ready := schedule[1] = OpLookup
             & needed <= free_count() + (replay.valid ? 0 : 1);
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
    + (replay.valid ? 1 : 0)
    + (output.valid ? 1 : 0)
    + (entries[0].state != Free & !entries[0].answered ? 1 : 0)
    + (entries[1].state != Free & !entries[1].answered ? 1 : 0);

invariant "second skid entry unused without back-pressure"
  !skid[1].valid;

-- Data
invariant "follower has or awaits its leader's result"
  forall f : Entry do
    entries[f].state = Follower
    ->
    ( entries[f].has_result
    | ( entries[entries[f].leader].state = Leader
      & entries[entries[f].leader].page = entries[f].page
      & !entries[entries[f].leader].has_result ) )
  end;

invariant "a written fill stays until the sweep"
  forall g : Page do
    written[g] -> row_hit(tlb, g)
  end;

-- Deadlock freedom
liveness "every accepted lookup is answered"
  in_flight = 0;
