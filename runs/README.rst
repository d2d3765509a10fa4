.. ==========================================================================
.. README.rst : table of layout runs and their records
.. ==========================================================================

====
Runs
====

1 Table
=======

Each run of the layout flow that decided something is listed in the next
table, in the order in which the runs were made. Setup slack (WNS, TNS) is at
SS and hold slack at FF once the clock tree stands, on the last parasitics of
the stage reached (placement or global-route estimates, or extraction). Before
the tree, the clocks are ideal and every figure is at SS. Overflow is in
tracks over the global router's adjusted capacity, after the route that
follows the repair. DRC is the detailed router's violation count. Area is the
standard-cell area without fill and taps, at placement or at the end.

=====================  ===================  ========  =========  =========  ========  =====  ==========
Run                    Stage reached        WNS (ps)  TNS (ps)   hold (ps)  overflow  DRC    area (um2)
=====================  ===================  ========  =========  =========  ========  =====  ==========
place-w8               placement            +60.2     0          -7.8       n/a       n/a    7,639
place-w9               placement            -4.9      -6.5       -7.3       n/a       n/a    7,854
cts-sram-on-tree       clock tree           n/a       n/a        n/a        n/a       n/a    n/a
cts-sram-driver        repair after tree    +31.6     0          +8.0       n/a       n/a    n/a
gr-walker-band         global route         +59.0     0          +8.2       578       n/a    n/a
gr-gap-cap             global route         -30.0     -452.0     +9.0       614       n/a    n/a
gr-upper-layers        global route         +36.0     0          +8.9       63        n/a    n/a
route-density-050      global route         +53.5     0          +8.9       417       n/a    n/a
route-band-overflow    extracted, filled    +79.1     0          +3.8       191       855    8,778
route-cache-band       detailed route       +28.2     0          -9.6       1,372     1,690  n/a
route-gap-cap          extracted, filled    +77.4     0          +5.3       255       986    8,640
fp-base                detailed route       -3.7      -3.7       +8.5       336       654    8,583
fp-quarters            global route         +96.5     0          +6.2       137       n/a    8,533
fp-east-end            extracted, filled    +106.7    0          +3.0       82        591    8,569
fp-upright             extracted, filled    +126.8    0          +2.6       56        0      8,559
fp-upright-m5          GDS                  +143.4    0          +5.2       58        0      8,559
ci-a8f4bc9             placement            +75.5     0          -6.0       n/a       n/a    n/a
ci-9099edf             placement            +12.1     0          -7.4       n/a       n/a    n/a
signoff-first-pass     sign-off             +85.2     0          -94.9      n/a       986    8,640
flow-f-margins         extracted, filled    +101.2    0          +13.1      1,452     0      8,837
base-1c3cd75           GDS                  +78.8     0          +17.1      58        0      9,654
signoff-second-pass    sign-off             +86.6     0          +13.9      n/a       0      9,654
base-4c31993           GDS                  +66.9     0          +18.4      88        0      9,872
signoff-third-pass     sign-off             +79.2     0          +18.2      n/a       0      9,872
signoff-pass           sign-off             +79.2     0          +18.2      n/a       0      9,872
signoff-pass-c84494f   sign-off             +79.2     0          +18.2      n/a       0      9,872
base-6a35875           GDS                  +66.9     0          +18.4      88        0      9,872
signoff-base-6a35875   sign-off             +79.2     0          +18.2      n/a       0      9,872
hold-eco-a672e70       GDS                  +80.7     0          +5.1       62        0      9,027
signoff-hold-eco       sign-off             +81.0     0          +3.6       n/a       0      9,027
hold-eco-3854194       GDS                  +80.7     0          +6.0       62        0      9,029
signoff-hold-3854194   sign-off             +81.6     0          +4.0       n/a       0      9,029
shrink-eco             GDS                  +81.8     0          +18.1      0         0      9,872
shrink-signoff-first   sign-off, in part    +92.8     0          +17.6      n/a       0      9,872
shrink-signoff-whole   sign-off             +92.8     0          +17.6      n/a       0      9,872
base-217e1bb           GDS                  +69.5     0          +4.6       n/a       n/a    9,660
base-1cd122f           GDS                  +36.0     0          +6.0       n/a       0      9,003
signoff-1cd122f        sign-off, failed     +41.3     0          +0.4       n/a       0      9,003
eco-margin8            GDS                  +36.0     0          +8.0       n/a       0      9,012
signoff-margin8        sign-off, in part    +41.3     0          +2.5       n/a       n/a    9,012
final-9315054          GDS, shrink stopped  +58.2     0          +8.0       1,236     n/a    9,009
final-777cd2c          sign-off, base       +86.7     0          +7.6       1,236     0      9,027
final-777cd2c          sign-off, shrink     +88.8     0          +7.7       n/a       0      9,028
release-777cd2c        release, both        +86.7     0          +7.6       n/a       0      9,027
taps-fdf7720           GDS (flow report)    +79.6     0          +10.0      n/a       0      9,025
final-c7c6c66          sign-off, base       +85.5     0          +6.7       1,236     0      9,025
final-c7c6c66          sign-off, shrink     +85.9     0          +6.8       n/a       0      9,026
release-c7c6c66        release, both        +85.5     0          +6.7       n/a       0      9,025
grade-c7c6c66-at-1ns   sign-off slack       -25.5     -57.1      +6.7       n/a       n/a    9,025
grade-before-576defc   global route         +8.7      0          -1.5       1,190     n/a    n/a
sramclk-49ab763        GDS (flow report)    +73.4     0          +10.0      n/a       0      9,026
sramclk-grade-49ab763  sign-off, grade      +41.7     0          +5.2       n/a       0      9,022
ovf-bisect-3854194     global route         +46.8     0          -6.2       62        n/a    n/a
ovf-bisect-29ef498     global route         -13.5     -19.2      -2.9       358       n/a    n/a
ovf-bisect-673de7d     global route         +10.5     0          -1.1       1,236     n/a    n/a
ovf-e1                 global route         +31.3     0          -2.3       1,484     n/a    n/a
ovf-e2                 global route         +6.2      0          -4.2       128       n/a    n/a
ovf-e3                 global route         -8.5      -156.3     -0.7       188       n/a    n/a
ovf-e4                 global route         +5.9      0          -3.8       79        n/a    n/a
ovf-e5                 global route         -9.0      -13.4      0.0        110       n/a    n/a
ovf2-900               sign-off slack       +86.1     0          +8.3       71        0      9,047
ovf2-1000              sign-off slack       +45.5     0          +4.8       167       0      9,059
ref-900                ECO stage            n/a       n/a        n/a        71        n/a    n/a
final-d04dc96          GDS, three designs   +61.8     0          +3.6       71        0      9,047
final-efa17c2          sign-off, base       +86.1     0          +8.3       71        0      9,047
final-efa17c2          sign-off, shrink     +86.1     0          +8.1       n/a       0      9,058
final-efa17c2          sign-off, grade      +45.5     0          +4.8       167       0      9,059
release-efa17c2        release, three       +86.1     0          +8.3       n/a       0      9,047
drc-seed1-efa17c2      DRC, three designs   n/a       n/a        n/a        n/a       0      n/a
irdrop-c7c6c66-layout  power and drop       n/a       n/a        n/a        n/a       n/a    9,025
irdrop-unstack         power and drop       n/a       n/a        n/a        n/a       0      9,025
shrinkhold-95ed929     GDS (flow report)    +64.8     0          +10.0      n/a       0      9,058
shrinkhold-55ce1f1     sign-off slack       +86.1     0          +8.1       n/a       0      9,047
grade-power-64f1dd9    power and drop       n/a       n/a        n/a        n/a       n/a    9,059
drc-seeds-efa17c2      DRC, base, grade     n/a       n/a        n/a        n/a       0      n/a
final-469af40          sign-off, base       +86.1     0          +8.3       71        0      9,047
final-6e154cf          sign-off, base       +86.1     0          +8.3       71        0      9,047
final-6e154cf          sign-off, shrink     +86.1     0          +8.1       n/a       0      9,047
final-8f77597          sign-off, base       +86.1     0          +8.3       71        0      9,047
final-8f77597          sign-off, shrink     +86.1     0          +8.1       n/a       0      9,047
final-8f77597          sign-off, grade      +45.5     0          +4.8       167       0      9,059
release-8f77597        release, three       +86.1     0          +8.3       n/a       0      9,047
drc-seeds-8f77597      DRC, three designs   n/a       n/a        n/a        n/a       0      n/a
slack-before-c2f3ca8   slack, base          +86.1     0          +8.3       n/a       n/a    9,047
slack-f7fd535          slack, base          +85.8     0          +7.1       n/a       n/a    9,045
slack-f7fd535          slack, shrink        +86.1     0          +8.1       n/a       n/a    9,047
slack-f7fd535          slack, grade         +44.4     0          +7.9       n/a       n/a    9,064
grt-A1                 global route         +11.1     0          -5.2       166       n/a    n/a
grt-A2                 global route         +18.7     0          -3.4       120       n/a    n/a
grt-B28                global route         +7.4      0          -7.5       86        n/a    n/a
grt-B33                global route         +5.2      0          -4.0       445       n/a    n/a
grt-S2                 global route         +6.8      0          +0.2       9         n/a    n/a
grt-S3                 global route         +10.5     0          +0.4       139       n/a    n/a
grt-T1                 global route         +14.2     0          -4.2       41        n/a    n/a
grt-T3                 global route         +11.0     0          -7.5       86        n/a    n/a
spares-dev             GDS, base            +59.8     0          +10.0      70        0      9,209
trial-40abde3          metal-only ECO       +61.5     0          +10.0      n/a       0      9,209
trial-signoff-40abde3  sign-off, in part    +81.9     0          +8.4       n/a       0      9,209
gr-reserve-010-stage   global route, base   +17.5     0          -0.4       1         0      n/a
gr-reserve-010-stage   global route, grade  +6.9      0          -13.8      1         n/a    n/a
final-da90ba7          GDS, three designs   +57.1     0          +10.0      1         0      9,287
final-da90ba7          sign-off, base       n/a       n/a        n/a        1         n/a    9,287
probe-da90ba7          sign-off, in part    n/a       n/a        n/a        n/a       0      9,287
final-34d2d7a          sign-off, base       +81.1     0          +7.5       6         0      9,297
final-34d2d7a          sign-off, shrink     +80.4     0          +8.4       n/a       0      9,300
final-34d2d7a          sign-off, grade      +50.3     0          +6.6       1         0      9,307
release-34d2d7a        release, three       +81.1     0          +7.5       n/a       0      9,297
trial-34d2d7a          metal-only ECO       +60.8     0          +10.0      n/a       0      9,297
trial-signoff-34d2d7a  sign-off, in part    +81.1     0          +7.5       n/a       0      9,297
clocks-34d2d7a         clock report, three  n/a       n/a        n/a        n/a       n/a    9,297
final-b76239d          sign-off, three      +81.1     0          +7.5       6         0      9,297
final-32f7113          sign-off, base       +54.2     0          +7.9       3         0      9,422
final-32f7113          sign-off, shrink     +60.8     0          +7.3       n/a       0      9,425
final-be5bbc8          sign-off, base       +54.2     0          +7.9       3         0      9,422
final-be5bbc8          sign-off, shrink     +60.8     0          +7.3       n/a       0      9,425
final-be5bbc8          sign-off, grade      +37.0     0          +8.0       1         0      9,420
release-be5bbc8        release, base        +54.2     0          +7.9       n/a       0      9,422
final-4b10e79          sign-off, three      +54.2     0          +7.9       3         0      9,422
release-4b10e79        release, three       +54.2     0          +7.9       n/a       0      9,422
=====================  ===================  ========  =========  =========  ========  =====  ==========

``place-w8`` and ``place-w9`` are the first placements with 8 and 9
walkers; both were run again from the commit that set 9 walkers and gave
the same figures. Every later run has 9 walkers and the crossing constraints
narrowed to the synchronizer inputs and FIFO words. From
``route-cache-band`` on, the RTL has one link reset synchronizer per pin and
clock. From ``fp-base`` on, the AXI port reads its ID table by walker
number. ``fp-upright`` stood the walk-cache SRAMs upright as an experiment
outside the plan's floorplan of then, and ``fp-upright-m5`` is the floorplan
as committed, with those SRAMs upright and no M6 grid of their own.

``flow-f-margins`` is the flow with port buffers, the shift constraints, a
hold margin of 22 ps and SRAM taps judged at FF, on the RTL with the link
reset synchronizers but three replay entries, timed one corner a session
after extraction. Its overflow is the global router's last report before
detailed routing, which ended with no violation. ``base-1c3cd75`` and
``base-4c31993`` are clean checkouts of those commits built to GDS and the
views, with six replay entries (51,115 cells placed before the tree), and
their setup and hold are the flow's own report after extraction.

``route-gap-cap`` was the flow before the floorplan of ``fp-east-end``. Its
clock tree and repair gave the figures in the next table, at SS for setup
and at FF for hold.

==============================================  ==============================
Figure                                          Value
==============================================  ==============================
``clk_core`` insertion delay at SS (FF)         236.5 to 260.0 ps (142.9 to 165.0)
``clk_core`` skew over the registers, SS (FF)   23.5 ps (22.1)
``clk_noc`` insertion delay at SS, skew         137.3 to 141.5 ps, 4.2 ps
SRAMs clocked 20 to 30 ps ahead                 9 of 10 (22.4 to 28.8 ps, one at 35.8)
``scan_en`` tree                                585 buffers in 4 levels, 11,780 loads
Hold cells of the repair after the tree         2,209
WNS, TNS, hold after the tree                   +48.0 ps, 0, +8.1 ps
WNS, TNS, hold at global route                  +41.6 ps, 0, +4.5 ps
WNS, TNS, hold extracted                        +77.4 ps, 0, +5.3 ps
Detailed router violations                      986 (left after 5 rounds)
Standard cells, area, routed utilization        53,365, 8,640 um2, 57.2%
==============================================  ==============================

The detailed route did not close until the walk-cache SRAMs stood upright.
In ``route-gap-cap`` the violations lay in the band below the walk-cache
SRAMs (``global_route_walker_band.rst``). With the floorplan of
``fp-east-end`` the band routes, and 588 of the 591 violations left lie on
the pins of the turned walk-cache SRAMs (``north_band_floorplan.rst``). With
those SRAMs upright the detailed route closes with none
(``walk_cache_upright.rst``).

``ci-a8f4bc9`` and ``ci-9099edf`` are the CI flow (synthesis to detailed
placement, with ideal clocks) on clean clones of those commits; the second
has the upright walk-cache floorplan, whose longer walker-to-allocator
wires cost setup at placement before any repair after the tree. CI took 13
and 19 minutes. ``signoff-first-pass`` is the first whole sign-off run, on
the database of ``route-gap-cap``: setup at SS, and the worst hold, a
removal check of mode ``shift`` (``func`` hold is +3.0 ps at FF). Its
separate power and drop run read 0.81% of drop on VDD and 0.76% on VSS, and
DRC found 45 markers on 81 of 403 windows.

``shrink-eco`` is the narrowed-outline ECO on the database of the base at
commit ``d369c5c``, and its overflow is that of the global route of the
nets that it routes again. ``shrink-signoff-first`` judged it with the
timing, electrical, frozen and layout checks alone, and
``shrink-signoff-whole`` with every check.

``taps-fdf7720`` is the ECO stage with the SRAM taps tuned, run on the
routed database of ``final-777cd2c``, with the flow's own final report.
``final-c7c6c66`` is the second clean ``make signoff``; its stages up to the
detailed route gave the same DEFs as those of ``final-777cd2c``, byte for
byte.

From ``grade-c7c6c66-at-1ns`` on, the runs belong to the 1.0 GHz grade and
to the review of release 1.0. ``grade-c7c6c66-at-1ns`` is the sign-off
command's slack check of the release's base with the grade's constraints
(output setup -25.5 ps, internal -7.6 ps on 7 endpoints, TNS here the sum of
both groups). ``grade-before-576defc`` is the released flow at 1.0 GHz from
synthesis (``grade_1ghz.rst``). The ``sramclk`` runs put the SRAM taps on
branch nets of the tree (``sram_clock_tracking.rst``); the grade's is a
whole sign-off run, which failed only on the power and drop checks of the
grade's open row and on the record, which held no grade. The ``ovf`` runs
are the global-route overflow's bisection and placement trials at 900 MHz
and 4 threads, with the figures of the router's report after repair
(``global_route_overflow.rst``), and ``ovf2-900`` and ``ovf2-1000`` carry
the fix at both periods, judged by the sign-off command's slack check.
``ref-900`` is the ECO stage on the database of ``ovf2-900`` with the port
reference pins chosen after each extraction, which was not taken: it
stopped on a tap buffer left on its driver, which the stage now legalizes.

``final-d04dc96`` is ``make signoff RECORD=1`` on a clean checkout of
``d04dc96``: it built the three designs and their views in 24 minutes
(its row gives the base's flow report), and then lost its three sign-off
runs, started together, to the kernel's out-of-memory killer. Commit
``efa17c2`` makes the sign-off step judge the base and the shrink first and
the grade after them. ``final-efa17c2`` is ``make signoff RECORD=1`` of that
commit in the same clone, which rebuilt nothing and judged the three in 103
minutes (README, section 1). ``release-efa17c2`` is ``signoff run
--release`` of the three configurations on those layouts: the base and the
shrink passed, and the grade failed on its two open rows alone.
``drc-seed1-efa17c2`` is the sign-off command's DRC group run once more on
each design with ``--seed 1``, each into its own folder.

The ``irdrop`` runs are the sign-off command's power and drop checks alone.
``irdrop-c7c6c66-layout`` judged the base layout of ``final-c7c6c66`` with
the configuration of release 1.1, and ``irdrop-unstack`` judged that layout
after an ECO that moved six SRAM clock drivers away from the tree buffers
beside them (its DRC is the router's count).

``shrinkhold-95ed929`` rebuilt the shrink of release 1.1 from the base's
final database of run ``final-efa17c2`` with the released scripts, and gave
the same final DEF. ``shrinkhold-55ce1f1`` rebuilt it with the hold ECO's
constraints read over its extraction, and was judged by the sign-off
command's slack, electrical, clocks, placement and routing checks.

``grade-power-64f1dd9`` is the sign-off command's power and drop checks on
the grade's layout of run ``final-efa17c2``, with the testbench whose core
clock follows ``+period_ns`` and the workload at 1.000 ns.

The ``drc-seeds`` runs are the DRC group alone (``signoff run CONFIG --only
drc --seed N``, each draw into a folder of its own). ``drc-seeds-efa17c2``
drew ``--seed`` 2 to 4 on the base and 2 and 3 on the grade of run
``final-efa17c2``, whose flow inputs release 1.2 keeps for both.
``drc-seeds-8f77597`` is ``make signoff-builds`` on a clean checkout of
commit ``8f77597`` on a new machine (23 minutes; the final reports give
the cells and cell area of run ``final-8f77597`` on all three designs),
then draws on that build at 3 jobs each, five at a time, of 32 to 41
minutes each: ``--seed`` 5 to 8 on the base, 4 to 7 on the grade and 1
to 7 on the shrink. Every draw found no marker in the judged rules, and
37,102 to 41,557 markers in 13 to 15 of the rules that stock blocks break too
(README, section 4.2), none in any other rule. The earlier draws' windows
were listed again on the same build: each of the default draw and
``--seed`` 1 to 4 on the base, 1 to 3 on the grade and the default draw on
the shrink was started, and stopped once it had written its window files,
before its deck ran. The default draw and ``--seed 1`` together give 128
of the base's 403 windows and 122 of the shrink's 377, the counts that
release 1.1 gave for run ``drc-seed1-efa17c2``, and 129 of the grade's
403, where release 1.1 gave 128; the script of that count was not kept,
and the difference of one window was not traced. With ``--seed`` 2 to 4
(base) and 2 and 3 (grade) they give 205 and 186 windows.
``scripts/drc_windows.py`` counts the windows of each draw folder and
their union:

======  =========================================  ====================
Design  Draws (``--seed``)                         Windows judged
======  =========================================  ====================
base    default and 1 to 8                         247 of 403
shrink  default and 1 to 7                         229 of 377
grade   default and 1 to 7                         240 of 403
======  =========================================  ====================

The base's and the grade's default draws and draws 1 to 4 (base) and 1 to
3 (grade) ran on the layouts of run ``final-efa17c2``, and the shrink's
default draw on that of run ``final-8f77597``; the shrink's draws on
release 1.1's layout are not counted, since its layout changed.

``final-469af40`` is ``make signoff RECORD=1 RELEASE=1``
on a clean checkout of commit ``469af40``. It built all three designs and
passed the base, and the kernel's out-of-memory killer stopped the shrink's
sign-off process while two DRC draws ran beside the two sign-off runs; it
was stopped there. ``final-6e154cf`` is the same target on a clean checkout
of ``6e154cf``, with nothing beside it. It passed the base and the shrink
and their own checks, and its build folder was lost when its machine was
shut down during the grade's sign-off and the base's release run, so its
grade and release figures do not exist. ``final-8f77597`` is the same
target on a clean checkout of ``8f77597`` on a new machine, with only a CI
run of the same commit beside its layout build, and ``release-8f77597``
its release runs. The base's figures in the three runs, as the table
gives them, equal those of ``final-efa17c2``, and ``final-8f77597``
recorded the same figures for the base and the grade as ``final-efa17c2``
to the last digit of the record. The build folders of all three runs are
lost with their machines; the committed record holds their figures.

``slack-before-c2f3ca8`` is the sign-off command's slack check alone on a
copy of release 1.2's build of the base. ``slack-f7fd535`` rebuilt the
three designs from the hold ECO on, on release 1.2's detailed routes, with
commit ``f7fd535``, and judged each with the slack check alone. Their rows
give the sign-off figures and the final reports' cell area.

``grt-A1`` to ``grt-T3`` are the north band's placement attempts, each
from global placement to global route on a copy of release 1.2's base, and
``gr-reserve-010-stage`` the global-route stage with the router's reserve
lowered on M4 to M7, on the clock-tree databases of ``spares-dev``, whose
first routes with the other reserves are given in the record alone.
``spares-dev`` is the first build of the base with spare cells (63 groups,
before the hole search was mended), on which ``trial-40abde3`` made the
first metal-only trial and ``trial-signoff-40abde3`` judged it without DRC.
``final-da90ba7`` is ``make signoff RECORD=1 RELEASE=1`` on a clean checkout
of ``da90ba7``. It built the three designs (the base's flow report in the
row), and was stopped when the sign-off command failed the base's well
check at the strip's spare groups; ``probe-da90ba7`` then ran the routing,
RTL, macro, power and drop checks on that base, which passed.
``final-34d2d7a`` is the release run of section 1 of the README.
``clocks-34d2d7a`` ran the mended clock report (commits ``119716e`` and
``53d9c00``) on that run's three final designs, with the sign-off
command's parasitics for the base and the grade and the shrink's own
extraction, and passed on all three. ``final-b76239d`` is ``make
signoff-builds`` and then ``make signoff RECORD=1`` on a clean checkout of
``b76239d``, with the mended report: the same final DEFs and record as
``final-34d2d7a``, SIGNOFF PASS on all three and every own check passed.
``trial-34d2d7a``
and ``trial-signoff-34d2d7a`` are the metal-only trial on a
copy of its routed base and the trial's sign-off, with ``--only
frozen,routing,drc,slack,electrical,clocks,equiv``.
``final-32f7113`` is ``make signoff-builds`` on a clean checkout of
``32f7113``, the first commit with the translation port's mended RTL,
followed by ``make signoff RECORD=1 RELEASE=1`` once the checkout had moved
to ``8bdac10`` (testbench and documents only). It passed the base and
failed the shrink's outline goal and spare check, which still held release
1.3's width, and it was stopped after its grade's build folder was rebuilt
at the base's period by a picture target run without the grade's settings.
``final-be5bbc8`` is ``make signoff RECORD=1 RELEASE=1`` on a clean
checkout of ``be5bbc8``, the release run of README section 1, whose base
and shrink DEFs equal those of ``final-32f7113`` byte for byte, and
``release-be5bbc8`` its release runs; it was stopped by the end of a
working session after the three sign-off runs and the base's release run
had passed, before the grade's own checks and the shrink's and grade's
release runs ended. ``final-4b10e79`` is the same make on a clean checkout
of ``4b10e79`` (documents, pictures and a broken-case patch changed since
``be5bbc8``), which gave the same figures and pin tables and passed every
sign-off run, release run (``release-4b10e79``) and own check, with the
lock compared by ``signoff lock`` beside it. ``bench-old-8bdac10`` (the bench of
``8bdac10`` on release 1.3's translation port) and ``fn-8bdac10`` (the
sign-off command's function checks on ``8bdac10``) ran no layout and are
described in their record.

2 Records
=========

The runs are described in these records:

- ``cts_sram_clock_taps.rst``: SRAM clock pins joined to the register tree,
  runs ``cts-sram-on-tree`` to ``route-cache-band``.
- ``global_route_walker_band.rst``: overflow below the walk-cache SRAMs,
  runs ``gr-walker-band`` to ``route-gap-cap``.
- ``crossing_constraints.rst``: crossing bounds narrowed to the synchronizer
  inputs and FIFO words, and their names in synthesis.
- ``north_band_floorplan.rst``: walk-cache SRAMs apart, TLB pairs to the
  core edge, and the pins of the turned SRAMs, runs ``fp-base`` to
  ``fp-upright``.
- ``walk_cache_upright.rst``: walk-cache SRAMs upright at the north edge,
  their grid from the M5 straps, run ``fp-upright-m5``.
- ``signoff_first_pass.rst``: the first whole sign-off run, run
  ``signoff-first-pass``.
- ``signoff_second_pass.rst``: the second whole sign-off run, on run
  ``base-1c3cd75``, with the two fixes that followed it, and the third run
  ``signoff-third-pass`` on run ``base-4c31993``, and the passing run
  ``signoff-pass``.
- ``hold_repair.rst``: hold margins from the measured gap between estimate
  and extraction, SRAM clock leads, delay cells and the hold ECO, runs
  ``base-6a35875`` to ``signoff-hold-3854194``.
- ``shrink_eco.rst``: the narrowed-outline ECO on the routed base and its
  sign-off runs, runs ``shrink-eco`` to ``shrink-signoff-whole``.
- ``closure_runs.rst``: the re-frozen netlist through the flow and sign-off,
  the slew of the test_mode nets, the hold margin, the shrink's width and
  hold ECO, the final runs, the SRAM taps tuned on the routed database and
  the release runs, runs ``base-217e1bb`` to ``release-c7c6c66``.
- ``grade_1ghz.rst``: the 1.0 GHz grade, from release 1.0's layout timed at
  1.000 ns and the released flow at the grade's period to its sign-off,
  runs ``grade-c7c6c66-at-1ns`` to the grade's final and release runs.
- ``sram_clock_tracking.rst``: SRAM taps on branch nets of the tree, whose
  lead tracks the tree from FF to SS, runs ``sramclk-49ab763`` and
  ``sramclk-grade-49ab763``.
- ``global_route_overflow.rst``: the overflow of the walker band, its
  bisection and the routability-driven placement, runs ``ovf-bisect-3854194``
  to ``ovf2-1000``.
- ``rtl_compare_points.rst``: the five ``walk_count`` points that the
  sign-off command's RTL check leaves to random cycles, and their proof, run
  ``rtlpts-9b815ba``.
- ``ir_drop_change.rst``: why the base's static drop fell from 1.03% and
  1.19% to 0.53% between the release runs, runs ``irdrop-c7c6c66-layout``
  and ``irdrop-unstack``.
- ``shrink_hold_cells.rst``: the delay cells of the shrink's hold ECO (13 in
  release 1.0, 192 in release 1.1) and the port budgets' reference register,
  runs ``shrinkhold-95ed929`` and ``shrinkhold-55ce1f1``.
- ``bench_core_period.rst``: the testbench's core clock at both periods,
  model case C8, mutant 20, the replay bound in every run and the grade's
  power and drop, runs ``bench-f34f015``, ``replay-f34f015`` and
  ``grade-power-64f1dd9``.
- ``flow_signoff_slack.rst``: the flow's final slack against the sign-off
  command's, with the extraction read before the constraints and one
  corner a session, runs ``slack-before-c2f3ca8`` and ``slack-f7fd535``.
- ``global_route_overflow_zero.rst``: the north band's overflow at the M5
  strap columns, the placement attempts and the router's reserve, runs
  ``grt-A1`` to ``gr-reserve-010-stage`` and the release runs.
- ``spare_cells.rst``: the spare cell groups, their pattern, clocks, power
  and figures against release 1.2, and the faults found on the way, runs
  ``spares-dev`` to ``final-34d2d7a``.
- ``translation_port_waits.rst``: the translation port's two waits without
  bound, their mend, the bench cases and the layouts laid out again, runs
  ``bench-old-8bdac10`` to ``release-be5bbc8``.
- ``metal_eco_trial.rst``: the metal-only ECO stage and its trial on the
  routed base, runs ``trial-40abde3`` to ``trial-signoff-34d2d7a``.
