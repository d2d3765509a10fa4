.. ==========================================================================
.. walk_cache_upright.rst : walk-cache SRAMs upright, router violations cleared
.. ==========================================================================

=========================
Upright walk-cache SRAMs
=========================

1 Cause
=======

The floorplan of ``fp-east-end`` left 591 router violations, and 588 of them
lay on the pins of the two turned walk-cache SRAMs, where every M4 pin square
took a minimum-area patch along M4 into the SRAM's own M4 obstruction
(``north_band_floorplan.rst``). The run ``fp-upright`` stood the SRAMs
upright and routed clean, but the floorplan check still asked for turned
SRAMs and the grid kept its M6 straps over them.

2 Change
========

Both walk-cache SRAMs now stand upright at the north edge, each centred on
the head of an outer channel, so the middle of the band stays free for the
nets that cross it. The west one is mirrored, so both have their pins facing
the middle of the die, and the AXI pins are spread between them. The
floorplan check holds this as its walk-cache target, and its failing case
unmirrors the west SRAM and moves the east one against the east edge, into
the strip.

Upright, the SRAMs' M4 supply pins run east to west, so the core grid's M5
straps cross them, as they cross the TLB SRAMs' pins. The M6 macro grid over
the walk-cache SRAMs was dropped, and one macro grid adds the M4 to M5 vias
for all ten SRAMs. Each walk-cache SRAM has 165 of them on each supply net,
and ``check_power_grid`` finds every shape of VDD and VSS connected. The 110
vias left out along the west edge of TLB SRAM 4 (PDN-0195) are unchanged.

The next table gives the floorplan figures that moved. Outline (305.100 x
122.040 um), utilization (52.01%), TLB SRAM positions and the channels
(36.381 um) are unchanged.

=========================  =======================  =========================
Figure                     ``fp-east-end``          ``fp-upright-m5``
=========================  =======================  =========================
walk-cache SRAM size       42.0 x 16.72 um          16.72 x 42.0 um
west SRAM, x               49.8 to 91.8 um          26.6 to 43.3 um
east SRAM, x               240.3 to 282.3 um        239.0 to 255.7 um
SRAM bottom edge, y        105.3 um                 80.0 um
AXI pin range, x           95.8 to 236.3 um         47.3 to 235.0 um
=========================  =======================  =========================

The upright SRAMs reach 4 um below the top of the TLB SRAMs, into the heads
of channels 0 and 3.

3 Results
=========

The run ``fp-upright-m5`` took the committed scripts from the shared
synthesis through GDS. Global routing ended with:

.. code-block:: text

   [INFO GRT-9010] 67 gcell edges exceed the adjusted capacity by 70 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (149.3, 91.2) (151.6, 93.5) um: 102% of what detailed routing can fill; 0.1% of the die is above 100%.
   [INFO GRT-9010] 58 gcell edges exceed the adjusted capacity by 58 tracks; all have free tracks.

Detailed routing closed in its sixth round, in 19 s:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6326.
   [INFO DRT-0199]   Number of violations = 1429.
   [INFO DRT-0199]   Number of violations = 338.
   [INFO DRT-0199]   Number of violations = 75.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 0.
   antenna violations: 0
   PASS the GDS holds the database's instances and wiring

The next table compares the runs. Overflow is after the first route and after
the route that follows the repair. Setup slack is at SS and hold at FF, after
the repair at global route and after extraction.

===============  ========  =========  ========  =========  ========  =========  ===
Run              overflow  over fill  WNS (ps)  hold (ps)  WNS ext.  hold ext.  DRC
===============  ========  =========  ========  =========  ========  =========  ===
fp-east-end      100 / 82  0.2%       +51.0     +7.9       +106.7    +3.0       591
fp-upright       54 / 56   0.0%       +101.5    +6.5       +126.8    +2.6       0
fp-upright-m5    70 / 58   0.1%       +110.1    +7.9       +143.4    +5.2       0
===============  ========  =========  ========  =========  ========  =========  ===

Total negative slack is 0 at every stage. The repair after the tree added
2,569 hold cells and the repair at global route 1,599 (2,413 and 1,485 in
``fp-upright``). The final design has 52,822 standard cells of 8,559.4 um2, a
routed utilization of 56.94%. The tree builder gave ``u_walk_cache.g_way[0]``
a lead of 15.7 ps and ``g_way[1]`` 28.1 ps, against the 20 to 30 ps aimed at.

The placement differs a little from ``fp-upright``, whose grid still had the
M6 straps, and its overflow is 16 tracks higher after the first route. The
tightest gcell lies in the middle of the band, clear of both SRAMs.

4 Open
======

Hold at FF after extraction is +5.2 ps, and was +2.6 to +3.0 ps in the two
runs before it, so the hold margin stays small. The CI flow, its floorplan
check and the early sign-off run passed. The run was not taken through the
sign-off command's grid, IR, DRC or LVS checks, so the walk-cache SRAMs' feed
from the M5 straps alone is not yet measured for IR drop.
