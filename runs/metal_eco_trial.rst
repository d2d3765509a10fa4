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

Two more groups take a chain each. The chain reads a net of the group's own
clock and passes the buffer, XOR2, XNOR2, NOR2, OR2 and AOI21 (at B), then
NAND2, AND2, OAI21, AOI22 and OAI22, into the spare flip-flop's D and the
clock gate's ENA. Every other input stays on its tie net and the clock
gate's GCLK stays open. The flip-flop's QN reaches only the next scan-in,
so the chain is seen in shift mode alone. The chains take the two groups
farthest apart among the spliced groups that have such a net within reach.
On the release's base the farthest group stood in the east strip, where no
such net lies, and the first list of run ``trial-34d2d7a`` stopped there
until this rule was added. Note that the NAND2 with a low input holds its
output at 1, so no timed path runs through the rest of the chain, and the
flip-flop and the clock gate see a constant 0 as before.

The next table lists the spliced nets of run ``trial-34d2d7a``. Setup and
hold are the slacks in ps at the net's driver before the edit and at its
former loads after it, and the added delay is the change of the late
arrival at SS and of the early arrival at FF at those loads.

==========  =============  =====================================  ======  ======  ======  ======  ======  ======
Group       Region         Spliced net                            Setup   Setup   Added   Added   Hold    Hold
                                                                  before  after   SS      FF      before  after
==========  =============  =====================================  ======  ======  ======  ======  ======  ======
spare_g05   south channel  ``hold_place_net5152``                 420.1   384.5   41.1    15.8    23.4    37.9
spare_g33   walker band    ``g_walker[4].u_walker._0243_``        374.5   345.7   31.9    11.2    82.2    93.0
spare_g65   crossbars      ``u_alloc._2235_``                     352.7   331.6   22.2    8.6     69.0    77.6
spare_g22   AXI            ``u_axi._0930_``                       371.7   346.1   28.6    10.0    53.2    63.0
spare_g74   east           ``g_port[6].u_port._2650_``            386.0   364.9   27.3    8.9     45.1    53.4
spare_g48   south channel  ``g_port[4].u_port._2156_``            913.2   887.6   28.7    10.7    27.4    37.4
spare_g87   east strip     ``net4405``                            199.5   155.7   49.5    19.1    81.6    99.2
spare_g00   north band     ``g_port[0].u_port._2185_``            483.5   450.3   37.4    13.5    71.4    84.7
spare_g27   south channel  ``g_port[2].u_port._1100_``            870.1   851.2   29.1    10.4    18.1    26.4
spare_g63   south channel  ``g_port[6].u_port._2140_``            298.8   279.1   24.0    8.7     138.0   148.6
==========  =============  =====================================  ======  ======  ======  ======  ======  ======

The edit script names the region of ``spare_g87`` a south channel, since
it stands at the south edge, and it is in the east strip. The net there,
``net4405``, feeds the buffer of an output port, whose setup slack fell
from 199.5 to 155.7 ps. The chains of ``spare_g87`` and ``spare_g00`` read
``net4957`` and ``g_port[0].u_port._0571_``, both of ``clk_core``, whose
loads gained 3.0 and 13.6 ps at SS from the buffer's input and its wire.

3 Runs
======

Run ``trial-40abde3`` made the first trial, on the first base with spare
cells (63 groups, 55,202 standard cells), and judged it with the sign-off
command without DRC. It found the tie nets named as their tie cells, which
no Verilog module can hold, so equivalence and the frozen check could not
load the netlist. They passed once the nets were renamed in copies of both
DEFs, and the base's nets are named apart since. Before any base had
spares, the stage was rehearsed on a copy of release 1.2's base with seven
groups placed in its fill, and its guards were seen to stop on an unknown
edit, on a net given two drivers and on a cell moved before the comparison.

Run ``trial-34d2d7a`` is ``make trial`` on a copy of the routed base of
the release run ``final-34d2d7a``, at commit ``34d2d7a`` with the chain
rule of section 2 in the edit script. It took 3.2 minutes, of which the
stage took 74 s (35 s to read, extract and time the start, 12 s for the
edits and both routes). The stage's report gave the figures in the next
table.

==========================================  ==================
Figure                                      Value
==========================================  ==================
edits                                       198
nets touched and routed again               68
their wire after the route                  261.0 um
cells changed                               0
router violations left                      0
router stops on pin access (DRT-1231)       0
untouched nets whose wires changed          0 of 56,491
worst setup slack at SS, start and end      +60.8 ps, +60.8 ps
worst hold slack at FF, start and end       +10.0 ps, +10.0 ps
==========================================  ==================

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

4 Sign-off
==========

Run ``trial-signoff-34d2d7a`` judged the trial of run ``trial-34d2d7a``
with ``signoff run signoff/iriomote_mmu_trial.toml --only
frozen,routing,drc,slack,electrical,clocks,equiv`` and four jobs, beside
two sign-off runs of the release run. It took 66 minutes, and every check
passed:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 414 s
   PASS  equiv        6 of 6 items passed, 608 s
   PASS  electrical   13 of 13 items passed, 1386 s
   PASS  slack        45 of 45 items passed, 1388 s
   PASS  routing      6 of 6 items passed, 1892 s
   PASS  clocks       16 of 16 items passed, 3262 s
   PASS  drc          3 of 3 items passed, 3917 s
   SIGNOFF PARTIAL iriomote_mmu_trial (not signed off): 7 passed; not run: ...

The frozen check found no cell added, removed, moved or resized against the
base's routed DEF, with its layers, pins and outline kept. The netlist is
equivalent to the release's synthesized netlist with scan held off.
Routing found no marker, open or short (613,618 um of wire, 110 um more
than the base), and setup at SS (+81.1 ps) and hold at FF (+7.5 ps) equal
the base's in sign-off, since no spliced path is the worst. The DRC deck
ran on 81 of the die's 403 windows and found no marker in the rules that
it judges, and 39,876 in the 13 rules that stock blocks break too (39,878
on the base). The verdict is PARTIAL because ``--only`` leaves the other
checks out, as the trial asks.

5 Open
======

The chain's timing through the gates after the NAND2 is not measured, since
that gate holds the rest constant. The retry after a pin access stop has
never run, because no stop occurred. The edit script's region names are
rough, as for ``spare_g87`` above.
