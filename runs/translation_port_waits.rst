.. ==========================================================================
.. translation_port_waits.rst : two unbounded waits in the translation port
.. ==========================================================================

=====================================
Translation port: two unbounded waits
=====================================

1 Cases
=======

Two legal inputs left an accepted lookup unanswered for as long as the
traffic lasted. Both came from fixed priority or from a rule of the answer
queue in the translation port, and both were mended in the RTL after the
block had been laid out, so the base, the shrink and the 1.0 GHz grade were
laid out again.

The first case is a stream of misses to new pages on every port, with
``xl_rsp_ready`` high and the walkers busy. A port sent
``first_set(send_ready)``, the lowest-numbered leader not yet sent, at each
credit. Entries 0 to 2 finished, took new leaders and went ahead of entry 3
at every credit, so the lookup in entry 3 was answered only after the stream
stopped. The same lowest-entry pick chose the answer (``answer_index``) and
the fill (``fill_pick``).

The second case is one port hitting its TLB at every ready edge while the
core takes a response at one edge in five, with one miss among the hits. A
waiting miss answer enters the answer queue only at an edge after which the
queue would otherwise be empty. When a response left, the queue still held
one, ``xl_req_ready`` rose again and the next hit entered before the
remaining response left, so the queue never emptied. The rules of the
interface specification, section 3.6, worked cycle by cycle, starve the
answer in the same way.

2 Fix
=====

Each of the three picks now starts after the entry that it served last, so
an entry waits for at most three others of its port. A miss answer that has
waited 12 cycles holds ``xl_req_ready`` low from the next edge until the
edge after it enters, so the lookups in flight finish and the queue empties
while the core takes responses. With ``xl_rsp_ready`` high an answer enters
within a few cycles, so the hold never starts there, and the hit latency,
the hit rate and the rate table of section 3.5 stand. One row of the
back-pressure table of section 3.6 changes, since the lookups offered while
an answer waits behind a held response now stop at the answer's hold. The
interface specification (sections 3.1, 3.5, 3.6 and 7.1) and the plan
(section 2.2) state the rules and their bounds.

Two bench cases were added, ``walk_send_order`` (case 1, eight ports
streaming 4,000 cycles, every lookup answered within 1,000 cycles) and
``answer_backpressure`` (case 2, 89 trials of periodic ``xl_rsp_ready``
patterns from one edge in 4 to one in 10, two in 5, two and four in 10, at
every phase, the miss answered within 200 cycles). The bench's check of an
answer waiting behind a held response now expects at most 4 low edges of 10
from the answer's first gap and every edge low once it has waited.

3 Results
=========

Run ``bench-old-8bdac10`` is the bench of commit ``8bdac10`` built with the
translation port of release 1.3 (``rtl/xl_port.sv`` of ``60b2311``), and run
``fn-8bdac10`` the sign-off command's lock, design, bench, coverage and
mutant checks on ``8bdac10`` itself. The next table gives the longest waits.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Release 1.3 (``bench-old-8bdac10``)
     - Mended (``fn-8bdac10``)
   * - ``walk_send_order``, longest wait of a lookup
     - 1,569 to 2,218 cycles on every port (bound 1,000), with 51 to 75 later
       lookups of the port answered first
     - 340 to 373 cycles
   * - ``answer_backpressure``, wait of the miss answer
     - 395 to 398 cycles at one edge in five and over 200 in every trial the
       bench reached before its limit of ten failures
     - 33 to 79 cycles
   * - Answer behind a held response, low ``xl_req_ready`` edges of the last
       20
     - 4 (the gaps alone)
     - 20

Lines from the two runs:

.. code-block:: text

   bench-old-8bdac10:
   BENCH FAIL cycle 5232: walk_send_order: port 3 lookup 17 (tag 23, vaddr f3533185139a) accepted at stream edge 303 was answered after 1569 cycles, at most 1000 allowed, after 51 later lookups of the port, and 3 of the port's 161 lookups were over the bound
   BENCH FAIL cycle 1426: answer_backpressure one edge in 5 phase 0: port 0 miss (tag 7c) accepted at trial edge 42 was answered after 398 cycles, at most 200 allowed, while 81 hit responses were taken (hits offered up to edge 430)
   fn-8bdac10:
   walk_send_order, 4000-cycle stream: longest wait and lookups on ports 0 to 7: 342/160 340/161 346/160 361/160 359/160 373/160 369/159 341/161
   answer_backpressure one edge in 5: miss answered after 68 68 68 68 68 cycles at phases 0 to 4
   answer_backpressure one edge in 10: miss answered after 78 78 78 78 78 78 78 78 68 78 cycles at phases 0 to 9
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed

The mutants were 30 of 30 and 20 of 20 in control logic. Before the bench's
check of a waiting answer looked at the first edges of its wait, the
12-cycle hold hid one mutant (port 5's drain outcome with ``xl_rsp_ready``
low counting a waiting answer as entering), which survived; the check's
early window catches it again.

4 Layout
========

The mend re-froze the netlist at 46,369 synthesized cells (7,253.1 um2,
74.5 um2 more than release 1.3's), so the shrink's strip, which takes the
frozen netlist to 56%, moved 1.080 um east to 287.928 um. The three designs
were laid out again from synthesis with release 1.3's flow. After
placement the worst setup path of the base ran from a port's answer
rotation register (``answer_last``) through the answer pick into the head
of its answer queue, at -4.6 ps; the tree's repair and routing closed it.

Run ``final-32f7113`` built the three designs from a clean checkout of
``32f7113`` and judged them after the checkout had moved to ``8bdac10``.
The base passed. The shrink failed its sign-off goal on the die area
(35,527 um2 against 35,395) and the project's spare check, which both still
held release 1.3's width: the check judged the strip's groups that the ECO
had moved west of the new edge against the old edge at 286.848 um. Both now
follow the derived width (``d4926ab``), and the spare check reads the edge
from the base's floorplan report. The grade's build folder of that run was
rebuilt at the base's period by a picture target started without the
grade's settings, so the run was stopped, and none of its grade figures is
used. Run ``final-be5bbc8`` then built and judged all three from a clean
checkout of ``be5bbc8`` with one ``make signoff RECORD=1 RELEASE=1``; its
base and shrink DEFs equal those of ``final-32f7113`` byte for byte. The
next table gives the sign-off figures against release 1.3 (base, shrink,
grade).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.3 (``final-34d2d7a``)
     - ``final-be5bbc8``
   * - Verdict
     - SIGNOFF PASS on all three
     - SIGNOFF PASS on all three (28, 29 and 28 passed)
   * - Setup at SS
     - +81.1, +80.4, +50.3 ps
     - +54.2, +60.8, +37.0 ps
   * - Hold at FF
     - +7.5, +8.4, +6.6 ps
     - +7.9, +7.3, +8.0 ps
   * - Routed cells
     - 56,127, 56,177, 56,412
     - 57,475, 57,519, 57,716
   * - Power at TT
     - 36.49, 36.48, 40.10 mW
     - 36.53, 36.53, 40.27 mW
   * - Static drop, worst rail
     - 1.44%, 1.44%, 0.98%
     - 0.91%, 0.91%, 1.02%
   * - Global-route overflow, base and grade
     - 6, 1 tracks
     - 3, 1 tracks

The setup margin of the base fell by 26.9 ps and stays 54.2 ps over the
limit. At sign-off its worst paths run from the configuration input
``cfg_data[28]`` into ``u_cfg.control`` (+54.2 and +55.4 ps) and within the
allocator's walker mask (+60.8 ps), not through the new picks. No further
repair was tried. Zero global-route overflow stays open, as in
release 1.3.

5 Not checked
=============

Case 1 was run with nine walkers only, not with ``NUM_WALKERS`` = 6. The
bounds of the specification (three walk requests ahead of a leader, and at
most eleven responses owed before a held answer enters) follow from the
rules and were not measured against their limit, only the bench cases'
waits. The Murphi pipeline model abstracts the answer queue and holds
neither rule.
