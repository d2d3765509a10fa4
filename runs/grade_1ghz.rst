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
ECO stage on the routed database passed              stopped (section 3.2)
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

The ECO stage on the routed database stopped in its second hold round:

.. code-block:: text

   [WARNING RCX-0570] Net clknet_4_0__f_clk_core is open: its metal does not reach all its pins.
   [WARNING RCX-0570] Net sram_clock_front_0_net is open: its metal does not reach all its pins.
   [WARNING RCX-0572] Net sram_clock_0 touches metal of another net.
   [WARNING DPL-0005] Overlap check failed (1).
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The SRAM tap tuning had moved the port 0 SRAM four times in four rounds
(31.2, 43.0, 39.2 and 21.4 ps of lead), between a tap at level 6 behind the
front buffer and taps at levels 4 and 6 without it, while port 1 took the
same front buffer's net. The front buffer and the taps' rerouted nets were
then left with an open and a touching wire, and the legalizer could not
place one cell of the hold round among the locked ones. At 900 MHz the same
stage had ended in two rounds. The cause is the tap structure itself: a tap
on the root net or behind a shared front buffer gives a lead that moves by
more than the window with each small change of the tree, which the SRAM
clock structure of section 4 removes.
