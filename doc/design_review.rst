==========================
Iriomote-MMU design review
==========================

1 Findings
==========

The plan was reviewed against the statement of work before design work began,
by working concrete cases through it and recomputing its budgets. Every
finding had a failing case. The next table keeps each finding with its
severity, the fix now in the plan and the interface specification (or the
reason for none), and the test or run that covers it. Findings O concern
ordinary operation, L limits, errors and mode changes, and B budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - With two walks outstanding, reserving a miss-queue entry for each lookup in flight let a port accept only two lookups in three cycles, and none with four walks.
     - serious
     - Lookups reserve a place in a replay buffer instead, and a miss without a free entry waits there. Its size was raised from three to six entries by finding O7.
     - bench run test=merge (hits at one per cycle with 2 to 4 walks outstanding), bench run test=workload
   * - O2
     - A fill's two SRAM cycles or a queued answer after acceptance made a hit take five or six cycles.
     - serious
     - Every stall is taken before acceptance. Fills, sweep steps and replays claim the SRAM two cycles ahead, and answers use gaps or a one-cycle ready drop. Only response back-pressure is exempt.
     - ``FIGURE hit_latency_cycles`` in every bench run, held to 4 by the sign-off goal, bench run test=backpressure
   * - O3
     - A same-page miss reaching the merge compare in the cycle of its leader's result joined after the result was copied and was never answered, or joined a freed entry.
     - serious
     - The arriving result is bypassed into the merge compare, and a follower takes the result when it arrives or when it joins, whichever is later.
     - bench run test=merge, Murphi pipeline model, bench run test=model_cex
   * - O4
     - A miss of a page between its leader's answer and fill started a second walk.
     - minor
     - An entry is freed only once answered and filled, and the fill is written before the first answer.
     - bench run test=merge, counting AXI reads
   * - O5
     - Four misses to one 64 KB page in consecutive cycles read 16 entries instead of 7.
     - minor
     - None. It costs reads, not correctness, and the interface specification states it.
     - bench run test=workload, reporting AXI reads per walk
   * - L1
     - A NoC reset of one NoC cycle emptied the two sides of the FIFOs at different times, so old reads were sent and a level-1 entry was taken as a level-2 entry. A pulse shorter than a core period could be missed.
     - serious
     - A link reset, asserted asynchronously in both domains while either pin is low, empties both sides of both FIFOs. The ID table stays on the NoC reset alone.
     - bench runs test=noc_reset and test=core_reset, each in mid-traffic with a request in the first cycle after release
   * - L2
     - An INVALIDATE accepted while a result crossed the return link saw the walkers idle, and the held fill wrote the old page after ``cfg_ready`` rose.
     - serious
     - A walk counts as outstanding until its port has written or dropped the fill and its walk-cache fills are written. The sweep closes miss-queue entries to new followers.
     - bench run test=invalidate, Murphi protocol model, bench run test=model_cex
   * - L3
     - An error response whose data looked like a table entry was cached, and a later walk followed it to a wrong page without a fault.
     - serious
     - Only OKAY responses fill the walk cache.
     - bench run test=faults (error response with table-like data, then a second miss in the region)
   * - L4
     - During a NoC reset every lookup stalled once the miss queue was full, although the plan said hits continue.
     - minor
     - The specification says that hits continue until the miss queue and replay buffer are full.
     - bench run test=noc_reset
   * - L5
     - The shrink keeps the height, so its ratio is about 2.32 and a check at 2.5 fails.
     - minor
     - The shrink's outline is its own target, derived in the plan.
     - floorplan check of the shrink revision
   * - B1
     - Routed cell area grows 8 to 24% over the synthesized netlist, so on a routed basis the shrink would sit at 58 to 61%.
     - serious, partly accepted
     - Utilization is defined once, on the synthesized cells and the SRAMs, for both 52% and 56%, and the routed figure is reported beside it. The routed basis was not taken.
     - floorplan script reporting both figures, CI floorplan check of the starting figure
   * - B2
     - Rotated, the walk-cache SRAMs have M4 supply pins parallel to the M5 straps, so a via lands only by chance.
     - serious
     - A macro grid of M6 straps crossed them with stacked vias. Superseded by B6: the walk-cache SRAMs now stand upright, so the M5 straps cross their M4 pins as for the TLB SRAMs.
     - CI flow's unconnected-supply check, sign-off's macro and power-grid checks
   * - B3
     - The 3% IR drop was split between the block and the chip's M8 and M9.
     - rejected
     - The project has one level, and the 3% is the block's own from its M7 pins. The chip's drop is the chip's budget, as the integration notes say.
     - sign-off's IR check at 3%
   * - B4
     - About 1,250 SRAM inputs fell 13 to 22 ps short of hold at FF, which would take 2,500 to 6,000 buffers.
     - serious
     - SRAM clock pins join the register tree one or two levels above the leaves, 20 to 30 ps early, paid from the write path's setup slack.
     - first clock-tree run, recorded in runs/ with its hold-buffer count
   * - B5
     - The plan's 600 ps inside the block for a translation port did not close.
     - minor
     - Corrected to about 540 ps after uncertainty, setup, OCV and port-register skew.
     - sign-off's port-budget check
   * - B6
     - Found in layout, after the plan was fixed, and worked through against the plan in the same way. Turned at the north edge, each walk-cache SRAM pin (a 24 nm M4 square) needed an M4 minimum-area patch along M4 into the SRAM's own M4 blockage, and 588 router violations stayed on those pins in every run.
     - serious
     - The walk-cache SRAMs stand upright at the north edge, each over the head of an outer TLB channel, pins facing the middle of the die, with the AXI pins spread between them.
     - layout runs of the north band, recorded in runs/ with their router violation counts

2 Second review
===============

A second reading of the plan and the requirements, after the first routed
runs, worked four more cases through the plan. Each was then tested on the
design as it stood. All four held for the plan. The next table keeps them in
the same form as section 1.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B7
     - The plan turned both walk-cache SRAMs by 90 degrees. A FinFET kit has one gate and fin direction, so the turned bit cells could not be made, although DRC and LVS of the abstracts would pass.
     - serious
     - Already fixed by B6 (the SRAMs stand upright). The floorplan check now refuses any instance that is not R0, R180, MX or MY.
     - floorplan check in CI, broken case with a TLB SRAM at R90
   * - L6
     - A reset pin falling alone reached the link registers of the other clock straight from the output of their reset synchronizer, which falls between edges while that domain runs. Some link registers took the reset at one edge and others at the next, so the AXI master could load a read that the ID table missed, and a later read with that ID took the old data.
     - serious
     - Each side's link reset passes a two-flop synchronizer in its own clock, so it rises and falls at that clock's edges. The quiet count after release was checked again with the added latency.
     - link reset netlist check with its broken case (the link reset before the fix), bench run link_reset_skew
   * - O6
     - An entry whose walk returned a fault kept taking followers until it was answered and freed. A port probe with three misses ahead of the leader saw three retries join a held fault, one of them accepted after the core had taken a fault answer for the page. The open-ended chain of the case was not reproduced, because only leaders take followers.
     - minor
     - A fault result closes its entry to new followers from the cycle it arrives, so a later miss of the page becomes a leader and walks again.
     - bench run fault_retry, which passes on the design before the fix too, so it does not tell the two apart
   * - O7
     - With the miss queue full, three replay entries were all held for lookups not yet compared, so each waiting miss cost a third of the lookup rate. Four misses held and one replayed gave 0.664 lookups per cycle on hits alone.
     - serious
     - Six replay entries, three held for lookups in flight and three for waiting misses. Full rate holds with up to three misses waiting.
     - bench run hit_rate_misses (1.000 in both of its phases), bench run merge

3 Closure review
================

The block's closure reopened five points of the signed-off base: a lookup
whose wait had no bound, an unknown left in the equivalence reference, a
pipeline model older than the RTL, and three mutants that survived against
behaviour the specification did not yet fix. The replay rule that closes the
first point changes the architecture, so the changed plan section was
reviewed in the same way as the plan, with only the requirements and that
section as its input. The next table keeps the findings in the
form of section 1. R1 to R5 are the review's findings on the changed rule,
P5 records the spare cells added in release 1.3, and P6 and P7 two waits
without bound in the translation port, mended in the RTL after release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - A waiting miss was always the lowest replay place, and a lookup compared between a replay's claim and its compare could take the entry that had freed for it. Port 4 with its four entries held and one miss waiting, then a stream of misses to new pages: the longest wait grew with the stream, 849 cycles with 101 misses and 3,292 cycles with 389, with 379 answers of later lookups ahead of it.
     - serious
     - The replay buffer is a queue in acceptance order. While it holds a miss, every miss joins its tail and only the replayed head takes an entry. A miss with k misses ahead is replayed no later than at the (k+1)-th entry that frees, and takes its entry within 5(k+1) cycles of that free (interface specification, section 3.5).
     - ``make check-replay-bound``, whose checker is bound into the miss queue and replay buffer of every port and holds every miss that waits in the replay buffer, in all twelve bench runs, to the bound and the order rule of section 3.5 (106,354 misses, up to five ahead, least margin 0 cycles), and which fails a copy of the RTL that keeps a freed entry from the head for one cycle (``make check-replay-bound-bad``); bench run replay_starvation (longest wait 99 to 102 cycles over twelve seeds, held to the bound of section 3.5); the pipeline model's bound property (the old rule's counterexample is kept as a target of its own).
   * - R1
     - Followers hold entries. A replay of page A that followed an open entry had its reserved entry released and nowhere to be held, and a new lookup that followed an open entry could take a free entry ahead of the waiting head.
     - serious
     - Every miss joins a non-empty buffer, followers too, and the head takes its entry as leader or follower. Only a replay that hits takes no entry. The pipeline model found the same case against the draft (hazard 7 now).
     - pipeline model, the plan's rule and hazard 7 (the draft breaks the bound after 8 cycles); bench runs replay_starvation and replay_kept_entry (model case C8, which a copy of the RTL with the draft's rule fails)
   * - R2
     - The draft's ready rule named no place for the answer, so a port under ``xl_rsp_ready`` low could seem to accept without bound.
     - minor
     - No change to the design. The four-entry answer queue is counted in ready, and the interface specification now gives the exact acceptance under back-pressure (section 3.6).
     - bench run answer_queue
   * - R3
     - Counting free miss-queue entries as places with a miss waiting admitted three lookups for two replay places, and all three joined the buffer.
     - minor
     - Ready counts replay places alone (W + A at most 6), which keeps the rate table.
     - bench run hit_rate_misses. Pipeline model hazard 6, which counts free entries, overflows the replay buffer with four entries (*Iriomote-MMU model check*).
   * - R4
     - The bound was stated as a count of frees only, and the number of replays in flight was open.
     - minor
     - One replay in flight. The specification gives the edges of a replay and the bound in cycles (section 3.5).
     - ``make check-replay-bound`` on every bench run, bench run replay_starvation
   * - R5
     - An entry freed only after its fill, and a fault has none, so four faulting pages would hold every entry.
     - minor as wording
     - The design already freed a faulted entry at its answer. The plan now says so.
     - bench runs faults and fault_retry
   * - P2
     - The equivalence reference left an open default (``x Const in iriomote_mmu``) wherever a register was loaded in branches proved exclusive, 99 in all, so the job let an unknown of the RTL take any value.
     - minor
     - Each such register loads one value chosen ahead of its branches, and the proof runs with unknowns strict.
     - equivalence job in CI, strict
   * - P3
     - The pipeline model predated the fault rule, the six replay places and the replay order.
     - minor
     - The model follows the RTL's rules and bounds the wait of a waiting miss. On the old rule the bound fails after 22 cycles.
     - make model (doc: *Iriomote-MMU model check*)
   * - P4
     - Three mutants survived: walk-cache way 1 with set bit 4 stuck at 0, port 5's answer-queue drain counting a waiting miss answer, and port 6's sweep ending two cycles early. The specification did not fix the walk-cache set index, the acceptance under back-pressure or the edge at which a sweep ends.
     - minor
     - The interface specification fixes all three (sections 4.3, 3.6 and 6.4).
     - bench runs walk_cache_sets, answer_queue and sweep_sets, which catch mutants 11, 29 and 94. Mutants 30 of 30, 20 of 20 in control logic. Bench case waiting_lookup, which holds a lookup in every port's request register across a fill while the answer queue drains, catches mutant 20 of that draw (port 5 accepting a lookup over a waiting one, number 21 in the draw of the frozen RTL), which random trials alone had caught.
   * - P5
     - The block had no spare cells, so a functional fix found after tapeout would need every mask again.
     - serious
     - Spare groups of fixed mix, tied inputs and open outputs, with clocked and chained flip-flops and a clock gate, stand within 20 um of every core site of the base, the shrink and the grade (plan, section 5.6). A metal-only ECO stage takes a list of pin edits on the routed database and routes the touched nets again.
     - ``make check-spares`` and its broken cases in CI, the spare check among the own checks of the three final designs in ``make signoff``, and ``make trial`` with ``make signoff-trial``, a metal-only change through every spare kind on a copy of the routed base, whose verdict the run records give
   * - P6
     - A port sent, answered and filled its miss-queue entries lowest entry first. With every port streaming misses to new pages and the walkers busy, entries 0 to 2 finished, took new leaders and were sent ahead of entry 3 at every credit, so the lookup in entry 3 was answered only after the stream stopped (1,569 to 2,218 cycles in a 4,000-cycle stream, every other lookup within about 400).
     - serious
     - Each of the three picks starts after the entry that it served last, so an entry waits for at most three others of its port (interface specification, section 3.5).
     - bench run walk_send_order (every lookup of eight streaming ports answered within 1,000 cycles; longest 340 to 373)
   * - P7
     - A waiting miss answer enters only at an edge after which the answer queue would otherwise be empty. With ``xl_rsp_ready`` high at one edge in four to ten, hits accepted after each departure entered before the next one, the queue never emptied, and the answer waited for as long as the hits went on. The rules of the specification starved it in the same way.
     - serious
     - A miss answer that has waited 12 cycles holds ``xl_req_ready`` low from the next edge until the edge after it enters, and it enters once the core has taken at most eleven responses owed (interface specification, sections 3.1 and 3.6). With ``xl_rsp_ready`` high the hold never starts, so hit latency and rates are unchanged; one row of the back-pressure table changes.
     - bench run answer_backpressure (89 trials of periodic ``xl_rsp_ready`` at every phase, answer within 200 cycles; 33 to 79), and answer_queue's check of an answer behind a held response (at most 4 low edges of the first 10, every one once it has waited), which catches the drain mutant of P4 again
