.. ==========================================================================
.. hold_repair.rst : hold repair near the target, ECO on extraction
.. ==========================================================================

====================================
Hold repair and the routed hold ECO
====================================

1 Cause
=======

Run ``base-6a35875`` is a build of the committed flow, with a DEF identical
to that of ``base-4c31993``. It routed 64,429 cells against 51,115 placed,
and 10,993 of the 13,314 cells added after placement were hold buffers. The
hold margin of the repair after the tree and on the global routes was 22 ps
beyond the 8 ps of uncertainty. The next table gives the endpoints that the
hold buffers serve, found by following each buffer's fanout. The buffers take
867.2 um2.

==============================================  =======
Endpoints served                                Buffers
==============================================  =======
Scan inputs (SI) alone                          6,527
SRAM inputs alone, direct or via the wrapper    2,445
Other register inputs alone                     1,537
Several kinds, or other logic                   484
==============================================  =======

Two faults were found. The SRAM clock nets, which run from a driver beside
the tap on the tree to the SRAM's clock pin, were timed in the repair after
the tree with the platform's signal estimate. Their wire delay read twice
the extracted one, so five SRAMs looked clocked 27 to 52 ps after their
input registers at FF, and a sixth 7 ps after, where extraction found all ten 15 to 22 ps ahead.
The repair padded their inputs for a lead that did not exist. Second, a
margin of 22 ps on every endpoint padded the 5,794 scan inputs that the
placement read under 22 ps, although the estimate misjudged fewer than one
in a hundred of them by more than 5 ps.

2 Estimate and extraction
=========================

The slack of every hold endpoint at FF was compared on run
``base-6a35875``: the placement estimate (taken on the final netlist), the
global-route estimate, the flow's own extraction, and sign-off (run
``signoff-base-6a35875``, ``--only slack,electrical,routing``). The next
table gives five paths, in ps.

=========================================================  =========  ======  ==========  ========
Endpoint (startpoint)                                      Placement  Global  Extraction  Sign-off
=========================================================  =========  ======  ==========  ========
TLB 3 ``wd_in[35]`` (``fill_keep[35]``)                    31.5       63.2    59.4        68.3
TLB 1 ``wd_in[79]`` (``fill_keep[15]``)                    -21.3      51.8    48.5        58.5
Port 2 ``request_vpn[35]/D`` (``xl_req_vaddr[143]``)       57.8       34.6    31.1        29.4
Port 3 ``g_replay[2].tag_q[3]/SI`` (port 2 ``head_q``)     26.0       23.4    18.4        18.2
Walk cache ``write_word[44]/SI`` (``scan_in[7]``)          53.4       40.5    37.0        35.4
=========================================================  =========  ======  ==========  ========

The estimate and extraction part in three places.

* SRAM clock nets. On TLB 3, ``sram_clock_3`` (33 to 36 fF, mostly the
  SRAM's clock pin) read 53.0 ps of wire delay and 123 ps of slew at the pin
  on the estimate, and 25.2 ps and 63 ps once extracted. The router takes
  these nets to M6 and M7, whose resistance is a third of the estimate's.
  The two BUFx2 on ``wd_in[35]`` were not needed, since its slack without
  them is about 34 ps after extraction.
* Long port wires. The port buffer of ``xl_req_vaddr[143]`` drives 18.6 fF
  on the estimate and 12.4 fF extracted (50 ps against 39 ps of slew), and
  the hold buffer behind it read 54.5 ps for 34.1 ps. Here the estimate is
  too slow, so extraction reads less hold slack. The port inputs of the
  translation and configuration registers carry the largest errors of this
  sign, up to 27 ps.
* Clock branches. On the scan path between ports 2 and 3, the launching
  clock arrived 10.9 ps earlier after extraction and the capturing one
  5.1 ps earlier, since the two gated branches' wires were misjudged by
  different amounts. The data path differed by 1.5 ps.

Pin capacitance comes from Liberty in both, so every difference found lies
in the wires and the slews that follow from them. Over all endpoints that sign-off reads under 40 ps, the error at the
first percentile (sign-off less stage) is given in the next table, in ps.

==========================  ==========  ===========  ========
Parasitics                  Scan (SI)   Other regs   Ports in
==========================  ==========  ===========  ========
Placement estimate          -4.9        -6.2         -25.3
Global routes               -7.2        -6.4         -9.8
Flow's extraction           -2.3        -2.3         -2.3
==========================  ==========  ===========  ========

The worst difference between the flow's extraction and sign-off on any
endpoint was 4.2 ps. The SRAM inputs read 9 ps better at sign-off than on
the flow's extraction, on the mean.

3 Change
========

The flow was changed as follows, in commits ``a672e70`` and ``3854194``.

* The repair stages estimate the SRAM clock nets on M6, by a second
  estimate that is cut down to those nets and read back as parasitics over
  the first. The leads then read within 10 ps of extraction, on the late
  side.
* The SRAM lead is 30 to 40 ps at FF, aiming at 35 ps (plan section 4). The
  eight TLB SRAMs were placed 33.8 to 36.2 ps ahead. The walk-cache SRAMs
  reach 27.4 and 22.5 ps at the fourth level above their registers'
  leaves, and their inputs keep at least 25 ps of hold slack before repair.
* Hold is repaired to 5 ps beyond the target on the placement, to the
  target on the global routes, and to 6 ps on extraction, each margin from
  the errors above (plan section 4).
* Each hold endpoint first gets one delay cell at its pin (HB1xp67 to
  HB4xp67, of 13 to 42 ps at FF), the next larger one or a second in front
  where the gain falls short, unless setup at SS would drop under its own
  10 ps margin. Hold repair then takes only missed endpoints. After the
  tree, repair alone had strung 3,008 BUFx2 and BUFx4 cells for 762
  endpoints. The delay cells took 763 cells, and repair added 3 buffers.
* A new stage, ``5_route/5_3_hold_eco``, runs after detailed routing and
  before fill. A round extracts the routed design, reads the SPEF for each
  corner, pads every endpoint under the margin as above, repairs slew and
  load if extraction finds a pin over its limit, places only the new cells
  (the others locked), destroys the wires of each net whose pins changed,
  and routes them again by an incremental global route and a detailed
  route. The next round's extraction confirms the result, and at most three
  rounds run. Fill, extraction and the final reports follow in ``6_final``
  as before.
* Slew and load are still repaired after hold repair on the global routes.

Run ``hold-eco-a672e70`` had an ECO margin of 5 ps. Its ECO found 50
endpoints under 5 ps (the worst at -2.2 ps, on the input of
``request_vpn[35]`` of port 2), put one HB1xp67 at each and routed 102 nets
again in 35 s, with no router violation. Sign-off then read +3.6 ps at FF,
on a scan input of port 7 that the flow's extraction had put at 5.8 ps.
Over that run, one endpoint read 5.4 ps less at sign-off than on the flow's
extraction (at 45 ps), so the margin was raised to 6 ps in commit
``3854194`` (run ``hold-eco-3854194``). Its ECO log reads as follows.

.. code-block:: text

   round 1: 98 endpoints under 6.0 ps, worst hold -2.2 ps at FF and 10.0 ps at SS,
     0 pins over slew, 0 over load
   round 2: 0 endpoints under 6.0 ps, worst hold 6.0 ps at FF and 23.2 ps at SS,
     0 pins over slew, 0 over load
   delay cells of the ECO: 98

4 Results
=========

The next table compares the runs. Cells, area and utilization are the
flow's final report, and the slack, slew, load and power figures are
sign-off's (runs ``signoff-base-6a35875``, ``signoff-hold-eco`` and
``signoff-hold-3854194``).

==============================  ==============  ================  ================
Figure                          base-6a35875    hold-eco-a672e70  hold-eco-3854194
==============================  ==============  ================  ================
Hold cells                      10,993          879               927
Routed standard cells           64,429          54,308            54,356
Standard-cell area (um2)        9,872.0         9,026.5           9,029.3
Routed utilization              59.14%          56.92%            56.93%
Power, TT, workload             35.92 mW        35.70 mW          35.70 mW
Setup WNS at SS, func           +79.2 ps        +81.0 ps          +81.6 ps
Setup WNS at SS, shift          +3,298.9 ps     +3,360.1 ps       +3,360.1 ps
Hold at FF, func                +18.2 ps        +3.6 ps           +4.0 ps
Hold at FF, shift               +18.2 ps        +3.6 ps           +4.0 ps
Pins over slew or load limits   0               0                 0
Router violations, antennas     0, 0            0, 0              0, 0
Global-route overflow           88              62                62
==============================  ==============  ================  ================

On ``hold-eco-3854194`` sign-off passed slack, electrical, routing and
power. Its worst hold at FF is a scan input of port 6 (+4.0 ps), which the
flow's extraction read at 6.4 ps, so the ECO's margin leaves about 4 ps at
sign-off where the flow's error is that of the first percentile (-2.2 ps).
The hold cells serve scan inputs and other register inputs, and none an
SRAM. The standard-cell area is now 25.5% above the synthesized 7,192 um2.
Of the growth, 930 um2 comes before the tree (scan flip-flops and sizing at
placement), 352 um2 is the clock trees, 223 um2 repair buffers and 188 um2
the scan enable tree, and the hold cells take about 65 um2. The clock check of sign-off passed on
``hold-eco-a672e70`` (port-register skew 17.3 ps, clock skew 33.8 ps, clock
slew 31.2 ps), whose tree ``hold-eco-3854194`` shares.

5 Open
======

The power of ``base-6a35875`` is that of ``signoff-third-pass``, whose DEF
is identical, and the clock check was not run again on
``hold-eco-3854194``. The SRAM views are typical only, so the SRAM hold and
read-path figures are estimates. The translation and configuration inputs
take about 400 of the 763 delay cells after the tree, needing up to 43 ps,
because their minimum input delay counts from the mean clock arrival while
their registers are clocked later. The ECO handles a router
stop on a pin without access (DRT-1231) by no special step, since none
occurred. The walk-cache SRAMs do not reach the 30 ps lead, and the one
whose registers lie furthest read 14.5 ps after extraction.
