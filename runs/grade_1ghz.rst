.. ==========================================================================
.. grade_1ghz.rst : runs of the 1.0 GHz core grade
.. ==========================================================================

=======================================
1.0 GHz core grade: runs
=======================================

1 Grade
=======

The grade is the base at a ``clk_core`` period of 1.000 ns (SS, 0.63 V,
100 C, 5% OCV), with every other target of the specification unchanged. It
is built from the same frozen RTL and the same scripts as release 1.0, in
its own folder (``build/grade``), with ``CORE_PERIOD_PS = 1000`` set for the
constraints. Synthesis then maps against 1.000 ns as well. Its limits are the
specification's grade limits (``signoff/iriomote_mmu_1ghz.limits.toml``).

2 Release 1.0's layout timed at 1.000 ns
========================================

Run ``grade-c7c6c66-at-1ns`` times the routed base of ``final-c7c6c66``
(900 MHz) with the grade's constraints, by the sign-off command's slack
check. Seven internal endpoints and the output ``cfg_ready`` miss:

.. code-block:: text

   fail setup/func/SS: -0.007598 ns (at least 0), g_walker[8].u_walker.walk_port[1]$_DFFE_PP_/QN
        to g_walker[2].u_walker.state[1]$_SDFFE_PP0P_/D; 7 of 26674 endpoints miss, by 0.03156 ns in all
   fail output_setup/func/SS: -0.025493 ns (at least 0), u_core_reset_sync.stage2_n$_DFF_PN0_/QN
        to cfg_ready; 1 of 397 endpoints miss, by 0.02549 ns in all

Both were the worst paths of release 1.0 at 900 MHz (+103.4 and +85.5 ps),
so the layout loses the 111 ps of the shorter period on them and nothing
else. Hold at FF (+6.7 ps) does not depend on the period.

3 The released flow at 1.0 GHz
==============================

Run ``grade-before-576defc`` runs the released flow unchanged at 1.000 ns,
from synthesis through the clock tree and global route, then on to the ECO
stage on the routed database. The figures at each stage are the flow's own
(placement and global-route estimates, both corners loaded).

===============================  ===================  ======================
Stage                            release 1.0 flow,    grade, 1.000 ns
                                 1.111 ns
===============================  ===================  ======================
Synthesis, cells                 45,793               45,697
Synthesis estimate               clock met            missed by 14 ps
Placement WNS (ideal clocks)     +32.4 ps             +19.8 ps
Tree and repair WNS at SS        +11.6 ps             +11.9 ps
Tree and repair hold at FF       +5.0 ps              +5.0 ps
Setup repair cells after tree    0                    0
Global route WNS at SS           +12.3 ps             +8.7 ps
Global route TNS at SS           0                    0
Global route hold at FF          -1.2 ps              -1.5 ps
Global route overflow            1,236 tracks         1,190 tracks
ECO on the routed database       passed               stopped (section 3.2)
===============================  ===================  ======================

Synthesis closes most of the period by itself: its estimate puts the
latest path in the allocator (``u_alloc.pointer_low[6]`` to
``u_alloc.slot_valid[1]``) 14 ps over 1.000 ns, and placement with its
timing-driven spreading reads every path met with ideal clocks. The repair
after the tree then needs no setup cell at either period, since the flow's
tree itself (about 250 ps of insertion at SS, 21 ps of skew) is the same.

3.1 Worst endpoints at global route
-----------------------------------

The next table groups the worst 60 endpoints at SS on the global routes
(+8.7 to +23.9 ps), and gives the worst endpoint of every class among the
worst 951, by the units at each end. Depth counts the cells on the path.

=========================================  ==========  =========  =====
Class                                      Of the 60   Worst ps   Depth
=========================================  ==========  =========  =====
Tag compare into the result registers      36          +8.7       22
Walkers, within one walker                 22          +10.6      17
Ports and their budgets (``axi_araddr``)   1           +17.9      7
Return crossbar (walker to ``rsp_ppn``)    1           +21.6      25
Walker select, walker to walker            0           +26.1      24
Walk cache (walker to ``ram_addr``)        0           +29.9      30
Configuration (``cfg_ready``)              0           +33.9      11
SRAM read and write (into ``addr_in``)     0           +38.9      18
AXI read port, inside                      0           +45.0      21
Allocator loop (``walk_count``)            0           +46.3      21
Request crossbar                           0           +57.4      21
=========================================  ==========  =========  =====

No class fails on the flow's estimates. The two deepest classes bind: the
TLB tag compare of port 2 (``match_vpn`` to ``g_entry[2].result_q``), 22
cells from the compare across the four ways to the result registers' enable
and data, and the page-table walker's table address (``walk_context`` to
``table_ppn``), which selects a context's base through the walker's own
multiplexers. Both are logic depth inside one unit, with short wires. The
SRAM paths keep 39 ps or more, since the SRAMs are clocked about 35 ps ahead
of their registers at FF and their read data goes straight to registers.
The allocator's selects and the walk cache, whose wires cross the block,
keep 26 to 46 ps. The output ``cfg_ready`` keeps 33.9 ps on the estimate,
where sign-off of release 1.0 read it 85.5 ps better at 900 MHz than the
flow's own estimate of the worst path, so the flow's estimate is the
pessimistic side there.

3.2 ECO stage
-------------

The ECO stage on the routed database stopped in its second hold round. Its
extraction found the tree net ``clknet_4_0__f_clk_core`` and the net of
the front buffer ``sram_clock_front_0`` open, and the net ``sram_clock_0``
touching another net's metal, and the legalizer then left one cell
overlapping, which the stage's placement check stopped on.

The SRAM tap tuning had moved the port 0 SRAM in each of four rounds (31.2,
43.0, 39.2 and 21.4 ps of lead at FF), between a tap behind a front buffer
and taps without it, while port 1 took the net of the same front buffer.
The tap edits left an open and a touching wire on those nets, and one cell
of the next hold round found no legal site among the locked cells. At
900 MHz the same stage had ended in two rounds.

4 Closure
=========

4.1 Causes and fixes
--------------------

Each failing class of sections 2 and 3 was taken to its cause, and each fix
went into the shared flow, so that the 1.0 revisions are built by it too.

=================================  ==========================================  ============================================
Class                              Cause                                       Fix
=================================  ==========================================  ============================================
walker to walker, ``cfg_ready``    a layout repaired for 1.111 ns               synthesis and repair at 1.000 ns, from the
at 1.000 ns (section 2)            keeps the slack that period left             grade's own build (``CORE_PERIOD_PS``)
SRAM taps moving round to round    taps on the root net and behind shared      taps on branch nets of the register tree
(section 3.2)                      front buffers, whose lead changes by more   only, judged at FF and SS together
                                   than the window with small changes          (``sram_clock_tracking.rst``)
cell left overlapping in the ECO   a tap buffer left on its driver among       the stage legalizes again with every cell
                                   locked cells                                free when a cell overlaps
global-route overflow              walker band placed without room for the     routability-driven placement at 0.70 of the
(1,190 tracks)                     scan chains and trees that follow it        router's capacity
                                                                               (``global_route_overflow.rst``)
=================================  ==========================================  ============================================

No class needed an RTL change, so the grade keeps the RTL frozen at
``e2cddbb`` and no patch exists. No skew is used on purpose beyond the SRAM
lead of the plan, whose window at FF (30 to 40 ps) is the same for both
grades, and whose SS window the clock report scales by each build's own
tree. Threshold voltages are left to synthesis and repair, which chose
SLVT for 6.01% of the grade's cells (5.64% in the base), far under the
35% limit, so no path needed a swap of its own. The repair settings are
those of release 1.0: setup repaired 10 ps past the target, hold to the
target on the routes and 10 ps past it on the extraction.

4.2 Attempts
------------

=========================  ================================================  ==========  =========  ========
Run                        Flow                                              WNS (ps)    hold (ps)  Overflow
=========================  ================================================  ==========  =========  ========
``grade-before-576defc``   released flow at 1.000 ns                         +8.7 (GR)   -1.5 (GR)  1,190
``sramclk-grade-49ab763``  taps on branch nets                               +41.7       +5.2       1,220
``ovf2-1000``              taps on branch nets, routability-driven           +45.5       +4.8       167
                           placement
=========================  ================================================  ==========  =========  ========

Setup and hold of the last two are the sign-off command's, at SS and FF.
``sramclk-grade-49ab763`` passed every check of a whole sign-off run but the
power and drop checks (the workload period, section 5) and the record,
which held no figure of the grade then. Its overflow is the router's report
of that run. The third attempt is the flow of the release.

5 Final run
===========

Run ``final-efa17c2`` built the grade from synthesis beside the base in a
clean checkout of ``d04dc96`` and judged it with commit ``efa17c2``
(README, section 1). The sign-off command read:

.. code-block:: text

   SIGNOFF OPEN iriomote_mmu_1ghz (not signed off): 26 passed; open: power,
   ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: period_ns=1 setup_slack_ns=0.04552 hold_slack_ns=0.004771

Its layout is byte for byte that of ``ovf2-1000``, and the base's that of
``ovf2-900``, since both were made at 4 threads from the same inputs. Every
own check passed on the grade, with the SRAM leads 31.2 to 38.3 ps at FF
and 50.7 to 60.4 ps at SS (window 48.6 to 64.7 ps, ratio 1.619).

========================================  ==================  ==================
Figure                                    base, 900 MHz       grade, 1.0 GHz
========================================  ==================  ==================
WNS at SS, TNS                            +86.1 ps, 0         +45.5 ps, 0
hold at FF                                +8.3 ps             +4.8 ps
port-register skew at SS                  14.9 ps             15.0 ps
SLVT share                                5.64%               6.01%
cells synthesized, placed, routed         45,783, 50,332,     45,687, 50,893,
                                          54,108              54,454
standard-cell area                        9,046.5 um2         9,059.0 um2
routed utilization                        56.97%              57.00%
power at TT                               35.96 mW            not measured
static drop, VDD and VSS                  0.53%, 0.53%        not judged
global-route overflow                     71 tracks           167 tracks
========================================  ==================  ==================

The power and drop checks are open because the testbench, locked for the
grade, clocks ``clk_core`` at 1.111 ns and fails any other period, while the
power check needs the workload at the signed-off 1.000 ns. No layout change
can close them, since the cause is the testbench's constant, and the
sign-off command's advice to pass the bench the period in
``power.workload`` would make the bench stop with BENCH FAIL at once. The
grade's power at 1.0 GHz is estimated at about 39.8 mW and its drop at about
0.59% per rail (README, section 4.1).

In release 1.2 the testbench's core clock follows ``+period_ns``, and the
power check runs the workload at 1.000 ns on this layout: 39.53 mW in run
``grade-power-64f1dd9`` and again in run ``final-8f77597``, with a static
drop of 0.89% on VDD and 0.59% on VSS, so both rows closed and the grade
is signed off (``bench_core_period.rst``).

The worst setup path of the grade at SS is the configuration input
``cfg_valid`` into ``u_cfg.sweep_context`` (+45.5 ps against its 610 ps
budget), then the walker's table address (``walk_context`` to
``table_ppn``, +55.3 ps) and the AXI outputs (+67.4 ps). The worst hold
path at FF is the translation input ``xl_req_vaddr[328]`` into
``g_port[6].u_port.request_vpn[28]`` (+4.8 ps), one of the input registers
that the hold ECO pads against the flow's own reference pin (README,
section 4.3).
