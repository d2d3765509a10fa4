.. ============================================================================
.. model_check.rst : Murphi models of the miss protocol and port
.. ============================================================================

===========================
Iriomote-MMU model check
===========================

1 Models
========

The miss, merge, fill and invalidate protocol and the translation port's
read-modify-write were checked in Murphi before their RTL. Two models are
kept in ``model/``. The protocol model holds the messages between the ports'
miss queues, the request slots and allocator, the walkers, the return
crossbar, the TLB and walk-cache fills and the invalidation controller, each
step being one message taken. The pipeline model holds one translation port
cycle by cycle, with its skid buffer, SRAM schedule, compare stages, miss
queue, replay buffer, fill and sweep engines and output register.

Both models are run by ``make model`` with rumur, whose C output is built with
``-O2 -mcx16`` and run on four threads. The run fails on any error or after
five minutes. Idle fields are left undefined, so that states differing only in
dead data are merged. In the pipeline model this covers free entries, empty
replay places and stages, and also the fields of a busy entry that are no
longer read: a follower's page once it holds its result, a closed leader's
page, fault flag and result once its fill is claimed or dropped, an answered
leader's acceptance count, and a walk's count once it has returned. Followers
carry no fault flag, since the answer's flag is not checked. The fields of
busy entries removed 7% of the states at six places and 17% with one
invalidation.

Each model has a constant ``HAZARD``. At 0 it checks the rules of the plan.
Each other value removes one rule (1 to 4 in the protocol model, 1 to 7 in
the pipeline model), and ``make model-hazards`` runs every such variant and
requires a counterexample from it (section 5). The pipeline model is run in
several variants, each a copy with some constants changed by ``model.mk``
(section 4.2).

2 Properties
============

The properties checked by both models are listed in the next table.

=================  ==========================================================
Property           Check
=================  ==========================================================
Ownership          A walker, slot or result link always refers to a leader
                   waiting for that result. A port holds exactly one credit.
                   An entry is answered once and freed only after it has
                   been answered and, for a leader, filled. Every lookup in
                   flight is held exactly once (pipeline).
Data               No hit and no answer carries a result from a walk that
                   began before an invalidation that completed before the
                   lookup was accepted. Every follower holds its leader's
                   result or waits for it. A written fill stays in the TLB
                   until the sweep (pipeline). No second walk starts for a
                   page whose result is held by an open entry or written to
                   the TLB (pipeline).
Order              The sweep starts with no walk, result or walk-cache fill
                   in flight, and the outstanding count equals the walks
                   from grant to fill written or dropped (protocol). An
                   accepted lookup uses the SRAM in the next cycle, and a
                   hit is never kept from the output register, so the hit
                   latency is exactly 4 with ``xl_rsp_ready`` high
                   (pipeline). A waiting miss is replayed within its budget
                   of entry frees, the replay buffer stays in acceptance
                   order and never overflows, and the entry reserved for a
                   replay stays free until its compare (pipeline).
Fault              No follower joins an entry whose walk returned a fault,
                   from the cycle the fault arrives (pipeline).
Deadlock freedom   No state is without a successor, and from every state a
                   state is reachable in which every accepted lookup has
                   been answered (rumur liveness, constant
                   ``CHECK_LIVENESS``).
=================  ==========================================================

The wait of a replayed miss is checked on one miss, chosen freely when it
joins the replay buffer. Its budget is either the number of replay places or,
as the plan states it, one entry free for each miss ahead of it and one for
itself. The frees that it has seen, less the entries that are free now, are
the frees taken by others, and these must stay below the budget until its
replay is claimed. A claim that waits a cycle or two for the SRAM while the
freed entry stays free is therefore no error.

The data check uses invalidation counts. Each walk records how many
invalidations had begun when it started, and each lookup records how many had
completed when it was accepted. A result or TLB entry whose walk count is below
the lookup's count is an error.

3 Protocol model
================

3.1 Contents
------------

A lookup is accepted, read in the TLB and compared with the miss queue in one
step. A miss that finds a free entry becomes a leader, or a follower of an
open leader of the same page. A leader sends its walk request to its port's
slot with the port's one credit. The allocator grants a slot to any free
walker (round-robin order is left open) unless the invalidation controller
holds grants. A walk samples the invalidation count, probes the walk cache,
ends with a result or a fault and, on a miss without an error, leaves a
walk-cache fill with the fill arbiter. The return crossbar moves the result
to the port's one-entry result link and frees the walker. The port writes the
result into the entry and its waiting followers, writes or drops the fill,
answers each requester and frees the leader. The invalidation controller
holds grants, waits until the outstanding count is zero and no walk-cache fill
is pending, sweeps every TLB and the walk cache, closes every leader to new
followers and releases grants. Any message that finds its receiver in a state
that does not expect it (a result for an entry that is not waiting, a second
credit, a request for a full slot, a fill done with no walk counted) is an
error.

3.2 Sizes and run
-----------------

The sizes below are the smallest at which lookups of two ports collide on the
walkers and at which a merge, an entry reuse and an invalidation meet.

=========================  ========  ==============================================
Parameter                  Value     Note
=========================  ========  ==============================================
Ports                      2         symmetric
Miss-queue entries         2         per port
Walkers                    2         symmetric
Pages                      1         one context, one walk-cache region
Invalidations              1         at most one INVALIDATE
States                     365176    with symmetry reduction
Rules fired                1984617
Run time                   13 s      four threads with liveness, commit 0a9f0bf
=========================  ========  ==============================================

3.3 Left out
------------

The protocol model leaves out the following, mostly to stay within five
minutes. With two pages the model ran past ten minutes and 32 million states,
so it keeps one page; different pages only meet in the walk cache, which holds
one region here, and in the pipeline model.

- Acceptance and compare are one step, so the replay buffer is a lookup that
  is not accepted until an entry is free. The pipeline model covers the port's
  timing.
- The request link, the credit's return and the fill-done link are taken as
  immediate. Their delay only holds a request, a credit or the idle condition
  longer.
- A walk is one step with one walk-cache entry. Levels, AXI reads and resets,
  SET_BASE, SET_ENABLE and disabled contexts are not modelled.
- One context, so the sweep clears every entry. Surviving contexts are not
  checked.
- Liveness is reachability of the drained state. Round-robin fairness and
  starvation under endless traffic are not checked.

4 Pipeline model
================

4.1 Contents
------------

Each rule is one clock cycle of one port, with the cycle's inputs chosen
freely: a request for either page or none, the walk result of a walking leader
or none with its fault flag, and an INVALIDATE header. The stages follow the
plan. A request accepted at edge 0 is in the skid buffer in cycle 0, drives the
SRAM read in cycle 0, is compared in cycle 1, is in P3 in cycle 2, and a hit
loads the output register at edge 3, which is taken at edge 4.

The SRAM schedule holds the operation of the current cycle and the next three.
Fills, sweep steps, replays and answer gaps claim the cycle after next. A fill
reads the set in one cycle and writes it in the next with the way that holds
the page, else an invalid way, else the way of the toggle. The sweep reads and
rewrites the set in two cycles, closes every entry to new followers, and
completes with its write. A fault result closes its entry to new followers in
the cycle it arrives, so a miss of that page compared in that cycle or later
starts a walk of its own.

``xl_req_ready`` is a register, computed in each cycle from that cycle's
registers as the design does. It is set only when the cycle after next is left
to lookups and the places are at least the lookups that may still need one.
The lookups counted are the one that the new value admits, the one that the
current value may admit, the one in the skid buffer, and a P2 or P3 lookup
that misses. The places are the free replay places alone, since once a miss
waits every later miss joins the buffer whatever the miss queue holds. With
six places, three are thus held for lookups not yet compared and three take
waiting misses.

The replay buffer has a constant ``REPLAY_RULE`` with two values, listed in
the next table.

=============  ================================================================
Rule           Replay buffer
=============  ================================================================
RULE_QUEUE     The plan's rule and the default. The buffer is a queue in
               acceptance order. While it holds a miss, every lookup that
               misses joins its tail, leaders and followers alike, even with
               an entry free, so only a replay takes an entry. The head is
               claimed when an entry is free and no replay is in flight. A
               replay that misses takes a free entry as a leader or a
               follower, and one that hits takes none and leaves the entry
               to the next head.
RULE_LOWEST    The rule before the queue. A miss waits only when no entry is
               free, the lowest valid place is replayed when an entry is free,
               a new miss takes the lowest free place, and nothing is
               reserved. A replay that finds no free entry stays and is
               claimed again.
=============  ================================================================

4.2 Sizes and runs
------------------

The sizes of the pipeline model are listed in the next table. Both pages share
one set of two ways.

=========================  ========  ==============================================
Parameter                  Value     Note
=========================  ========  ==============================================
Sets                       1
Ways                       2
Pages                      2
Miss-queue entries         2, 4      ``ENTRIES``, the design has 4
Replay places              6, 4, 3   ``REPLAYS``, the design has 6
Skid entries               2
Invalidations              0 or 1    ``INVALIDATES``
=========================  ========  ==============================================

At six places the plan's rule is checked without invalidation, once with the
budget of six frees and once with the budget by place. With one invalidation
the budget by place was checked at four places and passed 7.4 million states
in five minutes without finishing, so it is run at three places. Rumur's proof
of the liveness property takes far longer than the exploration of the states
(at three places with the budget, 1.66 million states in 57 s and the proof
unfinished after four more minutes). The liveness run therefore watches no
miss (constant ``CHECK_BOUND``), which leaves the budget out, and is run at
four places with one invalidation. The design's four miss-queue entries
are checked at three places without invalidation. The runs are listed in the
next table, with the figures of ``make model`` at commit 2c5f0bf and of
``make model-old-replay`` at commit 0a9f0bf, each run alone on four threads.

==========================  ===========  =======  ======  =====  =========  ===========  ========  ==================================
Target                      Rule         Entries  Places  Inval  Budget     States       Time      Result
==========================  ===========  =======  ======  =====  =========  ===========  ========  ==================================
model-pipeline              RULE_QUEUE   2        6       0      6 frees    3,994,268    116 s     no error, liveness left out
model-pipeline_place        RULE_QUEUE   2        6       0      by place   3,156,372    89 s      no error, liveness left out
model-pipeline_invalidate   RULE_QUEUE   2        3       1      by place   1,377,396    40 s      no error, liveness left out
model-pipeline_live         RULE_QUEUE   2        4       1      none       981,257      194 s     no error, liveness included
model-pipeline_four         RULE_QUEUE   4        3       0      by place   1,859,362    79 s      no error, liveness left out
model-old-replay            RULE_LOWEST  2        6       0      6 frees    11,057,406   266 s     bound broken after 22 cycles
==========================  ===========  =======  ======  =====  =========  ===========  ========  ==================================

``make model`` runs the protocol model and the five runs of RULE_QUEUE, and
fails if any of them reports an error or runs out of time.
``make model-old-replay`` passes when the old rule breaks the bound. It
comes within 34 s of the time limit, because rumur explores most of the states
before it reaches the counterexample.
With two miss-queue entries the place-budget run reaches exactly as many states
as the kept-entry rule of the earlier model did (3,392,446). That rule let a
follower take a free entry when more entries were free than misses waited.
With two entries that never happens, since the follower's leader holds one of
them, so the model could not tell the two rules apart and the kept-entry rule
was dropped.

Four entries at larger sizes ran out of time. The attempts, each stopped by
the five-minute limit on four threads, are listed in the next table. None
reported an error before it was stopped, and none came near the 12 GB memory
limit. States and queue are those of the last progress report, the queue
being that of the reporting thread, and memory is the verifier's peak
resident size. The first is kept as ``make model-pipeline_four_full``, outside
``make model``, and fails at the limit.

=======  ======  =====  =========  ===========  ========  ===========  ========
Entries  Places  Inval  Budget     States       At        Queued       Memory
=======  ======  =====  =========  ===========  ========  ===========  ========
4        6       0      by place   9,680,000    291 s     1,127,626    674 MB
4        4       0      by place   5,660,000    279 s     88,941       369 MB
4        3       1      by place   6,850,000    291 s     985,223      516 MB
=======  ======  =====  =========  ===========  ========  ===========  ========

The hazard variants of the pipeline model are run at the size of
``model-pipeline_four``. The next table gives the result of each, from
``make model-hazards`` at commit 2c5f0bf, which passed in 152 s. The verifier
runs on four threads, so the states explored before the error and the length
of the trace vary from run to run.

======  ================================  =========  ======  ============================================
Hazard  Rule removed                      States     Cycles  Result
======  ================================  =========  ======  ============================================
1       result bypass into the merge      46         6       follower without its leader's result (F6)
2       leader freed only after its fill  2,469      9       second walk for a held or filled page (F7)
3       miss answer only where no hit is  1,660      12      hit waits for a miss answer (F8)
4       claims two cycles ahead           86         7       accepted lookup waits for the SRAM (F9)
5       fault closes its entry            255        7       follower joins a faulted walk (F13)
6       ready counts replay places alone  1,574,545  15      miss with no room in the replay buffer (F12)
7       followers join the tail           30,397     12      budget by place broken (F11)
======  ================================  =========  ======  ============================================

4.3 Old replay rule
-------------------

The counterexample of ``model-old-replay`` runs as follows. A miss of page 1
is watched in place 1 behind another miss in place 0. Page 1's walks end in
faults, and a fault is never written, so page 1 keeps missing. Newer lookups
compared while the watched miss waits take each freed entry, as leaders of
new walks or as their followers, and when place 0 empties a newer miss fills
it again and is replayed first, being the lowest place. After 22 cycles the
watched miss has seen six entry frees taken by others without a replay, and
nothing in the rule ends the sequence while page 1 keeps faulting.

4.4 Left out
------------

The pipeline model leaves out the following.

- ``xl_rsp_ready`` is high throughout, so back-pressure and the hit latency
  under it are left to the testbench's back-pressure run. The second skid
  entry is never used then (an invariant checks it), so it serves only
  back-pressure. A replay claim that the design drops under back-pressure is
  not modelled.
- Claims are decided from the registers after the edge, one cycle earlier
  than the design decides them, and land in the same cycle as there. The
  ready register is computed from the registers before the edge, as in the
  design.
- With two pages in two ways no fill evicts, so the replacement toggle is
  never used. Misses go on after the first fills only through faults and
  invalidations.
- One context, so the sweep clears every way and disabled contexts are not
  modelled.
- A walk starts one cycle after its leader is allocated unless grants are held,
  and its result may arrive in any later cycle. The sweep starts as soon as
  the port has no walk outstanding and no fill claimed.
- The reset sweep is not modelled. The design's four miss-queue entries are
  checked only at three replay places, without invalidation and without the
  liveness check. The design's six places, the invalidation and the liveness
  check are checked with two entries, which leaves out every state in which
  more than two entries are busy together: three or four followers of one
  walk answered in consecutive cycles, a replay claimed while two or more
  other entries free, and the kept-entry rule's case of more free entries
  than waiting misses (section 4.2). With six places there is no
  invalidation, the budget with an invalidation is checked at three places,
  and liveness only at four places with one invalidation and no budget.
- The liveness check is left out at six places and in the budget runs
  (constant ``CHECK_LIVENESS``). Deadlock freedom there rests on the deadlock
  check and on the bound, which every waiting miss meets.
- An entry that the sweep closed before its walk was granted is still filled
  once its result arrives, as the RTL does. Its walk began after the
  invalidation, so the fill is current.

5 Findings and decisions
========================

Every counterexample below was found by the model with the rule removed and
disappears with the rule in place. The rules are binding for the RTL. The next table lists them with the
``HAZARD`` value that shows each one.

=====  ==============  =========================================================
Item   Model, hazard   Rule for the RTL
=====  ==============  =========================================================
F1     protocol 1      The outstanding count of a walk is decremented on the
                       port's ``fill_done`` (fill written or fault dropped),
                       never when the walker is freed into the return link.
                       Without it the sweep runs while the result is in the
                       link and the old page is filled after completion
                       (the design review's L2).
F2     protocol 0      The outstanding count can exceed the walker count,
                       because walkers are freed before the fills. It must
                       count to the miss-queue leaders of every port plus one
                       per port for the fill-done link in flight (40 for
                       eight ports of four entries). A per-port count of 0 to
                       7 with ``walks_idle`` as the AND of zero counts also
                       serves.
F3     protocol 3      ``walks_idle`` also requires that no walk-cache fill is
                       pending (``cache_fill_pending``). Otherwise a level
                       entry read before the invalidation is written after the
                       sweep and a later walk follows it. A walker holds its
                       walk-cache fill until the arbiter writes it and starts
                       no new walk meanwhile, or a second fill of one walker
                       is lost.
F4     protocol 2      The sweep closes every miss-queue entry to new
                       followers. Otherwise a lookup accepted after completion
                       merges with an entry that still holds an old result
                       while its answer waits.
F5     protocol 4      A follower drops its leader index when it takes the
                       result, and an arriving result is copied only to
                       followers still waiting. The leader can be freed and
                       its entry reused by a new miss before the follower is
                       answered, and the new result would overwrite the
                       follower's.
F6     pipeline 1      A walk result arriving in a cycle is bypassed into that
                       cycle's P3 merge. The follower takes the result when it
                       joins if the leader holds it, or in the cycle it
                       arrives, whichever is later. Without the bypass a miss
                       that joins in the arrival cycle is never answered (the
                       design review's O3).
F7     pipeline 2      A leader is freed only from registered ``answered`` and
                       ``filled`` flags, ``filled`` being set at the edge that
                       commits the fill's write. Every lookup that read the set
                       before that write reaches P3 while the entry is still
                       open, so it merges (the design review's O4). The fill
                       engine latches the page and result when it claims the
                       SRAM.
F8     pipeline 3      A miss answer loads the output register only in a cycle
                       whose P3 holds no hit (a miss, an empty stage or a
                       replay miss). If P3 holds a hit the port claims the
                       cycle after next as a gap, which drops
                       ``xl_req_ready`` for one cycle.
F9     pipeline 4      Fills, sweep steps, replays and gaps claim the SRAM two
                       cycles ahead. A claim one cycle ahead meets a lookup
                       accepted under the old ``xl_req_ready`` and makes it
                       wait, so the hit latency becomes 5.
F10    pipeline 0      Closing every entry at the sweep, as the plan states,
                       also closes leaders whose walk has not yet been granted.
                       A lookup accepted after completion then starts a second
                       walk of that page. The result is correct and the
                       extra walk is accepted. Closing only entries that hold
                       a result or a granted walk would avoid it, but it is
                       not the plan's rule and was not checked.
F11    pipeline 7      While the replay buffer holds a miss, every lookup
                       that misses joins its tail, followers included, and
                       only a replay takes an entry. An earlier draft of the
                       plan let a follower take a free entry that no claimed
                       replay held. An entry that freed while the head's claim
                       waited for the SRAM (a fill had claimed the cycle after
                       next), or while another replay was in flight, was then
                       taken by a follower compared in the next cycle, and the
                       head waited for a further free. Under that draft the
                       budget by place broke in 8 cycles and the budget of six
                       frees in 37 (model at b079873), and hazard 7, which
                       restores it, still breaks the budget by place (8
                       cycles at two entries, 12 at four). The plan adopted the stricter rule, and
                       ``model-pipeline`` and ``model-pipeline_place`` meet
                       both budgets with it.
F12    pipeline 6      ``xl_req_ready`` counts replay places alone. Once a
                       miss waits, a new miss joins the tail whatever the miss
                       queue holds, so a free entry is no place for it.
                       Counting free entries overflows the replay buffer with
                       four entries, and not with two (section 5.1).
F13    pipeline 5      A fault result closes its entry in the cycle it
                       arrives, and the merge compare of that cycle already
                       sees it closed. Otherwise a follower joins a fault that
                       is never written (the design review's O6).
=====  ==============  =========================================================

The old replay rule (``model-old-replay``, section 4.3) breaks the budget of
six frees, which is the failure that the queue was made to remove.

5.1 Ready counting free entries
-------------------------------

Hazard 6 counts free miss-queue entries as places in every cycle. With two
entries it found no error, at six places (3,586,682 states in 85 s) or at
three places (25,396 states), because at most one free entry can count that a
claimed replay does not hold, and the ready register's count of misses in P2
and P3 absorbs it. With four entries at three places it overflows the replay
buffer after 15 cycles (1,574,545 states in 49 s). The trace runs as follows.

1. A lookup of page 2 and three of page 1 are accepted in consecutive
   cycles. Page 2 and the first page 1 become leaders, and the other two
   follow page 1, so all four entries are busy.
2. Both walks return faults. A further page 1 lookup is compared while no
   entry is free and waits in place 0.
3. The four entries are answered and freed in consecutive cycles, and the
   head's replay is claimed on the first free. The entries freed after it
   are counted as places, so ``xl_req_ready`` stays high while the buffer
   fills.
4. Page 1 faulted and is never written, so every lookup accepted meanwhile
   misses and joins the tail. The replay leaves the head and takes an
   entry, the next head is claimed, and a miss then finds all three places
   full.

The plan's rule passes at the same size (``model-pipeline_four``), so the
four-entry model found no counterexample against the plan and adds no bench
case. The design review's case of three lookups admitted for two replay
places is the same failure.

6 Directed bench cases
======================

Each counterexample is replayed at the top-level ports by ``+test=model_cex``
(C1 to C7) and ``+test=replay_kept_entry`` (C8), which share one bench run.
The walk result's arrival at the port cannot be seen from outside, so each case
holds the AXI response of the page's leaf read and steps the other stimulus
over a window of offsets around its release. Cycle R is the ``clk_core`` cycle
in which the bench model raises ``axi_rvalid`` for that read. Pages of one case
share their upper levels, so after the first walk each walk reads only the
leaf. Context 1 is enabled with a valid table and ``xl_rsp_ready`` is high
unless stated.

The cases are listed in the next table.

=====  =========  =============================================================
Case   Covers     Stimulus and check
=====  =========  =============================================================
C1     F6         Port 0. For each offset k from -4 to +8, a fresh page P(k)
                  of one region is requested (tag 1) at least ten cycles
                  before R, and P(k) again (tag 2) at cycle R + k. Check: both
                  tags are answered with the same PPN, one leaf read of P(k)
                  is issued, and no lookup is left unanswered 200 cycles after
                  R.
C2     F7         Port 0. Page B is requested at cycle 0. Its leaf response is
                  released at R, and from R - 2 to R + 10 page B is requested
                  again in every cycle the port is ready (distinct tags).
                  Check: exactly one leaf read of B, every tag answered with
                  B's PPN, and every lookup accepted after the first hit on B
                  answered as a hit.
C3     F8, F9     Port 0. Pages H0 to H3 are filled first. From cycle 0 the
                  bench requests H0 to H3 in turn in every cycle the port is
                  ready, and page C once at cycle 5. The leaf response of C
                  is released at R = 30, so its fill and answer fall inside
                  the hit stream. Check: every hit has latency exactly 4,
                  ``xl_req_ready`` drops for at most three cycles around C's
                  fill and answer, and C is answered.
C4     F1, F2     Ports 0 and 1 miss pages D0 and D1 (same region) at cycle 0.
                  The bench edits D0's and D1's leaf entries to new PPNs, then
                  sends INVALIDATE of context 1 with its header accepted at
                  R + k for k from -3 to +6, R being the release of both leaf
                  responses in one cycle. After ``cfg_ready`` rises again, D0
                  is requested on port 0 and D1 on port 1. Check: those
                  lookups return the new PPNs. The first lookups may return
                  old or new PPNs.
C5     F3         Port 0 misses page F in a cold region (four reads). The
                  bench then edits F's level-2 entry to point at a new leaf
                  table and sends INVALIDATE of context 1 with its header
                  accepted at R + k for k from -2 to +4, R being the release
                  of F's leaf response. After completion, page F2 of the same
                  level-2 range is requested. Check: F2's walk reads the new
                  level-2 entry (or a deeper read of the new tables) and
                  returns the PPN from the new leaf table.
C6     F4, F10    Port 0 misses page E and its answer is held by holding
                  ``xl_rsp_ready`` low from R - 1. The bench edits E's leaf
                  entry, sends INVALIDATE of context 1, and, after
                  ``cfg_ready`` rises, requests E again (tag 2) while raising
                  ``xl_rsp_ready`` in the same cycle. Check: tag 2 is answered
                  with the new PPN from a walk that started after the header.
                  The case also reports the number of walks of E (one or two
                  are allowed).
C7     F5         Port 0 misses pages L and M first, and the bench holds
                  their leaf responses until the case ends, so two of the
                  four entries stay busy. Page G is requested (tag 1) at
                  cycle 0 and again (tag 2) at cycle 1. G's leaf response is
                  released at R, and ``xl_rsp_ready`` is held low from the
                  cycle after tag 1 is taken until R + 30. Page K (tag 3) is
                  requested at R + 8, after G's fill, and its leaf response
                  is released at R + 12, so K can take G's freed entry while
                  tag 2 waits. Check: tags 1 and 2 return G's PPN and tag 3
                  K's.
C8     F11        Port 0, all four entries busy with leaders of pages A, B, C
                  and D, whose leaf responses the bench holds. Page A's leaf
                  entry is invalid, so its walk faults. A second lookup of B
                  (tag 2) is accepted, misses and waits in the replay buffer
                  as its only miss. The bench releases A's fault one cycle
                  before B's leaf response, so A's entry frees in the cycle
                  after B's result arrives, when B's fill holds the SRAM
                  cycle that the replay would claim. A third lookup of B (tag 3)
                  is accepted so that it is compared in the cycle after A's
                  entry frees, stepped over offsets -3 to +3 around that
                  cycle. Check: tag 2 is answered before tag 3, since tag 3
                  joins the replay buffer behind tag 2 although it could
                  follow B. Under the earlier draft tag 3 followed B in A's
                  freed entry and was answered first. A probe of the replay
                  buffer may check instead that tag 2 is replayed at the
                  first entry free after it joined.
=====  =========  =============================================================

In the RTL a fault frees its entry at the edge at which its answer is taken,
when the queue is empty and ``xl_rsp_ready`` high, and a translation claims
its fill in the first cycle in which the port holds it. C8 therefore takes
the edge f of A's fault answer as the edge at which A's entry frees, and the
alignment of the model as B's result held from cycle f. The port then shows
B's first answer at f + 2, ``xl_req_ready`` high at f + 1 and low at f + 2
and f + 4 for the fill's read and write, and low at f + 3 for the replay,
which the fill has put back by one cycle against the edge table of the
interface specification (section 3.5). With the two leaf responses released
one cycle apart, B's result reaches the port in cycle f - 1 and its answer is
taken at f + 1. The bench moves B's release and the placement of tag 3 after
each attempt whose edges differ from the alignment, and fails an offset that
is not aligned within ten attempts. B is released two or three cycles after A
at 1.111 ns and two cycles after it at 1.000 ns.

Tag 3 is offered from edge f + k. It is accepted at f + k for k = -3 to -1,
at f + 1 for k = 0 and 1, because A's answer claims a gap that keeps
``xl_req_ready`` low at edge f, and at f + 5 for k = 2 and 3, after the three
claims. At k = -2 and -1 it is compared in the two cycles in which A's entry
is free and no replay is claimed, which is the case of the finding. The next
table gives the edges of the aligned attempts, which are the same at both
periods.

=========  ============  ===============  ===============
k          Tag 3         Tag 2 answered   Tag 3 answered
=========  ============  ===============  ===============
-3 to -1   f + k         f + 8            f + 12
0, 1       f + 1         f + 8            f + 12
2, 3       f + 5, hit    f + 8            f + 9
=========  ============  ===============  ===============

Every case ends with the checks that every run makes: each accepted lookup is
answered once, and ``FIGURE hit_latency_cycles`` is 4.

6.1 Cases against broken designs
--------------------------------

Each case was run against a copy of the RTL with the rule of its finding
removed. The next table gives the outcome. A case that does not catch its
copy is a weakness of the bench, listed here rather than dropped.

=====  ==============================================  ==========================================
Case   Rule removed in the copy                        Outcome
=====  ==============================================  ==========================================
C1     same-cycle result bypass into the merge         caught, a follower is never answered
C2     leader freed at its answer, before its fill     not caught by C2; C1 catches it (two leaf
                                                       reads at offsets 7 and 8)
C3     miss answer loaded over a hit                   caught, a lookup is never answered
C4     walk counted done when the walker is freed      caught, old PPN after completion
C5     ``walks_idle`` without the walk-cache fill      not caught: the walker holds its result
                                                       until its walk-cache fill is written, so
                                                       the term is redundant at the ports
C6     sweep leaves entries open to followers          not caught: answers move from the entry
                                                       into the output queue under back-pressure,
                                                       so no entry is open at the sweep
C7     follower keeps its leader link                  not caught, for the same reason as C6
C8     follower takes a free entry that no claimed     caught, tag 3 answered at f + 3 and f + 4,
       replay holds, as in the earlier draft           before tag 2, at k = -2 and -1
=====  ==============================================  ==========================================

In C7 the third page's leaf read is issued about R + 26, so its response
cannot be released at R + 12 as section 6 gives. The bench holds the
responses until R + 60 instead.
