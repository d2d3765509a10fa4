.. ==========================================================================
.. bench_core_period.rst : testbench at both core periods, new cases
.. ==========================================================================

=====================================
Testbench at both core periods
=====================================

1 Finding
=========

Release 1.1 left the 1.0 GHz grade SIGNOFF OPEN on its power and drop
checks. The testbench clocked ``clk_core`` at its own constant of 1.111 ns
and stopped with BENCH FAIL on any other ``+period_ns``, while the power
check must run the workload at the period of the SDC:

.. code-block:: text

   period/clk_core: the workload test=workload runs clk_core at 1.111 ns, and
   the mode func signs it off at 1 ns; pass the bench that period in
   power.workload

The testbench now takes the core period from the first ``+period_ns`` it is
given (1.111 ns when none is), and the grade's configuration runs the
workload as ``test=workload +period_ns=1.0``. The sign-off command appends
design.json's 1.111 ns after a run's own plusargs, and the simulator returns
the first match, so the grade's workload runs at 1.000 ns while every other
run keeps 1.111 ns. The same change carries three new checks of the
specification: model case C8, the replay bound in every run, and a directed
case for mutant 20.

2 Testbench changes against release 1.1
=======================================

The next table lists every change to ``tb/`` and ``design.json``'s bench
against release 1.1 (commit ``95ed929``), one line a change, with its
reason.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - ``clk_core`` period from the first ``+period_ns``, 1.111 ns by default
     - the grade's workload must run at 1.000 ns, and the command's own 1.111 ns comes last
   * - Core half periods computed in whole picoseconds (555 and 556 at 1.111, 500 and 500 at 1.000)
     - the two halves must add up to the period in force
   * - Period outside 0.9 to 2.0 ns ends the run with BENCH FAIL (was: any period but 1.111)
     - the reset cases place NoC pulses of up to 0.8 ns as shorter than a core period and hold a NoC reset of 300 NoC cycles across a stream of about 140 core cycles, so other periods would weaken them unseen
   * - ``clk_noc`` starts ``+noc_phase_ns`` late (0.237 ns by default), BENCH FAIL outside one NoC period
     - at 1.000 ns both clocks keep one phase for a whole run, so the crossing and the lone resets are run at five phases
   * - Power-on release of ``rst_core_n`` at 0.36 core periods after the edge (was 0.4 ns)
     - the release is placed within a core period
   * - ``pulse_core_reset`` takes core periods, and asserts at 0.27 periods after the edge (was 0.3 ns)
     - the pulse is placed against the core clock
   * - ``core_reset`` pulses of 0.36, 5, 0.81 and 40 core periods (were 0.4 ns, 5 periods, 0.9 ns, 40 periods)
     - the short pulses must span no rising core edge and exactly one at either period
   * - ``walk_cache_sets`` reset of 5 core periods, given in periods
     - the same task now takes periods
   * - ``noc_reset``: release of the "miss at the NoC release" case at 0.18 core periods after the edge (was 0.2 ns)
     - the release is placed against the core clock
   * - ``noc_reset``: pulse widths of 0.2 to 1.05 ns and the 300-cycle NoC reset written in NoC periods
     - they are NoC quantities, and the comment no longer calls every pulse shorter than a core period
   * - ``link_reset_skew``: core reset of (3 + trial) periods and release at half a period use the period in force; NoC reset of (2 + trial) NoC periods
     - each reset is measured in its own clock
   * - ``fault_retry``: table edit 0.09 core periods after the edge (was 0.1 ns)
     - the edit is placed between two core edges
   * - Start line prints the period and the NoC phase in force
     - a log shows the clocks it ran at
   * - New case ``replay_kept_entry`` (model case C8), in the run ``model_cex,replay_kept_entry``
     - the timed case of the pipeline model was not in the bench
   * - New case ``waiting_lookup`` (mutant 20), in the run ``backpressure,answer_queue,waiting_lookup``
     - mutant 20 was caught only by random trials
   * - New file ``tb/replay_bound_check.sv``, bound into every translation port by ``make check-replay-bound``, outside the sign-off bench
     - the replay bound is stated in entry frees, which the ports do not show
   * - ``tb/pending`` removed
     - both of its rows (the grade's power and drop) pass now

No run, check or assertion was removed or loosened, and every check counted
in cycles keeps its count. Renaming two runs changes their random stream,
since the bench seeds from the test string. At 1.111 ns the twelve runs of
release 1.1 print the same lines as before.

3 Bench at both periods
=======================

``make bench-periods`` runs the twelve runs of design.json at 1.111 ns and,
at 1.000 ns, at NoC phases of 0.037, 0.237, 0.437, 0.637 and 0.837 ns, in
the two-state simulator as the sign-off command builds its bench. In run
``bench-f34f015`` all 72 runs passed. The cycle counts and figures are given
in the next table (1.000 ns: the lowest and highest count over the five
phases).

==========================================  ==========  ==================  =========================
Run                                         1.111 ns    1.000 ns            Figures at both periods
==========================================  ==========  ==================  =========================
workload                                    139,210     148,064             8.000 hits a cycle, latency 4, 1.004 reads a walk
core_reset                                  9,835       10,096 to 10,118    latency 4
noc_reset                                   13,622      13,591 to 15,155    latency 4
invalidate, sweep_sets, walk_cache_sets     31,394      32,216              latency 4
merge                                       7,111       7,329               latency 4
faults                                      12,161      12,445              latency 4
backpressure, answer_queue, waiting_lookup  14,576      14,926              latency 4
config                                      9,923       7,870 to 9,468      latency 4
model_cex, replay_kept_entry                17,004      15,972 to 15,980    latency 4
random, seed 1                              28,719      31,615 to 41,807    latency 4
random, seed 2                              40,500      41,409 to 47,511    latency 4
link_reset_skew and four more               83,732      86,233 to 86,570    latency 4, 1.000 lookups a cycle with the queue full and with a replay waiting
==========================================  ==========  ==================  =========================

The workload takes 6% more core cycles at 1.000 ns, because each AXI read
lasts the same number of NoC cycles, which are more core cycles at the
faster core clock. The hit figures do not change. Every reset case ran at
every phase: with a monitor copy of the bench (not committed), every reset
pin edge at 1.000 ns dropped the design's ready outputs, 4 core resets in
``core_reset`` (2 shorter than a core period), 37 NoC resets in
``noc_reset`` (24 shorter than a core period), and 4 of each in
``link_reset_skew``. The twelve runs took 27.6 s at 1.111 ns and 27.2 s at
1.000 ns one after the other, and the sign-off command's bench check
summed 33.4 s of simulator time (30.1 s in release 1.1).

CI runs ``make bench-period``, the workload and the three runs with a lone
reset at 1.000 ns at all five phases (20 runs, 86 s after a build of about
2.5 minutes). It failed as it must with ``BENCH_CI_PASSES=1.000:1.2`` (every
run stops on the phase), with ``BENCH_CI_PERIOD`` at 0.5 ns before the
phases were added, and on release 1.1's bench, which failed all twelve
runs at 1.000 ns.

4 New checks of the specification
=================================

4.1 Model case C8
-----------------

``replay_kept_entry`` reproduces case C8 of *Iriomote-MMU model check*:
port 0 holds leaders of pages A to D, A's leaf is invalid, and a second
lookup of B (tag 2) waits in the replay buffer as its only miss. With A and
B released one cycle apart, as the model's sequence reads, B reaches the
port one cycle early in the RTL and the replay is not delayed. B's release
is therefore moved until the port's edges show the model's alignment: B
answered two edges after A's fault answer at edge f, ``xl_req_ready`` high
at f + 1 and low at f + 2 and f + 4 for B's fill and at f + 3 for the
delayed replay. This needs B released two cycles after A at 1.000 ns and two
or three at 1.111 ns. A third lookup of B (tag 3) is offered at f - 3 to
f + 3. Tag 2 is answered at f + 8 and tag 3 at f + 12 (f + 9 where it hits),
so tag 2 comes first at every offset, at both periods and for seeds 1 to 6.
A copy of the RTL with the draft rule of the model (a follower takes a free
entry that no claimed replay holds) answers tag 3 first at offsets -2 and
-1.

4.2 Mutant 20
-------------

Mutant 20 (``request_after[0]`` of port 5's outcome for ``xl_rsp_ready``
low stuck at 0) changes ``xl_req_ready`` only in a cycle in which
``xl_rsp_ready`` is low, no claim is made, at most one response is queued
after the edge, and a lookup is held in the request register by a claim of
the previous cycle. A lookup never enters the register in a claimed cycle,
so it must first be held by back-pressure and then kept there by two claims
in a row while the queue drains. The three claims of one fill (read, the
miss answer's gap, write) do this, with two misses ahead of the held
lookup so that the queue drains, and ``xl_rsp_ready`` low at the edges
after the fill read and before the fill write. The earlier directed attempt
held ``xl_rsp_ready`` low throughout, so the queue never drained below two
responses and ``xl_req_ready`` stayed low on the design and the mutant
alike. ``waiting_lookup`` builds that state on every port (5 to 8 of 10
trials at 1.111 ns, 10 of 10 at 1.000 ns, checked at the ports by the hit
accepted at c0 + 1 answered 8 cycles later and the next lookup accepted at
c0 + 6). On a copy of the RTL with the mutant, port 5 loses its waiting
lookup in the first trial. In the sign-off command's mutant draw of this
RTL the same mutant is number 21, and the run ``backpressure,answer_queue,
waiting_lookup`` catches it with the same failure line.

4.3 Replay bound in every run
-----------------------------

The sign-off bench may not reach inside the design, and its netlist runs
have no translation port module, so ``make check-replay-bound`` compiles the
bench with ``tb/replay_bound_check.sv`` bound into every port and runs each
of the twelve runs of design.json. The checker follows each miss from its
join of the replay buffer with k misses ahead, counts the entries that free
after it and, from the (k+1)-th, the cycles that are not claimed by a fill,
the sweep or a replay without room in the answer queue, and fails a miss
that has neither taken an entry nor hit after 5(k+1) counted cycles. It also
fails a replay out of acceptance order or ahead of a miss that waited when
it was accepted, a lookup that takes an entry while a miss waits, and a
buffer count that it cannot follow. In run ``replay-f34f015`` all twelve
runs passed, following 106,354 waiting misses with up to five ahead, and
the least margin was 0 cycles, since a head with a free entry takes it
exactly at f + 5. ``make check-replay-bound-bad`` patches a copy of the RTL
to keep a freed entry from the head for one cycle: the bench still passes,
and the checker fails the run with ``replay_starvation`` (141 misses over
the bound, each by one cycle). Only the start of the count can be tied to the
(k+1)-th free, because the RTL does not link a replay to one freed entry.

4.4 Pipeline model at four entries
----------------------------------

The pipeline model now runs with the design's four miss-queue entries at
three replay places (1,859,362 states, 79 s), with idle and dead fields
undefined. At six places, at four places and with an invalidation it was
stopped at five minutes, and those cases are still checked with two entries
only. Every hazard variant fails at four entries, hazard 6 among them
(ready counting free entries overflows the replay buffer in 15 cycles), and
the design's rules gave no counterexample, so no new bench case came of it.
*Iriomote-MMU model check* gives the runs.

5 Grade power and drop
======================

The next table gives the grade's power and drop before (release 1.1's
estimate, the base's figures scaled by 1.111 except leakage) and after
(the power and drop checks on release 1.1's grade layout with the workload
at 1.000 ns, run ``grade-power-64f1dd9``).

============================  ======================  =========================================
Figure                        Before (estimate)       After (measured)
============================  ======================  =========================================
Power at TT, workload         about 39.8 mW           39.53 mW
Internal, switching, leakage  n/a                     34.03, 4.08, 1.42 mW
SRAMs (ten)                   about 28.5 mW           28.61 mW
Clock, sequential, comb.      n/a                     4.78, 4.53, 1.61 mW
Workload                      n/a                     148,064.5 ns, 5,853 nJ
Static drop, VDD              about 0.59%             0.886% (6.20 mV) at clkbuf_2_0__f_clk_core (91.044, 69.93)
Static drop, VSS              about 0.59%             0.593% (4.15 mV) at clkbuf_leaf_44_clk_core (262.278, 84.78)
============================  ======================  =========================================

Power came within 1% of the estimate. The VDD drop did not: its worst
point is an upper tree buffer at the row end beside port 3's SRAM halo
(x = 91.04 um), the weakly fed place where release 1.0's worst VDD point
stood, as ``ir_drop_change.rst`` describes, while the estimate scaled the
base's drop at a place where no such buffer stands. It is under a third of
the 3% limit.

Run ``final-8f77597``, the clean ``make signoff`` of release 1.2, gave the
same power and drop figures to the digits of this table, and its power
check's workload on the grade's final netlist at 1.000 ns printed 8.000 hit
translations per cycle and a hit latency of 4 cycles, the bench's figures.

6 Not checked
=============

* The sign-off command's bench, gate-level, mutant and coverage checks run
  every configuration at design.json's 1.111 ns, the grade's too. At
  1.000 ns the bench was run by ``make bench-periods`` and ``make
  bench-period`` on the RTL only, and the grade's final netlist only by the
  power check's workload.
* The replay bound check runs at the default period and NoC phase only.
* At 1.111 ns the two clocks drift against each other, and each run sees
  whatever phases the drift gives; no run at that period was repeated at
  other start phases.
