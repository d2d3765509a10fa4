.. ==========================================================================
.. spare_cells.rst : spare cell groups of release 1.3
.. ==========================================================================

===========
Spare cells
===========

1 Groups
========

Release 1.3 adds spare cell groups to the layout (plan, section 5.6). In
runs ``final-da90ba7`` and ``final-34d2d7a`` the scan stitch placed the
same 92 groups on the base: 63 on
the 34 x 17 um lattice and 29 more where sites lay beyond 19.8 um of some
kind, most of them along the top and bottom edges, in the TLB channels and
in the east strip, which the base must cover too. The placement report
reads:

.. code-block:: text

   groups                                             92
   of them on the lattice                             63
   spare area                                      233.4 um2
   strip blockages cut around groups                  12
   reach of every kind from every site             19.80 um

Each group holds 19 cells of 2.54 um2, 1,748 cells in all. Two groups,
``spare_g21`` and ``spare_g22`` beside the AXI logic, have 189 and 238 of the
NoC side's flip-flops within reach against 368 and 104 of the core's, and
are clocked by ``clk_noc``. The other 90 are clocked by ``clk_core``. The
184 spare flip-flops lengthen the 15 core chains from 809 or 810 to 821 or
822 flip-flops and the NoC chain from 284 to 288.

2 Power
=======

``make spare-power`` timed the spares of the release's base (run
``final-34d2d7a``) at TT with its extraction and the functional
constraints. Their inputs are tied and their outputs open, so only the
clock pins of the flip-flops and clock gates switch. The report reads:

.. code-block:: text

   kind      cells  internal uW switching uW   leakage uW     total uW
   dff         184      222.210       10.713        0.049      232.973
   icg          92       57.867        0.000        0.279       58.146
   inv         184        0.000        0.000        0.192        0.192
   ...
   all                  280.077       10.713        1.814      292.604

The spares draw 0.29 mW, 0.8% of the base's 36.49 mW on the workload, 99%
of it in the clock pins. The sign-off command's power figures include it.

3 Release 1.3 against release 1.2
=================================

The next table gives each design's figures before (release 1.2, run
``final-8f77597``) and after (run ``final-34d2d7a``). Cells, area,
utilization, hold-repair cells and overflow are the flow's final and
global-route reports, slack, power and drop the sign-off command's, and
the spare figures the spare check's on each final DEF.

==================================  ==================  ==================  ==================
Figure                              Base                Shrink              Grade
==================================  ==================  ==================  ==================
routed cells, before                54,108              54,122              54,454
routed cells, after                 56,127              56,177              56,412
of them spare cells                 1,748               1,748               1,748
standard-cell area, before (um2)    9,046.5             9,047.3             9,059.0
standard-cell area, after (um2)     9,296.8             9,299.8             9,306.7
routed utilization, before          56.97%              61.27%              57.00%
routed utilization, after           57.63%              61.99%              57.65%
setup at SS, before (ps)            +86.1               +86.1               +45.5
setup at SS, after (ps)             +81.1               +80.4               +50.3
hold at FF, before (ps)             +8.3                +8.1                +4.8
hold at FF, after (ps)              +7.5                +8.4                +6.6
hold-repair cells, before           1,222               1,236               1,166
hold-repair cells, after            1,451               1,501               1,384
power at TT, before (mW)            35.96               35.96               39.53
power at TT, after (mW)             36.49               36.48               40.10
drop VDD / VSS, before              0.53% / 0.53%       0.53% / 0.53%       0.89% / 0.59%
drop VDD / VSS, after               0.64% / 1.44%       0.64% / 1.44%       0.96% / 0.98%
global-route overflow, before       71                  n/a                 167
global-route overflow, after        6                   n/a                 1
scan chains, before                 15 x 809-810, 284   the base's          not recorded
scan chains, after                  15 x 821-822, 288   the base's          15 x 821-822, 286
spare area share                    2.51%               2.51%               2.51%
farthest site from a kind (um)      19.71 (XOR2)        19.71 (XOR2)        19.71 (XOR2)
==================================  ==================  ==================  ==================

The spares add 233.4 um2 and 1,748 cells to each design and raise routed
utilization by about 0.6 points. Hold repair added 218 to 265 cells more
than in release 1.2, and where they stand was not traced. The shrink's cells that moved rose from 45 to 340, 228
of them the strip's spare cells, still 0.61% of the cells against the fifth
allowed. The worst drop on VSS rose to 1.44% at a clock buffer at a row
end beside an SRAM halo (README, section 4.3).

4 Findings on the way
=====================

Five faults of the first builds were found by the checks and mended before
the release run.

- A fixed cell may not stand under a placement blockage, even a partial
  one, and legal placement stopped (DPL-0033) on 95 spares in the strip.
  The strip's density blockages are now cut around its groups.
- With dont_touch on the clock gate, the clock-tree stage stopped
  (ODB-0370) when it rebuilt the ``scan_en`` tree through the gate's SE.
  The clock gate, like the flip-flops, carries no dont_touch.
- Each tie net first had its tie cell's name. Extraction wrote the net's
  nodes under that name, read back as pins of the cell, so the grade's
  timing views found no parasitics on 2,268 spare pins, and the netlist
  reader of sign-off's equivalence and frozen checks stopped on the trial
  (a net and a cell of one name). The nets are now ``spare_gNN_tie_K_low``.
- The first pattern left the whole top band uncovered, since the hole
  search kept one row segment a row. The spare check on the placed DEF
  found sites 42.8 um from the nearest inverter. The search now takes every
  segment and measures each kind exactly, row by row.
- Fill stops at a placement blockage too, so each group in the strip stood
  as a well island with no tap. The sign-off command's well check failed
  the base of run ``final-da90ba7`` on 17 n-wells at the strip's groups:

  .. code-block:: text

     FAIL  lvs          6 of 7 items passed, 647 s
             fail wells: 17 n-wells reach no tap (fill every row): 297.513,93.2175 um,
             303.291,73.2375 um, 297.513,93.6225 um, 302.157,92.0025 um, ...

  The strip's blockage is now cut from each strip group to the east edge,
  so the fill joins the group's wells to the end caps there. That run's
  base was stopped, and the release run ``final-34d2d7a`` started again
  from an empty folder.
