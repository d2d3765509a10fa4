.. ==========================================================================
.. rtl_compare_points.rst : the five walk_count points of the RTL check
.. ==========================================================================

==============================================
RTL check: walk_count compare points
==============================================

1 Report
========

``u_alloc.walk_count`` is the 6-bit count of outstanding walks in
``rtl/walk_alloc.sv``. Each cycle it adds the grants of the cycle before
(``grant_valid``, one bit for each of the 9 walkers) and subtracts the fills
that the ports report (``fill_done``, one bit for each of the 8 ports), and
``walks_idle`` is taken from it. The configuration unit holds an invalidation
in its drain state until ``walks_idle`` is asserted.

The sign-off run of the release (``final-c7c6c66``, folder
``build/signoff/whole``) passed its RTL check, but not as a full proof. The
check compares the synthesized netlist with the RTL, register by register.
Its items and note read:

.. code-block:: text

   registers  pass  12425 of 12430 registers' next states proved equal to the RTL
   random     pass  0 differences from the RTL in 64 random runs of 20000 cycles
   not a full proof: 5 of 38936 compare points rest on 20000 random cycles
   (u_alloc.walk_count[1], u_alloc.walk_count[2], u_alloc.walk_count[3] and 2 more)

The check's ``points.txt`` names the five as ``undecided registers
u_alloc.walk_count[1]`` to ``[5]``. The solver step that left them is in
``rtl/abc.log.cmd``:

.. code-block:: text

   &r abc.aig; &st; &fraig -x -C 3000; &sat -a -z -C 3000; &w abc.rest.aig; ...

2 Cause
=======

The five points are neither retimed nor merged. Synthesis keeps the six
registers under their RTL names and polarity, and the check pairs them. No
invariant is needed either, because the next state of the netlist equals the
RTL's in every state, reachable or not (section 4). The points were left by
the solver's conflict limit.

The RTL writes the next state as two chains of additions (the grants and the
fills) and one subtraction. Synthesis built one carry-save tree of 17 full
adders (``FAx1``) with 41 further cells, 58 cells in all. The two forms of one
sum share no internal signals for a solver to merge, which is the known hard
case of arithmetic equivalence. The check's log shows its solver steps ending
with only the six bits of ``walk_count`` open, bit 0 then proved and bits 1
to 5 left at its conflict limit. The limit is the sign-off command's own, so
the note stays on every run of it.

3 Proofs that cover the points
==============================

The next table lists each proof of the design and what it says about the
five points.

===========================  =================  ==========================  ============================================
Proof                        Compares           Registers                   ``walk_count[1]`` to ``[5]``
===========================  =================  ==========================  ============================================
Sign-off RTL check           RTL, synthesized   paired, 12425 of 12430      20,000 random cycles only
Sign-off equivalence         synthesized,       paired, 12430 of 12430      proved
                             final
``make equiv``               RTL, placed        not paired (outputs and     through what they reach, not bit by bit
                                                SRAM pins)
``make check-walk-count``    RTL, synthesized   cut at the cone's           proved, every state
                             or final           registers
===========================  =================  ==========================  ============================================

``make equiv`` asks the equivalence tool whether each power-up of the
netlist acts as one of the RTL at the outputs and SRAM pins, with registers
not paired. ``walk_count`` is seen there only through ``walks_idle`` and the
invalidation that waits for it, so a difference that stays in unreachable
counts is not seen.

``make check-walk-count`` (``scripts/walk_count_equiv.tcl``) closes the five
points. It takes the cone of the six D pins of ``u_alloc.walk_count`` in the
netlist back to the register outputs (``walk_count``, ``grant_valid``, the
eight ``fill_done`` registers of the ports) and to the core reset bypass
cell, and turns those boundary cells into inputs named by their instances.
The reference is ``rtl/walk_alloc.sv`` alone, with its ``walk_count`` and
``grant_valid`` registers turned into inputs and outputs the same way. Yosys
then proves the six next-state bits equal, with the cells' functions read
from the kit's Liberty files and no conflict limit. Its failing case
(``make check-walk-count-bad``) changes the same carry cell and must end in
``WALK COUNT FAIL`` with the counterexample.

4 Run ``rtlpts-9b815ba``
========================

The proof targets ran on the netlists of ``final-c7c6c66``, and wrote into
``build/rtlpts-9b815ba``. ``make equiv`` had left no report in that build,
so its job was run by hand on the placed netlist with the same settings, on
4 threads.

=============================  ==============  ===============================  ======
Target                         Netlist         Result                           Time
=============================  ==============  ===============================  ======
``check-walk-count``           synthesized     PASS, 58 cells                   24 s
``check-walk-count``           final           PASS, 63 cells                   27 s
``check-walk-count-bad``       synthesized     FAIL as required (count 48,      24 s
                                               2 grants, 5 fills: 37 for 45)
``check-walk-count-bad``       final           FAIL as required (count 19,      27 s
                                               5 grants, 4 fills: 12 for 20)
job of ``equiv``               placed          equivalent                       40 s
=============================  ==============  ===============================  ======

The passing lines read:

.. code-block:: text

   WALK COUNT PASS: the next state of walk_count[5:0] in .../1_synth/iriomote_mmu.v (58 cells) equals the RTL for every state and input
   WALK COUNT PASS: the next state of walk_count[5:0] in .../6_final/iriomote_mmu.v (63 cells) equals the RTL for every state and input

5 Left unproved
===============

* The sign-off command keeps its limit of 3,000 conflicts, so every run of it
  will print the same note. The five points rest on ``check-walk-count`` and
  not on the command.
* ``check-walk-count`` pairs the boundary registers by instance name and
  takes a QN output as the complement of its register. Those registers
  (``grant_valid``, ``fill_done``, the core reset synchronizer) are proved by
  the sign-off RTL check itself. The cut at the bypass cell rests on the top
  level of the RTL, where ``core_reset`` is the inverse of its output.
* The proof holds at the D pins. The scan multiplexer inside each scan
  flip-flop of the final netlist is the cell's own and is taken with
  ``scan_en`` at 0, as in every other check.
* The proof is made for 9 walkers. Both failing cases name the instance
  ``u_alloc._4530_`` of this synthesis. A new synthesis renames it, and the
  failing cases then stop with a message that the mutation matched nothing
  until it is chosen again.
* ``make test`` runs the proof and its failing case on the synthesized
  netlist, and ``make signoff`` runs the proof on each final netlist. The
  failing case is not run on the 1.0 GHz grade, whose own synthesis names
  its cells differently.
