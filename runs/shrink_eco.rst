.. ==========================================================================
.. shrink_eco.rst : narrowed outline cut from the routed base
.. ==========================================================================

=======================
Narrowed-outline ECO
=======================

1 Run
=====

The shrink revision is an ECO on the routed base. ``make shrink`` reads the
base's final database (``SHRINK_START``, by default
``build/flow/6_final/iriomote_mmu.odb``) and writes the shrink's stages
under ``build/shrink``. ``flow/shrink/eco.tcl`` cuts the outline, rows,
tracks, grid and pins back to the new edge, legalizes the cells that must
move and routes their nets globally. The base's own detailed-route and
final scripts then run on the shrink's folder, and the base's GDS merge and
check take the shrink's DEF. The base of these runs is the database of
commit ``d369c5c`` (its stages are unchanged up to ``6a35875``), with
+66.9 ps of setup at SS and +18.4 ps of hold at FF in the flow's own
report.

Run ``shrink-eco`` is ``make shrink`` on commit ``1a77e26``. It reached the
checked GDS in under three minutes with four threads. The ECO report gave
the figures in the next table.

====================================  ==============================
Figure                                Value
====================================  ==============================
base outline                          308.502 x 123.390 um
shrink outline                        286.416 x 123.390 um (5,304 sites)
strip                                 22.086 um
width over height                     2.321
utilization by the plan's definition  56.12%
routed utilization                    63.70%
taps and end caps removed             776
end caps added at the new row ends    138
rows cut                              138
cells moved (none lay in the strip)   37, at most 1.782 um
east pins moved                       69
nets routed again                     111
grid shapes changed west of 264.8 um  0 of 65,613
====================================  ==============================

The placer had left the strip empty of logic under its density cap, so the
only cells moved are the 37 that stood on the last site of a cut row, where
the new end cap goes. Every other cell was locked while they were legalized.
The grid was built again on the new core by the base's grid script, and it
equals the base's shape for shape up to two M7 pitches from the edge. The
global route of the 111 nets ended with no overflow, and the detailed
router went from 7 violations in its first round to none in its sixth.

2 First sign-off run
====================

Run ``shrink-signoff-first`` judged the shrink with ``--only
slack,electrical,frozen,layout`` and four jobs. It failed one item.

.. code-block:: text

   FAIL  frozen       2 of 3 items passed, 500 s
     fail pins: 69 changes: cfg_data[0] (was M4 308.418 108.864 308.502
       108.888, is M4 286.332 108.864 286.416 108.888), ...

The 69 changed pins are the east pins (configuration, fault interrupt,
scan and ``test_mode``), which move 22.086 um west with the edge at their
own heights, as the specification asks. Their order was unchanged
(``pin_order`` passed), and no north or south pin changed. The frozen
table now excepts the east pins with that reason, and the project's
floorplan check holds their order on the new edge. The logic item found no
change, with 37 cells moved, none resized, added or removed, and 115 nets
rerouted.

The next table compares the shrink with the base. The base's sign-off
figures are those of ``signoff-third-pass``.

========================  =====================  ======================
Figure                    Base                   Shrink
========================  =====================  ======================
die area                  38,066 um2             35,341 um2
setup at SS, ``func``     +79.2 ps               +92.8 ps
hold at FF                +18.2 ps               +17.6 ps
IR drop VDD, VSS          0.57%, 0.46%           0.57%, 0.46%
power at TT               35.92 mW               35.92 mW
router violations         0                      0
cells moved, resized      n/a                    37 (0.06%), 0
========================  =====================  ======================

The worst setup path in both is the configuration input ``cfg_valid`` into
``u_cfg.payload_next``, whose pin now lies 22 um nearer its register, so it
gained 15 ps in the flow's report (+66.9 to +81.8 ps) and 13.6 ps in
sign-off. Hold moved by 0.6 ps.

No repair round followed. Setup, hold, slew, capacitance and fanout all
passed on the extracted shrink, so no cell was resized or added. At global
route, before detailed routing, the ECO's own report read +62.1 ps of setup
at SS and +21.0 ps of hold at FF on the routes' estimates.

3 Own checks
============

``make check-shrink`` ran the final design's own checks on the shrink, and
every one passed: the floorplan check against the base's routed DEF, the
SLVT share (4.20%, 2,705 of 64,429 cells), the scan shift through all 16
chains of the shrink's netlist, the four-state reset runs on the RTL and
the netlist, and the link reset trace. The floorplan check gave these lines
for the shrink's own targets.

.. code-block:: text

   PASS utilization 56.12% (synthesized cells 7192 um2, SRAMs 12640 um2), target 56%
   PASS outline 286.416 x 123.390 um, width over height 2.321, target 286.416 x
     123.390 um and 2.321 (52/56 of the base's 5713 sites)
   PASS empty strip east of 286.416 um
   PASS SRAM places equal to the base's
   PASS north and south pins at the base's places, 955 pins
   PASS east pin order of the base, 69 pins on the east edge, base 69

``make check-shrink-bad`` applies ``tests/cases/shrink_bad_edits.tcl`` to the
shrink's DEF: ten rows more of outline, a tap cell in the strip, the last
TLB SRAM 1 um west, a south pin one track east and two east pins traded. The
check failed all six of those targets, as it must.

4 Whole sign-off run
====================

Run ``shrink-signoff-whole`` is ``make signoff-shrink`` with four jobs on
the same database (commit ``1141a16``), after the east pins were excepted.
It took 86 minutes beside other runs, and ended as follows.

.. code-block:: text

   SIGNOFF OPEN iriomote_mmu_shrink (not signed off): 28 passed; open:
   record; not applicable: lock, antenna, rebuilt, levels, faults

Every check of the design passed, with the figures in the next table. The
frozen check found no change of logic, of the north and south pins or of
the pin order, and none of the 69 excepted names went unused. The share of
moved and resized cells is the goal ``cells_changed_share``, the moved and
resized cells over the placed cells.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
die area                            35,341 um2 (goal at most 35,341)
setup at SS, ``func``               +92.8 ps, ``cfg_valid`` to ``u_cfg.payload_next``
hold at FF                          +17.6 ps, ``scan_in[10]`` to ``g_port[4].u_port.fault_event``
removal in ``shift`` at FF          +33.9 ps
IR drop VDD, VSS                    0.57%, 0.46% (at most 3%)
power at TT                         35.92 mW
router violations, opens, shorts    0
DRC                                 no marker judged, on 76 of 377 windows
LVS                                 every pin and port on its net
cells moved, resized                37, 0 (share 0.00057, goal at most 0.2)
mutants caught                      28 of 30, 19 of 20 in control logic
==================================  ==========================================

The record check stays open, since ``runs/signoff.csv`` has no row of the
shrink yet, and ``signoff/pending`` carries it. The lock check had nothing to
compare in the worktree of the run, which has no locked files beside it.
Run on the shrink's configuration with the locked files, it passed. DRC
left 38,348 markers in 15 rules that stock blocks also break, which the
command does not judge.

5 Not done
==========

No repair round was needed, so the sizing and buffering step of the ECO
was not exercised. The shrink's views (``make shrink-views``: GDS, abstract
of 286.416 x 123.390 um, Liberty at SS and FF, netlist, SPEF and both SDCs)
were built once and not judged. ``make signoff`` does not yet build or
judge the shrink.

6 Later runs
============

The runs above cut the shrink at 52/56 of the base's sites. With the netlist
of the second freeze that gave 56.12%, over the 56% of the requirements, so
the width is now the fewest whole sites that hold the netlist at 56%
(286.848 um, 55.99%), and the base's strip starts there too. The shrink also
runs the base's hold ECO on its own extraction before its final stage. The
shrink of the final run ``final-777cd2c`` moved 43 cells (at most
1.188 um), resized none, added 19 delay cells and routed 169 nets again, and
passed sign-off with +88.8 ps of setup at SS and +7.7 ps of hold at FF
(*closure_runs.rst*). ``make signoff`` now builds and judges the shrink, its
views come from the same rules as the base's (``make views-shrink``), and
its record rows are in ``runs/signoff.csv``.
