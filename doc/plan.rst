=========================
Iriomote-MMU design plan
=========================

1 Design
========

Iriomote-MMU is the shared address-translation unit of an eight-core
inference accelerator. Each core's DMA engine translates the pages of a
scratchpad tile through its own port, in bursts of thousands of pages. The
block is one flat level, ``iriomote_mmu``, in ASAP7 with metal layers M1 to
M7, at 900 MHz. Its ports and their behaviour are specified in
*Iriomote-MMU interface specification*.

Each port keeps a private TLB, because every core holds its share of TLB
capacity steadily and a shared TLB gains almost nothing (*mNPUsim: Evaluating
the Effect of Sharing Resources in Multi-core NPUs*, section 4.4.2). The
page-table walkers are pooled, because the cores' bursts of misses seldom
coincide, so a shared pool lends a bursting core more walkers than a fixed
share would (same paper, sections 4.2.1 and 4.4.1).

A request is accepted on its port and looked up in the port's TLB. A hit is
answered four cycles after acceptance. A miss enters the port's miss queue,
which merges it with a queued miss to the same 4 KB page. The allocator grants
queued misses to free walkers. A walker probes the walk cache for the deepest
upper-level entry, reads the remaining levels over the AXI port, and returns
the leaf through the return crossbar, which fills the port's TLB and answers
every merged request.

2 Units
=======

2.1 Units and planned cells
---------------------------

Each unit is one module. SRAMs, clock gates and synchronizers sit behind
wrappers (``tlb_ram``, ``walk_cache_ram``, ``clock_gate``, ``sync_cell``,
``reset_sync``). The walker count is the parameter ``NUM_WALKERS``, 8 as
planned and 6 to 9 once the first synthesis has counted cells. The next table
gives the planned cell counts, which are estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 10 50 20

   * - Unit
     - Copies
     - Contents
     - Planned cells
   * - ``xl_port``
     - 8
     - request register, lookup pipeline, TLB SRAM, fill and sweep engine, four-entry miss queue, six-entry replay buffer, hit and answer queues
     - 3,900 each
   * - ``walk_alloc``
     - 1
     - request slots, round-robin allocator, request and return crossbars
     - in the walkers' share
   * - ``walker``
     - 8
     - four-level walk state, entry checks
     - 1,700 each with its crossbar share
   * - ``walk_cache``
     - 1
     - 512 upper-level entries in two SRAMs, probe and fill arbiter
     - 1,400
   * - ``axi_read_port``
     - 1
     - read arbiter, two asynchronous FIFOs, AXI master with ID table
     - 2,500
   * - ``cfg_unit``
     - 1
     - packet decoder, 16-context table, invalidation control, interrupt
     - 1,300
   * - scan, clock gates, resets
     -
     -
     - 1,300
   * - clock tree and hold buffers
     -
     - added in layout
     - about 1,500

The total is about 52,800 cells, in line with the statement of work's 52,000.
Each walker moves the total by about 1,700 cells, so the range of 6 to 9
walkers spans 49,400 to 54,500 cells.

2.1.1 First synthesis and walker count
--------------------------------------

The first synthesis of the whole block counted fewer cells than planned,
chiefly because a walker with its crossbar share came out at about 1,300
cells. The next table gives the counts (runs ``place-w8`` and ``place-w9``
in the run records).

============================== ============== ==============
Figure                         8 walkers      9 walkers
============================== ============== ==============
synthesized cells              41,580         43,124
placed cells, before the tree  45,463         47,143
============================== ============== ==============

``NUM_WALKERS`` is set to 9, the count in the accepted range that comes
nearest 52,000 placed cells once the clock tree and hold buffers (about
3,000 to 4,000 cells) are added. The units below were not padded, and no
function was cut. The 9-walker synthesis by unit is 28,400 cells for the
eight ports, 6,325 for the walkers, 3,073 for the allocator, 1,994 for the
AXI port, 1,135 for the walk cache, 715 for the configuration unit and 1,450
at the top level.

Ten SRAMs are used. Eight ``fakeram_256x128`` (16.72 x 84 um) hold the TLBs,
one per port, and two ``fakeram_256x64`` (16.72 x 42 um) hold the two ways of
the walk cache. Neither has a write mask, and read data is valid only in the
cycle after the read, so every write carries a whole row and every read is
registered in the next cycle.

2.2 Translation port
--------------------

A TLB row holds both ways of one set. The next table gives the 64 bits of one
way.

=============== ===== =========================
Field           Bits  Content
=============== ===== =========================
valid           1
size            1     64 KB page
context         4
tag             28    VA[47:20]
PPN             28    PA[39:12]
readable        1
writable        1
=============== ===== =========================

The set index is VA[19:12] for both page sizes, so a lookup is one SRAM read.
A 64 KB page is entered in the set of the 4 KB page that missed. Its other
4 KB pages need walks of their own, which the walk cache shortens to one read.

The lookup pipeline has four stages. The next table follows a hit accepted at
edge 0 to the edge at which the core takes its response.

===== ===== ========================================================
Edge  Stage Work
===== ===== ========================================================
0     P0    request accepted into the request register
1     P1    SRAM read of set VA[19:12] (the cycle's one SRAM operation)
2     P2    both ways compared with context and tag, result registered
3     P3    hit loaded into the output register (miss to the miss queue)
4           response taken by the core
===== ===== ========================================================

The count is exactly four edges, with no spare cycle, so every stall is taken
before acceptance. A fill, a sweep step or a replayed lookup claims its SRAM
cycle two cycles ahead and drops ``xl_req_ready`` for the cycle that would
have used it. A miss answer takes an output cycle that no hit will use, either
a natural gap or one made by dropping ``xl_req_ready`` for one cycle. Under a
slow, steady ``xl_rsp_ready`` the answer queue may never drain while hits keep
entering, so once an answer has waited 12 cycles the port stops accepting
lookups until it has entered, and its wait is bounded by the responses
already owed. Only ``xl_rsp_ready`` held low by the core can delay an
accepted hit.

The miss queue has four entries, one per missed request. A miss compares its
context and VA[47:12] against the registered entries and follows a match
instead of starting a walk. A result arriving in a cycle is bypassed into that
cycle's merge compare, and a follower takes its leader's result when the
result arrives or when it joins, whichever is later. A leader requests a walker
through the port's request slot, which holds one request and returns one credit
to the port. Leaders are sent, results answered and fills made in round-robin
order over the four entries, so none is passed over by more than three
others of its port while the port keeps missing. Every entry has room for its result, so a port takes a result at
once and never holds a walker. A fill is a read and a write of the set, one
fill at a time per port, and may be written after the result's first answer. An
entry is freed only once it has been answered and its fill written, so a miss
to a page being filled merges instead of starting a second walk. A fault
result closes its entry to new followers from the cycle in which it arrives,
and a later miss of the page starts a walk of its own. A fault is never
written, so an entry that kept taking followers could pass the old fault to a
core that retries the page after software has mapped it.

A miss that finds no free entry waits in a six-entry replay buffer and is
looked up again once an entry frees. Waiting misses take freed entries in the
order in which they were accepted. The replay buffer is a queue, and while it
holds a miss, every lookup that misses joins its tail, even when an entry is
free or the lookup would follow an open entry. Only a replay can then take an
entry, so an entry that frees is kept for the head from that cycle. One replay
is in flight at a time. The head is replayed when an entry is free and takes
it as a leader or as a follower, and a replay that hits takes no entry, which
passes to the next head. A waiting miss is therefore replayed no later than
at the sixth entry that frees after it joined the buffer, one for each place
ahead of it and its own. An entry frees once it has been answered and, unless
its result is a fault, its fill has been written. Without the order, a lookup compared between a replay's claim and
its compare took the freed entry, the replay missed again, and under a steady
stream of new misses the oldest miss was never replayed.

``xl_req_ready`` is computed so that every accepted lookup finds its SRAM
cycle, a place for its answer and, should it miss, a place in the replay
buffer. Answers wait in a four-entry answer queue behind P3, which ready
counts in the same way (the count accepted while ``xl_rsp_ready`` is low is
given in the interface specification). The ready register is loaded one cycle ahead,
so when it is computed the lookup in the request register, the lookup that
may be accepted at the next edge and the one that the new value admits are
all uncompared. The lookup being compared is counted from the compare itself.
Ready is high only if the replay places in use after this cycle's compare and
those three lookups number at most six, so hits run at full rate with the
miss queue full and up to three misses waiting. Only replay places are
counted, because a miss that finds the buffer occupied joins it whatever the
miss queue holds. With the three entries first planned every place was held,
and a port with its miss queue full accepted two lookups in three cycles with
one miss waiting and one in three with two. The three added entries cost
about 340 cells per port.

2.3 Allocator and crossbars
---------------------------

Each port has one request slot in ``walk_alloc``, filled from its miss queue
over a registered link. In one cycle the allocator grants requesting slots to
free walkers in round-robin order over the ports, advances the round-robin
pointer, marks the walkers busy and clears the granted slots, so the next
cycle's requests see the result. The n-th requesting port in priority order
takes the n-th free walker, so all grants of a cycle are found in parallel.
The pointer moves one past the first requesting port in priority order,
which is granted whenever any walker is free. That keeps the count of free
walkers off the pointer's path, and every port is still served within eight
cycles that grant. The grants are registered, and the request crossbar moves each granted request
to its walker in the next cycle under those registered selects. The return
crossbar moves each finished result to its port, one per port per cycle in
round-robin order over the walkers, and frees the walker in that cycle.

2.4 Walkers
-----------

A walker holds one walk. It samples the context's base and enable at walk
start, probes the walk cache for levels 2, 1 and 0 in that order, and reads
the remaining levels through the AXI port, one read at a time. It checks each
entry against the rules of the interface specification (section 4.2) and
offers each table entry read with an OKAY response to the walk cache.

2.5 Walk cache
--------------

The walk cache holds level-0 to level-2 table entries, tagged by context,
level and VA prefix (VA[47:39], VA[47:30], VA[47:21]), in 256 sets of two
ways, one way per ``fakeram_256x64``. Probes and fills share the SRAM port
through a round-robin arbiter. Walks that start together in a cold region
each read every level, because no walker waits for another's fill. This costs
reads, not correctness, and is left as it is.

2.6 Invalidation
----------------

INVALIDATE stops new grants and waits until no walk is outstanding. A walk
counts as outstanding from its grant until its port has written or dropped
its fill and its walk-cache fills are written, so results still on the return
links are counted. All eight TLBs and the walk cache are then swept in
parallel, each set read and rewritten with the context's entries cleared, 256
sets in 512 cycles. Lookups wait while the sweep holds the SRAMs, and the
sweep closes every miss-queue entry to new followers. No walk that began
before the invalidation can fill afterwards, and no later miss is answered
from an earlier result.

2.7 AXI read port and configuration unit
----------------------------------------

The core side of ``axi_read_port`` arbitrates the walkers' reads in
round-robin order, holds each walker's read until its response returns, and
passes it through an asynchronous FIFO with Gray-coded pointers to the NoC
side. The NoC side drives AR from registers, takes R into registers and
returns the data through a second asynchronous FIFO. Its table of outstanding
IDs drops responses to reads issued before a core reset.

``cfg_unit`` decodes the packets, keeps the base and enable of 16 contexts,
runs the invalidation and holds the fault interrupt.

3 Clocks, resets and modes
==========================

The block has two asynchronous clocks, given in the next table with the
uncertainties of the statement of work.

============ ========= ============ ====== ======
Clock        Function  Scan shift   Setup  Hold
============ ========= ============ ====== ======
``clk_core`` 1.111 ns  10 ns        33 ps  8 ps
``clk_noc``  1.0 ns    10 ns        30 ps  8 ps
============ ========= ============ ====== ======

``clk_noc`` clocks the NoC side of the AXI port and ``clk_core`` everything
else. The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz. Setup is checked at SS
(0.63 V, 100 C) with 5% OCV, and hold at every corner, FF included.

Each reset is asserted asynchronously and released by a two-flop
synchronizer (``reset_sync``) in its own clock, bypassed by ``test_mode``.
Every other flip-flop has a synchronous reset or none, because ASAP7's scan
flip-flops have no asynchronous reset. The synchronizer's test-mode bypass is
an AND-OR cell and an inverter of the kit, instantiated and kept, since
synthesis gave an inferred multiplexer the consensus term of pin and second
stage, which led ``rst_core_n`` past the flip-flops to 1,739 register and
clock-gate pins with ``test_mode`` at 0. The behaviour of each reset alone is
specified in the interface specification (section 8).

A link reset, active when either pin is low, empties both asynchronous FIFOs.
Each reset pin has a synchronizer in each clock, and no gate stands ahead of
a synchronizer's asynchronous reset, because a gate of both pins could lose a
pulse of a fraction of a nanosecond that the domain's own synchronizer still
caught, which reset the NoC side and left the link open. A synchronizer's
output falls with its pin, while the link registers behind it have
synchronous resets and keep running, so a falling pin reached some of them
at one edge and others at the next. Each side therefore takes both pins'
synchronized resets through a further two-flop synchronizer (``sync_cell``)
in its own clock, and its link reset changes only at its own edges. The
domain's own reset takes this path as well: a side cleared at its own first
edge would change its pointers while the other side still acts on them.

The pointers clear while the link reset is active, and each side stays closed
for 3 more cycles (the quiet count). The argument takes a pin pulse at time
t, edges 1, 2, 3 of each clock counted from t, a side A of period T_A, a side
B of period T_B, and the bound D of one NoC period that the constraints put
on the pointer paths. A longer pulse only moves the reopening later, so the
short pulse binds.

1. Closing. B's link reset is active from its third edge at the latest, so
   B acts on the link for the last time at its edge 3, before t + 3 T_B. A
   clears its pointers at its edge 3 at the earliest, after t + 2 T_A, and B
   uses the cleared value only after two more of its edges, after
   t + 2 T_A + 2 T_B. B is closed by then if T_B <= 2 T_A.
2. Reopening. B clears its pointers by its edge 4, before t + 4 T_B, and the
   cleared value is at A's synchronizer by t + 4 T_B + D. A's link reset ends
   at its edge 4 at the earliest, and the quiet count keeps A closed through
   edge 7, so A samples B's pointers first at edge 8, after t + 7 T_A. This
   holds if 4 T_B + D < 7 T_A.
3. Own reset. Until its link reset arrives, a side in its own domain reset
   runs its link logic on for up to three edges with its control registers
   cleared. It sends no new read and gives no response to a walker, and what
   it moves in the FIFOs is emptied by the link reset that follows. Each
   held read is sent again after the link reopens.

The next table gives the margins at the two clocks, for each side in the
role of A.

============ ============ =================== =====================
A            B            Closing margin (ns) Reopening margin (ns)
============ ============ =================== =====================
``clk_core`` ``clk_noc``  1.222               2.777
``clk_noc``  ``clk_core`` 0.889               1.556
============ ============ =================== =====================

With D equal to the NoC period, both conditions hold while neither period is
more than 1.4 times the other.

4 Timing budget
===============

The next table gives the paths expected to bind at SS with 5% OCV and 33 ps
of uncertainty, out of 1,111 ps. The SRAM figures rest on the typical-only
SRAM model and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Path
     - Estimate
     - Plan
   * - TLB read and tag compare to P2
     - 240 ps SRAM (typical view, 10% derate) and 350 ps compare
     - one stage
   * - Allocator grant, pointer and busy update
     - 700 ps
     - slots and allocator placed together, selects registered
   * - Miss-queue merge compare and allocate
     - 550 ps
     - compare against registered entries
   * - Port link to request slot, walker to port
     - 150 ps of wire
     - registered at both ends
   * - Translation port to or from its register
     - 445 ps outside, about 540 ps inside
     - first and last stage registered
   * - Hold into the SRAM inputs at FF
     - 50 ps required, about 45 ps from a register
     - SRAM clocked 30 to 40 ps early
   * - AXI port at 1.0 GHz
     - 500 ps outside
     - every AXI signal registered

The time left inside the block for a translation port follows from the next
table. The flip-flop setup is an estimate at SS.

=============================================== ===========
Step                                            ps
=============================================== ===========
clock period                                    1,111
less input or output delay outside the block    666
less setup uncertainty (33)                     633
less port-register skew (30)                    603
less flip-flop setup (about 35)                 568
divided by 1.05 for OCV on the path             541
=============================================== ===========

About 540 ps therefore remain for the path between a translation pin and its
register, in either direction. At the 1.0 GHz grade, whose port budgets are
the same in picoseconds, 1,000 ps less the same steps leave about 435 ps.

The SRAM inputs need 50 ps of hold in the SRAM model, and 8 ps of hold
uncertainty comes on top. A register next to the SRAM delivers new data about
45 ps after the clock at FF, so each of the 1,252 SRAM inputs (138 per TLB,
74 per walk-cache SRAM) would fall 13 ps short, and up to 22 ps with skew and
OCV. Buffering them would take 2,500 to 6,000 cells. Instead, each SRAM clock
pin joins the register tree above the leaves, so that the SRAM is clocked
before the registers that drive it. The lead adds to the hold slack of the
SRAM inputs and to the setup slack of the read path, and is taken from the
setup slack of the paths into the SRAM. The next table gives these paths at
two leads, from runs ``base-6a35875`` and ``hold-eco-a672e70``
(runs/README.rst). The lead is measured at FF after the tree, as the mean
late arrival at the input registers less the arrival at the SRAM clock pin,
with the SRAM clock net estimated on M6. The least hold slack is that of the
placement before any hold repair, and the setup slacks are those of the
extracted design at SS.

==================================================  ===========  ===========
Path                                                lead 25 ps   lead 35 ps
==================================================  ===========  ===========
Least hold slack into the SRAM inputs, FF           16.8 ps      30.9 ps
Least setup slack into the SRAM inputs, SS          161.9 ps     146.3 ps
Least setup slack of the SRAM read path, SS         235.2 ps     250.8 ps
==================================================  ===========  ===========

Each SRAM is therefore clocked 30 to 40 ps ahead at FF, aiming at 35 ps. No
SRAM input then needs a hold cell, and the paths on both sides of the SRAM
keep setup slack, at least 129.8 ps into the SRAM inputs at 900 MHz (run
``sramclk-49ab763``) and 55.7 ps at the 1.0 GHz grade
(``sramclk-grade-49ab763``). The window holds the lead of the extracted
design: the mean, over the registers that drive the SRAM's inputs, of their
clock arrival less the SRAM's, midway between early and late, as the clock
report of the final design reads it.

The lead must also track the register tree from FF to SS, since at SS it is
taken from the setup slack of the paths into the SRAM. A lead made of the
tree's own buffers and short wires grows by the tree's ratio r of mean
insertion delay at the register clock pins, SS over FF. Wire delay hardly
changes between the corners, so a lead carried by a long SRAM clock wire
grows by more than r, because the SRAM's own arrival grows by less. The SS
window is therefore the FF window times r. The clock report measures r on
the design that it reads and fails an SRAM whose mean lead at SS lies
outside that window. The next table derives the window for run
``final-c7c6c66``.

==================================================  ================
Quantity                                            Value
==================================================  ================
Mean insertion of ``clk_core`` registers, SS        234.3 ps
Mean insertion of ``clk_core`` registers, FF        149.4 ps
Ratio r                                             1.569
SS window, 30 r to 40 r                             47.1 to 62.8 ps
==================================================  ================

In that run the SRAMs of port 6 and walk-cache way 0 were clocked from the
root net over SRAM clock wires of 140 and 190 um. They led by 35.4 and 34.1
ps at FF but by 79.6 and 77.4 ps at SS, 24 ps above r times their FF lead.

The taps are therefore taken from the branch nets of the register tree
alone. The trunk from the clock port to the first net that feeds two or
more tree buffers, and that net itself, span the die and are never tapped.
A branch net can take an SRAM when its driver stands within 80 um of the
SRAM's clock pin, and the SRAM's own driver is placed beside that driver,
so the SRAM clock wire stays as short as the tree's own branches. The
driver size (BUFx3 to BUFx12f) and a BUFx4f in front of the driver, which
takes 8 to 10 ps away at FF, give the fine steps between the levels of the
tree.

The taps are chosen in two steps. Each takes the choice whose worse error is
least, of two errors: the FF lead less 35 ps, and the SS lead divided by
the ratio of its registers' arrivals, less 35 ps. The tree stage chooses on
estimated clock nets. In run
``final-777cd2c`` those estimates read 4 to 6 ps more lead than extraction
on six of the eight TLB SRAMs. The ECO stage on the routed database
therefore reads each lead again at both corners on the flow's extraction,
which agreed with the sign-off command's within 0.5 ps on every SRAM of
that run. It moves each SRAM whose FF lead or scaled SS lead lies outside
32 to 38 ps to the branch net, driver size and front buffer whose change of
lead on the estimate brings it nearest 35 ps at both corners. The next
extraction confirms each move, before any hold cell is placed.

Hold is repaired past the target by the error of the parasitics that each
stage sees, measured per endpoint against sign-off on run ``base-6a35875``,
as the next table gives. The error is the sign-off slack less the stage's
slack, at the first percentile of the scan inputs and of the other register
inputs that sign-off reads under 40 ps (11,300 and 1,900 endpoints).

============================  ==================  ========  ==========  ======
Stage                         Parasitics          Scan      Register    Margin
============================  ==================  ========  ==========  ======
Repair after the tree         placement estimate  -4.9 ps   -6.2 ps     5 ps
Repair on the global routes   global routes       -7.2 ps   -6.4 ps     0 ps
ECO after detailed routing    extraction          -2.3 ps   -2.3 ps     6 ps
============================  ==================  ========  ==========  ======

The global routes are repaired to the target alone, because the ECO after
detailed routing pads every endpoint that extraction leaves under 6 ps. The
largest error of extraction against sign-off was 4.2 ps on this run and
5.4 ps on run ``hold-eco-a672e70``, which the ECO's margin covers. Each
margin is counted beyond the 8 ps of hold uncertainty.
Long paths found at the first placement are fixed in the RTL until placed
timing at SS, with scan, clock gates, OCV and uncertainty, is within 5% of
the period.

5 Floorplan
===========

5.1 Outline
-----------

Utilization is the standard-cell area of the synthesized netlist (before scan
replacement, buffering and the clock tree) plus the SRAM area, over the core
area. The same measure gives the base's 52% and the shrink's 56%, and the
routed utilization is reported beside it. The next table derives the outline
from the plan's estimate and from the netlist of the first RTL freeze (9
walkers, six replay entries a port). The outline was frozen there, in whole
rows of height and whole sites of width, and the floorplan script takes it as
frozen. The last column gives the netlist of the third freeze, which
carries the translation port's round-robin picks and answer hold, on that
outline.

============================================ ========== ========== ==========
Quantity                                     Estimate   First      Third
                                                        freeze     freeze
============================================ ========== ========== ==========
standard cells                               6,700 um2  7,192 um2  7,253 um2
eight TLB SRAMs, 16.72 x 84 um               11,236 um2 11,236 um2 11,236 um2
two walk-cache SRAMs, 16.72 x 42 um          1,404 um2  1,404 um2  1,404 um2
cells and SRAMs                              19,340 um2 19,832 um2 19,893 um2
core area at 52%                             37,190 um2 38,066 um2 frozen
height, sqrt(area / 2.5)                     122 um     123.39 um  123.39 um
width, 2.5 x height                          305 um     308.50 um  308.50 um
utilization                                  52%        52.10%     52.26%
============================================ ========== ========== ==========

The shrink revision keeps the netlist and the height of 123.39 um and raises
utilization to 56%. Its width is the fewest whole sites that hold the
netlist's cells and SRAMs at 56%, which the floorplan script computes from
the netlist. For the netlist of the third freeze that is 5,332 sites,
287.928 um, at 55.99% utilization, so the east strip that it gives up is
20.574 um wide. The shrink's width is 2.333 times its height, and this ratio
is the shrink's own outline target.

5.2 Macro placement
-------------------

The eight TLB SRAMs stand upright along the south edge in four facing pairs.
Their pins all lie on one long side, so the left SRAM of each pair is mirrored
and both face the channel between them. The pairs start flush at the west
core edge, one pair every quarter of the base outline, so each channel is
about 37 um wide and holds the pipelines of its two ports, and the last SRAM
stops 1 um short of the strip. The SRAMs are 84 um tall, which leaves a north
band of about 37 um after halos.

The walkers, allocator and crossbars occupy the north band. The two
walk-cache SRAMs stand upright at the north edge, each over the head of an
outer channel, with their pins facing the middle of the die and the AXI pins
spread between them. The miss and fill buses run north over the TLB SRAMs on
M5 to M7. The configuration unit lies toward the east edge, west of the
strip.

The walk-cache SRAMs were first planned turned, pins facing south. Turned,
each of their M4 pin squares needs an M4 minimum-area patch along M4, which
runs into the SRAM's own M4 blockage, and 588 router violations on those pins
stayed in every run whatever the congestion. Upright, their M4 pins run
east and west like the TLB SRAMs' pins and route clean. The run records on
the north band give the figures.

No SRAM and no north or south pin lies in the strip. A partial placement
blockage holds the strip at about half the block's density, so that about 4%
of the cells (estimate) lie in it and the shrink moves or resizes well under
the fifth of the cells that it may.

5.3 Pins
--------

The next table gives the pins on each edge.

====== ======================================== ======
Edge   Interfaces                               Pins
====== ======================================== ======
south  translation ports, ``clk_core``,          834
       ``rst_core_n``
north  AXI, ``clk_noc``, ``rst_noc_n``           121
east   configuration, fault interrupt, scan      69
west   none                                      0
====== ======================================== ======

Each port has 104 pins, and each pair of ports has its 208 pins on the south
edge below its own SRAM pair and channel, a pitch of about 0.3 um. The AXI pins
are spread along the north edge between the two walk-cache SRAMs. The east
pins are spread along the east edge, in an order that the shrink keeps on its
new edge.

5.4 Power grid
--------------

The standard-cell rows have M1 and M2 rails. Vertical M5 straps, horizontal
M6 straps and vertical M7 straps complete the grid, and the M7 straps are the
block's power pins. Every SRAM stands upright, so the M5 straps cross the
SRAMs' horizontal M4 supply pins. The chip's M8 and M9 lie above, so the IR analysis feeds
the M7 straps where the chip's M8 straps would cross them. The 3% static drop
is this block's own, measured from its M7 pins. The requirements assume 2.0 mW
for each 256x128 SRAM and 1.2 mW for each 256x64 SRAM, 18.4 mW for the ten.
The drop analysis takes each SRAM's power from the kit's Liberty view at the
workload's activity instead, 2.58 to 2.60 mW for every SRAM and 25.9 mW for
the ten, because the sign-off command accepts no power below the view's own.
The drop is therefore judged at a higher SRAM current than the requirements
assume.

5.5 Clock entry
---------------

``clk_core`` enters at the south centre, among the port pins that its tree
serves first. ``clk_noc`` enters at the
north edge beside the AXI pins and serves only the NoC side of the AXI port.
The SRAM clock pins are joined to branch nets of the ``clk_core`` tree after
it is built, each through a driver of its own placed beside the branch's
driver, 30 to 40 ps ahead of their input registers at FF and inside the
tracking window at SS (section 4).

5.6 Spare cells
---------------

Spare cells let a late fix to the control logic be made in metal alone. They
stand in groups, and every group holds the same cells, listed in the next
table. Two inverters allow a net to be spliced without a change of polarity,
the two-input gates and AOI/OAI cells rebuild a small term of a state machine
or a qualifier, the XOR and XNOR compare or toggle, the buffer drives a long
or loaded net, the scan flip-flops add state, and the clock gate lets a fix
gate a new register.

==================== ============================ ====== ===== ===============
Kind                 Cell                         Count  Vt    Output
==================== ============================ ====== ===== ===============
``inv``              ``INVx2``                    2      LVT   open
``buf``              ``BUFx4``                    1      LVT   open
``nand2``, ``nor2``  ``NAND2x1``, ``NOR2x1``      1 each LVT   open
``and2``, ``or2``    ``AND2x2``, ``OR2x2``        1 each LVT   open
``aoi21``, ``oai21`` ``AOI21x1``, ``OAI21x1``     1 each LVT   open
``aoi22``, ``oai22`` ``AOI22x1``, ``OAI22x1``     1 each LVT   open
``xor2``, ``xnor2``  ``XOR2x2``, ``XNOR2x2``      1 each LVT   open
``dff``              ``SDFHx1``                   2      RVT   scan chain
``icg``              ``ICGx1``                    1      LVT   open
tie                  ``TIELOx1``                  3      RVT   tied inputs
==================== ============================ ====== ===== ===============

A metal-only change cannot swap a cell's threshold voltage, so each spare
kind is given the one that a fix is most likely to need. The logic cells and
the clock gate are LVT, which gives a fix on a path with little slack most of
the SLVT cells' speed at a fraction of their leakage. They add nothing to the
SLVT share of section 7, which the spares lower slightly. The flip-flops are
RVT, as are nearly all of the design's registers, so that a new register
behaves in the chains and at hold like its neighbours.

Every data input of a spare is tied low by one of its group's three tie
cells, the nearest in its row, and every combinational output is left open.
A spare register with a tied clock would be unclocked, so the flip-flops and
the clock gate take the clock of their domain, and the tree builder hangs
them on a leaf net like any register. ``clk_noc`` serves a group where at least
a third of the flip-flops within reach of the group are on the NoC side,
which is the case only beside the AXI logic, and ``clk_core`` every other
group.
The flip-flops have SE on ``scan_en`` and are stitched into the chains like
every other register (section 6), with D tied, so a fix that uses one
rewires only D and QN. The clock gate has SE on ``scan_en`` like every clock
gate of the design, its enable tied low and its output open.

The groups are created after global placement, before the scan chains are
stitched, and are fixed where they stand. Each group fills two abutting
rows, about 5.0 um wide. The groups stand on a lattice of 34 by 17 um whose
rows are offset by half a pitch, which puts every point of open room within
17 um of a lattice point. Each lattice point takes the nearest free two-row
place within 12 um, so the points over the SRAMs move into the channels and
the north band or are dropped. The script then measures, row by row, the
distance from every site to the nearest cell of each kind, and adds groups
where a site lies beyond 19.8 um, under the 20 um that is allowed. It does
so for the base and again for the shrink's core with the strip's groups
left out. No group stands within a tap cell's width of the shrink's edge,
so the shrink moves a strip group whole or not at all. The strip's density
blockages are cut from each of its groups to the east edge, since a fixed
cell may not stand under a placement blockage and fill stops at one, so
that the fill joins the group's wells to the end caps there.

The logic spares and tie cells carry dont_touch. The flip-flops and the
clock gate do not, since the clock tree and the ``scan_en`` tree connect
their pins again. No stage after the stitch moves, resizes or removes a
spare. The shrink alone moves the strip's spares west with the strip's
other cells, legalizes them and fixes them again. A project script reads
each DEF and reports the spares by kind, their share of the standard-cell
area, the farthest site from each kind, their ties and open outputs, and
their places against the base's placed DEF.

6 Test and scan
===============

Every flip-flop except the reset synchronizers is a scan flip-flop. The 16
chains are stitched by placement within one clock domain, 15 on ``clk_core``
and one on ``clk_noc``, so no lockup latch is needed. The spare flip-flops
of section 5.6 are stitched with the rest. Clock gates are ASAP7
ICG cells with SE on ``scan_en``. A project script shifts a pattern through
every chain of the netlist, and a four-state simulation checks that no control
output is unknown after each reset.

7 Threshold voltages
====================

Synthesis starts from RVT and LVT cells. SLVT cells are admitted only where
timing at SS needs them, and they make up at most 35% of the cells. A project
script counts the share after each placement.

8 Verification and sign-off
===========================

The interface specification and a SystemVerilog reference model come first,
and a self-checking testbench is written from them separately from the RTL.
Its workload run imitates DMA bursts on every port, with misses, merges,
faults and a phase of pure hits, and reports the hit throughput. Every run
reports the largest hit latency seen. The miss, merge, fill and invalidation
protocol and the port pipeline are model-checked in Murphi before their RTL.

Sign-off runs in the modes ``func`` and ``shift`` against the locked limits.
The shrink revision is an ECO on the routed base with its own configuration,
the same limits and a record of the frozen netlist. Project scripts measure
what sign-off does not: utilization, SLVT share, pin sides, the outline ratio,
scan chains and flat timing.
