.. ==========================================================================
.. metal_eco_trial.rst : metal-only ECO trial on the routed base
.. ==========================================================================

==========================
Metal-only ECO trial
==========================

1 Stage
=======

A late fix to a taped-out base is made in metal alone by the metal-only ECO
stage, ``flow/metal_eco.tcl``. It reads a routed database (``ECO_START``)
and a list of edits (``ECO_EDITS``), and writes the result under
``FLOW_DIR/6_final`` with the release's file names. An edit list holds three
kinds of line, applied in order.

============================  ==========================================
Edit                          Effect
============================  ==========================================
``net NET``                   a new signal net
``disconnect INST PIN``       the pin leaves its net
``connect INST PIN NET``      a free pin joins the net
============================  ==========================================

The stage extracts the start and reads the layout constraints over that
extraction. It then applies the edits inside an incremental global route,
takes the wires off every net whose pins changed, and routes those nets
again in detail. The dont_touch mark of a spare or a tie net is lifted for
its own edit and set again after it. A net left with two drivers, or with
loads and no driver, stops the stage. If the router stops on a pin without
access (DRT-1231), the nets that it names lose their wires too, and the
route runs again, at most three times. The stage then compares every cell
with the start (master, place, orientation and status) and stops on any
difference. The database, DEF and netlist are written before extraction,
and the make rules stream and check the GDS as the release does. The
reports in ``6_final`` give the router's markers, the timing at every
edited pin and load before and after, the untouched nets whose wires
moved, and the run time.

The stage cannot add, remove, move or resize a cell, swap a cell's master
or threshold voltage, change a supply pin, add or move a port, or remove a
net (a net emptied by the edits stays in the database). It repairs neither
timing nor antennas, and it leaves the fill as it is. A change that needs
any of these is not metal-only.

``make trial`` writes the trial's edit list from the routed base
(``flow/trial_edits.tcl``), runs the stage on a copy in ``build/trial`` and
streams the GDS. ``make signoff-trial`` judges it with the sign-off command
on ``frozen``, ``routing``, ``drc``, ``slack``, ``electrical``, ``clocks``
and ``equiv``, with ``signoff/iriomote_mmu_trial.toml``. That configuration
takes the base's settings, compares the netlist with the release's
synthesized netlist, and keeps the base's cells and fill in place, its pins
and its outline against the base's routed DEF.

2 Trial edits
=============

The trial splices the two spare inverters of ten groups into one short net
beside each group. The net's driver then drives the first inverter, and the
second inverter drives the net's former loads. A net qualifies when its
driver and loads lie within 12 um of the group, it has one to three loads
and no port, SRAM or spare pin, it is no clock, scan-in, scan-enable or
clock-gate enable net, its data belong to one clock, and it keeps at least
150 ps of setup and 5 ps of hold slack. The first group of each region is
the one with most cells of that region's unit around it, and the further
groups are those farthest from the groups already taken.

In the two groups farthest apart, a chain reads a net of the group's own
clock and passes the buffer, XOR2, XNOR2, NOR2, OR2 and AOI21 (at B), then
NAND2, AND2, OAI21, AOI22 and OAI22, into the spare flip-flop's D and the
clock gate's ENA. Every other input stays on its tie net and the clock
gate's GCLK stays open. The flip-flop's QN reaches only the next scan-in,
so the chain is seen in shift mode alone. Note that the NAND2 with a low
input holds its output at 1, so no timed path runs through the rest of the
chain, and the flip-flop and the clock gate see a constant 0 as before.

The next table lists the spliced nets. Setup and hold are the slacks at the
net's driver before the edit and at its loads after it, in ps. Added delay
is the largest change of the late arrival at SS and the smallest of the
early arrival at FF at the former loads.

==========  =============  ============  ==================================  =====  =====  =====  =====  =====  =====
Group       Region         Centre (um)   Spliced net                         Setup  Setup  Added  Added  Hold   Hold
                                                                             before after  SS     FF     before after
==========  =============  ============  ==================================  =====  =====  =====  =====  =====  =====
spare_g02   south channel  21.1, 8.4     ``hold_place_net5122``              427.5  391.3  41.7   16.1   16.4   31.1
spare_g24   walker band    110.2, 110.5  ``g_walker[4].u_walker._0243_``     374.6  345.1  35.4   11.6   84.5   95.7
spare_g49   crossbars      237.2, 110.5  ``u_alloc._2235_``                  337.6  316.2  22.4   8.7    69.0   77.6
spare_g15   AXI            76.2, 110.5   ``u_axi._0898_``                    340.5  312.2  31.4   11.0   53.9   64.3
spare_g55   east           263.2, 93.5   ``g_port[6].u_port._2650_``         383.0  360.7  28.5   9.1    55.1   63.5
spare_g35   south channel  178.2, 8.4    ``g_port[4].u_port._2156_``         916.3  890.9  28.6   10.7   28.3   38.3
spare_g00   north band     8.2, 86.4     ``g_port[0].u_port._2185_``         493.1  466.1  32.0   11.4   70.0   80.9
spare_g19   south channel  93.2, 25.4    ``g_port[2].u_port._1100_``         871.2  849.3  31.6   11.3   18.8   28.4
spare_g47   south channel  236.2, 25.4   ``g_port[6].u_port._2140_``         306.5  286.8  24.0   8.7    141.9  150.1
spare_g37   south channel  178.2, 76.5   ``g_port[5].u_port._1585_``         294.4  272.1  24.3   9.4    87.4   96.5
==========  =============  ============  ==================================  =====  =====  =====  =====  =====  =====

The chains of ``spare_g02`` and ``spare_g55`` read ``hold_eco_net5817`` and
``hold_eco_net6019``, both of ``clk_core``, whose loads gained 12.1 and
9.5 ps at SS from the buffer's input and its wire.

3 Run trial-40abde3
===================

Run ``trial-40abde3`` is ``make trial`` on commit ``40abde3``, on the routed
base with 63 spare groups (55,202 standard cells, +59.8 ps of setup at SS
and +10.0 ps of hold at FF in the flow's final report). It took 61 s with
four threads, of which the stage took 42 s (19 s to read, extract and time
the start, 8 s for the edits and both routes). The stage's report gave the
figures in the next table.

==========================================  ==================
Figure                                      Value
==========================================  ==================
edits                                       198
nets touched and routed again               68
their wire after the route                  142.5 um
cells changed                               0
router violations left                      0
router stops on pin access (DRT-1231)       0
untouched nets whose wires changed          0 of 55,972
worst setup slack at SS, start and end      +61.5 ps, +61.5 ps
worst hold slack at FF, start and end       +10.0 ps, +10.0 ps
==========================================  ==================

The detailed router started from the 68 nets alone and closed in its first
round.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

No pin access stop occurred, so the retry for DRT-1231 was not exercised.
The wires of every other net are unchanged, entry for entry, and a
comparison of the two DEFs found the same (26 nets of the base changed and
42 new, all of them touched by the edits). Every pin of each spare kind
that the trial uses was reached (the routing check below finds no open).

4 Sign-off
==========

Run ``trial-signoff-40abde3`` judged the trial with ``--only
frozen,routing,slack,electrical,clocks,equiv`` and four jobs. It took 35
minutes, nearly all of them in the clock check (2,101 s). Routing (no marker, open or short, wire
612,134 um), slack, electrical and clocks passed. Setup was +81.9 ps at SS
and hold +8.4 ps at FF. Equivalence and the frozen check could not run.

.. code-block:: text

   ERROR equiv        0 of 1 items passed, 91 s
     error run: yosys exited with 1: .../layout/final.v:264427: ERROR: Cannot add
     cell `\spare_g00_tie_0' because a signal with the same name was already created

The base names each tie net as its tie cell (``spare_gNN_tie_K``), which
one Verilog module cannot hold, so every netlist written from the base or
the trial fails to load. The fault is the base's, and the trial inherits
it. Run ``trial-renamed-40abde3`` renamed the tie nets to
``spare_gNN_low_K`` in copies of both DEFs and ran ``--only frozen,equiv``.
Both passed: the netlist is equivalent to the synthesized one with scan
held off, and no cell was added, removed, resized or moved, with 68 nets
routed again.

Before the base with spares existed, the stage was rehearsed on a copy of
release 1.2's routed base with seven spare groups placed in its fill. There
166 edits touched 63 nets, the router closed with no marker, no untouched
net moved, and ``frozen``, ``routing`` and ``equiv`` passed. The stage's
guards were seen to stop on an unknown edit, on a net given two drivers,
and on a cell moved before the comparison.

5 Open
======

The DRC deck was not run on the trial. Equivalence and the frozen check
pass only with the tie nets renamed, so the base's naming must change
before the trial can pass as built. The chain's timing through the gates
after the NAND2 is not measured, since that gate holds the rest constant.
The retry after a pin access stop has never run, because no stop occurred.
