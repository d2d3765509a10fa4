.. ==========================================================================
.. crossing_constraints.rst : narrowed crossing bounds in synthesis and layout
.. ==========================================================================

=============================
Narrowed crossing constraints
=============================

1 Change
========

The crossing bounds between ``clk_core`` and ``clk_noc`` were narrowed from
whole clocks to the registers that cross. A timing report of the placed
design listed every crossing endpoint, all in the AXI read port, as given in
the next table.

==========================  ===============================================  =========
From                        To                                               endpoints
==========================  ===============================================  =========
Gray write and read         first stages of the four pointer synchronizers   12
pointers
``ar_memory`` (core)        AR registers, read pointer, ID table (NoC)       57
``r_memory`` (NoC)          response, held and ready registers (core)        70
==========================  ===============================================  =========

Each group got its own ``set_max_delay -ignore_clock_latency`` of one NoC
period and ``set_false_path -hold``.

2 Failure
=========

The first version named the registers as the flat netlist does
(``u_axi.ar_write_gray*``). Synthesis keeps the units as modules and names
the same registers ``u_axi/ar_write_gray*``, so every query matched nothing
there:

.. code-block:: text

   Warning: [SDC-002] constraints/iriomote_mmu_func.sdc:121: get_cells: nothing is named u_axi.ar_write_gray*
   Note: [FLOW-040] 42870 cells, 11238 of them registers, area 19099.1; the clock of 1111 ps is missed by 456 ps
   Note: [FLOW-046] the latest path runs from u_axi/r_memory[2][37]$_DFFE_PP_/QN to u_axi/mem_req_ready[7]$_SDFF_PP0_/D

Synthesis then timed the FIFO words as synchronous paths between the two
clocks and relaxed the whole core clock around them. The placement that
followed missed setup by 28 ps (TNS -122 ps), where the same RTL had met it
with the clock-wide bounds.

3 Fix
=====

Each query takes the flat names and falls back to the slash-separated ones.
Synthesis then read every bound and met its estimate:

.. code-block:: text

   Note: [FLOW-040] 43063 cells, 11238 of them registers, area 19114.9; the clock of 1000 ps is met with 0 ps to spare

The check of the placed design (constraints that match nothing, untimed
endpoints) and the floorplan check pass with the narrowed constraints.
