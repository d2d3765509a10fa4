.. ==========================================================================
.. cts_sram_clock_taps.rst : SRAM clock taps on the register tree
.. ==========================================================================

===========================
SRAM clock taps on the tree
===========================

1 Aim
=====

Each SRAM must be clocked 20 to 30 ps before the registers that drive its
inputs, so that hold at the SRAM inputs at FF needs few buffers (design review
finding B4). The SRAM clock pins are taken off the clock net before the tree
is built and joined to the register tree afterwards, one or two levels above
the leaves of those registers. The lead is measured at SS, as the mean late
arrival at the input registers less the arrival at the SRAM clock pin.

2 Runs
======

The runs below are rows ``cts-sram-on-tree``, ``cts-sram-driver`` and
``cts-third-level`` of the run table.

``cts-sram-on-tree`` joined each SRAM clock pin straight to the tree net
whose driver arrival lay nearest the target, searched over every net one or
two levels above any input register. The leads came out as follows.

==============================  ========  =========
SRAM                            tree net  lead (ps)
==============================  ========  =========
``g_port[0]``                   leaf_33   -28.1
``g_port[4]``                   5_4__f    -47.7
``g_port[6]``                   leaf_43     1.6
``u_walk_cache.g_way[0]``       leaf_41   -130.7
==============================  ========  =========

Two faults showed. The search took nets whose drivers stood far from the
SRAM (both walk-cache SRAMs joined a leaf net beside the TLB of port 5), and
the SRAM clock pin, 25 fF or about fifty flip-flop clock pins, slowed the
tree net that it joined. The register arrivals rose from 256 to 300 ps under
such a net, and the tree's skew read 185 ps.

3 Fix
=====

Each SRAM now has a clock driver of its own, so that the tree net sees one
buffer input. Candidates are the nets whose drivers stand nearest the SRAM
clock pin (within 60 um in the first runs, the four nearest of each level
since ``route-cache-band``, which halved the stage's time). Each candidate
is tried with four driver sizes (BUFx3 to BUFx12f), standing beside the
net's driver, and the pair whose measured lead is nearest 25 ps is kept. A
second pass repeats the choice with the other SRAMs joined and the drivers
legally placed.

In ``cts-sram-driver`` every SRAM took BUFx12f, the fastest, at two levels,
and four leads stayed under 20 ps (-9.0 to 12.6 ps). Most input registers
sit behind a clock gate, whose output net is their leaf, so the gate itself
is one of the two levels. ``cts-third-level`` allows a third level.

==============================  ================  ================  ================
SRAM                            cts-sram-driver   cts-third-level   route-cache-band
==============================  ================  ================  ================
``g_port[0]``                   22.6              25.4              25.2
``g_port[1]``                   18.7              24.8              22.8
``g_port[2]``                   -8.9              21.3              25.7
``g_port[3]``                   12.6              25.0              25.6
``g_port[4]``                   10.4              16.8              22.8
``g_port[5]``                   19.9              22.4              26.0
``g_port[6]``                   23.0              26.2              23.7
``g_port[7]``                   20.4              24.4              23.4
``u_walk_cache.g_way[0]``       12.5              -10.9             24.3
``u_walk_cache.g_way[1]``       -1.0              28.1              4.6
hold cells after repair         3,222             2,257             2,301
==============================  ================  ================  ================

``cts-third-level`` is the tree of run ``gr-gap-cap`` in the run table. The
leads vary from one placement to the next, since the tap nets change with
the tree.

4 Open
======

One SRAM of ten is still clocked less than 20 ps ahead in most runs
(``u_walk_cache.g_way[1]`` at 4.6 ps in ``route-cache-band``): none of the
nearest nets of its registers is early enough. The leads are measured on
placement estimates at SS and were not measured again after routing.
