.. ============================================================================
.. r34_judgement_run.rst  Judgement run of the values and margins fitted on R32
.. ============================================================================

=====================================================
R34: Judgement Run of the Values Fitted on R32
=====================================================

``make signoff FLOW_THREADS=10 SIGNOFF_JOBS=12`` ran in a clean clone of
commit ``558477e``, with an empty build folder, from 12:44 UTC. The layer
values and the per-level stage margins in its set-up were fitted on R32
(Mossbank-CCU Correlation Record, section 5), and R34 is the first build on
them, so it is their judgement run. It ran alone on the machine of 15 cores
until the quadrant's repair round had ended, and beside trial jobs of 1 to
4 threads after that (below). Its stages took between 0.56 and 1.14 times
as long as R32's.

Stages
======

The figures at SS are given below as the flow's stage reports give them,
with R32's beside them.

==================  ==========  ==========  ========  ==========  ==========  ========
Stage               Quadrant    Quadrant    Time (s)  Top WNS     Top WNS     Time (s)
                    WNS (ps)    R32 (ps)              (ps)        R32 (ps)
==================  ==========  ==========  ========  ==========  ==========  ========
placement           +47.5       +43.2       108       +137.6      +139.4      169
clock tree          +111.0      +96.4       345       -18.2       -15.6       1,371
global route,       +102.4      +50.6       2,031     +112.6      +92.3       1,555
repaired
repair round        +140.5      -4.5        2,963     +55.9       +44.0       3,260
final               +145.1      +57.9       32        +73.3       +64.3       24
==================  ==========  ==========  ========  ==========  ==========  ========

The top's clock tree time includes its tap stage (548 s). The higher route
margin (160 ps in the quadrant, 95 before) left the quadrant's global routes
51.8 ps better than R32's, and its repair round had less to do (158 and 35
cells in its two rounds, against R32's 210 in all).

Sign-off
========

.. code-block:: text

   SIGNOFF PASS mossbank_quadrant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL mossbank (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record

The top fails one item of the routing check:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 303 s
         fail rules/Corner_Spacing/M4: 1 in .../signoff/mossbank/routing/violations.txt: net4450 and net5007 at 94.869 9.156 um

The figures that ``--record`` wrote for both levels are given below against
R32's (equal to R31's rows of ``runs/signoff.csv``). The committed rows stay
those of R31, from which release 1.0 was cut, since R34 is not signed off.
The workload run of R34's bench is the longer one of run record R33 (28,333
cycles against 22,083), so its power figures come from other activity than
R32's.

=============================  ============  ============  ============  ============
Figure                         Quadrant R34  Quadrant R32  Top R34       Top R32
=============================  ============  ============  ============  ============
setup slack at SS (ps)         +145.1        +57.9         +69.1         +59.9
hold slack (ps)                +17.2         +17.5         +19.1         +17.3
cell area (um2)                3,614.5       3,625.0       3,533.3       3,511.2
wire length (um)               162,778       164,255       250,295       250,761
power on the workload (mW)     37.17         37.20         180.74        180.36
=============================  ============  ============  ============  ============

Router marker at the top
========================

The repair round of the top ended both of its rounds with ``0 router
markers``, and its router reports ``eco_drc.rpt`` and ``eco_drc_2.rpt`` are
empty. The router's checker, run on a window of 2 um round the marker, finds
the marker on ``eco.odb`` and on ``final.odb`` (``Corner Spacing``, box
94.853 9.144 to 94.885 9.168 um on M4, ``net4450`` and ``net5007``) and
nothing there on ``route.odb``. The marker was therefore drawn in the repair
round, and the router's closing list did not hold it. In R32 the quadrant
showed the other side of the same gap: a marker in the router's list that
the written database did not hold (run record R32). The flow counts markers
from the router's list alone.

The router's checker, run on the whole of ``eco.odb`` in a session of its
own, reported 252 markers (167 ``Lef58EolKeepOut``, 46 ``Metal Spacing``,
21 ``Corner Spacing``, 14 ``Lef58SpacingEndOfLine``, 4 ``Min Width``) in
158 s at 4 threads, where sign-off's routing check keeps this one. A check of
the written database in the flow can therefore not take the checker's whole
list as it comes; how sign-off's check settles the other 251 was not traced.
The cure (a check of the written database that the flow can act on) is not
made.

Quadrant clock skew
===================

The quadrant's final stage reports a register clock skew of 52.5 ps at SS
on its extraction (R32: 41.1 ps), against the 45 ps share of a quadrant in
the specification's clocking budget, which flat timing judges. Its tree is
trimmed on placement estimates with the clock wires taken on M5 (flow
document, section 10.1). The 30 drivers one level above the leaves (branch
buffers and the clock gates' buffers) are compared below by the mean
arrival of the sinks below each, on that estimate, on the global routes of
``global_route.odb`` with the set-up's layer values, and on the extraction
of ``final.odb``.

======================================  ==========  ==========  ==========  ============
Drivers                                 M5          Global      Extracted   Extracted
                                        estimate    routes                  less M5
======================================  ==========  ==========  ==========  ============
9 north branches, gates 0 to 3          221.7 to    255.6 to    233.9 to    +9.9 to
(behind the north hub)                  246.7       282.0       257.1       +12.5
the other 17 (west, east, south,        225.5 to    226.9 to    208.6 to    -20.8 to
gates 4 to 15)                          239.3       244.4       227.2       -7.0
span over all 30                        25.0        55.1        48.5        \-
======================================  ==========  ==========  ==========  ============

The M5 estimate puts the north hub's drivers among the others. Against it,
the extraction moves them 9.9 to 12.5 ps later and the others 7.0 to
20.8 ps earlier. On the global routes every
driver lies 14.1 to 24.9 ps above its extracted figure, a spread of 10.8 ps,
against 33.3 ps for the M5 estimate, so that the global routes show the
imbalance that the extraction shows. On the north path, the stage from the
root's output over the root's net (the spine) to the output of the delay
buffer ahead of the north hub takes 51.6 ps on the M5 estimate and 67.6 ps
extracted. R32's tree had the same pattern on a smaller scale (at the pins
compared, extracted less M5 from -14.4 to +16.3 ps), and its spread came
out at 41.1 ps. The spread at TT and FF and the flat figures are given
below with the own scripts.

Re-trim trial (R35)
-------------------

The drivers above the leaves were trimmed once more on the global routes,
in a copy of the quadrant's clock tree stage run from R34's ``scan.odb`` at
4 threads, in a clone of ``558477e`` with the trial's changes (not
committed): after the stage's repairs and legalization, a global route, the
30 drivers trimmed as one group to the latest of them by the rules of the
tree's own trim on global-route parasitics, each pass followed by an
incremental global route. The route stage then ran on the stage's database
in a session of its own. (The same trim inside the route stage stopped the
next ``repair_design`` with ``EST-0104``, inconsistent parasitics state.)
The figures at SS are given below.

===================================  ==========  ===========  ==========
Figure at SS                         R34         Trial        Limit
===================================  ==========  ===========  ==========
global routes, before the trim:      52.2        52.2         \-
spread (ps)
global routes, after the trim:       \-          24.0         \-
spread (ps)
cells changed by the trim            \-          30 resized,  \-
                                                 37 delay
                                                 buffers
route stage, extracted: spread (ps)  51.7        37.9         45
route stage, extracted: latest       260.3       277.2        265 less
sink (ps)                                                     the tap
route stage: setup WNS, global       +102.4      +49.1        \-
routes (ps)
route stage: SLVT share              1.2%        2.7%         25%
===================================  ==========  ===========  ==========

The trim takes the spread under the share, but the trimmer only slows the
drivers that are early against the latest one, which it never changes, and
the global routes moved that one later as well, so the latest sink arrives
17 ps later, and the route stage ends with half of R34's setup slack and
more than twice its SLVT cells. At R32's 8.5 ps from the clock pin to the tap, the quadrant
tree would take about 269 ps against its 265 ps share. The trial is
therefore not adopted. The cause is the north side of the tree: the spine
and the north hub's delay buffer, which the trim on the M5 estimate put in,
make that side late once routed, so a re-trim has to speed that side rather
than slow the rest.

Hub re-trim trial (R36)
-----------------------

The second trial took out the delay buffers that the trim had put ahead of
the hubs (``clock_delay_41761`` ahead of the north hub and
``clock_delay_51762`` ahead of the south hub) on R34's ``cts.odb``, routed
globally, trimmed the four hubs again by delay buffers alone to the latest
of them on the global routes (one BUFx4 went back ahead of the south hub),
and then the 30 drivers above the leaves as in R35 (30 resized, 14 delay
buffers). It ran from a test script with the procedures that commit
``200ad9b`` puts at the end of the clock tree stage, at 4 threads, and the
route stage then ran on its database in a session of its own at 14 threads
(1,043 s). The figures are given below.

===================================  ==========  ===========  ==========
Figure                               R34         R36          Limit
===================================  ==========  ===========  ==========
global routes, before: spread at SS  52.2        52.2 (hub    \-
(ps)                                             buffers in)
global routes, after: spread at SS,  \-          20.7, 263.4  \-
latest sink (ps)
route stage, extracted: spread at    51.7        25.7         45
SS (ps)
route stage, extracted: spread at    43.7        29.5         45
FF (ps)
route stage, extracted: latest       260.3       234.8        265 less
sink at SS (ps)                                               the tap
route stage: setup WNS, global       +102.4      +92.3        \-
routes (ps)
route stage: hold WNS (ps)           +13.7       +14.7        \-
route stage: SLVT share              1.2%        2.2%         25%
route stage: cell area (um2)         3,593.5     3,599.2      \-
===================================  ==========  ===========  ==========

The spread falls to about half at both corners and the latest sink comes
25 ps earlier, for 10 ps of setup slack at global route and one point of
SLVT share. Commit ``200ad9b`` puts the re-trim into the quadrant's clock
tree stage. The repair round, the final stage and flat timing were not run
on R36, so its figures are those of the route stage, and the re-trim is
judged only by the next clean ``make signoff``.

Own scripts
===========

``make signoff`` ran every own script on R34's final databases after the
sign-off runs and ended at 16:46 UTC, 241 minutes after it started, with
exit status 2: the top's sign-off, flat timing, ``make layer-rc`` and
``make stage-margins`` fail. The verdicts are listed below.

==========================  ======  ===============================================
Script                      Result  Figures
==========================  ======  ===============================================
scan shift, quadrant        PASS    every chain, 4,585 shift cycles
scan shift, top             PASS    every chain, 4,585 shift cycles
four-state, RTL and         PASS    no control output unknown after reset
netlist
flat timing                 FAIL    152 of 168 items pass; each quadrant's skew
                                    52.6 ps at SS and 48.3 ps at TT against its
                                    45 ps share, in both modes
view against flat           PASS    24 of 24 figures, worst -5.6 ps (ring
                                    outputs, hold at FF)
layout targets              PASS    SLVT 1.20% and 0.86%, core aspect 3.016,
                                    channels 3.024 and 6.048 um
layer RC                    FAIL    quadrant M2 to M5 pass; top M2 to M6 pass,
                                    M7 C fails at 1.131
stage margins               FAIL    quadrant passes every stage; top fails
                                    synthesis (2 endpoints, +38.0 ps)
==========================  ======  ===============================================

Flat timing at SS in mode func passes setup (+65.5 ps), hold (+34.9 ps),
insertion (492.3 ps against 600), skew across both levels (58.8 ps against
100), the trunk taps (3.5 ps), the top's skew (42.7 ps against its 45 ps
share), the trunk (237.5 to 241.0 ps against 265), the quadrant tree
(251.3 ps against 265) and the top's mean against the quadrants' (-5.0 ps,
within 10). At FF each quadrant's skew is 44.6 ps and the top's 43.6 ps,
and hold is +17.2 ps. At TT and FF the top's mean lies 12.9 and 17.1 ps under
the quadrants' mean, listed and not judged.

Layer RC
--------

``scripts/layer_rc.tcl`` judged the set-up against the direct figure of
each layer of R34's final databases. Every extracted net matched the flow's
``final.spef`` within 0.1% at both levels. The set-up over the direct
figure is given below, R then C.

==========  =====  ===========  ================  ========
Level       Layer  Length (um)  Set-up over       Verdict
                                direct, R and C
==========  =====  ===========  ================  ========
quadrant    M2     30,044       0.999, 0.997      PASS
quadrant    M3     67,723       1.000, 1.006      PASS
quadrant    M4     32,041       1.001, 0.997      PASS
quadrant    M5     25,971       1.000, 0.998      PASS
top         M2     55,011       1.001, 0.992      PASS
top         M3     63,466       1.000, 0.995      PASS
top         M4     67,702       1.000, 1.002      PASS
top         M5     28,260       1.000, 1.018      PASS
top         M6     21,744       1.000, 1.009      PASS
top         M7     1,788        0.999, 1.131      FAIL
==========  =====  ===========  ================  ========

The top's M7 carries 1,788 um of signal wire in R34 against 2,305 um in
R32, 0.7% of the level's signal wire, and its direct C fell from 0.1830 to
0.1619 fF/um (stability 3.4% in R34, 5.3% in R32). The signal values pass
at both levels (quadrant C 1.005, top C 1.007 at the median) and so does
the clock value (C 1.021 and 1.009).

Stage margins
-------------

``make stage-margins`` judged each stage on R34's stage databases and
sign-off parasitics at the margins fitted on R32. The worst difference
(stage slack less margin less extracted slack, positive is optimistic) on
the 200 worst endpoints as named, with the number outside the 10 ps
tolerance, is given below.

============  ======  ==================  ======  ==================
Stage         Margin  Quadrant            Margin  Top
============  ======  ==================  ======  ==================
synthesis     295     0, -125.9, PASS     305     2, +38.0, FAIL
placement     275     0, -197.0, PASS     295     0, -2.0, PASS
clock tree    210     0, -184.7, PASS     150     0, +4.9, PASS
global route  160     0, -132.3, PASS     115     0, -3.1, PASS
route         160     0, -132.3, PASS     115     0, -2.9, PASS
============  ======  ==================  ======  ==================

The top's synthesis stage misses on ``held_record[4]`` of link 1 (+38.0 ps)
and of link 0 (+13.4 ps), two of the ``held_record`` paths across the die
that the coarse placement estimate of the synthesis stage misjudges
(Mossbank-CCU Correlation Record, section 5.6). On the comparable set the
verdicts are the same.

Cost of the fitted margins
--------------------------

At the same thread count and flow, R34 differs from R32 only in the layer
values and the margins, so the figures below compare the two. The SLVT
share grew with the higher repair targets and stays far under its 25%
limit; cell area fell in the quadrant and grew in the top.

=======================  ============  ============  ============  ============
Figure (final)           Quadrant R34  Quadrant R32  Top R34       Top R32
=======================  ============  ============  ============  ============
standard cells           22,912        22,989        23,751        23,607
cell area (um2)          3,614.5       3,625.0       3,533.3       3,511.2
SLVT share               1.20%         0.46%         0.86%         0.33%
repair round cells       193           210           257           341
=======================  ============  ============  ============  ============

The power figure of sign-off is listed above, but it comes from a longer
workload run than R32's and does not isolate the margins' cost.
