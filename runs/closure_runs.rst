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
