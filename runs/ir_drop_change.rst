.. ==========================================================================
.. ir_drop_change.rst : why the base's static drop halved in release 1.1
.. ==========================================================================

=====================================
Static drop of the base, 1.0 to 1.1
=====================================

1 Finding
=========

The sign-off command's static drop of the base fell from 1.03% on VDD and
1.19% on VSS in run ``final-c7c6c66`` (release 1.0) to 0.53% on both rails
in run ``final-efa17c2`` (release 1.1). Both runs have the same power grid,
the same SRAM places and the same command. The lines of the two reports
read as follows.

.. code-block:: text

   final-c7c6c66
   drop/VDD: 1.0314 % (at most 3), 7.22 mV at clkbuf_2_1__f_clk_core (91.044, 59.13)
   drop/VSS: 1.1881 % (at most 3), 8.32 mV at sram_clock_driver_9 (234.198, 77.76)

   final-efa17c2
   drop/VDD: 0.52871 % (at most 3), 3.7 mV at clkbuf_leaf_0_clk_core (51.354, 28.89)
   drop/VSS: 0.53 % (at most 3), 3.71 mV at clkbuf_leaf_33_clk_core (46.332, 85.86)

2 Cause
=======

The worst drop is a local figure, set by the current of one or two clock
buffers at the open end of a cell row. The map as a whole is the same in
both runs. The mean drop is 0.65 mV on VDD and 0.54 mV on VSS in each, and
the power differs by 0.005 mW. Each of the four worst points lies at the
first or last site of a row that ends against the 2 um halo of an SRAM.
The M5 strap along the halo reaches few of those rails (the VDD strap at
x = 90.48 um has vias to 7 of the 37 rails between y = 50 and 70 um), so a
cell at the row end draws its current along 3.7 to 5.3 um of 18 nm M1 and
M2 rail to the first via. The drop follows the cells, and each run reads
only 0.7 to 1.4 mV at the other run's worst places.

In ``final-c7c6c66`` the two worst row ends each held an upper tree buffer
(``clkbuf_2_*``, driving a net at depth 3) with SRAM clock drivers beside
it. The ECO had tapped port 3 on ``clknet_2_1__f_clk_core`` and port 5 and
way 1 on ``clknet_2_3__f_clk_core``, and each SRAM driver is placed beside
the driver of the net that it taps. The VDD rail at y = 59.13 um therefore
carried ``clkbuf_2_1__f_clk_core`` (BUFx12f, 20.0 uW) and the port 3 driver
(BUFx4f, 16.7 uW) at its end, 53.9 uA in all, 5 um from its first via. The
VSS rail at y = 77.76 um carried ``clkbuf_2_3__f_clk_core`` (BUFx12f,
22.1 uW) and the way 1 driver (BUFx3, 15.5 uW), 57.7 uA, 4.9 um from its
first via. The next hot spots of that run are of the same kind, the port 6
and way 0 drivers beside the root buffer (4.82 mV on VSS) and the port 1
driver beside ``clkbuf_1_0_0_clk_core`` (4.42 mV on VDD). The second final
run of release 1.0 showed the same mechanism at 1.64%, with the port 1 and
way 0 drivers also beside ``clkbuf_2_1__f_clk_core`` (closure runs record,
section 8).

In ``final-efa17c2`` the SRAM drivers still stand beside the drivers of
their nets, but no such pair draws from a rail end far from a via. The
routability-driven placement and the clock tree built on it differ
throughout (buffers named down to the eighth level, against the fourth),
and the SRAMs are tapped on branch nets at depths 4 to 6. The way 0 driver
and ``clkbuf_3_1__f_clk_core`` share a VSS rail at a row end west of
port 1, 1.5 um from its via, and read 3.16 mV. The heaviest pair, the way 1
driver (BUFx12f, 20.7 uW) with ``clkbuf_4_9__f_clk_core`` (18.8 uW), stands
in the middle of a row and reads 2.68 mV. The worst rail ends hold one leaf
buffer each, 3.7 um from the first via. They are
``clkbuf_leaf_0_clk_core`` (BUFx12f, 20.8 uW, 30.2 uA) on VDD, and
``clkbuf_leaf_33_clk_core`` (BUFx6f, 14.9 uW) with
``clkbuf_leaf_186_clk_core`` (8.9 uW) on VSS, 34.8 uA.

The fall is therefore a change of the layout alone
(``irdrop-c7c6c66-layout``, section 3). About two thirds of it is the SRAM
drivers that stood beside upper tree buffers at weak row ends, since moving
six of them in the old layout took the drop from 7.22 to 4.75 mV on VDD and
from 8.32 to 5.43 mV on VSS (``irdrop-unstack``). The rest is where the tree
buffers themselves stand. After the move, ``clkbuf_2_1__f_clk_core`` and
``clkbuf_2_3__f_clk_core`` remain alone at those row ends, about 5 um from a
via, while the new tree leaves lighter buffers there
(``clkbuf_5_1__f_clk_core``, 15.0 uW, at the port 2 row end reads 3.20 mV).
The taps leaving the root net account for neither worst point, only for the
second VSS spot (4.82 mV). The power check's activity, the feed points and
the command did not change (section 5). The weak row ends remain in the
grid, and a pair of clock buffers at one of them can bring the drop back to
about 1%, still well inside the 3% (21 mV) limit.

3 Runs
======

``irdrop-c7c6c66-layout`` is ``signoff run --only power,ir`` in the clone of
``final-efa17c2`` with a copy of the base's configuration whose ``def`` and
``gds`` name the final layout of ``final-c7c6c66``. Every other input
(bench, design file, constraints, feed points, command) is that of release
1.1. It gave the figures of ``final-c7c6c66`` to the last digit, and its
drop scripts carry the same per-instance power as those of that run, so
release 1.1's bench, configuration and command judge the old layout as
release 1.0 did.

``irdrop-unstack`` is an ECO on the routed database of ``final-c7c6c66``
(the hold ECO's, before fill). It moved the drivers of ports 1, 3, 5 and 6
and ways 0 and 1 by 5.1 to 11.8 um, to sites with no cell above 5 uW
within 3 um in the same or the next two rows, routed their 11 nets again
(the router left no violation), filled the rows and wrote the DEF. The
power and drop checks then judged it in the clone of ``final-c7c6c66``,
with a copy of that configuration whose ``def`` names the new DEF. Its
``gds`` stayed the release's, which neither check reads. Both runs printed
these lines.

.. code-block:: text

   irdrop-c7c6c66-layout
   drop/VDD: 1.0314 % (at most 3), 7.22 mV at clkbuf_2_1__f_clk_core (91.044, 59.13)
   drop/VSS: 1.1881 % (at most 3), 8.32 mV at sram_clock_driver_9 (234.198, 77.76)
   total: 35.95 mW on the run test=workload, mode func, corner TT

   irdrop-unstack
   drop/VDD: 0.67857 % (at most 3), 4.75 mV at clkbuf_2_1__f_clk_core (91.044, 59.13)
   drop/VSS: 0.77529 % (at most 3), 5.43 mV at clkbuf_2_3__f_clk_core (234.468, 77.76)
   total: 35.95 mW on the run test=workload, mode func, corner TT

In ``irdrop-unstack`` the rail currents at the two spots fell to 30.5 uA
(VDD) and 35.9 uA (VSS), the mean drop stayed at 0.65 and 0.54 mV, and no
moved driver reads more than 4.18 mV (port 6, on VSS, near the south edge).

4 Figures
=========

The next table gives the drop of the four runs.

=========================  ================  ================  ========
Run                        VDD               VSS               Power
=========================  ================  ================  ========
``final-c7c6c66``          1.03% (7.22 mV)   1.19% (8.32 mV)   35.95 mW
``irdrop-c7c6c66-layout``  1.03% (7.22 mV)   1.19% (8.32 mV)   35.95 mW
``irdrop-unstack``         0.68% (4.75 mV)   0.78% (5.43 mV)   35.95 mW
``final-efa17c2``          0.53% (3.70 mV)   0.53% (3.71 mV)   35.96 mW
=========================  ================  ================  ========

The next table compares the two final runs. Rail current is that of the
cells whose supply rail is the worst point's, within 5.4 um of it, at
0.7 V, and window current that of every cell within 2.7 um of it.

=================================  ==============================  ==============================
Figure                             final-c7c6c66                   final-efa17c2
=================================  ==============================  ==============================
Worst VDD point (um)               91.04, 59.13                    51.35, 28.89
Cell there                         ``clkbuf_2_1__f_clk_core``      ``clkbuf_leaf_0_clk_core``
Rail current, VDD                  53.9 uA                         30.2 uA
Window current, VDD                68.7 uA                         40.7 uA
SRAM beside it, power              port 2, 2.59 mW                 port 1, 2.59 mW
Worst VSS point (um)               234.20, 77.76                   46.33, 85.86
Cell there                         ``sram_clock_driver_9``         ``clkbuf_leaf_33_clk_core``
Rail current, VSS                  57.7 uA                         34.8 uA
Window current, VSS                93.6 uA                         30.4 uA
SRAM beside it, power              port 6, 2.58 mW                 way 0, 2.63 mW
Drop at the other run's VDD point  0.71 mV                         0.72 mV
Drop at the other run's VSS point  0.87 mV                         1.37 mV
Mean drop, VDD and VSS             0.65 mV, 0.54 mV                0.65 mV, 0.54 mV
Internal, switching, leakage       30.77, 3.76, 1.42 mW            30.75, 3.79, 1.42 mW
Clock, sequential, combinational   4.42, 4.14, 1.48 mW             4.43, 4.14, 1.50 mW
SRAMs (macro)                      25.92 mW                        25.90 mW
Leaf buffers of ``clk_core``       223                             220
=================================  ==============================  ==============================

5 Checked and not checked
=========================

The inputs other than the layout were compared file by file. The bench
files and the design file carry the same hashes in both reports, the
workload ran 154,662.865 ns in both, and the two commits differ in ``tb/``
only by the list of open items. The base's configuration and
``scripts/power_sources.py`` did not change between the commits, and the
drop scripts of the two runs list the same 140 VDD and 145 VSS feed boxes
on M7 and the same layer resistances. Both runs used command 1.6d. Their
power and drop scripts are the same apart from paths and the per-instance
power, and the power check's mode SDC differs only in the reference pins,
which come from each layout's clock tree.

Not checked: how release 1.1's tap search alone would have placed the
drivers on release 1.0's placement, since neither layout change of
release 1.1 was built without the other. Its rule still allows a depth 3
net such as ``clknet_2_3__f_clk_core`` and still places the driver beside
the net's driver. ``irdrop-unstack`` was judged by the power and drop
checks alone, not for timing or the SRAM leads, and is not a proposed fix.
The shrink and the 1.0 GHz grade were not examined. The drop figures are
estimates, since the SRAMs' power is that of their Liberty models.
