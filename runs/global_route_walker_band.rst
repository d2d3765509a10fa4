.. ==========================================================================
.. global_route_walker_band.rst : global route overflow below the walk cache
.. ==========================================================================

=================================
Global route overflow, north band
=================================

1 Failure
=========

The first global route (row ``gr-walker-band``) ended with overflow against
the adjusted capacity, a quarter of each layer's tracks held back for the
detailed router. The router's summary read:

.. code-block:: text

   [INFO GRT-9010] 459 gcell edges exceed the adjusted capacity by 473 tracks; all have free tracks.
   M2   576533  121096  21.00%   2 / 0 /  72
   M4   616619  204533  33.17%   2 / 0 / 146
   M6   568080  174326  30.69%   2 / 0 / 253
   [INFO GRT-9011] Tightest area (128.8, 107.2) (131.1, 109.4) um: 113% of what detailed routing can fill

The congestion report put the overflow on horizontal edges at x = 127 to
132 um, y = 87 to 105 um, below the east corner of the west walk-cache SRAM
and beside the gap where the AXI pins enter. The nets there were walker,
allocator and configuration logic, AXI address and data bits, and gated clock
nets of the walkers.

2 Diagnosis and fixes
=====================

The walkers, the allocator and the walk cache share the north band with the
pins of both walk-cache SRAMs and of the AXI port, and most of their traffic
runs east and west. The standard cells fill about a third of the room beside
the SRAMs, but the placer's target density of 0.60 let it pack them to 60%
in the band.

The changes below were tried in turn, each judged at global route.

1. A density cap of 40% over the AXI pin gap and 20 um below it (row
   ``gr-gap-cap``). The overflow fell to 355 tracks, and the tightest area
   moved west, to (117.4, 88.9) um, still in the band.
2. Less held back on M4 to M7 (0.15 instead of 0.25, row
   ``gr-upper-layers``). The overflow fell to 63 tracks, but the router then
   judged 4.5% of the die over what detailed routing can fill, against 1.0%
   before, so the overflow had only been hidden. This change was taken back.
3. A placement target density of 0.50 (row ``route-density-050``), near the
   cells' own share of the room, with the gap cap kept. The overflow stayed
   at 373 tracks, now below the east walk-cache SRAM.
4. More rounds for the global router (500 instead of 50) and a full route
   again after the repair in place of an incremental one (row
   ``route-band-overflow``). The first route ended at 217 tracks and the
   route after repair at 191, none of them short of raw tracks, with 0.8% of
   the die over what detailed routing can fill.

Detailed routing of that last global route showed that the overflow was
real. It gave up after five rounds with 855 violations, 520 of them shorts
and spacing on M4, and named the places:

.. code-block:: text

   [WARNING DRT-9910] 855 violations are left after 5 rounds; this layout does not close.
   Violations left: 278 Short on M4, 242 Metal Spacing on M4, 53 Lef58SpacingEndOfLine on M4, ...
     44 at ( 165.77 89.28 ) - ( 166.98 90.65 ): more nets than tracks
     13 at ( 113.98 105.31 ) - ( 115.22 105.38 ): pins or wires hemmed in by obstructions or supply wires
     Cells under those on the low layers: 27 OA332x1_ASAP7_75t_R, 3 SDFHx2_ASAP7_75t_R, ...

Both places lie in the band below the walk-cache SRAMs, the second at the
pin edge of the west one. The density cap was then widened from the gap to
the whole band below both SRAMs, 24 um deep, at 40% (row
``route-cache-band``). That pushed the crowd south, into the tops of the TLB
channels: global routing ended with 643 and 1,372 tracks of overflow, and
detailed routing with 1,690 violations at (164, 70) um, "more nets than
tracks". The cap was taken back to the gap alone (row ``route-gap-cap``).

3 Figures
=========

The next table gives the global route of each run. Overflow is given after
the first route and after the route that follows the repair, in tracks over
the adjusted capacity. Slack is after the repair on the global routes, at SS
for setup and at FF for hold.

====================  ==========  ==========  ==========  =============
Run                   overflow    WNS (ps)    hold (ps)   over DR fill
====================  ==========  ==========  ==========  =============
gr-walker-band        473 / 578   +59.0       +8.2        0.8%
gr-gap-cap            355 / 614   -30.0       +9.0        1.0%
gr-upper-layers       80 / 63     +36.0       +8.9        4.5%
route-density-050     373 / 417   +53.5       +8.9        0.9%
route-band-overflow   217 / 191   +61.0       +4.0        0.8%
route-cache-band      643 / 1372  +28.2       -9.6        1.5%
route-gap-cap         348 / 255   +41.6       +4.5        0.9%
====================  ==========  ==========  ==========  =============

4 Open
======

The north band is short of horizontal tracks for the traffic between the
walkers, the allocator, the walk cache and the AXI port. Density caps and
router settings move the crowd but do not remove it. What is left is a
change of floorplan: the walk-cache SRAMs take 17 um of the 38 um band over
84 um of its width, and their 280 pins and the 140 AXI pins all enter it
from above. Moving them out of the band, or turning them so that their pins
face along it, would give the band its full height.
