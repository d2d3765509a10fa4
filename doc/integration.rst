==============================
Iriomote-MMU integration notes
==============================

1 Block
=======

Iriomote-MMU (``iriomote_mmu``) is a flat ASAP7 block that translates the
addresses of eight inference cores. It uses metal layers M1 to M7 and leaves
M8 and M9 to the chip's power. It holds ten SRAMs and about 52,000 placed
cells (estimate). The base outline, frozen at RTL freeze, is 308.50 x
123.39 um (38,066 um2), and the shrink revision's is 286.42 x 123.39 um. The ports and their protocols are specified in *Iriomote-MMU
interface specification*, and the block's design in *Iriomote-MMU design
plan*.

2 Clocks
========

The block takes two clocks, which are asynchronous to each other, as the next
table shows. Every crossing between them is inside the block, through
synchronizers, so the chip needs no phase relation between them.

============ ========== ========== ====== ===========================================
Clock        Function   Scan shift Edge   Source
============ ========== ========== ====== ===========================================
``clk_core`` 900 MHz    100 MHz    south  the cores' clock, as used by their DMA engines
``clk_noc``  1.0 GHz    100 MHz    north  the NoC router's clock
============ ========== ========== ====== ===========================================

The port budgets of section 4 assume that each clock reaches the block's pin
in step with the registers on the other side of that interface. The block's
clock insertion delay is in its Liberty models.

3 Resets
========

Both resets are active low and may be asserted at any time, asynchronously.
Each is released into its own clock inside the block, so the chip needs no
synchronizer and no order between them. A pulse shorter than one period of the
other clock is still seen. The chip should follow these rules:

1. Reset the NoC router's end of the AXI link together with ``rst_noc_n``.
   The block relies on no response to a read issued before a NoC reset
   arriving after it.
2. After ``rst_core_n`` rises, wait for ``cfg_ready``, which rises once the
   SRAMs have been cleared (interface specification, section 8.2). Then send
   SET_BASE and SET_ENABLE for each context in use. Every context is disabled
   after reset, and lookups of a disabled context fault.
3. The cores may present requests at any time. Each port holds
   ``xl_req_ready`` low until it can accept.
4. After a change of a context's base or page tables, send INVALIDATE of that
   context and wait for ``cfg_ready`` before relying on the new tables.

A core reset alone leaves the NoC side running, and the router keeps
answering the reads it holds. The block takes and drops those responses. A NoC
reset alone loses every outstanding read, and the block sends each one again
after the reset, so translations resume without help from the chip. In scan
test (``test_mode`` = 1) the reset pins act directly.

4 Port budgets
==============

The next table gives each interface's share of the clock period outside the
block. Paths of the chip between its registers and the block's pins must fit
within these input and output delays.

================================= ========= ========= ==============
Interface                         Prefix    Clock     Input, output
================================= ========= ========= ==============
Translation ports 0 to 7          ``xl_``   clk_core  445 ps
AXI4 read port                    ``axi_``  clk_noc   500 ps
Configuration and fault interrupt ``cfg_``  clk_core  610 ps
Scan                              ``scan_`` both      30% of period
================================= ========= ========= ==============

In scan shift every port has 30% of the 10 ns period. Every port is timed
with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load. The block's own share
of each path is in its Liberty models.

5 Pin edges
===========

The pins lie on three edges, as the next table shows. The west edge has none.

====== ============================================== ======
Edge   Pins                                           Count
====== ============================================== ======
south  ``xl_*`` of ports 0 to 7 in port order,         834
       ``clk_core``, ``rst_core_n``
north  ``axi_*``, ``clk_noc``, ``rst_noc_n``            121
east   ``cfg_*``, ``scan_*``, ``test_mode``             69
====== ============================================== ======

Each port's 104 pins are grouped along the south edge below that port's
pipeline, so each core's DMA engine should sit south of its own group.

6 Power
=======

The block's power pins are its vertical M7 straps (VDD and VSS). The chip's
horizontal M8 straps are expected to cross them and drop vias onto each one.
The block's static IR drop of at most 3% on each rail is its own budget,
measured from its M7 pins. The drop in the chip's grid, from its supply down
to those pins, adds to it and is the chip's budget. The requirements assume
the SRAM power in the first two columns of the next table. The block's drop
analysis takes each SRAM's power from the kit's Liberty view at the workload's
activity (third column), which is higher, so the drop is judged at the higher
current. Both figures rest on typical-only SRAM models and are estimates.

================== ====== ============= ================== =========
SRAM               Count  Assumed each  In the analysis    Total
================== ====== ============= ================== =========
fakeram_256x128    8      2.0 mW        2.58 to 2.60 mW    20.7 mW
fakeram_256x64     2      1.2 mW        2.58 to 2.60 mW    5.2 mW
================== ====== ============= ================== =========

7 Scan
======

The block has 16 scan chains, stitched in layout. Chains 0 to 14 shift on
``clk_core`` and chain 15 on ``clk_noc``, each from ``scan_in[i]`` to
``scan_out[i]``. In shift, ``scan_en`` and ``test_mode`` are 1 and both clocks
run at 100 MHz. ``scan_en`` also enables every clock gate, so the chip must
drive it as a scan signal with the 30% budget. In functional operation the
chip ties ``scan_en``, ``test_mode`` and ``scan_in`` low. The chain lengths
are reported with the hand-off netlist.

8 Shrink revision
=================

The scratchpad DMA hub east of the block may need more area, so the block is
delivered in two revisions, and the chip chooses after its floorplan review.
The shrink revision gives up a strip along the east edge, 7.1% of the width
(22.09 um), which takes the same netlist to 56% utilization. It is an
ECO on the routed base, with these properties:

* the netlist is equivalent to the base's,
* the SRAMs stay where they are,
* north and south pins keep their coordinates,
* east pins keep their order on the new east edge,
* nothing remains inside the strip,
* every limit of the base applies unchanged, except the outline ratio, which
  becomes about 2.32.

9 Hand-off views
================

The Makefile builds the views in the next table for each revision.

========== =============================================== ================
View       Content                                         Variants
========== =============================================== ================
GDS        merged layout with cells and SRAMs               one
LEF        abstract with pins, obstructions and M7 straps   one
Liberty    timing model of the block                        SS, TT and FF
netlist    Verilog with scan chains stitched                one
SPEF       extracted parasitics                             per corner
SDC        constraints                                      ``func``, ``shift``
========== =============================================== ================

The SRAMs have a typical-only timing model, so every figure that rests on it
is an estimate.
