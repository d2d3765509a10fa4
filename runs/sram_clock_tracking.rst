.. ==========================================================================
.. sram_clock_tracking.rst : SRAM clock leads that track the tree
.. ==========================================================================

===============================
SRAM clock leads across corners
===============================

1 Cause
=======

Release 1.0 (run ``final-c7c6c66``) clocked every SRAM 32.7 to 37.7 ps
ahead of its input registers at FF, but the SRAMs of port 6 and walk-cache
way 0 were clocked from ``clknet_0_clk_core``, the net of the root buffer.
Their drivers stood beside the root buffer at the south centre, 192 and
202 um from the SRAM clock pins, so most of their lead was the delay of the
SRAM clock wire. Wire delay hardly changes from FF to SS, while the tree's
buffers slow by the tree's ratio r of 1.569. The SRAM pins therefore arrived
relatively early at SS, and the two SRAMs led by 79.6 and 77.4 ps there,
about 24 ps more than r times their FF lead. The ECO's tap search had
allowed any buffered net up to the sixth level above the registers and
judged the lead at FF alone. The same reading showed three more SRAMs
outside r times the FF window: port 1 on the first branching net
(``clknet_1_0_0_clk_core``, 133 um away), port 4 behind a BUFx3 driver and
a front buffer, and way 1 behind a BUFx3 driver. The clock report showed
the SS leads but judged only FF, so it passed.

2 Fix
=====

The SRAMs now join only the branch nets of the register tree. The trunk
from the clock port down to the first net that feeds two or more tree
buffers, and that net itself, are never tapped. A branch net is a candidate
when its driver stands within 80 um of the SRAM's clock pin and switches
10 to 60 ps (tree stage) or 10 to 70 ps (ECO) before the SRAM is due. The
nearest three of each depth are tried. Both the tree stage and the ECO
judge each candidate by the larger of two errors, the FF lead less 35 ps and
the SS lead over the registers' own SS/FF ratio less 35 ps. The ECO moves
an SRAM when either lies outside 32 to 38 ps. The search for the registers
behind an SRAM's inputs, and the driver and tree queries, were folded into
``flow/netlist_queries.tcl``.

The clock report now computes r from its own insertion table and fails an
SRAM whose mean lead at SS lies outside 30 r to 40 r ps. Its check-clocks-bad
target keeps the leaf-net case and adds ``clocks_untracked_edits.tcl``, which
gives the port 5 SRAM's driver the RVT twin of its cell.

3 Runs
======

``sramclk-49ab763`` is ``make FLOW=build/flow final`` at 900 MHz on commit
``49ab763``, from the released build of ``c7c6c66``. Synthesis gave the same
netlist, and every stage from scan stitching on was run again. A second
``make`` after further edits reproduced the tree stage and the ECO to the
byte. ``sramclk-grade-49ab763`` is the same commit at 1.0 GHz
(``CORE_PERIOD_PS=1000``) in its own folder, from synthesis. The clock report
of commit ``7d4b4c0`` read the final DEF and the flow's extraction of both.

.. code-block:: text

   sramclk-49ab763
   and at SS 47.0 to 62.7 on clk_core, scaled by its SS/FF insertion ratio 1.568
   PASS clock report: every clock reaches its registers and all 10 SRAMs lead the mean of them
     by 30 to 40 ps at FF and by the scaled window at SS
   the clock report failed the SRAM clocked from a leaf net, as it must
   FAIL g_port[5].u_port.u_ram.u_ram: mean lead 30.6 ps at SS (23.6 to 35.8) does not track the tree,
     window 47.0 to 62.7 ps
   the clock report failed the SRAM whose lead does not track the tree, as it must

   sramclk-grade-49ab763
   and at SS 47.3 to 63.0 on clk_core, scaled by its SS/FF insertion ratio 1.576
   PASS clock report: every clock reaches its registers and all 10 SRAMs lead the mean of them
     by 30 to 40 ps at FF and by the scaled window at SS

The RVT driver also takes the port 5 SRAM below the FF window (28.5 ps),
by far less than at SS. Read on the release layout of ``final-c7c6c66``,
the new report fails five SRAMs, namely ports 1, 4 and 6 and ways 0 and 1.

The next table gives each SRAM's mean lead at SS and FF, in ps, with the SS
window of each run in the last row.

===================  ===============  ===============  =====================
SRAM                 final-c7c6c66    sramclk-49ab763  sramclk-grade-49ab763
                     SS / FF          SS / FF          SS / FF
===================  ===============  ===============  =====================
port 0               54.0 / 33.1      55.5 / 34.9      51.0 / 33.0
port 1               63.5 / 34.8      51.3 / 33.0      52.4 / 35.2
port 2               58.9 / 35.0      51.1 / 32.8      55.5 / 34.7
port 3               56.8 / 35.6      57.3 / 36.0      54.9 / 35.1
port 4               43.9 / 33.7      56.6 / 33.2      60.5 / 37.0
port 5               60.2 / 37.7      59.2 / 36.9      53.6 / 34.8
port 6               79.6 / 35.4      56.1 / 34.9      57.4 / 34.3
port 7               54.7 / 32.7      54.8 / 34.0      56.9 / 32.2
way 0                77.4 / 34.1      62.0 / 33.0      53.3 / 34.7
way 1                46.3 / 33.2      55.3 / 35.4      49.4 / 31.8
SS window            47.1 to 62.8     47.0 to 62.7     47.3 to 63.0
===================  ===============  ===============  =====================

The taps of ``sramclk-49ab763`` after the ECO are the next table's. Depth
counts nets below the clock port, so the first branching net is at depth 2.

===========  ==========================  =====  =======  ============
SRAM         branch net                  depth  driver   front buffer
===========  ==========================  =====  =======  ============
port 0       ``clknet_3_0__f_clk_core``  4      BUFx6f
port 1       ``clknet_2_1__f_clk_core``  3      BUFx4f
port 2       ``clknet_3_1__f_clk_core``  4      BUFx6f
port 3       ``clknet_2_1__f_clk_core``  3      BUFx4f
port 4       ``clknet_3_5__f_clk_core``  4      BUFx12f
port 5       ``clknet_2_3__f_clk_core``  3      BUFx4f
port 6       ``clknet_2_2__f_clk_core``  3      BUFx5
port 7       ``clknet_2_3__f_clk_core``  3      BUFx6f   BUFx4f
way 0        ``clknet_2_0_0_clk_core``   3      BUFx6f
way 1        ``clknet_2_3__f_clk_core``  3      BUFx4f
===========  ==========================  =====  =======  ============

The least slacks at the SRAMs, read by the timer of the flow on its own
extraction, are given in the next table in ps. Setup is at SS and hold at
FF. The SS lead of port 6 fell by 23.5 ps, which moved 25 ps of setup slack
from its read path to the paths into it.

=================================  =============  ===============  =====================
Least slack                        final-c7c6c66  sramclk-49ab763  sramclk-grade-49ab763
=================================  =============  ===============  =====================
Setup into the SRAM inputs         136.6          129.8            55.7
Setup of the SRAM read paths       222.7          220.9            118.7
Hold into the SRAM inputs          25.9           26.6             33.6
Port 6, setup into its inputs      195.8          220.7            85.3
Port 6, setup of its read path     234.9          220.9            212.7
=================================  =============  ===============  =====================

The flow's final report of ``sramclk-49ab763`` gave +73.4 ps setup at SS
(+79.6 ps on ``taps-fdf7720``), +10.0 ps hold at FF, no slew or load
violation and 574 delay cells from the ECO. That of
``sramclk-grade-49ab763`` gave +29.8 ps setup at SS, +10.0 ps hold at FF and
560 delay cells. Neither has an SRAM path among its worst.

4 Failed or unchecked
=====================

The first 1.0 GHz ECO stopped in its second tap round, when a move took a
front buffer away from an SRAM and the routing step then tried to unlock
the deleted cell. The step now keeps the names of the cells that it locks.
In the run that followed, port 4 alternated between two taps from round to
round. One gave 31.4 ps at FF, the other 38.2 ps at SS over the ratio, each
just outside the tuning window, and the last round kept the second. Both
lie inside the report's windows.

Way 0 ended 0.7 ps inside the SS window at 900 MHz (62.0 against 62.7 ps).
The nearest branch net of depth 3 stands 72 um from it, and none of its
nearer candidates gave more than 27 ps at FF. Its SS lead over the
registers' ratio (39.5 ps) lies outside the ECO's tuning window, and the
ECO kept it as the least error.

Sign-off was not run on either layout, so the leads and slacks above are
those of the flow's extraction. The GDS of ``sramclk-49ab763`` was merged and
its check passed (``PASS the GDS holds the database's instances and
wiring``), and the 1.0 GHz layout stopped at its final database. The shrink
revision, whose ECO runs the same tap script, was not built. The 1.0 GHz
grade has no release run to compare with.
