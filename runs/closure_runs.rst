.. ==========================================================================
.. closure_runs.rst : base on the re-frozen netlist, and release runs
.. ==========================================================================

==========================================
Closure runs of the re-frozen netlist
==========================================

1 Runs
======

The RTL changed twice after the first freeze (README, section 1.1), and the
flow gained the hold work of *hold_repair.rst*. The runs in the next table
took the new netlist through the flow and the sign-off command, in the order
in which they were made. Setup is at SS and hold at FF. The flow's figures
are its own report after extraction, and the sign-off figures come from the
command's extraction.

=================  =========  ===================================  =========  =========  =========
Run                Commit     Flow                                 Setup      Hold       Cells
=================  =========  ===================================  =========  =========  =========
base-217e1bb       217e1bb    first freeze's flow, hold margin 22  +69.5 ps   +4.6 ps    62,073
base-1cd122f       1cd122f    hold ECO, extracted margin 6 ps      +36.0 ps   +6.0 ps    53,652
signoff-1cd122f    1cd122f    sign-off command, every check        +41.3 ps   +0.4 ps    53,652
eco-margin8        29ef498    extracted margin 8 ps, slew margin   +36.0 ps   +8.0 ps    53,810
signoff-margin8    29ef498    sign-off, slack and electrical       +41.3 ps   +2.5 ps    53,810
final-9315054      9315054    make signoff, base's flow report     +58.2 ps   +8.0 ps    53,645
final-777cd2c      777cd2c    make signoff, base                   +86.7 ps   +7.6 ps    53,964
final-777cd2c      777cd2c    make signoff, shrink                 +88.8 ps   +7.7 ps    53,983
taps-fdf7720       fdf7720    taps tuned on final-777cd2c's route  +79.6 ps   +10.0 ps   53,926
final-c7c6c66      c7c6c66    make signoff, base                   +85.5 ps   +6.7 ps    53,926
final-c7c6c66      c7c6c66    make signoff, shrink                 +85.9 ps   +6.8 ps    53,939
=================  =========  ===================================  =========  =========  =========

2 Slew of the test_mode nets
============================

``signoff-1cd122f`` passed every check but two. The record check failed
because the figures moved with the new netlist, as expected, and the
electrical check failed on four pins in both modes:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 869 s
           fail slew/func/SS: 4 pins over; worst u_noc_reset_sync.u_bypass/B1 0.3477 ns (at most 0.32),
                u_noc_side_core_reset_sync.u_bypass/B1 0.3474 ns (at most 0.32)

The four pins (three reset-bypass AO22 inputs and one inverter input) hang
on the chain of inverters that carries ``test_mode`` from the east edge to
the reset synchronizers at the south and north edges. The flow had reported
no pin over the slew limit. A first fix held slew a fifth inside the limit
in the hold ECO (``eco-margin8``), on the reading that the flow's extraction
runs low on long nets, but ``signoff-margin8`` failed on the same four pins
with the same figures. The cause was the layout's constraints: they hold
``test_mode`` at 0 by case analysis, as the functional mode does, and with
the input constant the timer gave its nets no slew at all, so no repair saw
them. Sign-off judges slew on them in both modes. The flow now counts and
repairs slew and load with that case analysis released (``flow/common.tcl``,
``with_test_mode_free``), in the global-route repair, the hold ECO and the
final report.

With the first freeze's netlist the hold buffers of the 22 ps margin had
split these nets, which is why no earlier sign-off run had seen them.

3 Hold margin on the new netlist
================================

The hold ECO pads every endpoint under its margin on the flow's own
extraction. On the new netlist the margin of 6 ps left +0.4 ps at sign-off
and 8 ps left +2.5 ps, against +4.0 ps with 6 ps on the first freeze's
netlist. The margin is now 10 ps, which costs about 50 delay cells a
picosecond.

4 Shrink width and the hold ECO of the shrink
=============================================

``final-9315054`` was the first clean ``make signoff`` of both revisions. It
took the outline as frozen and the shrink's width as the fewest whole sites
at 56% (286.848 um, 55.99%), where the earlier rule of 52/56 of the base's
sites gave 286.416 um and 56.12% with the new netlist. The base reached its
GDS (+58.2 ps setup and +8.0 ps hold in the flow's report, with the margin of
8 ps), but the shrink stopped before its final stage:

.. code-block:: text

   [ERROR ORD-0007] build/shrink/5_route/5_3_hold_eco.odb does not exist.
   Error: final.tcl, 9 ORD-0007

The final stage reads the hold ECO's database since the hold work, and the
shrink's stages had been written before it. The shrink now runs the hold ECO
on its own extraction before its final stage, as the base does.

5 Final run
===========

``final-777cd2c`` is ``make signoff RECORD=1`` on a clean checkout of
commit ``777cd2c``, with the extracted hold margin at 10 ps and slew repaired
with ``test_mode`` released. The hold ECO padded 596 endpoints of the base
and repaired 81 pins over the tightened slew limit in its first round, and
19 endpoints of the shrink. The sign-off command passed both revisions:

.. code-block:: text

   SIGNOFF PASS iriomote_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iriomote_mmu_shrink: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record, and
``runs/signoff.csv`` was committed from this run.

Every own check of both final designs passed but the clock report, which
failed on both with the same four SRAMs:

.. code-block:: text

   FAIL g_port[3].u_port.u_ram.u_ram: mean lead 29.3 ps at FF (22.3 to 34.2), window 30 to 40 ps
   FAIL g_port[4].u_port.u_ram.u_ram: mean lead 27.6 ps at FF (21.2 to 32.8), window 30 to 40 ps
   FAIL g_port[6].u_port.u_ram.u_ram: mean lead 29.3 ps at FF (20.9 to 34.4), window 30 to 40 ps
   FAIL u_walk_cache.g_way[0].u_ram.u_ram: mean lead 24.3 ps at FF (22.5 to 26.4), window 30 to 40 ps
   own checks of build/flow/6_final, passed: floorplan slvt scan reset-rtl reset-netlist link-reset, failed: clocks

The clock-tree stage had chosen the taps of the three port SRAMs at 31.9 to
35.1 ps on estimated clock nets (``4_cts/sram_clocks.rpt``), and
extraction reads 4 to 6 ps less. No tap near walk-cache way 0 gave more
than 21.3 ps on the estimate, so that SRAM was outside the window before
routing. The miss stands in ``signoff/pending``. Because make stopped at
the shrink's failing own checks, the shrink's broken-case floorplan check
did not run. Run afterwards on the same build, it failed every broken
target, as it must:

.. code-block:: text

   FAIL utilization 54.80% (synthesized cells 7179 um2, SRAMs 12640 um2), target 56%
   FAIL outline 286.848 x 126.090 um, width over height 2.275, target 286.848 x 123.390 um and 2.325 (the fewest sites at 56%)
   FAIL empty strip east of 286.848 um 1 instances such as strip_tap
   FAIL SRAM places equal to the base's {g_port[7].u_port.u_ram.u_ram at 268136 0 R0, base 269136 0 R0}
   FAIL north and south pins at the base's places, 955 pins {xl_req_valid[0]}
   FAIL east pin order of the base, 69 pins on the east edge, base 69, first change at cfg_fault_irq
   the floorplan check failed every broken shrink target, as it must

``make signoff`` now runs that check whatever the shrink's other own checks
give. The setup slack inside ``clk_noc`` alone, which the sign-off command
reports only within its worst paths, was read once with the timer on the
command's parasitics of this run: +168.9 ps at SS in both revisions, and
+90.2 ps (base) and +91.3 ps (shrink) inside ``clk_core``. The next table compares
the base with the signed-off base of the first freeze.

========================================  ====================  ====================
Figure                                    signoff-third-pass    final-777cd2c
========================================  ====================  ====================
synthesized cells                         45,904                45,783
routed standard cells                     64,429                53,964
hold cells                                about 10,000          1,245
standard-cell area                        9,872 um2             9,027 um2
setup at SS (func)                        +79.2 ps              +86.7 ps
hold at FF                                +18.2 ps              +7.6 ps
port-register skew at SS                  17.8 ps               11.5 ps
IR drop, VDD and VSS                      0.57%, 0.46%          1.64%, 1.20%
power at TT on the workload               35.92 mW              35.94 mW
mutants caught                            27 of 30              30 of 30
========================================  ====================  ====================

The worst VDD point of the drop is now a clock buffer in the middle of the
die (``clkbuf_2_1__f_clk_core`` at 91.0, 59.1 um). Why the drop rose from
0.57% was not analysed. It stays under the 3% limit with a margin of 1.36
points. The base's feed points were written again from this run's DEF
afterwards, since one VSS strap at x = 305.1 um had none, so the committed
configuration feeds one strap more than this run did.


6 Release runs
==============

``release-777cd2c`` ran ``signoff run --release`` on both configurations,
on the layouts and the committed record of ``final-777cd2c``, with the
base's feed points of the release commit (the VSS strap at x = 305.1 um
fed) and the empty pending list of ``777cd2c``. Both passed, and the record
check compared every figure with ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS iriomote_mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iriomote_mmu_shrink: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base's drop stayed at 1.64% VDD and 1.20% VSS with the added feed
points. The own clock report is not among the command's checks, and its
miss stands in ``signoff/pending``.

7 SRAM taps on the routed database
==================================

The clock report of ``final-777cd2c`` (section 5) failed on four SRAMs. To
find where the estimate and extraction part, the report was run again on the
same final DEF with the flow's own extraction in place of the sign-off
command's: every SRAM's lead agreed within 0.5 ps (ports 3, 4 and 6 at 29.5,
28.1 and 29.3 ps, way 0 at 24.1 ps). The extraction that the flow can run on
the routed database is therefore as good a judge as sign-off's. The tree
stage's estimates, against the extracted leads of the same taps, read as the
next table gives (``4_cts/sram_clocks.rpt`` of that run and its clock
report).

=========================  =========  =========  ========
SRAM                       Estimate   Extracted  Error
=========================  =========  =========  ========
port 0                     35.5 ps    30.9 ps    -4.6 ps
port 1                     34.7 ps    31.5 ps    -3.2 ps
port 2                     36.0 ps    31.7 ps    -4.3 ps
port 3                     35.1 ps    29.3 ps    -5.8 ps
port 4                     31.9 ps    27.6 ps    -4.3 ps
port 5                     38.5 ps    37.7 ps    -0.8 ps
port 6                     34.0 ps    29.3 ps    -4.7 ps
port 7                     37.2 ps    32.3 ps    -4.9 ps
walk-cache way 0           21.3 ps    24.3 ps    +3.0 ps
walk-cache way 1           33.3 ps    33.2 ps    -0.1 ps
=========================  =========  =========  ========

The error is neither one sign nor one size, so a fixed allowance at the tree
stage would not have served. The ECO stage on the routed database
(``flow/hold_eco.tcl`` with ``flow/sram_taps.tcl``) now reads each lead on
the flow's extraction first and moves each SRAM outside 32 to 38 ps. For
every candidate (tree nets up to six levels above the launching registers'
leaves, the four nearest of each level, and the SRAM's own tap) and every
driver size, it estimates the lead and takes the extracted lead plus the
change on the estimate, since the estimate's error is much the same before
and after a move. The nets of the moved drivers are routed again, and the
next extraction confirms the result.

Run ``taps-fdf7720`` ran the stage on the routed database of
``final-777cd2c`` (``5_2_detail_route.odb``), in four attempts:

1. Four driver sizes, taps up to six levels: in two rounds 9 of 10 SRAMs
   came inside the window. Port 4 had no candidate between 28.1 ps (its own
   tap, ``clknet_3_4__f_clk_core``, with BUFx12f) and 43.2 ps (the next
   level, ``clknet_2_2__f_clk_core``, with BUFx3), and way 0, moved to the
   root net's ``clknet_0_clk_core`` with BUFx4f, read 38.6 ps after the
   route against 33.7 ps predicted; the next smaller size gave 31.0 ps.
2. A buffer in front of the driver was added to the choice, to fill the
   step between levels, and seven driver sizes. Each trial created and
   removed the front buffer, and the timer rebuilt its graph each time: 2.3
   s a trial. The run was stopped.
3. The front buffer was made once for each SRAM and connected or left
   aside, and the inputs were taken off before a cell changed size: 0.55 s
   a trial, still about 24 minutes for the 2,600 trials of the first round.
   The run was stopped.
4. The sizes now stop once the lead passes the target, front buffers are
   tried only on nets whose lead passes it, and four nets of each level are
   tried. The stage took 6 minutes.

The fourth attempt's report (``5_route/sram_taps.rpt``) gives the moves and
their outcome:

.. code-block:: text

   round 1
     g_port[0]  31.1 ps  clknet_2_0_0  BUFx3   -> clknet_3_0__f  BUFx6f  level 3, 35.2 ps predicted
     g_port[1]  31.9 ps  clknet_2_1__f BUFx4f  -> clknet_1_0_0   BUFx4f  level 5, 35.6 ps predicted
     g_port[2]  32.0 ps  clknet_3_1__f BUFx6f  -> clknet_3_1__f  BUFx12f level 4, 34.7 ps predicted
     g_port[3]  29.5 ps  clknet_3_1__f BUFx12f -> clknet_2_1__f  BUFx4f  level 4, 33.0 ps predicted
     g_port[4]  28.1 ps  clknet_3_4__f BUFx12f -> clknet_2_2__f  BUFx3 behind BUFx4f, level 4, 34.8 ps predicted
     g_port[6]  29.3 ps  clknet_3_7__f BUFx4f  -> clknet_0       BUFx5   level 6, 34.9 ps predicted
     way[0]     24.2 ps  clknet_2_1__f BUFx12f -> clknet_0       BUFx5   level 6, 34.7 ps predicted
     19 nets routed again
   round 2
     way[0]     38.4 ps  clknet_0      BUFx5   -> clknet_0       BUFx6f behind BUFx4f, level 6, 36.0 ps predicted
     5 nets routed again
   round 3: every SRAM kept
   after the hold rounds: 32.8 to 37.8 ps (port 0 33.2, 1 34.8, 2 35.0, 3 35.6, 4 33.7,
     5 37.8, 6 35.4, 7 32.8, way 0 34.1, way 1 33.2)

The prediction erred by -2.0 to +3.7 ps over the eight moves that were
routed. The front buffer took 8.4 ps (port 4) and 10.0 ps (way 0) off the
lead on the estimate. The hold rounds that follow then padded 555
endpoints (596 in ``final-777cd2c``), and the flow's final report gave
+79.6 ps setup at SS (+59.0 ps before) and +10.0 ps hold at FF. On the
final DEF and extraction of this run the clock report passed, with leads of
32.7 to 37.7 ps. Port 6 and way 0, now on the root net, lead by 77 to 80 ps
at SS, which the setup into their inputs pays. Read with the timer on the
command's parasitics of ``final-c7c6c66`` (section 8), the setup slack into
the SRAM inputs is 147.2 ps or more at SS (port 6 208.3 ps, way 0 507.3 ps),
that of the read paths 227.8 ps or more, and the hold slack into the SRAM
inputs 24.7 ps or more at FF. None of the command's 15 worst setup paths
starts or ends at an SRAM.

8 Second final run
==================

``final-c7c6c66`` is ``make signoff RECORD=1`` on a clean checkout of
commit ``c7c6c66``, with the tap tuning and an empty pending list. It took
72 minutes on 15 cores. The base's tap rounds repeated those of
``taps-fdf7720`` to the digit, and the shrink's found every lead inside the
tuning window. Both revisions passed sign-off, and every own check of both
final designs passed:

.. code-block:: text

   SIGNOFF PASS iriomote_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iriomote_mmu_shrink: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS clock report: every clock reaches its registers and all 10 SRAMs lead the mean of them by 30 to 40 ps at FF
   own checks of build/flow/6_final, passed: floorplan slvt scan reset-rtl reset-netlist link-reset clocks, failed: none
   own checks of build/shrink/6_final, passed: floorplan slvt scan reset-rtl reset-netlist link-reset clocks, failed: none
   the floorplan check failed every broken shrink target, as it must
   signoff: passed

``runs/signoff.csv`` was committed from this run. The leads at FF are 32.7
to 37.8 ps in the base and 32.7 to 37.7 ps in the shrink. The next table
compares the base with ``final-777cd2c``.

========================================  ====================  ====================
Figure                                    final-777cd2c         final-c7c6c66
========================================  ====================  ====================
routed standard cells                     53,964                53,926
hold cells                                1,245                 1,205
standard-cell area                        9,027 um2             9,025 um2
setup at SS (func)                        +86.7 ps              +85.5 ps
hold at FF                                +7.6 ps               +6.7 ps
port-register skew at SS                  11.5 ps               10.4 ps
SRAM leads at FF (clock report)           24.3 to 37.7 ps       32.7 to 37.8 ps
IR drop, VDD and VSS                      1.64%, 1.20%          1.03%, 1.19%
power at TT on the workload               35.94 mW              35.95 mW
``clk_noc`` setup at SS (own timer)       +168.9 ps             +163.0 ps
========================================  ====================  ====================

The drop was read in both runs from the command's voltage maps
(``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``). Each worst point is a
single spot at the west end of a row that starts at an SRAM's east edge,
where a tree buffer four levels above the leaves stands with SRAM clock
drivers beside it: VDD at 91.0, 59.1 um (``clkbuf_2_1__f_clk_core`` with the
driver of port 3) and VSS at 234.2, 77.8 um (``clkbuf_2_3__f_clk_core`` with
the driver of way 1). Of
450,829 supply nodes, 6 (VDD) and 7 (VSS) read more than 1%, and 121 and
141 more than 0.5%. In ``final-777cd2c`` the drivers of port 1 and way 0
also stood beside ``clkbuf_2_1__f_clk_core``, both being tapped there; the
tuning moved them to other nets, and the VDD spot fell from 1.64% to
1.03%. The first freeze's 0.57% was not compared, since its database is not
kept.

The setup slack inside ``clk_noc`` was read with the timer on the command's
parasitics: +163.0 ps at SS in both revisions. Inside ``clk_core`` the same
read gives +78.3 ps (base) and +77.5 ps (shrink), on the output ``cfg_ready``,
whose required time the hand-off SDC counts from one reference pin, where
the command, which takes the port budgets from the mean clock arrival, gives
+85.5 ps and +85.9 ps.

9 Release runs of the second final run
======================================

``release-c7c6c66`` ran ``signoff run --release`` on both configurations, in
parallel, on the layouts of ``final-c7c6c66`` and with ``runs/signoff.csv``
as committed from it (commit ``c35eb98``). Both passed in about 50 minutes,
and the record check compared every figure (21 of the base, 22 of the
shrink):

.. code-block:: text

   SIGNOFF PASS iriomote_mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iriomote_mmu_shrink: 30 passed; not applicable: antenna, rebuilt, levels, faults

The clock report's broken case was run again on the final DEF and the
command's parasitics of ``final-c7c6c66``: with port 5's SRAM moved to the
leaf net of one of its flip-flops it failed, as it must (mean lead -9.6 ps
at FF, -15.9 to 0.0 ps).

