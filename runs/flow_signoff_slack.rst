.. ==========================================================================
.. flow_signoff_slack.rst : flow slack against sign-off slack
.. ==========================================================================

==============================
Flow slack against sign-off
==============================

1 Finding
=========

Release 1.2 reported hold at FF up to 5.2 ps apart from the sign-off
command, in either direction, and setup at SS 8 to 24 ps below it. The
base's and the grade's hold ECO and final stage read the layout SDC right
after the database, before any parasitics, so the SDC picked the port
budgets' reference register on clock arrivals without wires. The final
stage then read its SPEF once for both corners, and the SDC picked one
register for SS and FF together, where sign-off times each corner in a
session of its own and picks one for each.

2 Change
========

The hold ECO and the final stage now extract first, read the SPEF for each
corner and only then read the layout SDC (``extract_corners`` and
``read_layout_constraints`` in ``flow/common.tcl``). The final slack comes
from ``flow/final_timing.tcl``, which make runs once for each corner after
the final stage, with only that corner's views loaded, so the SDC picks that
corner's own reference register. The shrink, which read its extraction first
since release 1.2 through a separate extraction step and an SDC wrapper,
now runs the same scripts, and both are removed.

The hold ECO keeps both corners in one session, since it pads hold at FF
against setup at SS. Its reference register is the one nearest the mean at
both corners. On extracted arrivals, thousands of registers lie within
0.05 ps of the mean at both, and that register lies within 0.05 ps of each
corner's mean on all three designs, so the ECO pads FF against the same
mean as sign-off.

3 Results
=========

Run ``slack-before-c2f3ca8`` judged the base of release 1.2 with
``signoff run signoff/iriomote_mmu.toml --only slack`` and reproduced the
figures of run ``final-8f77597``, whose sign-off figures stand for the
grade and the shrink. Run ``slack-f7fd535`` rebuilt all three designs from
the hold ECO on with commit ``f7fd535``, each on release 1.2's detailed
routes, and judged each with ``--only slack`` (folders
``build/signoff/slack_base_after``, ``slack_grade_after`` and
``slack_shrink_after``). The next table gives the flow's final report
against the sign-off command's worst slack in the functional mode, in ps.

==========  ======  ===============  ===============  ==========  ==========
Design      Run     Setup SS flow    Setup SS         Hold FF     Hold FF
                    / sign-off       gap              flow /      gap
                                                      sign-off
==========  ======  ===============  ===============  ==========  ==========
Base        before  61.8 / 86.1      24.3             3.6 / 8.3   4.7
Base        after   64.9 / 85.8      20.9             9.4 / 7.1   2.3
Grade       before  37.5 / 45.5      8.0              10.0 / 4.8  5.2
Grade       after   37.5 / 44.4      6.9              9.8 / 7.9   1.9
Shrink      before  64.8 / 86.1      21.3             10.0 / 8.1  1.9
Shrink      after   64.8 / 86.1      21.3             10.0 / 8.1  1.9
==========  ======  ===============  ===============  ==========  ==========

The hold ECO of the base now adds 612 delay cells (643 before) and that of
the grade 693 (611 before). The grade's first round reads the port paths
at FF 4.3 ps lower than before (worst -7.6 ps against -3.3 ps on
``g_port[5].u_port.request_vpn[9]``), and pads 209 translation and
configuration input registers where it padded 127. The base has 54,078 routed cells and
9,044.7 um2 of cell area (54,108 and 9,046.5 before), the grade 54,536
and 9,063.9 um2 (54,454 and 9,059.0). The shrink's ECO gives the same 14
cells and the same final figures as in release 1.2.

4 Remaining gap
===============

The rest of the gap lies in the two tools, not in the order of reading.
The base was timed again in the flow's own timer, once on the flow's SPEF
and once on the SPEF that the sign-off command extracted, with one corner
a session, which splits the gap into the two extractions and the two
timers.

==================================================  ==========  ==========  ========
Path (base)                                         Flow SPEF   Sign-off    Sign-off
                                                                SPEF
==================================================  ==========  ==========  ========
Hold FF, ``xl_req_vaddr[109]`` to                   9.6         7.2         7.1
``g_port[2].u_port.request_vpn[1]`` (after)
Setup SS, ``match_vpn[31]`` to                      64.9        80.3        86.1
``g_entry[1].result_q[5]`` in port 2 (before)
Setup SS, ``u_core_reset_sync`` to output           n/a         67.5        96.2
``cfg_ready`` (before)
==================================================  ==========  ==========  ========

Hold at FF agrees to 0.1 ps once both timers read the same parasitics, so
the remaining 2.3 ps on the base are the extraction. The flow's extraction
gives 7.7% more wire capacitance in total than sign-off's (12% at the
median net) on the same routes, and a 2.5 ps earlier capture clock on this
path. The via resistances are the kit's in both.

Setup at SS differs by 15 ps between the two extractions on the register
path, and by 6 ps more between the timers, whose stage delays differ by up
to 5 ps (the AO33x2 of that path gives 54.5 ps against 49.4 ps). At an
output the timers take the reference register's clock differently: the
flow's timer takes its early arrival (229.0 ps at SS) with 10.5 ps of
reconvergence credit, and sign-off takes its late arrival (270.3 ps)
without credit, 29 ps apart on ``cfg_ready``. At an input in a hold check
both take the early arrival, so hold agrees there.

5 Not checked
=============

The rebuilt layouts were judged by the slack check alone. Routing, DRC,
electrical and clock checks were not run on them. The shrink was rebuilt on
release 1.2's base, not on the rebuilt one. The hand-off views and the
shrink's ECO on the outline still pick their reference register at SS and
FF together, and the outline ECO still times its global routes before any
extraction, which no repair reads. The flow's hold at FF stays 2.3 ps above
sign-off on the base, since the flow's own extraction was kept.

6 Release run
=============

The release run ``final-34d2d7a`` built the three designs with spare cells
from a clean checkout, with this change in its flow. The next table gives
the flow's final report against the sign-off command in the functional
mode, in ps.

==========  ===============  ===============  ==========  ==========
Design      Setup SS flow    Setup SS         Hold FF     Hold FF
            / sign-off       gap              flow /      gap
                                              sign-off
==========  ===============  ===============  ==========  ==========
Base        60.5 / 81.1      20.6             10.0 / 7.5  2.5
Shrink      73.0 / 80.4      7.4              9.5 / 8.4   1.1
Grade       41.5 / 50.3      8.8              8.6 / 6.6   2.0
==========  ===============  ===============  ==========  ==========

Hold at FF agrees within 2 ps on the shrink and the grade, and the base is
2.5 ps apart, the flow above sign-off, as in section 4, where the same
kind of gap on the base was traced to the flow's extraction. Setup at SS
stays 7 to 21 ps below sign-off for the reasons of section 4. The
remaining gaps were not traced again on this run's paths.
