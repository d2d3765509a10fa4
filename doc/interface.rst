=====================================
Iriomote-MMU interface specification
=====================================

1 Design
========

Iriomote-MMU translates the 48-bit virtual addresses of eight inference cores
into 40-bit physical addresses. Each core's DMA engine owns one translation
port with a private 512-entry TLB. Misses are merged per port, granted to a
shared pool of page-table walkers (``NUM_WALKERS``, 8 as planned, 6 to 9
accepted), and read from memory over one AXI4 read port. A configuration link
sets the page-table base and enable of 16 contexts, invalidates a context and
clears the fault interrupt.

Everything runs on ``clk_core`` (900 MHz) except the AXI side, which runs on
``clk_noc`` (1.0 GHz). The two clocks are asynchronous. Pages are 4 KB and
64 KB. A physical page number (PPN) is PA[39:12].

2 Ports
=======

2.1 Clocks, resets and scan
---------------------------

The next table lists the clock, reset and scan ports.

=============== ===== === ====== ==============================================
Port            Width Dir Clock  Meaning
=============== ===== === ====== ==============================================
``clk_core``    1     in         core clock, 1.111 ns (900 MHz)
``clk_noc``     1     in         NoC clock, 1.0 ns, asynchronous to ``clk_core``
``rst_core_n``  1     in  async  core-domain reset, active low
``rst_noc_n``   1     in  async  NoC-domain reset, active low
``scan_en``     1     in  both   scan shift enable, also enables clock gates
``test_mode``   1     in  both   test mode, reset pins act directly
``scan_in``     16    in  see 9  scan chain inputs
``scan_out``    16    out see 9  scan chain outputs, low until stitched
=============== ===== === ====== ==============================================

2.2 Translation ports
---------------------

The eight translation ports are flattened vectors. Port ``i`` of a signal of
width W per port is the slice ``[i*W +: W]``. Every signal is on
``clk_core``, as the next table shows.

=================== ====== === ====================================================
Port                Width  Dir Meaning
=================== ====== === ====================================================
``xl_req_valid``    8 x 1  in  request valid
``xl_req_ready``    8 x 1  out request ready, from a register
``xl_req_vaddr``    8 x 48 in  virtual address, bits 11:0 ignored
``xl_req_context``  8 x 4  in  context, one of 16
``xl_req_tag``      8 x 8  in  requester's tag, returned unchanged, need not be unique
``xl_rsp_valid``    8 x 1  out response valid
``xl_rsp_ready``    8 x 1  in  response ready
``xl_rsp_ppn``      8 x 28 out physical page number PA[39:12], zero on a fault
``xl_rsp_attr``     8 x 3  out bit 0 readable, bit 1 writable, bit 2 64 KB page
``xl_rsp_fault``    8 x 1  out translation fault
``xl_rsp_tag``      8 x 8  out tag of the request being answered
=================== ====== === ====================================================

2.3 AXI4 read port
------------------

The AXI port is an AXI4 read master on ``clk_noc``. It has no ARLEN, ARSIZE,
ARBURST or other optional signal, so every read is one beat of 8 bytes with
INCR burst, the AXI4 defaults. Every output comes from a register. The next
table lists its signals.

================ ===== === ===================================================
Port             Width Dir Meaning
================ ===== === ===================================================
``axi_arvalid``  1     out read address valid
``axi_arready``  1     in  read address ready
``axi_araddr``   40    out byte address of a page-table entry, a multiple of 8
``axi_arid``     4     out walker number, 0 to ``NUM_WALKERS`` - 1
``axi_rvalid``   1     in  read data valid
``axi_rready``   1     out read data ready
``axi_rdata``    64    in  page-table entry
``axi_rid``      4     in  ID of the read being answered
``axi_rresp``    2     in  response, only OKAY (2'b00) is a success
``axi_rlast``    1     in  last beat, must be high since every read has one beat
================ ===== === ===================================================

2.4 Configuration link
----------------------

The configuration link and the fault interrupt are on ``clk_core``, as the
next table shows.

================= ===== === =============================================
Port              Width Dir Meaning
================= ===== === =============================================
``cfg_valid``     1     in  word valid
``cfg_ready``     1     out word ready
``cfg_data``      32    in  packet word (section 6)
``cfg_fault_irq`` 1     out fault interrupt, level, active high, registered
================= ===== === =============================================

3 Translation
=============

3.1 Handshakes
--------------

A transfer on a valid/ready pair happens at a rising edge of ``clk_core`` at
which valid and ready are both high. Once a source raises valid, it keeps
valid and its payload unchanged until the transfer. This holds for the core on
the request side and for the block on the response side. The block never makes
a valid output depend on the matching ready input.

``xl_req_ready`` is driven from a register that is computed one cycle ahead,
so a single request register takes the accepted lookup.
When nothing stalls a port it stays high, and the port accepts one lookup per
cycle. A port drops ``xl_req_ready`` only for the reasons in the next table,
and for reset (section 8).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Cause
     - Cycles without acceptance
   * - TLB fill
     - At most two per fill (read and write of the set).
   * - Replay of a waiting miss
     - One per replayed lookup.
   * - Answer of a miss
     - One edge in every five while a miss answer waits to enter the answer queue, and every edge from the one after it has waited 12 cycles until the edge after it enters (section 3.6).
   * - Invalidation sweep
     - While the sweep holds the port's TLB (up to 512).
   * - Response back-pressure
     - While the answer queue holds two or more responses (section 3.6).
   * - More than three misses waiting in the replay buffer
     - As given in section 3.5, until replays leave three or fewer.

In a phase of pure hits with ``xl_rsp_ready`` high, every port accepts and
answers one lookup every cycle, which gives 8.0 translations per cycle for
the block.

3.2 Hit latency
---------------

The edge at which a request is accepted is edge 0. The response of a hit is
valid from edge 3 and is taken at edge 4. The hit latency is the response
handshake edge minus the request handshake edge. It is exactly 4 for every
hit for which ``xl_rsp_ready`` is high at every edge from edge -1 through the
response edge. Back-pressure is the only condition that can lengthen a hit,
because every other stall is taken before acceptance.

A lookup is a hit when, at its tag compare, its context is disabled or the
port's TLB holds a valid entry for its context and page. Responses to hits of
one port leave in the order of their requests. Answers to misses may leave in
any order and between hits, and ``xl_rsp_tag`` identifies them.

3.3 Response fields and faults
------------------------------

The response carries the request's tag and one of the two results in the next
table.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Result
     - ``xl_rsp_fault``
     - ``xl_rsp_ppn``
     - ``xl_rsp_attr``
   * - Translation
     - 0
     - leaf PPN (section 4.2)
     - {64 KB, writable, readable}
   * - Fault
     - 1
     - 0
     - 0

A response is a fault in exactly these cases:

* the context is disabled when the lookup is compared, whether or not the TLB
  holds the page (answered at hit latency and never walked),
* the walk faults (section 4.2),
* the lookup follows a miss-queue entry whose walk faulted.

Readable and writable are reported and never checked, so a leaf without
either is a translation, not a fault.

3.4 TLB
-------

Each port has a 2-way TLB of 256 sets. A lookup reads set VA[19:12] and hits
on a way that is valid and holds the same context and VA[47:20]. An entry
therefore matches exactly one 4 KB virtual page. A 64 KB page is entered once
for each of its 4 KB pages that missed, with PPN[3:0] taken from VA[15:12].

A non-fault walk result is written into the TLB of the port that walked it.
The way is chosen as follows:

1. the way that already holds the page,
2. else an invalid way, way 0 first,
3. else the way named by the port's replacement toggle, which resets to way 0
   and flips after each fill that used it.

A fault result is answered and never written. The port writes a result into
its TLB once the result reaches the port, whether or not an answer that
carries it has been presented, and within 32 cycles of that answer's
handshake unless an invalidation sweep holds the TLB. Until
the write the miss-queue entry stays open, so a lookup of the page accepted in
between follows the entry and is answered as a miss with the same result. A
lookup accepted 32 or more cycles after the answer's handshake finds the
entry, unless it was replaced or invalidated since. With at most two pages of
one set in use on a port between invalidations, no entry is ever replaced.

TLB entries of a disabled context are kept, and they hit again once the
context is enabled. Neither SET_BASE nor SET_ENABLE removes an entry.

3.5 Misses and merging
----------------------

Each port has a four-entry miss queue, one entry per missed request. A miss
that starts a walk opens an entry, and a later miss whose context and
VA[47:12] equal those of an open entry follows that entry and starts no walk.
When the entry's result arrives, every request that followed it is answered
with the same result. The next table gives the outcome of a later miss of the
same context and page, by the state of the entry, when the replay buffer
holds no miss. Otherwise the miss first waits in the buffer, and the outcome
applies when it is replayed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - State of the entry
     - Later miss
   * - Walk outstanding
     - Follows and is answered with the walk's result, fault or translation.
   * - Translation arriving or held, until the entry is answered and filled
     - Follows and takes the translation at once.
   * - Fault arriving or held
     - Starts a walk of its own.
   * - Closed by an invalidation sweep
     - Starts a walk of its own.

A fault result closes its entry from the cycle in which it reaches the port,
because it is never written to the TLB. A lookup accepted at or after the
handshake of an answer that carries a walk's fault is therefore never answered
from that walk, and a retry made after software has mapped the page is walked
and translated with no INVALIDATE. A faulted walk answers at most four
requests, one per miss-queue entry. A port starts at most one walk for a
context and page while an open entry or a TLB entry for that page exists.

A miss waits in a six-place replay buffer when it finds no free miss-queue
entry, or when the buffer already holds a miss. The buffer is a queue in
acceptance order. While it holds a miss, every lookup that misses joins its
tail, even when an entry is free or the lookup would follow an open entry,
and only a replay can take a miss-queue entry, so an entry that frees is kept
for the head. Reset empties the buffer.

The head is replayed when an entry is free and no other replay is in flight.
It is looked up in the TLB again and then takes the free entry as a leader or
as a follower, or it hits, takes no entry and is answered, and the entry
passes to the next head. A replay never returns to the buffer. An entry frees
at the edge after the later of two events: its answer entering the answer
queue (section 3.6), and its fill being written or, for a fault, dropped. A
follower has no fill. The next table gives the edges of a replay when an
entry frees at edge f and the head can claim the TLB at once.

=========== =================================================================
Edge        Event
=========== =================================================================
f           entry frees, and the head claims the TLB in the cycle after f
f + 2       ``xl_req_ready`` low for the claimed cycle (section 3.1)
f + 3       head read from the TLB
f + 5       head takes the entry, or its hit enters the answer queue
f + 8       earliest TLB read of the next head
=========== =================================================================

Replays are therefore at least five cycles apart. A fill and the sweep take
the TLB cycle before a replay, and a replay whose read finds no room in the
answer queue (section 3.6) gives up its claim and claims again.

A miss that joins the buffer with k misses ahead of it (k = 0 to 5) is
replayed no later than at the (k+1)-th entry that frees after it joined, so
no later than at the sixth. Each miss ahead uses at most one freed entry,
since a replay that hits passes its entry on. The miss takes its entry or is
answered as a hit no later than 5(k+1) cycles after that entry frees, not
counting cycles whose TLB cycle a fill or the sweep has claimed and cycles in
which a replay waits for room in the answer queue. A lookup accepted after a
waiting miss is never replayed before it.

``xl_req_ready`` is high at edge e only if W + A <= 6, so that every lookup
accepted has a replay place should it miss. W is the number of misses in the
buffer after edge e - 1, with a lookup that joins at that edge counted and a
replay that takes its entry or hits at that edge not. A counts the lookup
compared in the cycle that ends at edge e - 1 if it misses, the lookup in the
request register in that cycle, the lookup that may be accepted at edge
e - 1, and the one at edge e. Only replay places count, because a miss joins
the buffer whenever it holds a miss. Three places are held for lookups in
flight, and the other three take waiting misses. With its miss queue full,
only hits arriving and ``xl_rsp_ready`` high, a port accepts lookups at the
rate given in the next table.

============================== ==============================
Misses in the replay buffer    Lookups accepted
============================== ==============================
0 to 3                         one per cycle
4                              two in three cycles
5                              one in three cycles
6                              none until an entry frees
============================== ==============================

Each miss that starts a walk is granted to a free walker in round-robin order
over the ports. Within a port, the miss-queue entries are sent to the
allocator, answered and filled in round-robin order, each in a rotation of
its own that starts after the entry last served. A miss that starts a walk is
therefore sent to the allocator with at most three other walk requests of
its port ahead of it, and a waiting result is answered and filled with at most
three of its port's others ahead of it. Misses of one page on two ports are
not merged, and each port walks and fills its own copy.

3.6 Answer queue and back-pressure
----------------------------------

Each port sends its responses through a four-entry answer queue. The head of
the queue drives ``xl_rsp_valid`` and the response fields, and it leaves the
queue at its response handshake. Only responses that are in the queue count
in the rules below. The next table gives the edge at which a response enters.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Response
     - Enters the answer queue at
   * - Hit of a lookup or of a replayed miss read from the TLB at edge j
     - edge j + 2. A lookup accepted at edge k is read at edge k + 1 unless it
       is held in the request register, so a hit enters at edge k + 3.
   * - Answer of a miss
     - an edge at which no hit enters and after which the queue would
       otherwise be empty. The answer is then the head.

A miss answer whose result has arrived therefore waits outside the queue
while any response is in it, and is never presented behind another response.
Responses that leave at a slow, steady rate can keep the queue from emptying
while hits go on entering, so a miss answer that has waited 12 cycles holds
``xl_req_ready`` low from the next edge until the edge after it enters. The
lookups in flight then finish, and the answer enters no later than the first
edge after which the queue would otherwise be empty once the core has taken
every response owed to a lookup accepted before the hold, at most eleven:
four in the queue, one in the request register and six replayed misses that
hit. Several waiting answers enter in round-robin order over the miss-queue
entries, each with its own wait.

An accepted lookup stays in the request register, and is not read at edge j,
while the responses in the queue after edge j - 1, the lookups and replays
read at edges j - 2 and j - 1 and the lookup itself would number more than
four. Nor is it read at an edge whose TLB cycle a fill, the sweep, a replay or
the gap of a waiting miss answer has claimed (the edge after the one at which
that claim holds ``xl_req_ready`` low), and a miss answer can then enter ahead
of it. A port never holds more than one
accepted lookup that has not been read.

Unless another cause of section 3.1 holds it low, ``xl_req_ready`` is high
at edge e exactly when at most one response is in the queue after edge
e - 1. A lookup is held in the request register only while two or more
responses are in the queue or its TLB cycle is claimed, and either keeps
``xl_req_ready`` low, so it adds no condition of its own. A miss answer
that waits outside the queue is not counted, although the port drops
``xl_req_ready`` at one edge in every five while it waits, and at every edge
once it has waited 12 cycles (section 3.1).
While ``xl_rsp_ready`` is held low, a port therefore accepts lookups only
until five responses that do not wait on a walk are owed, four in the queue
and one in the request register. Lookups that miss leave the pipeline for the
miss queue and do not count.

With every lookup a hit and no stall other than those named, the acceptance
under back-pressure is exactly as the next table gives.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Acceptance and responses
   * - The port accepts one lookup in every cycle, and ``xl_rsp_ready`` is
       low at edges t to t + L - 1 (L >= 1) and high from t + L
     - A lookup is accepted at edge t and none at edges t + 1 to t + L + 2.
       Acceptance resumes at edge t + L + 3. Responses are taken at edges
       t + L to t + L + 4, none at t + L + 5 and t + L + 6, and the lookup
       accepted at t + L + 3 is answered at t + L + 7.
   * - The port owes no response and has no lookup in flight,
       ``xl_rsp_ready`` is held low and a lookup is offered in every cycle
     - Exactly five lookups are accepted, at five consecutive edges, and no
       more until a response is taken.
   * - One response is held at the head with ``xl_rsp_ready`` low, a miss
       answer waits for the queue to empty, and a lookup is offered in every
       cycle. The first lookup is accepted at edge e1
     - Lookups are accepted at every edge from e1 to e1 + 3 that is not a gap
       edge of the waiting answer and comes before the answer's hold (12
       cycles of waiting, section 3.1), so at most four in all, and then none
       until the answer has entered. The answer enters only once the queue
       has emptied.

4 Page-table walk
=================

4.1 Table format
----------------

The page table has four levels of 512 entries of 8 bytes each. The level-0
table base of a context is set by SET_BASE. The next table gives the index
bits of each level.

===== ============ =====================================
Level Index        Entry
===== ============ =====================================
0     VA[47:39]    table
1     VA[38:30]    table
2     VA[29:21]    table
3     VA[20:12]    leaf
===== ============ =====================================

The entry at level L is read at byte address
``{table_ppn, 12'b0} + 8 * index(L)``, where ``table_ppn`` is the base for
level 0 and the entry's PPN field for the levels below. The next table gives
the entry bits. All other bits are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Name
     - Meaning
   * - 0
     - valid
     - Entry is valid.
   * - 1
     - table
     - Points to the next table. Required at levels 0 to 2, ignored at level 3.
   * - 2
     - readable
     - Reported in ``xl_rsp_attr`` bit 0. Used at level 3 only.
   * - 3
     - writable
     - Reported in ``xl_rsp_attr`` bit 1. Used at level 3 only.
   * - 4
     - contiguous
     - 64 KB leaf. Used at level 3 only.
   * - 39:12
     - PPN
     - Next table's PA[39:12] at levels 0 to 2, page's PA[39:12] at level 3.

4.2 Walk rules
--------------

The context's base and enable are sampled when its walk starts. A walk ends
with a fault on the first of these:

* the context is disabled at walk start (no read is made),
* an entry at any level has valid = 0,
* an entry at levels 0 to 2 has table = 0,
* the read of an entry gets an error response (section 5.2).

Otherwise the level-3 entry is the leaf. Its result is PPN = PTE[39:12] and
attr = {contiguous, writable, readable}, except that a contiguous leaf gives
PPN[27:4] = PTE[39:16] and PPN[3:0] = VA[15:12].

4.3 Walk cache
--------------

The walkers share a walk cache of level-0 to level-2 table entries. An entry
is cached only when it was read with an OKAY response and has valid = 1 and
table = 1. A walk starts from the deepest cached level that matches its
context and VA prefix and reads the remaining levels from memory, so a walk
reads between 1 and 4 entries, or none when its context is disabled. The leaf
is never cached, so every walk that reaches level 3 reads its level-3 entry
from memory.

An entry of level L is keyed by L, the context and the VA prefix that the
tables above it cover. Two walks share an entry exactly when their contexts
and prefixes at that level are equal. The next table gives the prefix of each
level.

===== ========== ================================================
Level Prefix     Bits of P = VA[47:21] that are cleared for the index
===== ========== ================================================
0     VA[47:39]  P[17:0]
1     VA[47:30]  P[8:0]
2     VA[47:21]  none
===== ========== ================================================

The cache has 256 sets of two ways, and both ways of a set have the same
index. With P = VA[47:21] (P[0] is VA[21]) and the bits of the table cleared,
the set of an entry of level L is

``set = P[7:0] ^ P[15:8] ^ P[23:16] ^ {5'b0, P[26:24]} ^ {L, L, L, L}``

where L is two bits, so the level adds 0x00, 0x55 or 0xAA. For example, the
level-2 entries with VA[47:30] = 0 and VA[29:21] equal to 0x000 or 0x101 are
in set 0xAA, and those with 0x010 or 0x111 in set 0xBA.

A fill is written into its own set, in the way that already holds its key,
else an invalid way (way 0 first), else the way named by a single
replacement toggle for the whole cache. The toggle starts at way 0 after
reset and flips after each fill that used it. An entry is therefore replaced
only by a fill of its own set that finds both ways valid with other keys.
While at most two keys have been filled into a set, every entry of that set
stays cached until an INVALIDATE of its context (section 6.4).

One case of timing is fixed. When no other walk runs in between, a walk that
starts 64 or more cycles after an earlier walk of the same context and
VA[47:21] prefix was answered without a fault reads only its level-3 entry,
unless an INVALIDATE of that context came in between or the entry was
replaced. An INVALIDATE of another context leaves these entries cached
(section 6.4). This holds whichever walker made each walk. Otherwise a fill
reaches the cache some cycles after its read, and a walk that probes before
then reads the level from memory.

Walks that run at the same time in a region not yet cached each read every
level, because no walk waits for another's fill. Four misses to the four
4 KB pages of one 64 KB region in consecutive cycles can therefore make 16
reads rather than 7.

5 AXI read port
===============

5.1 Read requests
-----------------

Each walker reads through the AXI port with its own ID, ``axi_arid`` = walker
number, and has at most one read outstanding. At most ``NUM_WALKERS`` reads
are outstanding in total. ``axi_araddr`` is the entry's byte address from
section 4.1. Once ``axi_arvalid`` is high, it stays high with ``axi_araddr``
and ``axi_arid`` unchanged until ``axi_arready`` is high at an edge. Reads of
different walkers are issued in any order.

5.2 Responses and errors
------------------------

``axi_rready`` is high whenever the NoC side is out of reset and the
four-entry return FIFO has room for one more beat. It is low only while that
FIFO could overflow. A response is
an error when ``axi_rresp`` is not OKAY (2'b00) or ``axi_rlast`` is low. An
error faults the walk, fills nothing in the walk cache and fills nothing in
the TLB. A read is outstanding from the edge at which ``axi_arvalid`` rises
for it until its response, and AXI forbids a response before the read's
address handshake. A response whose ID has no read outstanding is taken and
ignored. An ignored response never enters the FIFO, but ``axi_rready`` counts
the beat taken at the last edge as if it did.

5.3 Ordering
------------

Responses of different IDs may return in any order and at any latency. The
block matches responses to walkers by ID only. Reads that were outstanding
across a reset are handled as section 8 describes.

6 Configuration
===============

6.1 Packets
-----------

A packet is a header word and, for SET_BASE only, one payload word. The header
holds the opcode in bits 31:28 and the context in bits 3:0. The next table
lists the opcodes. Header bits that the table does not name are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 66

   * - Code
     - Name
     - Words
     - Action
   * - 1
     - SET_BASE
     - 2
     - The next accepted word is the payload. Its bits 27:0 become the context's level-0 table base PA[39:12]. Payload bits 31:28 are ignored.
   * - 2
     - SET_ENABLE
     - 1
     - The context's enable becomes header bit 4.
   * - 3
     - INVALIDATE
     - 1
     - Removes the context's entries from all eight TLBs and the walk cache (section 6.4).
   * - 4
     - CLEAR_FAULT
     - 1
     - Drops ``cfg_fault_irq`` (section 6.5). The context field is ignored.
   * - 0, 5 to 15
     - none
     - 1
     - Ignored.

6.2 Ready
---------

Out of reset and after the initial TLB sweep, ``cfg_ready`` is high and one
word is accepted per cycle. After the edge at which an INVALIDATE header is
accepted, ``cfg_ready`` is low until the invalidation has completed, so the
next accepted word marks completion. Section 6.4 gives the edges.

6.3 Context changes
-------------------

SET_BASE and SET_ENABLE take effect for every lookup that is accepted, and
every walk that starts, 4 or more cycles after their last word is accepted.
Lookups and walks already in flight may see the old or the new value.

Because neither opcode invalidates anything, a TLB or walk-cache entry read
from the old tables can still answer. Software follows a change of base or
of the tables with INVALIDATE of the context before relying on the new tables.

6.4 Invalidation
----------------

INVALIDATE of context C runs in three steps:

1. New walker grants stop. Lookups, hits and misses continue, and misses wait
   in their ports.
2. The block waits until no walk is outstanding. A walk is outstanding from
   its grant until its port has written or dropped its TLB fill and its
   walk-cache fills have been written.
3. All eight TLBs and the walk cache are swept in parallel. Each of the 256
   sets is read and rewritten with the entries of C cleared, in 512 cycles.
   While the sweep holds a port's TLB, that port's ``xl_req_ready`` is low.
   The sweep closes every miss-queue entry to new followers.

Grants then resume and ``cfg_ready`` rises. The sweep reads and rewrites
set 0 first and set 255 last, two cycles a set, and every port sweeps every
set. With the header accepted at edge a and no walk outstanding at edge a + 1,
the invalidation takes the edges in the next table.

================= =======================================================
Edge              Event
================= =======================================================
a                 INVALIDATE header accepted, new grants stop
a + 1 to a + 519  ``cfg_ready`` low
a + 4 to a + 519  ``xl_req_ready`` low on every port
a + 520           ``cfg_ready`` high, ``xl_req_ready`` high unless another
                  cause of section 3.1 holds it low, grants resume
================= =======================================================

The next word can thus be accepted at edge a + 520 at the earliest, and
exactly then when ``cfg_valid`` is high. A walk outstanding at edge a + 1
delays every later edge in the table by the cycles until no walk is
outstanding. No walk is outstanding once every lookup that missed has been
answered and 64 cycles have passed since the last answer was taken.

When ``cfg_ready`` rises, no TLB holds an entry of C in any of its 256 sets,
the last sets included, and the walk cache holds none either. The first
lookup of each page of C accepted after that therefore misses and reads its
leaf over AXI. Every lookup accepted after ``cfg_ready`` has risen sees the
invalidation. It is answered from a walk that started after the invalidation
began, or from a TLB entry filled by such a walk. A lookup accepted before may
be answered from the old or the new tables. Entries of other contexts survive.

6.5 Fault interrupt
-------------------

``cfg_fault_irq`` rises within two cycles after the edge at which any port's
fault response is taken (valid, ready and fault high). It stays high until a
CLEAR_FAULT is accepted, and then drops within two cycles. With the CLEAR_FAULT
accepted at edge c and a fault taken at edge f, the outcome is as follows:

* f >= c: the interrupt is high again within two cycles of f,
* f <= c - 3: the fault is cleared,
* f = c - 2 or c - 1: either outcome.

7 Requests that meet
====================

7.1 Outcomes
------------

The next table gives the outcome wherever two requests meet on one address or
resource, or says that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Same page on one port while its walk is outstanding
     - The later miss follows the open entry (section 3.5). One walk, every request answered with its result, answer order free.
   * - Same page on one port, merge in the cycle the result arrives
     - An arriving translation is passed to the merge compare, so the follower is answered and no second walk starts. An arriving fault closes the entry, and the miss starts a walk of its own (section 3.5).
   * - Same page on one port after the answer, before the fill
     - The entry stays open until its fill is written (section 3.4), so the later lookup follows it and is answered with the same translation. Once the fill is written the lookup hits.
   * - Same page on two ports
     - Not merged. Each port walks and fills its own TLB. Reads and answers are in any order.
   * - Fill and lookup of one set
     - One TLB operation per cycle. A lookup compared before the fill's write sees the set without the new entry, so a lookup of the filled page follows its open entry. One compared after the write sees the new entry. A lookup never sees a partly written set.
   * - Fill that replaces a page being looked up
     - A lookup compared before the write hits the old entry, one compared after it misses and walks.
   * - Two walkers finishing for one port
     - One result per port per cycle, round robin over the walkers. The other waits. Order free.
   * - Hit and miss answer for one output cycle
     - The hit goes first. The answer takes a free output cycle, and once it has waited 12 cycles the port stops accepting lookups until it has entered (section 3.6).
   * - More walk requests than free walkers
     - Grants in round-robin order over the ports. The others wait in their ports.
   * - Reads of several walkers
     - Issued in any order. Responses in any order.
   * - Invalidation and a walk
     - The invalidation waits until every outstanding walk has filled or faulted. Walks not yet granted start after the sweep.
   * - Invalidation and a lookup
     - Lookups wait while the sweep holds their TLB. Lookups accepted before completion see old or new tables, those accepted after it see new ones.
   * - SET_BASE or SET_ENABLE with walks in flight
     - Walks in flight use old or new values. Walks that start 4 or more cycles after the last word use the new ones.
   * - Fault response and CLEAR_FAULT
     - As section 6.5.

7.2 Model checking
------------------

The protocol decisions taken from the Murphi models of the miss, merge, fill
and invalidation protocol and of the port pipeline are given in
*Iriomote-MMU model check*.

8 Resets
========

8.1 Reset synchronization
-------------------------

Each reset pin is asserted asynchronously and released through a two-flop
synchronizer in its own clock. The synchronized reset is active from the
moment the pin falls until 2 edges of its clock after the pin rises. Either
clock may stop while its own reset pin is low, after three of its edges in the
reset, if it runs for four edges before the pin rises.

The link between the domains has a reset in each clock, active while either
pin is low. Each pin also has a synchronizer in the other clock, so even a
pulse shorter than one period of that clock is seen, and two more flip-flops
take both pins' synchronized resets into each clock. The link reset therefore
changes only at an edge of its own clock. It empties both asynchronous FIFOs
between the domains and their pointer synchronizers, and each side of the
link stays closed for 3 cycles after its link reset ends. Neither clock
period may be more than 1.4 times the other while either reset can be
asserted, frequency changes included, because the link reset relies on it.
The next table gives the edges, counted in each clock from the first edge
after the pin changes.

=========== ==================== =================================
Reset       Active from          Inactive from
=========== ==================== =================================
core reset  ``rst_core_n`` falls edge 2 after ``rst_core_n`` rises
NoC reset   ``rst_noc_n`` falls  edge 2 after ``rst_noc_n`` rises
link reset  edge 2 or 3 after    edge 4 or 5 after both pins are
            either pin falls     high
link closed edge 2 or 3 after    edge 7 or 8 after both pins are
            either pin falls     high
=========== ==================== =================================

No port accepts or offers a transfer while the logic behind it is in reset.
Every valid and ready output is its register gated by its domain's
synchronized reset, so it drops as soon as the pin falls, as the next table
shows. This gate is the only logic between those registers and their ports.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Outputs
     - Low while
   * - ``xl_req_ready``, ``cfg_ready``
     - the core reset is active, and until the initial TLB and walk-cache sweep has ended
   * - ``xl_rsp_valid``
     - the core reset is active
   * - ``axi_arvalid``, ``axi_rready``
     - the NoC reset is active

8.2 Core reset alone
--------------------

``rst_core_n`` alone resets all core-domain state. Every lookup in flight is
lost and gets no response, and a SET_BASE header whose payload has not been
accepted is dropped. After reset every context is disabled with base 0, and
``cfg_fault_irq`` is low from the first ``clk_core`` edge of the reset. When
the synchronized reset drops, every TLB and the walk cache are cleared by a
write sweep of 256 cycles. ``xl_req_ready``
and ``cfg_ready`` rise when every sweep has ended, within 270 ``clk_core``
edges after ``rst_core_n`` rises.

The link reset empties both FIFOs. The NoC side's table of outstanding IDs is
kept, so it keeps taking responses, drops those to reads
issued before the reset, and issues no new read on an ID whose old read is
still outstanding until that read's response has returned. A read that is
being presented on AR when the reset comes stays valid until it is accepted,
as AXI requires, and its response is dropped.

8.3 NoC reset alone
-------------------

``rst_noc_n`` alone resets the NoC side. ``axi_arvalid`` and ``axi_rready``
are low during it, and the AXI slave must forget every read, so it never
answers a read issued before its own reset. The link reset empties both
FIFOs, and every read that was outstanding is lost. Each walker keeps its read
and the core side sends it again once the link has reopened, so every walk
completes after the NoC reset ends.

Hits continue during a NoC reset. Misses wait, and a port stops accepting
lookups only when its miss queue and replay buffer are full. An INVALIDATE
accepted during a NoC reset completes only after the walks in flight, so after
the NoC reset ends.

8.4 Both resets
---------------

With both pins low, the block resets completely. The domains may be released
in either order. Walks start once both sides are out of reset and the link has
reopened.

9 Scan
======

Every flip-flop except the eight in the reset synchronizers is on a scan
chain. The chains are stitched in layout, 15 on ``clk_core`` (chains 0 to 14)
and one on ``clk_noc`` (chain 15), so no chain crosses a clock domain. Chain
``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. In shift mode ``scan_en``
and ``test_mode`` are 1 and both clocks run at 100 MHz. ``scan_en`` also
enables every clock gate, and ``test_mode`` drives each synchronized reset
directly from its pin. In functional operation ``scan_en``, ``test_mode``
and ``scan_in`` are 0.
