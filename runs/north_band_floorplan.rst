.. ==========================================================================
.. north_band_floorplan.rst : walk-cache SRAMs apart, TLB pairs to the edge
.. ==========================================================================

==================================
North band floorplan and SRAM pins
==================================

1 Failure
=========

The committed floorplan was run again on the current RTL (row ``fp-base``).
Global routing ended over the adjusted capacity, and detailed routing did
not close:

.. code-block:: text

   [INFO GRT-9010] 477 gcell edges exceed the adjusted capacity by 486 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (117.4, 98.0) (119.7, 100.3) um: 114% of what detailed routing can fill; 1.0% of the die is above 100%.
   [INFO GRT-9010] 331 gcell edges exceed the adjusted capacity by 336 tracks; all have free tracks.
   [WARNING DRT-9910] 654 violations are left after 4 rounds; this layout does not close.
     14 at ( 118.14 87.98 ) - ( 119.38 88.73 ): more nets than tracks
     14 at ( 119.74 105.31 ) - ( 120.98 105.57 ): pins or wires hemmed in by obstructions or supply wires

Of the 654 violations, 588 lie on M4 at y = 105.31 um, along the pin edges
of the two walk-cache SRAMs, and 66 lie in the band below them. The run
``route-gap-cap`` has the same 588 at the pin edges and 398 in the band.

2 Diagnosis
===========

2.1 Band
--------

The congestion report puts almost all of the overflow on horizontal edges in
two narrow columns, at x = 114 to 120 um and x = 162 to 168 um, from the
bottom of the band up over the SRAMs. The gcells there have their usual
capacity (15 to 26 tracks, 2 to 7 over the SRAMs). Too many nets cross those
two lines east to west. Both lie below the walk-cache SRAMs, some 15 um from
their inner ends, where the band is only 17 um high.

The placement shows why those lines carry the most. Every walker's cells
spread from about x = 60 to 250 um, since each walker is fed by all eight
ports, and the allocator, the walk cache and the AXI port spread nearly as
far. The number of such nets that cross a line through the band is largest
near the middle of the die, where both SRAMs stood. The density cap over the
AXI gap emptied the middle further and pushed its logic to both sides.

The picture also shows the 13 um strips west of TLB SRAM 0 and east of TLB
SRAM 7 nearly empty, their rows too short for taps, while the logic of ports
0 and 1 spilled out of its channel into the band.

2.2 SRAM pins
-------------

Each SRAM pin is a 24 nm square of M4 on the SRAM's edge, and M4 runs east to
west. On an upright TLB SRAM the router leaves a pin along M4, outward. On a
turned walk-cache SRAM the pin edge runs along M4. The router then drops a
via from M5 onto each pin, and the M4 minimum area (0.002 um2) asks for a
patch, which it lays along M4, across the SRAM's M4 obstruction and beside
its own supply stripes:

.. code-block:: text

   Short  net:net1278 inst:u_walk_cache.g_way\[1\].u_ram.u_ram 153.7330 105.3120 153.8170 105.3360 M4
   Metal Spacing  net:VSS net:net1278 153.7200 105.3360 153.7330 105.3600 M4

That gives 274 shorts, 240 spacing, 36 corner and 38 end-of-line faults, the
same 588 in every run, whatever the congestion. No floorplan that keeps the
SRAMs turned removes them.

3 Runs
======

All runs are on the RTL of the AXI ID-table change, with synthesis shared.
Each was judged at global route, in the order below.

``fp-quarters``: the TLB pairs stand at a pitch of a quarter of the base
outline from the west edge, so SRAM 0 is flush with the core edge, SRAM 7
stops 1 um short of the strip, and the channels grow from 30.0 to 36.4 um.
The walk-cache SRAMs stand over the middles of the two halves, the AXI pins
are spread over the 100 um between them, and the cap over the old AXI gap is
removed. The overflow fell to 88 tracks, and was 137 after the repair. What
was left lay below the east SRAM, at x = 200 to 212 um. Traced to their
drivers, the largest group of nets there ran from the configuration unit to
all nine walkers and carried the context table (16 bases of 28 bits).

``fp-east-end``: the east walk-cache SRAM moved to the east end of the base
outline, so that the table crosses the band at its full height. The overflow
was 100 tracks, and 82 after the repair, with 0.2% of the die above what
detailed routing can fill. Detailed routing left 591 violations, 588 of them
at the SRAM pins and 3 elsewhere. This is the committed floorplan.

``fp-upright`` (not committed): the walk-cache SRAMs stand upright at the
north edge, each centred on the head of an outer channel, pins facing the
middle of the die, with the AXI pins between them. They then reach 4 um into
the channel heads. Detailed routing closed with no violation in 15 s.

4 Figures
=========

The next table compares the runs. Overflow is in tracks over the adjusted
capacity, after the first route and after the route that follows the
repair. Slack is after the repair at global route, and after extraction where
the run went that far, at SS for setup and at FF for hold.

===========  =========  ============  ========  =========  ========  =========  ===
Run          overflow   over DR fill  WNS (ps)  hold (ps)  WNS ext.  hold ext.  DRC
===========  =========  ============  ========  =========  ========  =========  ===
fp-base      486 / 336  1.0%          -3.7      +8.5       n/a       n/a        654
fp-quarters  88 / 137   0.3%          +96.5     +6.2       n/a       n/a        n/a
fp-east-end  100 / 82   0.2%          +51.0     +7.9       +106.7    +3.0       591
fp-upright   54 / 56    0.0%          +101.5    +6.5       +126.8    +2.6       0
===========  =========  ============  ========  =========  ========  =========  ===

In ``fp-east-end`` the tree builder gave ``u_walk_cache.g_way[1]`` a lead of
18.0 ps, under the 20 ps aimed at, and the repair after the tree added 2,833
hold cells (2,238 in ``fp-base``). The power grid left out 110 vias between
M4 and M5 (PDN-0195) along the west edge of TLB SRAM 4, where an M5 strap
runs 0.1 um inside it. That SRAM keeps the vias of its other three straps.
In ``fp-base`` the grid left out 36 vias between M2 and M5 in channel 0.

5 Open
======

The 588 violations at the turned SRAMs' pins stay until the walk-cache SRAMs
stand upright, which the plan's floorplan and the floorplan check do not yet
allow. The floorplan check passes ``fp-upright`` on every target but that of
turned walk-cache SRAMs with their pins facing south. It was not run through
sign-off. Upright, the SRAMs' M4 supply pins run east to west like the TLB
SRAMs', so the M5 straps cross them, and their grid of M6 straps was kept
unchanged in the run.

In ``fp-east-end`` the channels are 36.4 um wide, against the plan's 30 um,
and its hold slack at FF after extraction is 3.0 ps. It was not taken to GDS
or through sign-off beyond the early run of the CI flow, which passed.
