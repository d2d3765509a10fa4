.. ==========================================================================
.. shrink_hold_cells.rst : delay cells of the shrink's hold ECO
.. ==========================================================================

==================================
Delay cells of the shrink hold ECO
==================================

1 Finding
=========

The shrink's hold ECO added 13 delay cells in run ``final-c7c6c66``
(release 1.0) and 192 in run ``final-efa17c2`` (release 1.1), on the same
frozen netlist. The first round of each hold report reads as follows.

.. code-block:: text

   final-c7c6c66  round 1: 13 endpoints under 10.0 ps, worst hold 1.9 ps at FF and 26.6 ps at SS
   final-efa17c2  round 1: 192 endpoints under 10.0 ps, worst hold -3.0 ps at FF and 8.4 ps at SS

All 192 endpoints are ``clk_core`` registers judged at FF, and 190 of
them start at an input port. They are the request registers of the eight
translation ports (151 endpoints on ``request_vpn``, ``request_tag``,
``request_context`` and ``request_valid``, spread over x = 17 to 276 um
with the ports' channels), the configuration registers near the east edge
(38 endpoints on ``u_cfg.word``, ``word_valid``, ``sweep_context`` and
``payload_next``, x = 236 to 279 um), two replay registers of ports 2 and
7 and one walker state bit. No SRAM pin is among them.

2 Cause
=======

Each port budget counts from the register whose clock arrival lies
nearest the mean arrival at SS and FF. The constraints pick that register
while they are read, and the routed stages (``hold_eco.tcl`` and
``final.tcl``) read them right after the database, before any parasitics.
The pick is then made on arrivals without wires, where 30 registers lie
within 0.3 ps of the mean at both corners. Once extracted, the same 30
lie 7.8 ps before to 1.6 ps after the mean at FF, so the pick decides the
hold of every port path by up to 8 ps.

The base's own hold ECO in release 1.1 picked a register 0.7 ps before the
extracted mean at FF, and padded the port paths against it. Its SRAM taps
and delay cells then moved the arrivals without wires by tenths of a
picosecond, so every session on the base's final database picks
``g_port[3].u_port.g_out[0].g_head.head_q[24]``, a register behind a port
clock gate, 7.9 ps before the extracted mean at FF and 11.4 ps at SS. The
shrink starts from that database. Its hold ECO timed every port path about
7 ps later than the base had, and the paths that the base had left 10 to
17 ps from the target fell under the 10 ps margin. In release 1.0 the
shrink's pick lay 2.1 ps after the mean, so its port paths read better
than the base's and only the moved configuration pins fell under the
margin. No clock net, SRAM tap or clock buffer differs between the two
cases. The shrink's SRAM taps were kept after three rounds, and its clock
tree is the base's.

The pre-ECO databases were timed again with the hold ECO's own setup and
extraction, first as the stage reads them and then with the extraction
read before the constraints, as sign-off does. The next table gives the
hold slack at FF of the 192 endpoints, in ps, and the pick's offset from
the extracted mean at FF.

================================  ===========  =====  ======  ================
Database (run)                    Pick offset  Worst  Median  Under 10 ps
================================  ===========  =====  ======  ================
Base before its ECO, 1.0          +0.3         -1.8   13.4    63
Base before its ECO, 1.1          -0.7         -2.4   13.6    23
Base final, 1.1                   -7.9         3.6    8.2     162
Shrink before its ECO, 1.0        +2.1         1.9    19.0    11
Shrink before its ECO, 1.1        -7.9         -3.0   7.8     190
Shrink, extraction read first     0.0          4.2    14.9    12
================================  ===========  =====  ======  ================

With the extraction read first, the shrink of release 1.1 has 12
endpoints under the margin, 11 of them configuration inputs whose pins
moved 21.654 um west with the edge. The 180 other cells were waste. The
same reading of the shrink of release 1.0 finds 58 endpoints under the
margin, against the 13 that its pick showed, so the 1.0 shrink was padded
short of the margin on 45 port paths. It still met hold at sign-off, with
6.8 ps at FF.

3 Change
========

The shrink's hold ECO and final stage now read their database's
extraction before the layout constraints (``flow/shrink/extracted.sdc``).
The hold ECO reads an extraction of the detailed routes, which a new step
writes (``flow/shrink/extract.tcl``), and the final stage reads the last
extraction of the hold ECO, which belongs to the same database. The pick
is then made on extracted arrivals, as in sign-off and as the timing views
already do. The shared stage scripts, the base and the 1.0 GHz grade are
unchanged. The ECO on the outline and the detailed routes are the same as
in run ``final-efa17c2``, and their DEFs are identical.

Run ``shrinkhold-95ed929`` rebuilt the shrink from the base's final
database of run ``final-efa17c2`` with the released scripts, and gave the
same 192 cells and a final DEF identical to that run's. Run
``shrinkhold-55ce1f1`` rebuilt it with the change.

.. code-block:: text

   round 1: 14 endpoints under 10.0 ps, worst hold 4.2 ps at FF and 18.9 ps at SS, 0 pins over slew, 0 over load
   round 2: 0 endpoints under 10.0 ps, worst hold 10.0 ps at FF and 18.9 ps at SS, 0 pins over slew, 0 over load

The 14 cells serve 11 configuration inputs and three scan paths at 9.9 and
10.0 ps.

4 Results
=========

The next table compares the shrink of both releases with the change.
Sign-off figures are the worst over modes and corners.

==============================  =============  =============  ====================
Figure                          final-c7c6c66  final-efa17c2  shrinkhold-55ce1f1
==============================  =============  =============  ====================
Delay cells of the shrink ECO   13             192            14
Pick offset at FF (ps)          +2.1           -7.9           0.0
Standard cells, final           53,939         54,300         54,122
Flow's final hold at FF (ps)    10.0           10.0           10.0
Sign-off setup slack (ps)       +85.9          +86.1          +86.1
Sign-off hold slack (ps)        +6.8           +8.1           +8.1
Sign-off hold, 192 ends (ps)    +6.8           +17.5          +9.2
==============================  =============  =============  ====================

The worst hold at sign-off lies on paths between registers, which the
change does not touch. On the 192 endpoints the sign-off hold at FF had a
median of 26.7 ps in release 1.1 and has 15.3 ps now, and in release 1.0
29 of them lay under 10 ps. Run ``shrinkhold-55ce1f1`` was judged by
``signoff run signoff/iriomote_mmu_shrink.toml --only
slack,electrical,clocks,placement,routing -j 4``, which reported:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 70 s
   PASS  routing      6 of 6 items passed, 1055 s
   PASS  electrical   13 of 13 items passed, 1105 s
   PASS  slack        45 of 45 items passed, 1106 s
   PASS  clocks       16 of 16 items passed, 2450 s
   figures: ... cell_area_um2=9047.3 ... setup_slack_ns=0.086069 hold_slack_ns=0.008077
   SIGNOFF PARTIAL iriomote_mmu_shrink (not signed off): 5 passed; not run: lock, design, ...

5 Not checked
=============

The base and the 1.0 GHz grade read their constraints in the same order,
so their port paths are also padded against a pick made without wires
(0.7 ps early in the base of release 1.1). They were left unchanged,
since their layouts are held identical to release 1.1. The shrink's ECO
on the outline still reports its global-route timing against the pick
without wires (-9.9 ps of hold at FF in its own report), which no repair
reads. Run ``shrinkhold-55ce1f1`` was judged by the five sign-off checks
above only.

Run ``final-8f77597`` then built the shrink with the change from a clean
checkout and judged it with every check: SIGNOFF PASS (29 passed), with
the same 14 delay cells, setup +86.1 ps and hold +8.1 ps. Its frozen check
counts 45 cells moved, 14 added, none removed or resized, 150 nets
rerouted, and a changed share of 0.08% of the cells. The two earlier clean
runs ``final-469af40`` and ``final-6e154cf`` built the shrink from the same
flow inputs, and the second judged it with the same verdict and slacks.
