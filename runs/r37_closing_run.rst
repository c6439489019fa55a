.. ============================================================================
.. r37_closing_run.rst  Closing run of release 1.1
.. ============================================================================

=====================================
R37: Closing Run of Release 1.1
=====================================

``make signoff FLOW_THREADS=10 SIGNOFF_JOBS=12`` ran in a clean clone of
commit ``0d2d79e``, with an empty build folder, from 17:55 to 20:58 UTC
(182 minutes), on the machine of 15 cores beside a router experiment of 4
threads on R34's databases (below) during the quadrant's stages, a
sign-off run of the quadrant's final database at 4 jobs during the top's
stages, and the quadrant's release run at 6 jobs during the own scripts. It exited with status 2, because ``make layer-rc`` and
``make stage-margins`` each miss one item at the top. Against R34 it
carries two changes:

- the quadrant's clock tree stage takes out the delay buffers ahead of the
  hubs and trims the hubs and the 30 drivers above the leaves again on
  global-route parasitics (commit ``200ad9b``, trial R36 in run record
  R34);
- the two set-up items that missed on R34 are fitted again on R34 by the
  same rules, the top's M7 capacitance (0.1830 to 0.1619 fF/um) and the
  top's synthesis margin (305 to 345 ps). Every value that passed on R34
  keeps its fit on R32.

Both levels passed the sign-off command and every own script but the two
correlation judges, and release 1.1 was cut from this run.

Stages
======

The figures at SS are given below as the flow's stage reports give them,
with R34's beside them.

==================  ==========  ==========  ========  ==========  ==========  ========
Stage               Quadrant    Quadrant    Time (s)  Top WNS     Top WNS     Time (s)
                    WNS (ps)    R34 (ps)              (ps)        R34 (ps)
==================  ==========  ==========  ========  ==========  ==========  ========
placement           +47.5       +47.5       62        +145.6      +137.6      92
clock tree          +90.8       +111.0      387       -3.4        -18.2       1,057
global route,       +92.3       +102.4      1,010     +110.2      +112.6      1,541
repaired
repair round        +143.7      +140.5      871       +44.0       +55.9       3,109
final               +147.7      +145.1      20        +59.2       +73.3       31
==================  ==========  ==========  ========  ==========  ==========  ========

The top's clock tree time includes its tap stage (437 s). The quadrant's
global routes repeat trial R36 exactly (+92.3 ps after repair), and its
repair round needed one round of 159 cells. The top's repair round ran two
rounds (340 and 45 cells) and ended both with ``0 router markers``. The
top's synthesis at the margin of 345 ps wrote 16,311 cells of
7,805.42 um2, against 16,311 cells of 7,805.35 um2 at 305 ps in R34, so
the lower delay target of ABC cost almost nothing.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS mossbank_quadrant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mossbank: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures that ``--record`` wrote are now the rows of
``runs/signoff.csv``. Both R34 and R37 ran the workload of run record R33
(28,333 cycles), so their power figures compare.

=============================  ============  ============  ============  ============
Figure                         Quadrant R37  Quadrant R34  Top R37       Top R34
=============================  ============  ============  ============  ============
setup slack at SS (ps)         +147.7        +145.1        +57.0         +69.1
hold slack at FF (ps)          +17.2         +17.2         +15.7         +19.1
standard cells                 22,937        22,912        23,775        23,751
cell area (um2)                3,616.6       3,614.5       3,541.4       3,533.3
wire length (um)               162,792       162,778       251,694       250,295
worst slew at SS (ps)          301.4         \-            318.1         \-
clock pin slew at TT (ps)      40.0          \-            29.2          \-
port skew of clk (ps)          13.7          \-            14.7          \-
IR drop, VDD                   0.48%         \-            1.00%         \-
power on the workload (mW)     37.22         37.17         180.99        180.74
=============================  ============  ============  ============  ============

The top's worst slew (``held_record[39]`` of link 0, 318.1 ps against the
320 ps limit) is the closest figure to its limit in this run.

Release 1.1
-----------

``signoff run signoff/LEVEL.toml --release -j 6`` ran on R37's build in
its clone, with R37's rows in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS mossbank_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mossbank: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each release run counts the ``record`` check, which the recording run did
not apply.

Quadrant clock skew
===================

The re-trim ran in the quadrant's clock tree stage as planned. On global
routes it took the register skew from 40.2 to 20.7 ps at SS and from 41.6
to 37.0 ps at FF, with the latest sink from 254.7 to 263.4 ps at SS.

.. code-block:: text

   flow: clock before the re-trim, on global routes: clock_latency_ps_SS 254.7 clock_mean_ps_SS 235.0 clock_skew_ps_SS 40.2 clock_latency_ps_FF 173.6 clock_mean_ps_FF 154.1 clock_skew_ps_FF 41.6
   clock: clk trimmed by 30 cell changes and 14 delay buffers
   flow: clock after the re-trim, on global routes: clock_latency_ps_SS 263.4 clock_mean_ps_SS 253.7 clock_skew_ps_SS 20.7 clock_latency_ps_FF 182.7 clock_mean_ps_FF 166.6 clock_skew_ps_FF 37.0

Flat timing on the extracted block gives the figures below.

=====================================  ==========  ==========  ==========
Flat timing figure (ps)                R37         R34         Limit
=====================================  ==========  ==========  ==========
each quadrant's skew, SS               25.8        52.6        45
each quadrant's skew, TT               27.9        48.3        45
each quadrant's skew, FF               29.2        44.6        45
quadrant tree, SS                      225.7       251.3       265
trunk, SS                              233.2 to    237.5 to    265
                                       237.6       241.0
trunk taps skew, SS                    4.4         3.5         10
top skew, SS                           38.9        42.7        45
top skew, FF                           42.3        \-          45
skew over both levels, SS              38.9        58.8        100
insertion delay, SS                    467.1       492.3       600
top mean against the quadrants, SS     -1.4        -5.0        within 10
setup slack, SS                        +56.9       +65.5       >= 0
hold slack, SS                         +28.5       +34.9       >= 0
hold slack, FF                         +17.2       \-          >= 0
=====================================  ==========  ==========  ==========

Each quadrant's skew share now holds at every corner with 15.8 ps to spare
at FF, and the quadrant tree is 25.6 ps shorter than in R34. The top's skew
at FF (42.3 ps) is now the closest share. The top's mean arrival lies 8.8
and 13.3 ps under the quadrants' at TT and FF, which the specification
judges at SS only.

Own scripts
===========

================  ======  ==================================================
Script            Result  Figures
================  ======  ==================================================
scan shift        PASS    both levels, 4,585 shift cycles, all ten chains
four-state        PASS    RTL and both netlists
flat timing       PASS    168 of 168 items
view-timing       PASS    24 of 24, worst 3.2 ps (tile output hold at SS)
targets           PASS    SLVT 2.17% quadrant, 1.23% top; core aspect 3.016;
                          channels 3.024 and 6.048 um
layer-rc          FAIL    top M7 C 0.925; every other layer passes
stage-margins     FAIL    top placement, 2 endpoints, worst +13.8 ps
================  ======  ==================================================

Layer RC
--------

The direct figure of R37 against the set-up is given below, R then C.

==========  =====  ============  ================  ========
Level       Layer  Length (um)   Set-up over       Verdict
                                 direct, R and C
==========  =====  ============  ================  ========
quadrant    M2     30,761        1.000, 0.999      PASS
quadrant    M3     69,175        1.000, 1.004      PASS
quadrant    M4     31,445        1.001, 1.010      PASS
quadrant    M5     24,408        1.000, 1.007      PASS
top         M2     55,905        1.001, 0.990      PASS
top         M3     63,123        1.000, 0.992      PASS
top         M4     65,749        1.000, 1.008      PASS
top         M5     28,938        1.000, 1.016      PASS
top         M6     23,195        1.000, 0.989      PASS
top         M7     2,295         0.999, 0.925      FAIL
==========  =====  ============  ================  ========

.. code-block:: text

   FAIL  M7               direct R 12.53 ohm/um, C 0.1750 fF/um on 2295 um (stability 0.0%, 3.8%), set-up over direct R 0.999, C 0.925, C outside 5% of the direct figure

The top's M7 C was 0.1830 fF/um on R32, 0.1619 on R34 and 0.1750 on R37.
The value refitted on R34 misses on R37 from the other side, as the value
fitted on R32 missed on R34. The signal and clock values pass at both
levels.

Stage margins
-------------

The worst difference on the 200 worst endpoints as named, with the number
outside the tolerance, is given below.

============  ======  ==================  ======  ==================
Stage         Margin  Quadrant            Margin  Top
============  ======  ==================  ======  ==================
synthesis     295     0, -135.1, PASS     345     0, -37.5, PASS
placement     275     0, -210.1, PASS     295     2, +13.8, FAIL
clock tree    210     0, -164.1, PASS     150     0, -26.1, PASS
global route  160     0, -143.6, PASS     115     0, +8.3, PASS
route         160     0, -143.5, PASS     115     0, +7.2, PASS
============  ======  ==================  ======  ==================

.. code-block:: text

   MARGIN-CHECK optimistic: mossbank place: 2 of the 200 worst endpoints are more than 10.0 ps optimistic, the worst by +13.8 ps at u_axi_reader.beat_data[5]_reg/D
   stage-margins: place             1 u_axi_reader.beat_data[5]_reg/D                                  +13.8  hold9858 HB4xp67_ASAP7_75t_L (repair round), hold5108 BUFx4_ASAP7_75t_SL (hold repair), hold5109 HB4xp67_ASAP7_75t_L (hold repair)
   stage-margins: place             4 u_axi_reader.beat_data[221]_reg/D                                +10.9  hold9701 HB4xp67_ASAP7_75t_L (repair round), hold5004 HB4xp67_ASAP7_75t_L (hold repair), hold5005 BUFx4_ASAP7_75t_SL (hold repair)

The top's synthesis stage passes at its refitted margin, 37.5 ps on the
pessimistic side. The top's placement stage misses on two AXI4 read data
registers whose extracted paths hold three hold buffers each, two from the
clock tree stage's hold repair and one from the repair round, that the
placed netlist lacks. On R34 the same stage passed at -2.0 ps. The
comparable set, which leaves such endpoints out, passes at every stage at
both levels.

Router marker of R34
====================

R37's top passed sign-off's routing check, and its repair round's router
reported no marker. The gap between the router's closing list and the
written database that R34 showed was not cured. Two probes on R34's
databases, outside the build, found no cure that the flow can take:

- The router's checker on the whole of R34's ``route.odb`` in a session of
  its own reported 311 markers, and on ``eco.odb`` 252, although the router
  had closed both with none. Of the 252, 24 lie between two nets, among
  them two M4 corner spacing markers of the same 32 by 24 nm size, one of
  which is the marker that sign-off keeps.
- ``net4450`` and ``net5007`` lost their wires in a fresh session on
  ``eco.odb`` and were routed again at 4 threads. The router's first pass
  reported 165 markers across the die and its second pass 159, at about
  10 minutes a pass, so the probe was stopped without a result.
- R37's quadrant ``global_route.odb`` was routed again at 8 threads
  (830 s), and the router closed it with 0 markers. The router's checker,
  run in the same session straight after, reported 251 markers (172
  ``Lef58EolKeepOut``, 39 ``Metal Spacing``, 20 ``Corner Spacing``, 14
  ``Lef58SpacingEndOfLine``, 6 ``Min Width``), and the same 251 in a fresh
  session on the written database. On R37's signed-off quadrant
  ``final.odb`` it reported 260. The checker's extra markers are therefore
  its own and not an effect of writing and reading the database, and a
  check in the router's session would be as noisy as one after it.

The marker's shapes are a VIA45 of ``net4450`` beside an off-grid pin
access (a 3 nm M4 stub between a VIA34 at x 94.905 um and the VIA45 at
94.908 um, with an M4 patch), whose M4 enclosure comes 24 nm under and
32 nm beside the end of ``net5007``'s M4 wire.

Not run or not checked
======================

- The router marker cure of R34 (above).
- The input hold padding at placement (Mossbank-CCU Correlation Record,
  section 5.9), which would put the AXI4 read data registers' hold buffers
  into the stage that misses.
