.. ==========================================================================
.. integration.rst : chip integration of the block's revisions and grade
.. ==========================================================================

==============================
Iriomote-MMU integration notes
==============================

1 Block
=======

Iriomote-MMU (``iriomote_mmu``) is a flat ASAP7 block that translates the
addresses of eight inference cores. It uses metal layers M1 to M7 and leaves
M8 and M9 to the chip's power. It holds ten SRAMs. The ports and their
protocols are specified in *Iriomote-MMU interface specification*, and the
block's design in *Iriomote-MMU design plan*.

The block is delivered in two revisions with the same logic, and in a
1.0 GHz grade of the base (section 10). The chip uses one of them. The base has the outline frozen at RTL freeze. The shrink
gives up a strip along the east edge, so that the scratchpad DMA hub east of
the block can grow. It is an ECO on the routed base, whose SRAMs, north pins
and south pins stay where they are (section 9). Both revisions carry the cell
name ``iriomote_mmu``.

Every figure of this document comes from run ``final-be5bbc8``, the clean
``make signoff`` of commit ``be5bbc8`` (README, section 1), which run
``final-4b10e79`` repeated with the same figures, unless another run is
named; the grade's insertion delays, pin places and spare groups are read
from ``final-4b10e79``. The next table gives the size of each revision in that run.
Utilization is the synthesized cell area (7,253.1 um2) and the SRAM area
(12,640.3 um2, both from the shrink ECO's report) over the core area, as the
design plan defines it (section 5.1), and the routed figure counts every
cell of the final layout, the 1,767 spare cells of section 11 among them.

=====================  ======================  ======================
Figure                 Base                    Shrink
=====================  ======================  ======================
outline (die = core)   308.502 x 123.390 um    287.928 x 123.390 um
area                   38,066 um2              35,527 um2
cells and SRAMs        19,893.4 um2            19,893.4 um2
width over height      2.500                   2.333
utilization            52.26%                  55.99%
routed utilization     57.96%                  62.11%
standard cells         57,475                  57,519
=====================  ======================  ======================

2 Clocks
========

The block takes two clocks, which are asynchronous to each other, as the next
table shows. Every crossing between them is inside the block, through
synchronizers, so the chip needs no phase relation between them. Neither
clock period may be more than 1.4 times the other while either reset can be
asserted, frequency changes included, because the link reset relies on it.

============ ========== ========== ====== ===========================================
Clock        Function   Scan shift Edge   Source
============ ========== ========== ====== ===========================================
``clk_core`` 900 MHz    100 MHz    south  the cores' clock, as used by their DMA engines
``clk_noc``  1.0 GHz    100 MHz    north  the NoC router's clock
============ ========== ========== ====== ===========================================

``clk_core`` enters near the middle of the south edge and ``clk_noc`` near
the middle of the north edge, at the places given in section 5. The ten SRAMs
are clocked by ``clk_core``, and ``clk_noc`` serves only the NoC side of the
AXI port.

The next table gives each clock's insertion delay, from its pin to the clock
pins of the block's registers (SRAMs and clock gates left out), taken midway
between early and late arrival. It was read by the clock report of the own
checks from the base's final DEF of run ``final-be5bbc8`` and the sign-off
command's SS and FF parasitics. The registers include the spare flip-flops of
section 11. The shrink's means, read on its own final extraction, lie within
1.7 ps of the base's, and its earliest ``clk_core`` registers are 8.5 ps (SS)
and 3.3 ps (FF) earlier than the base's. The grade's figures are in
section 10. The ``clk_core`` tree also drives the ten SRAM clock pins, whose
load comes from the typical-only SRAM model at every corner, so its figures
are estimates.

============ ====== ========= ======== ======== ========
Clock        Corner Registers Minimum  Mean     Maximum
============ ====== ========= ======== ======== ========
``clk_core`` SS     12,406    235.3 ps 248.6 ps 264.2 ps
``clk_core`` FF     12,406    145.8 ps 157.2 ps 167.7 ps
``clk_noc``  SS     290       89.9 ps  92.4 ps  95.1 ps
``clk_noc``  FF     290       55.9 ps  58.8 ps  61.5 ps
============ ====== ========= ======== ======== ========

Each SRAM is clocked from a branch net of the ``clk_core`` tree through a
driver of its own, 31.9 to 36.4 ps ahead of the registers that drive its
inputs at FF and 51.4 to 56.2 ps ahead at SS in the base. The chip sees
none of this at the block's pins.

3 Resets
========

Both resets are active low and may be asserted at any time, asynchronously.
Each is released into its own clock inside the block, so the chip needs no
synchronizer and no order between them. A pulse shorter than one period of the
other clock is still seen. The chip should follow these rules:

1. Reset the NoC router's end of the AXI link together with ``rst_noc_n``.
   The block relies on no response to a read issued before a NoC reset
   arriving after it.
2. Either clock may stop while its own reset pin is low, after three of its
   edges in the reset, if it runs for four edges before the pin rises.
3. After ``rst_core_n`` rises, wait for ``cfg_ready``, which rises once the
   SRAMs have been cleared (*Iriomote-MMU interface specification*, section
   8.2). Then send SET_BASE and SET_ENABLE for each context in use. Every
   context is disabled after reset, and lookups of a disabled context fault.
4. The cores may present requests at any time. Each port holds
   ``xl_req_ready`` low until it can accept.
5. After a change of a context's base or page tables, send INVALIDATE of that
   context and wait for ``cfg_ready`` before relying on the new tables.

A core reset alone leaves the NoC side running, and the router keeps
answering the reads it holds. The block takes and drops those responses. A NoC
reset alone loses every outstanding read, and the block sends each one again
after the reset, so translations resume without help from the chip. In scan
test (``test_mode`` = 1) the reset pins act directly.

4 Port budgets
==============

The next table gives each interface's share of the clock period outside the
block, the same in both revisions. Paths of the chip between its registers
and the block's pins must fit within these input and output delays. The
minimum delay outside the block is 0 ps on every port.

================================= ========= ========= ==============
Interface                         Prefix    Clock     Input, output
================================= ========= ========= ==============
Translation ports 0 to 7          ``xl_``   clk_core  445 ps
AXI4 read port                    ``axi_``  clk_noc   500 ps
Configuration and fault interrupt ``cfg_``  clk_core  610 ps
Scan                              ``scan_`` both      30% of period
================================= ========= ========= ==============

Each budget is counted from the clock's arrival at the block's registers,
taken at the register nearest the mean insertion delay of section 2 (the
reference pin of each delay in the hand-off SDC). The chip must therefore
clock its own registers of each interface at that insertion delay, or take
the difference from the budget. In scan shift every port has 30% of the
10 ns period, and ``scan_en`` and ``test_mode`` have it in both clocks. Every
port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load. The
block's own share of each path is in its Liberty models.

5 Pins
======

The pins lie on three edges, and the west edge has none. The north and south
pins are the same in both revisions. The east pins lie at the same heights
and in the same order in both, on the east edge of each. Each translation
port's 104 pins are grouped along the south edge below that port's pipeline,
so each core's DMA engine should sit south of its own group. Within a group
the pins of the port's signals are interleaved, and the abstract (section 8)
gives every pin's place.

.. Generated pins, scripts/pin_table.py

The tables of this section are written by ``scripts/pin_table.py`` from the
final DEFs of run ``final-be5bbc8``, ``build/flow/6_final/iriomote_mmu.def``
(base) and ``build/shrink/6_final/iriomote_mmu.def`` (shrink). Coordinates are
pin centres in um from the lower-left corner of the die.

The next table gives the pins on each edge and the line on which their centres
lie.

=====  ====  =====  ===========  ===========
Edge   Pins  Layer  Base         Shrink
=====  ====  =====  ===========  ===========
south  834   M5     y = 0.042    same
north  121   M5     y = 123.348  same
east   69    M4     x = 308.460  x = 287.886
=====  ====  =====  ===========  ===========

The next table gives the x range of each translation signal of ports 0 to 3 on
the south edge, the same in both revisions.

==================  ================  ================  ==================  ==================
Signal              Port 0            Port 1            Port 2              Port 3
==================  ================  ================  ==================  ==================
``xl_req_valid``    26.220            50.892            97.452              109.836
``xl_req_ready``    31.212            52.236            97.740              109.548
``xl_req_vaddr``    18.732 to 31.596  36.012 to 52.140  90.732 to 106.956   108.492 to 118.860
``xl_req_context``  29.868 to 30.252  51.276 to 51.564  95.436 to 96.492    110.700 to 111.756
``xl_req_tag``      25.356 to 28.812  45.324 to 50.988  93.324 to 94.380    108.012 to 110.316
``xl_rsp_valid``    30.732            47.916            100.044             109.932
``xl_rsp_ready``    30.924            47.724            99.660              110.124
``xl_rsp_ppn``      31.692 to 34.764  43.212 to 50.796  95.532 to 103.212   113.484 to 121.644
``xl_rsp_attr``     34.092 to 34.956  48.588 to 48.780  100.428 to 101.196  117.132 to 117.516
``xl_rsp_fault``    33.996            49.644            101.964             111.372
``xl_rsp_tag``      29.388 to 30.828  42.924 to 47.820  93.612 to 94.860    110.508 to 112.140
port, all pins      18.732 to 34.956  36.012 to 52.236  90.732 to 106.956   108.012 to 121.644
==================  ================  ================  ==================  ==================

The next table gives the x range of each translation signal of ports 4 to 7 on
the south edge, the same in both revisions.

==================  ==================  ==================  ==================  ==================
Signal              Port 4              Port 5              Port 6              Port 7
==================  ==================  ==================  ==================  ==================
``xl_req_valid``    177.996             193.548             243.660             259.884
``xl_req_ready``    178.764             194.124             243.948             259.020
``xl_req_vaddr``    162.732 to 178.860  180.012 to 196.140  234.732 to 249.420  252.012 to 268.140
``xl_req_context``  173.292 to 174.732  189.612 to 189.900  245.388 to 246.828  259.308 to 261.228
``xl_req_tag``      175.596 to 178.668  189.324 to 191.724  246.540 to 249.036  259.116 to 263.052
``xl_rsp_valid``    175.308             192.300             240.396             258.060
``xl_rsp_ready``    174.924             192.396             240.492             258.156
``xl_rsp_ppn``      166.572 to 174.828  186.252 to 193.452  237.132 to 244.140  256.524 to 264.396
``xl_rsp_attr``     173.676 to 174.636  191.148 to 191.340  237.228 to 239.628  257.676 to 259.404
``xl_rsp_fault``    175.500             191.532             239.340             257.388
``xl_rsp_tag``      176.268 to 177.708  194.220 to 195.084  245.004 to 247.308  263.532 to 265.548
port, all pins      162.732 to 178.860  180.012 to 196.140  234.732 to 249.420  252.012 to 268.140
==================  ==================  ==================  ==================  ==================

The south edge also holds ``clk_core`` at x = 143.244 and ``rst_core_n`` at x
= 143.724.

The next table gives the pins of the north edge, the same in both revisions.

===============  ====  ==================
Signal           Pins  x
===============  ====  ==================
``axi_araddr``   40    101.004 to 192.780
``axi_arid``     4     170.124 to 172.236
``axi_arready``  1     168.492
``axi_arvalid``  1     168.780
``axi_rdata``    64    47.916 to 239.052
``axi_rid``      4     167.436 to 168.972
``axi_rlast``    1     94.668
``axi_rready``   1     167.820
``axi_rresp``    2     94.860 to 95.340
``axi_rvalid``   1     167.724
``clk_noc``      1     133.164
``rst_noc_n``    1     176.076
===============  ====  ==================

The next table gives the heights of the east pins, the same in both revisions,
which keep their order from south to north.

=================  ====  ==================
Signal             Pins  y
=================  ====  ==================
``scan_in``        16    0.780 to 118.956
``scan_en``        1     66.828
``scan_out``       16    76.812 to 81.228
``cfg_data``       32    110.892 to 122.604
``cfg_valid``      1     119.628
``test_mode``      1     119.724
``cfg_ready``      1     120.108
``cfg_fault_irq``  1     120.396
=================  ====  ==================

.. End of generated pins

6 Power
=======

The block's power pins are its vertical M7 straps (VDD and VSS), which run the
full height of the die. The straps of each net are 10.8 um apart, and VDD and
VSS alternate 5.4 um apart. The chip's horizontal M8 straps must cross them
and drop vias onto each one. The IR-drop analysis assumed M8 straps every
24 um for each net, VDD at y = 6 + 24 k um and VSS at y = 18 + 24 k um, which
on the 123.390 um height gives five of each (VDD at 6, 30, 54, 78 and 102 um,
VSS at 18, 42, 66, 90 and 114 um). It fed each M7 strap where one of them
crosses it. The chip's straps should cross at these heights, or at least as
densely.

.. Generated straps, scripts/pin_table.py

The next table gives the M7 straps of each revision, read from the final DEFs
of run ``final-be5bbc8`` by ``scripts/pin_table.py``. Every strap runs the
full height of the die.

========  ===  ======  =======  =======  ======  =====  ============
Revision  Net  Straps  First x  Last x   Pitch   Width  M8 crossings
========  ===  ======  =======  =======  ======  =====  ============
base      VDD  28      8.100    299.700  10.800  0.544  140
base      VSS  29      2.700    305.100  10.800  0.544  145
shrink    VDD  26      8.100    278.100  10.800  0.544  130
shrink    VSS  27      2.700    283.500  10.800  0.544  135
========  ===  ======  =======  =======  ======  =====  ============

The feed points of the IR-drop analysis of each revision are exactly these
crossings.

.. End of generated straps

The block's static IR drop of at most 3% on each rail is its own budget,
measured from its M7 pins. The drop in the chip's grid, from its supply down
to those pins, adds to it and is the chip's budget.

The requirements assume the SRAM power in the first two columns of the next
table. The block's drop analysis takes each SRAM's power from the kit's
Liberty view at the workload's activity (third column), which is higher, so
the drop is judged at the higher current. Both figures rest on typical-only
SRAM models and are estimates.

================== ====== ============= ================== =========
SRAM               Count  Assumed each  In the analysis    Total
================== ====== ============= ================== =========
fakeram_256x128    8      2.0 mW        2.58 to 2.59 mW    20.7 mW
fakeram_256x64     2      1.2 mW        2.60 to 2.61 mW    5.2 mW
================== ====== ============= ================== =========

7 Scan
======

The block has 16 scan chains, stitched in layout, the same in both revisions.
Chains 0 to 14 shift on ``clk_core`` and hold 826 or 827 flip-flops each, and
chain 15 shifts on ``clk_noc`` and holds 286, the spare flip-flops of
section 11 among them (scan report of the placement stage). Each chain runs
from ``scan_in[i]`` to ``scan_out[i]``. In shift, ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz.
``scan_en`` also enables every clock gate, so the chip must drive it as a scan
signal with the 30% budget. In functional operation the chip ties
``scan_en``, ``test_mode`` and ``scan_in`` low.

8 Hand-off views
================

``make views`` writes the views of each revision into a folder of its own,
with the file names of the next table. The names are the same in both
folders, and so are the cell name and the Liberty library names, so the chip
must take all its views of the block from one folder.

============ =========================================== ===========================
View         Content                                     File
============ =========================================== ===========================
GDS          merged layout with cells and SRAMs          ``iriomote_mmu.gds``
LEF          abstract with pins, obstructions and M7     ``iriomote_mmu.lef``
             straps
Liberty      timing model at SS, TT and FF               ``iriomote_mmu_slow.lib``,
                                                         ``iriomote_mmu_typical.lib``,
                                                         ``iriomote_mmu_fast.lib``
netlist      Verilog with scan chains stitched           ``iriomote_mmu.v``
SPEF         extracted parasitics at SS, TT and FF       ``iriomote_mmu_slow.spef``,
                                                         ``iriomote_mmu_typical.spef``,
                                                         ``iriomote_mmu_fast.spef``
SDC          constraints of ``func`` and ``shift``       ``iriomote_mmu_func.sdc``,
                                                         ``iriomote_mmu_shift.sdc``
============ =========================================== ===========================

The next table gives the folder of each revision and the outline of its
abstract as the read-back of the views found it in run ``final-be5bbc8``.

======== ========================== ========================
Revision Folder                     Abstract
======== ========================== ========================
base     ``build/flow/7_views``     308.502 x 123.390 um
shrink   ``build/shrink/7_views``   287.928 x 123.390 um
grade    ``build/grade/7_views``    308.502 x 123.390 um
======== ========================== ========================

The kit has one extraction model, so the three SPEF files of a revision are
extracted alike and differ only in the last digits of a few dozen values. The Liberty models are built without a driving cell on
the inputs, and the SDC files keep the ``BUFx2_ASAP7_75t_R`` driver of
section 4. The SRAMs have a typical-only timing model, which every corner
uses, so the SS and FF timing of every path through an SRAM is an estimate.

9 Changes in the shrink
=======================

The shrink is an ECO on the routed base of the same run. Its outline is the
fewest whole sites that hold the netlist at 56% utilization, at the base's
height. Every limit of the base applies to it unchanged, except the outline
ratio, which becomes 2.333. The ECO keeps the logic, the SRAM places and the
north and south pins. It moves the east pins west with the edge at their own
heights, in their order, and leaves nothing in the strip that it gives up.
The next table compares the two revisions. The figures come from the ECO's
report, the reports of the hold ECO and the final stage of each revision, and
the tables of sections 5 and 6, all of run ``final-be5bbc8``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Base
     - Shrink
   * - outline
     - 308.502 x 123.390 um
     - 287.928 x 123.390 um
   * - east strip given up
     -
     - 20.574 um wide, 138 rows cut, 21 placement blockages, 776 taps and end caps removed, 138 end caps added at the new row ends
   * - east pins
     - 69 at x = 308.460 um
     - 69 at x = 287.886 um, same heights and order
   * - north and south pins, SRAMs
     -
     - unchanged
   * - cells moved
     -
     - 334, at most 45.738 um, 331 of them from the strip (228 spare cells)
   * - hold cells (delay cells of the hold ECO)
     - 1,739 (797)
     - 1,783 (841)
   * - nets routed again
     -
     - 238, and 90 by the shrink's hold ECO
   * - M7 straps (VDD, VSS)
     - 28, 29
     - 26, 27
   * - grid shapes changed west of 266.3 um
     -
     - 0 of 66,311
   * - IR-drop feed points (VDD, VSS)
     - 140, 145
     - 130, 135

The strip of the base held 12 spare groups (228 cells) and 103 other cells,
and the ECO moved all of them west. Of the 103 other cells, 67 were
buffers of the east ports and 10 were buffers of the clock tree. The three other cells moved are those that reached into the sites of the
new end caps. The grid was built again on the new core by the base's grid
script and is unchanged up to two M7 pitches from the new edge, so the four
straps of the strip (VDD at 288.9 and 299.7 um, VSS at 294.3 and 305.1 um) are
gone. The shrink's hold ECO ran on its own extraction. It kept the clock of
every SRAM on the base's branch of the tree and driver, and resized no cell,
so sign-off counts the same 334 cells moved. It added 44 delay cells for the
44 hold endpoints that its first round read under the 10 ps margin (the worst
at -5.1 ps at FF).

10 The 1.0 GHz grade
====================

The grade is the base with ``clk_core`` at 1.0 GHz. It has the base's
outline, grid, M7 straps, interfaces and pin edges, and carries the cell
name ``iriomote_mmu`` too, so the chip takes all its views from the grade's
folder (``build/grade/7_views``) or from the base's, never from both. Its
netlist is synthesized and laid out at 1.000 ns from the same RTL, so its
cells and wiring differ from the base's, and it is not an ECO of it. Its
floorplan derives the TLB channel from its own netlist (37.582 um, against
37.542 um in the base), so its SRAMs keep the base's order and orientations
but stand slightly further east, the port 7 TLB SRAM at x = 270.384 um
against 270.192 um. Its pins lie on the same edges, but the pin placer
put 965 of the 1,024 signal pins at other places along their edge, up to
188.3 um from the base's, so the pin tables of section 5 hold for the base
and the shrink alone, and the grade's abstract gives its own. The next table
gives what differs.

=====================================  ======================  ======================
Figure                                 Base                    Grade
=====================================  ======================  ======================
``clk_core`` period, function          1.111 ns (900 MHz)      1.000 ns (1.0 GHz)
port budgets outside the block         445, 500, 610 ps        445, 500, 610 ps
left inside for a translation port     about 540 ps            about 435 ps
synthesized standard cells             46,369                  46,432
standard cells routed                  57,475                  57,716
standard-cell area                     9,422.2 um2             9,419.8 um2
routed utilization                     57.96%                  57.95%
SLVT share                             4.76%                   7.21%
``clk_core`` insertion, SS mean        248.6 ps                253.1 ps
``clk_core`` insertion, FF mean        157.2 ps                159.4 ps
worst setup slack at SS                +54.2 ps                +37.0 ps
worst hold slack at FF                 +7.9 ps                 +8.0 ps
=====================================  ======================  ======================

The chip clocks its own registers of each interface at the insertion delay
of the grade's clock, as section 4 says for the base. The grade's Liberty
models are timed at its own period, and the SDC of its views sets
``clk_core`` to 1.000 ns. The grade's power is measured on the bench's
workload at 1.000 ns: 40.27 mW at TT, the SRAMs at their Liberty power
(their share was not read again for this release), with a static drop of 1.02% on VDD and 0.87% on VSS.

11 Spare cells
==============

The base and the shrink carry 93 groups of spare cells for metal-only
fixes, and the grade 92, each with the mix of the plan (section 5.6): two
``INVx2``, a ``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``,
``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x2`` and
``XNOR2x2`` in LVT, two RVT ``SDFHx1`` scan flip-flops and an LVT ``ICGx1``
clock gate, with three ``TIELOx1`` cells that tie their inputs low. The
groups are named ``spare_gNN`` and their cells ``spare_gNN_KIND``, so a fix
can select them by pattern. They stand in the TLB channels, along the
south edge, in the north band and in the east strip, with every core site
within 20 um of each kind. The placement report
(``build/flow/3_place/spares.rpt``) gives each group's place and clock.
In the base and the shrink, 92 groups are clocked by ``clk_core`` and the
one beside the AXI logic by ``clk_noc``. The grade, placed in a build of
its own, has its groups near the base's places but none at that of the
base's ``spare_g47`` (x = 162.810 um, y = 62.100 um), so its later groups
are numbered one lower, and two of them beside its AXI logic are on
``clk_noc``. The spare flip-flops are in the scan chains of section 7, and
every spare's output is open or, for the flip-flops, on its chain.

The GDS, the netlist and the SPEF of every revision's views hold the spares
as placed cells, and the spare check of the final designs
(``make signoff``) finds every group complete, fixed, tied and in place.
In the shrink the east strip's groups were moved west with the strip's
other cells. A metal-only fix of the block changes its GDS, netlist and
SPEF and leaves its cells, pins and outline where they are.
