.. ==========================================================================
.. global_route_overflow.rst : global route overflow in the walker band
.. ==========================================================================

=========================================
Global route overflow in the walker band
=========================================

1 Report
========

The runs table gives 62 to 88 tracks of global-route overflow up to run
``hold-eco-3854194`` and 1,236 from ``final-9315054`` on, through the
release (``final-c7c6c66``). The router's last report of that release
gives 1,236 tracks over the adjusted capacity on 1,222 gcell edges, every
one of them with free tracks, and the tightest area at (137.9, 106.0) um,
at 108% of what detailed routing can fill.

The overflow lies on M4 (517), M6 (380) and M2 (335), in the walker band
below the walk-cache SRAMs, where the walkers and the allocator take 70 to
95% of the cell area of each 10 um column and the cells fill 50 to 60% of
the free area. Every edge had free tracks, so detailed routing completed
with no violation, but the router's rule that detailed routing starts from
no overflow was not kept.

2 What changed since the first freeze
=====================================

Three commits were built again from clean checkouts up to global route
(runs ``ovf-bisect-3854194``, ``ovf-bisect-29ef498`` and
``ovf-bisect-673de7d``, 4 threads each). Overflow is the router's report
after the repair on the global routes.

=============  ===================================================  ========
Commit         Change from the row above                            Overflow
=============  ===================================================  ========
``3854194``    last run with 62 (``hold-eco-3854194``)               62
``29ef498``    RTL of the second freeze (strict-equivalence          358
               loads, replay queue), outline derived as before
``673de7d``    outline and SRAM places from the frozen outline       1,236
               (TLB pairs up to 0.43 um further east, the shrink
               strip's edge 0.43 um east)
=============  ===================================================  ========

Neither change adds routing demand by itself. The RTL of the second freeze
has 257 fewer cells, and the floorplan moved the SRAMs by less than half a
micron. Each change only gave the placer a different start, and each new
placement of the walker band came out with less room for what the flow adds
after it. A global route of every saved stage of the release's build shows
where the demand arrives:

=================================  ========
Stage routed                       Overflow
=================================  ========
global placement                   6
scan chains stitched               171
detailed placement                 163
clock trees (with the scan_en      1,088
tree and the SRAM taps)
repair after the tree              1,137
=================================  ========

The placer routes only the netlist it places. The scan chains, the
``scan_en`` tree of 1,171 buffers for 12,996 loads and the ``clk_core``
tree come after it, and they raise the horizontal demand of the band by
about a third. With the placer's default routing target, the band was
placed for its own nets alone, and whether the later trees then fitted was
left to the particular placement: 62 tracks over at the first freeze, 1,236
after two changes that did not touch the band.

3 Fix
=====

Global placement is routability-driven, with the global router's layer
adjustment of 0.25 set before it, so that the placer's route estimate sees
the same capacity as the router. Its routing target is 0.70 of that
capacity (``place_route_share`` in ``flow/settings.tcl``), which leaves a
third of the band's tracks for the scan chains and trees that follow. The
placer then swells the cells of the band where its estimate exceeds the
target, and the band spreads into the channels beside it. The density
target stays 0.50.

Spreading the band costs setup slack at placement, which the repair after
the tree takes back. On the global routes the slew repair after hold repair
then took 4 to 13 ps from the walker-to-allocator return paths, so the
global-route stage repairs setup once more after it and routes every net a
third time (``flow/global_route.tcl``).

Placement targets that were tried before this one, on the release's
netlist at 900 MHz (runs ``ovf-e1`` to ``ovf-e5``, global route after
repair, the fix's second setup repair not yet in):

==========  ==============================================  ========  ========
Run         Placement                                       Overflow  WNS (ps)
==========  ==============================================  ========  ========
release     timing-driven, density 0.50                     1,236     +12.3
``ovf-e1``  routability-driven, default target              1,484     +31.3
``ovf-e2``  routability-driven, target 0.77                 128       +6.2
``ovf-e3``  timing-driven, density 0.45                     188       -8.5
``ovf-e4``  routability-driven, target 0.70                 79        +5.9
``ovf-e5``  target 0.70, ``u_cfg`` fenced to the east       110       -126.8
==========  ==============================================  ========  ========

The default target (``ovf-e1``) did not see the later trees and left the
overflow as it was. A lower density (``ovf-e3``) spread the whole block and
lost setup slack outside the band. Fencing the configuration unit
(``ovf-e5``) lengthened its paths to the ports. A target of 0.70 gave the
band its room at the least cost.

4 Result
========

The fix on the current flow (SRAM taps on branch nets) was run from
synthesis at both periods (runs ``ovf2-900`` and ``ovf2-1000``):

=====================================  ==========  ==========  ==========
Figure                                 release     900 MHz     1.0 GHz
=====================================  ==========  ==========  ==========
Placement WNS, ideal clocks            +32.4 ps    -17.7 ps    +5.8 ps
WNS after the tree and its repair      +11.6 ps    +15.7 ps    +10.5 ps
Global-route overflow, last report     1,236       71          167
Tightest area                          108%        103%        102%
Global-route WNS at SS                 +12.3 ps    +11.1 ps    +0.9 ps
Global-route hold at FF                -1.2 ps     -4.8 ps     -3.6 ps
=====================================  ==========  ==========  ==========

The overflow is back at the level of the first freeze, but not zero: 71
and 167 tracks remain over the adjusted capacity, all on edges with free
tracks, at the band's top rows under the walk-cache SRAMs. A lower target
would spread the band further into the channels that the port pipelines
use, and was not tried for lack of time. Detailed routing of both ended
with no violation (section 5 of the grade's record and the runs table).
