.. ==========================================================================
.. signoff_second_pass.rst : second whole sign-off run, committed flow
.. ==========================================================================

===============================
Second whole sign-off run
===============================

1 Run
=====

``make signoff`` was run on a clean checkout of commit ``1c3cd75``. It
rebuilt every stage from synthesis to the merged GDS and the hand-off views
(run ``base-1c3cd75`` of the run table), and the sign-off command then
judged that database in both modes at SS, TT and FF with eight jobs. The
RTL holds every change of the second review (link reset synchronizers,
kept reset bypass cells, a fault closing its miss-queue entry, six replay
entries), and the flow the port buffers, the shift constraints, the hold
margin of 22 ps and the SRAM clock taps judged at FF. The run took 44
minutes after the 17 minutes of the flow.

2 Verdict
=========

The command ended as follows.

.. code-block:: text

   SIGNOFF FAIL iriomote_mmu (not signed off): 20 passed; failed: rtl,
   crossings, routing, drc, lvs, parasitics, slack, electrical; open: record

Only two items failed on the design. Every other failure was a row of
``signoff/pending`` from the first run under which nothing failed any
more (reset crossings, RTL registers, LVS, parasitics, port buffers, shift
removal, routing and DRC), so the command asked for those rows to be
removed. The record check stayed open, since ``runs/signoff.csv`` had no
row yet.

.. code-block:: text

   FAIL  crossings    8 of 11 items passed
     fail synchroniser/u_axi.r_write_gray: u_axi.r_write_gray[1] to
       u_axi.u_r_write_sync.stage1[1]: stage 1 of 2 must feed one flip-flop
       of its own clock and nothing else, and feeds scan_out[6],
       u_axi.u_r_write_sync.stage2[1]
   FAIL  electrical   11 of 14 items passed
     fail slew/func/SS: 5 pins over; worst hold6658/Y 0.361 ns (at most
       0.32), hold6815/Y 0.3537 ns (at most 0.32)

3 Diagnosis and fixes
=====================

The scan stitching moves a chain's last flip-flop away from a first
synchronizer stage, which it recognised by tracing the D pin through
buffers and inverters to a register of the other clock. ``sync_cell`` has a
synchronous reset, so an AND gate stands between its first stage and the
Gray pointer, and the trace stopped there. Chain 6 ended on
``u_axi.u_r_write_sync.stage1[1]``. The stitching now searches four levels
of logic in front of the D pin. On the same placement chain 6 ends on
``stage2[1]``.

The five pins over the slew limit are BUFx2 hold buffers near the east
walk-cache SRAM, on write-data bits that reach both SRAMs, 215 um apart.
Hold repair added them after the last slew repair, and extraction read the
long nets slower than the global routes. The global-route stage now repairs
slew and load again after hold repair, a fifth inside the limits. On the
same tree it found 80 slew misses and added 46 buffers, with setup and hold
unchanged within 2 ps.

4 Figures
=========

The figures of the run that passed are given in the next table.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Setup, func, SS / TT / FF           +86.6 / +217.0 / +275.9 ps
Hold, func, SS / TT / FF            +34.0 / +20.7 / +13.9 ps
Removal, shift, SS / TT / FF        +75.1 / +44.5 / +28.1 ps
Port-register skew, clk_core, SS    12.8 ps (at most 55.6)
Power, TT, workload                 35.85 mW, of which SRAMs 25.86 mW
IR drop                             0.61% VDD, 0.46% VSS
Coverage, gate-level simulation     passed, 24 of 24 netlist runs
Mutants                             passed, five survivors listed below
DRC, LVS, routing                   no marker, open or short (81 windows)
==================================  ==========================================

The clock tree of the same run is summarized in the next table, from the
flow's report after the tree.

=========  ========  =========  ===========  =========  ========
Corner     Clock     Registers  Mean (ps)    Skew (ps)  Hold buffers
=========  ========  =========  ===========  =========  ========
SS         clk_core  12,142     258.8        17.3       8,161
SS         clk_noc   288        81.8         1.9
FF         clk_core  12,142     160.6        23.6
FF         clk_noc   288        52.4         3.1
=========  ========  =========  ===========  =========  ========

The hold buffers are those of the repair after the tree, most of them on
SRAM inputs, which need about 50 ps of hold and are clocked 20 to 30 ps
early.

5 Not checked
=============

The mutant check passed with five survivors: walk-cache address bit 4 of
way 1 stuck at 0, two in a port's answer-order logic, the walk-cache write
after a clear, and the INVALIDATE set count of port 6. They are listed for
better tests. The DRC deck ran on 81 of the 403 windows. The SRAM timing
and power views are typical only, so paths through them and the drop are
estimates.

6 Third run
===========

The sign-off command judged run ``base-4c31993`` (commit ``4c31993``, with
both fixes) the same way, and wrote ``runs/signoff.csv`` (``--record``). It
took 46 minutes after the 11 minutes of the flow. Every check of the design
passed. The crossings and electrical checks found nothing under the two new
rows, and the verdict stayed SIGNOFF FAIL only because the old rows of the
pending list were still in that commit.

.. code-block:: text

   SIGNOFF FAIL iriomote_mmu (not signed off): 20 passed; failed: rtl,
   crossings, routing, drc, lvs, parasitics, slack, electrical, record

The main figures of the two runs are compared in the next table.

==================================  ====================  ====================
Figure                              signoff-second-pass   signoff-third-pass
==================================  ====================  ====================
Setup, func, SS                     +86.6 ps              +79.2 ps
Hold, func, FF                      +13.9 ps              +18.2 ps
Removal, shift, FF                  +28.1 ps              +33.9 ps
Pins over the slew limit            5                     0
Chains ending on a first stage      1                     0
Routed cells                        61,944                64,429
Power, TT                           35.85 mW              35.92 mW
IR drop, VDD / VSS                  0.61% / 0.46%         0.57% / 0.46%
==================================  ====================  ====================

The own checks on the final design passed after the run: floorplan targets
(52.10%, ratio 2.500, orientations, chains), SLVT share 4.20%, scan shift
through 16 chains of the final netlist, and the reset check on the RTL and
the final netlist in three reset orders.

The worst paths of the third run are short. The worst setup path at SS is
the configuration input, which arrives 610 ps after the port registers' mean
clock and passes its port buffer and two hold buffers:

.. code-block:: text

   Startpoint: cfg_valid (input port clocked by clk_core)
   Endpoint: u_cfg.payload_next$_SDFFE_PP0P_
        0.6100    0.8653 ^ input external delay
        0.0323    0.9093 ^ input4763/Y (BUFx2_ASAP7_75t_R)
        ...
                  1.1791   data arrival time
                  0.0792   slack (MET)

The worst hold path at FF is a scan hop between the chains of ports 2 and
3, into the SI pin of a replay-buffer register (18.2 ps).

7 Passing run
=============

``make signoff`` was run on a clean checkout of commit ``5ea255b``, which
holds the RTL freeze, the pending list without the first run's rows and
the record of the third run. The whole target took 60 minutes, of which
the sign-off command took 46. The flow rebuilt a DEF identical to that of
``base-4c31993``. Every check passed, and the record check found every main figure
within 2% of ``runs/signoff.csv``.

.. code-block:: text

   PASS  record       21 of 21 items passed
   SIGNOFF PASS iriomote_mmu: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   own checks of build/flow/6_final, passed: floorplan slvt scan reset-rtl
   reset-netlist link-reset, failed: none
   signoff: passed

The same target was run again in that checkout on commit ``c84494f``, whose
bench adds the run ``toggle_fills``. No stage of the flow was rebuilt, since
the RTL, constraints and scripts were unchanged, and the sign-off command
took 48 minutes (run ``signoff-pass-c84494f``). It gave SIGNOFF PASS with
29 checks, the same main figures, and 28 of 30 mutants caught over all
modules and 19 of 20 in control logic. The own checks passed again.
