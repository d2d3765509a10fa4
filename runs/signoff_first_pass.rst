.. ==========================================================================
.. signoff_first_pass.rst : first whole sign-off run of the routed base
.. ==========================================================================

==============================
First whole sign-off run
==============================

1 Run
=====

The sign-off command judged the routed base ``route-gap-cap`` (filled,
extracted and streamed, 986 router violations) in both modes, ``func`` and
``shift``, at SS, TT and FF. It read the committed configuration, with its
files pointed at that run's synthesized netlist, DEF and GDS, on four
cores. It is the run ``signoff-first-pass`` of the run table.

The configuration was completed before the run, from three shorter runs of
the structure and crossing checks and one of the power check. Its entries
are summarized in the next table.

==========================  ==================================================
Entry                       Content
==========================  ==================================================
``[[allow]]`` unread        ``xl_req_vaddr`` bits 11:0 of every port (96),
                            ``axi_rdata`` bits 63:40 and 11:5 (31)
``[[allow]]`` constant      ``axi_araddr`` bits 2:0, zero for aligned 8-byte
                            reads
``[[crossing]]`` other      both reset pins in ``shift``, where ``test_mode``
                            bypasses the reset synchronizers
``[[crossing]]`` reset      ``rst_core_n`` and ``rst_noc_n`` in ``func``, one
                            entry each
``[[crossing]]``            the four Gray pointers into the first stages of
synchroniser                ``sync_cell``, cleared by the quiet counts
                            (``gated_by``)
``[[crossing]]`` qualified  the AR and R FIFO words
``[power]``                 the workload run in ``func``, M7 feed points under
                            assumed M8 straps every 24 um a net, no SRAM power
                            added
==========================  ==================================================

2 Netlist names
===============

The first attempt stopped in the structure and crossing checks, because
the netlist written from the DEF could not be read:

.. code-block:: text

   error run: yosys exited with 1: .../layout/final.v:253395: ERROR: Cannot add cell
   `\scan_en_tree_0_0' because a signal with the same name was already created

The scan enable tree of the layout flow gives each buffer and its output
net the same name (447 of them). A DEF allows that, a Verilog module does
not. The run used a copy of the DEF in which those 447 nets are renamed
(``scan_en_net_*``), with every cell, wire and via unchanged, and the GDS
of the run as it stands. The tree's net names need a change in the layout
flow before the committed configuration can judge a fresh database.

3 Verdict
=========

The run took 83 minutes and ended in SIGNOFF FAIL. The lines below are
taken from its report, in the order in which the checks ended.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 80 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  structure    7 of 7 items passed, 98 s
   PASS  grid         7 of 7 items passed, 283 s
   PASS  equiv        6 of 6 items passed, 289 s
   PASS  placement    4 of 4 items passed, 300 s
   FAIL  crossings    7 of 9 items passed, 506 s
         fail reset/rst_core_n: rst_core_n reaches u_cfg.g_context[0].u_base_gate.u_icg.ENA,
         which is no flip-flop, ... and 1736 more
         fail reset/rst_noc_n: rst_noc_n to u_axi.ar_addr[0]: stage 1 of 2 (u_axi.ar_addr[0])
         must feed one flip-flop of its own clock and nothing else, ... and 237 more
   FAIL  lvs          5 of 7 items passed, 620 s
         fail shorts: 20 shorts: net5644 to u_alloc._0819_, ...
         fail opens: 2 of 55212 nets open: _3792_ (u_alloc._4209_/B2 on M1 at 217.161 90.027 um
         does not reach _5240_/Y), g_port[5].u_port._1031_ (...)
   FAIL  electrical   12 of 13 items passed, 1463 s
         fail port_buffers: 38 ports meet logic with no buffer or pad between: axi_rdata[0], ...
   FAIL  parasitics   0 of 3 items passed, 1467 s
         fail SS: 2 of 55075 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  slack        42 of 45 items passed, 1470 s
         fail removal/shift/SS: -0.09489 ns (at least 0), rst_noc_n to
         u_core_side_noc_reset_sync.stage1_n$_DFF_PN0_/RESETN; 4 of 8 endpoints miss
   PASS  corners      11 of 11 items passed, 1470 s
   FAIL  rtl          5 of 6 items passed, 1875 s
         fail registers: 56 of 11234 registers' next states differ from the RTL: u_axi.ar_addr[0], ...
   PASS  macros       11 of 11 items passed, 1984 s
   PASS  bench        15 of 15 items passed, 2623 s
   PASS  coverage     3 of 3 items passed, 3466 s
   ERROR power        0 of 1 items passed, 3546 s
         error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
   ERROR ir           0 of 1 items passed, 3546 s
         error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
   PASS  exceptions   3 of 3 items passed, 3892 s
   PASS  clocks       16 of 16 items passed, 3892 s
   PASS  constrained  19 of 19 items passed, 3892 s
   PASS  sdc          21 of 21 items passed, 3894 s
   FAIL  routing      3 of 32 items passed, 3945 s
         fail opens: 2 of 55210 signal nets open: _3792_ (...), g_port[5].u_port._1031_ (...)
         fail rules/Corner_Spacing/M4: 39 in .../routing/violations.txt: VDD and _3412_ at
         166.115 91.515 um, ...
         fail rules/Lef58EolKeepOut/M2: 186 in .../routing/violations.txt: ...
   PASS  gatesim      22 of 22 items passed, 4473 s
   FAIL  drc          3 of 10 items passed, 4977 s
         fail rule/M4.S.2: 32 of 'Min. horizontal spacing between M4 : 40nm' at (166.84, 91.84)
         in iriomote_mmu, ... ; stock blocks have none
         note: the deck ran on 81 of the die's 403 windows; --seed draws others
   FAIL  mutants      2 of 3 items passed, 5125 s
         fail pending/all: nothing fails under the pending row iriomote_mmu:mutants:all: remove the row
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for iriomote_mmu: run once with --record, and commit it
   SIGNOFF FAIL iriomote_mmu (not signed off): 17 passed; failed: mutants, rtl, crossings, routing,
   power, ir, drc, lvs, parasitics, slack, electrical, record; not applicable: frozen, antenna,
   rebuilt, levels, faults

The run read the pending list as it stood when it started, before the rows
of this run were added, so every miss counts as a failure here. The mutant
row had been removed from the list during the run, and the bench now
catches enough mutants.

4 Timing
========

Setup and hold pass in ``func`` at every corner. The worst slack of each
mode and corner is given in the next table, in ps.

======  ======  =======  =======
Mode    Corner  setup    hold
======  ======  =======  =======
func    SS      +85.2    +11.5
func    TT      +193.0   +7.3
func    FF      +235.3   +3.0
shift   SS      +3,560   -94.9
shift   TT      +3,680   -77.4
shift   FF      +3,745   -67.8
======  ======  =======  =======

The worst setup path at SS runs from a walker's state to the allocator's
response register. The worst hold path at FF enters at a translation
input. Both are shown below.

.. code-block:: text

   Startpoint: g_walker[8].u_walker.state[1]$_SDFFE_PP0P_
   Endpoint: u_alloc.rsp_attr[20]$_DFF_P_
                                           1.2340   data required time
                                          -1.1487   data arrival time
                                           0.0852   slack (MET)

   Startpoint: xl_req_vaddr[111] (input port clocked by clk_core)
   Endpoint: g_port[2].u_port.request_vpn[3]$_DFFE_PP_
                                           0.0030   slack (MET)

The ``shift`` misses are removal checks of the link reset synchronizers.
The shift constraints time ``rst_noc_n`` against ``clk_noc`` and
``rst_core_n`` against ``clk_core``, and keep the removal check into the
synchronizer of the other clock, whose tree arrives about 125 ps later.

.. code-block:: text

   Startpoint: rst_noc_n (input port clocked by clk_noc)
   Endpoint: u_core_side_noc_reset_sync.stage1_n$_DFF_PN0_
             (removal check against rising-edge clock clk_core)
                       0.0000    0.1233 ^ input external delay
     7   10.5213    0.0711    0.0502    0.2002 ^ rebuffer7033/Y (BUFx2_ASAP7_75t_L)
                                         0.2058   data arrival time
                                         0.3007   data required time
                                        -0.0949   slack (VIOLATED)

5 Diagnosis
===========

**Reset pins past their synchronizers.** Synthesis built the ``test_mode``
bypass of each ``reset_sync`` as an OA222 with a consensus term, for
example ``(test_mode' | pin) & (test_mode | stage2) & (stage2 | pin)``.
With ``test_mode`` held at 0 the output equals the second stage, but the
third term still joins the pin to the synchronous reset, so the crossing
check finds ``rst_core_n`` at 1,739 pins of the core domain and
``rst_noc_n`` at 240 registers of the AXI read port. The same cells stand
in the synthesized netlist. The bypass needs a mux that synthesis keeps as
written (a kit mux cell behind the wrapper, kept from restructuring).

**Removal in shift.** The shift constraints leave a cross-clock removal
check from each reset pin into the other clock's link reset synchronizer.
The functional constraints cut the hold side of the reset pins, and the
shift constraints need the same for those endpoints.

**RTL older than the layout.** Every register that differs lies in the AR
load path of the AXI read port (AR address 37, ID table 9, AR walker 4,
read pointer and synchronizer 5, AR valid 1). The routed base was
synthesized before the AXI read port read its ID table by walker number,
and equivalence of the layout with its own synthesized netlist passes.

**Routing.** The router's checker, run afresh, finds 1,282 markers in 27
rules where the router counted 986. The largest groups are given in the
next table. Nearly all lie in the band below the walk-cache SRAMs (x 80 to
200 um, y 80 to 120 um). The 20 shorts and 2 opens of LVS, and the 2 nets
without parasitics, come from the same route, as do the 24 shorts of the
wire trace and the 45 DRC markers in 7 rules, which lie at x 163 to 168 um
and y 84 to 92 um.

=============================  =======
Rule and layer                 Markers
=============================  =======
Short M4                       552
Metal Spacing M4               243
Lef58EolKeepOut M2             186
Lef58EolKeepOut M4             71
Lef58SpacingEndOfLine M2       60
Corner Spacing M4              39
22 other rules                 131
=============================  =======

**Port buffers.** The ``xl_req_ready`` and ``xl_rsp_valid`` outputs leave
straight from the reset AND gates, and ``xl_req_valid``, two
``xl_rsp_ready``, ``axi_rvalid``, six ``axi_rdata`` bits, ``cfg_valid``
and ``cfg_data[31:28]`` enter logic without a port buffer. The repair after
the tree put hold buffers beside some input buffers.

6 Power
=======

The workload run gives 35.9 mW at TT (internal 30.6, switching 3.8,
leakage 1.4). The ten SRAMs take 25.9 mW of it from their Liberty alone,
2.58 to 2.60 mW each, where the requirements assume 2.0 mW for each
256x128 and 1.2 mW for each 256x64 (18.4 mW in all). The Liberty's clock
pin energy is 1.345 pJ an edge, 2.42 mW at 900 MHz, with 0.129 mW of
leakage. The configuration first set ``macro_mw`` to zero for both SRAMs,
which the drop check refuses (the error above). The entry was removed, so
no SRAM power is added and the drop is judged at 7.5 mW above the assumed
SRAM power. The power and drop checks were then run again alone with that
configuration, and passed as the next lines show.

.. code-block:: text

   PASS  power        4 of 4 items passed, 1417 s
   PASS  ir           2 of 2 items passed, 1863 s
         note: static, with ideal supplies: VDD at the 140 points of power.sources; VSS at the
         140 points of power.sources
   drop/VDD: 0.81029 % (at most 3), 5.67 mV at u_walk_cache.g_way[1].u_ram.u_ram (172.488, 113.672)
   drop/VSS: 0.76014 % (at most 3), 5.32 mV at clkbuf_leaf_45_clk_core (272.646, 17.82)

The feed points are the crossings of each M7 strap (every 10.8 um, VDD from
x = 8.1 um and VSS from x = 2.7 um) with M8 straps assumed every 24 um a
net, VDD at y = 6, 30, 54, 78 and 102 um and VSS 12 um above them.

7 Not judged
============

The power and drop checks of the whole run did not run, because of the
zero ``macro_mw``, and were judged in the separate run of section 6. DRC ran on 81 of the 403 windows of 10 um, as the command
samples a large die. The bench passed its eleven runs in 48 s, over the
40 s that the command allows for gate-level simulation and mutants. No
figures were recorded, since runs/signoff.csv has no row yet.
