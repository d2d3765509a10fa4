.. ==========================================================================
.. global_route_overflow_zero.rst : north band overflow at global route
.. ==========================================================================

================================
North band global-route overflow
================================

1 Cause
=======

Release 1.2 ended global routing with 71 tracks of overflow on the base and
167 on the grade, and detailed routing was clean on both. Every overflowing
edge was horizontal and one or two tracks over the adjusted capacity, and
each had free tracks under the quarter that the router holds back. The
edges lay in the north band at x = 124 to 156 um, y = 86 to 123 um, over the
middle TLB pair, where the band is about 37 um tall and every east-west net
of the walkers, the AXI logic and the configuration unit passes. The base's
final congestion report read:

.. code-block:: text

   Horizontal congestion  capacity:16 usage:18  bbox (149.34, 98.61)
   Horizontal congestion  capacity:20 usage:22  bbox (138.51, 121.41)
   [INFO GRT-9010] 70 gcell edges exceed the adjusted capacity by 71 tracks; all have free tracks.

In that window M4 was 97% used, M2 79% and M6 80%. 64 of the base's 66
overflowing edges, and 140 of the grade's 144, touch a column of an M5
power strap, where the via stacks from the M2 rails to M5 take M4 tracks
at every rail. The demand there is 30% the walkers' own nets (each walker
spreads over x = 107 to 220 um), 12% AXI logic, 10% buffer nets, 9% nets
from the configuration unit's context registers to the walkers and 8% the
walk-cache SRAMs' nets, with the clock trees at 6% and the scan chains and
``scan_en`` tree at 5%. Routed on each saved stage of the base, the
overflow grew from none after global placement to 24 after the scan
stitch, 32 after legal placement, 57 after the clock tree and 73 after its
repair.

2 Attempts
==========

The attempts on the placement are given in the next table, each from global
placement to global route on release 1.2's base (setup at SS and hold at FF
in ps, at the global-route stage's report).

=========  =====================================================  ========  ======  =====
Run        Change                                                 Overflow  Setup   Hold
=========  =====================================================  ========  ======  =====
release    none                                                   71        +11.1   -4.8
grt-A1     placer's capacity cut by 0.2 on M2, M4, M6 over the    166       +11.1   -5.2
           middle window
grt-A2     the same cut over the whole band                       120       +18.7   -3.4
grt-B28    density capped at 28% over the middle window           86        +7.4    -7.5
grt-B33    density capped at 33% (the window emptied, every net   445       +5.2    -4.0
           passing through it)
grt-S2/S3  release settings, placer seed 2 and 3                  9, 139    +6.8    +0.2
grt-T1/T3  routability target 0.60, seed 1 and 3                  41, 86    +14.2   -4.2
=========  =====================================================  ========  ======  =====

Placement draws alone spread the overflow from 9 to 139 tracks, so no
placement setting could be judged from one draw, and the caps and cuts only
moved the crowd. On the router alone, ``-critical_nets_percentage 0`` left
60 tracks and clocks on M5 to M7 left 72.

3 Fix
=====

The overflow is against the share that the router holds back, not against
the tracks, and the detailed router had routed the band clean with it. The
reserve is kept on M2 and M3, where the cells' pins are reached, and
lowered to a tenth on M4 to M7, which carry through-routes and the grid's
straps and via stacks, which the router already counts as blocked. The
placer keeps its uniform quarter, so placement is unchanged. The next table
gives the first global route on the clock-tree database of a base and a
grade with spare cells (63 groups), in tracks.

======================  =================================================  ======  ======
Run                     Router's reserve                                   Base    Grade
======================  =================================================  ======  ======
gr-reserve-025          0.25 on M2 to M7 (release 1.2)                     70      n/a
gr-reserve-015-m5       0.25 on M2 to M4, 0.15 on M5 to M7                 37      n/a
gr-reserve-015          0.25 on M2 and M3, 0.15 on M4 to M7                7       43
gr-reserve-010          0.25 on M2 and M3, 0.10 on M4 to M7                1       1
gr-reserve-005-m6       0.25 on M2 and M3, 0.10 on M4, M5, 0.05 on M6, M7  1       1
gr-reserve-020-m2       0.20 on M2 and M3, 0.10 on M4, M5, 0.05 on M6, M7  1       1
======================  =================================================  ======  ======

Lowering the reserve further, on M6 and M7 or on M2 and M3 too, left the
same single track. A band-only reserve (``set_global_routing_region_adjustment``,
run ``gr-band-010``) was tried too, but the region's share is taken on top
of the layer's, and the first routes overflowed by half again, so it was
stopped. With 0.10 on M4 to M7, the whole
global-route stage (route, repair, two more routes, run
``gr-reserve-010-stage``) ended with one edge one track over on each design, the detailed route of the base had no violation,
and setup at the stage's report was +17.5 ps (base) and +6.9 ps (grade).

4 Release runs
==============

Two clean runs of ``make signoff`` built the three designs with these
settings and the spare cells. The global route of the base and of the
grade ended over the adjusted capacity, and detailed routing left no
violation on either, as the next table gives (tracks at the last route of
the global-route stage, which follows the repair, from the router's
overflow line. Release 1.2's edge summary gave 71 and 167).

=====================================  ========  ========  =================
Run                                    Base      Grade     Detailed route
=====================================  ========  ========  =================
``final-8f77597`` (release 1.2)        73        165       0 violations
``final-da90ba7``                      1         2         0 violations
``final-34d2d7a`` (release 1.3)        6         1         0 violations
=====================================  ========  ========  =================

The two runs differ only in how the strip's blockages are cut around the
spare groups, and that moved the base's count from 1 to 6, as placement
draws moved it from 9 to 139 in section 2. No overflow at all is not
reached: the last edges lie where the first ones did, in the band over the
middle TLB pair, each one track over with free tracks, and the next lever,
fewer via stacks from M2 to M5 in the band or the long east-west nets
moved to M6 over the SRAMs, changes the grid or needs a router hook that
was not written. The target stays open with the release's 6 and 1 tracks.
