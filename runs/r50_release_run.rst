.. ============================================================================
.. r50_release_run.rst  Both levels of the mended RTL to sign-off
.. ============================================================================

=================================================
R50: Both Levels of the Mended RTL to Sign-off
=================================================

``make signoff FLOW_THREADS=10 SIGNOFF_JOBS=12`` ran on a clean checkout
of commit ``3adc5fd`` from 13:17 to 17:31 UTC (254 minutes), with the
build folder of R49. The quadrant's stages did not run again, because the
content of their inputs equals R49's (commit ``934aad8`` differs from
``3adc5fd`` only in documents), so the quadrant of R50 is R49's build.
The top level was built from synthesis to GDS on R49's quadrant views.
Both levels gave **SIGNOFF PASS**. Of the own scripts, scan shift, four
state, flat timing, the view comparison and the layout targets passed,
and both correlation judges failed: layer RC on the quadrant's M5 and the
top's M7, stage margins at the top's global route and route stages. The
target exited with status 2.

.. code-block:: text

   mossbank_quadrant: SIGNOFF PASS mossbank_quadrant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   mossbank: SIGNOFF PASS mossbank: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own scripts: FAIL
   make: *** [Makefile:68: signoff] Error 1

Top stages
==========

The top's stage times were: synthesis 24 s, floorplan 19 s, placement
263 s with 68 s of quadrant latency and 37 s of hold padding, clock tree
1,274 s, clock taps 821 s, route 220 s, detailed route 3,219 s, repair
round 4,106 s, marker stage 32 s, final 42 s, views 219 s. The figures at
SS are given below as the stage reports give them, with R40's beside them.

====================  ===========  ===========  ===========  ===========
Stage                 Top WNS      Top WNS      Top hold     Top hold
                      R50 (ps)     R40 (ps)     R50 (ps)     R40 (ps)
====================  ===========  ===========  ===========  ===========
placement             +126.3       +128.3       \-           \-
padded placement      +71.2        +81.8        +20.0        \-
clock tree            +38.0        +72.3        +18.3        \-
global route,         +112.2       +99.0        +7.4         \-
repaired
detailed route        +108.3       \-           +3.8         \-
repair round start    +95.4        +96.9        -3.4         +8.4
repair round end      +42.1        +63.9        +17.0        +15.0
final                 +33.2        +69.6        +22.0        \-
====================  ===========  ===========  ===========  ===========

The hold padding put in 431 buffers (R40: 450) at a latency of 310.2 ps
at FF. The global routes had no overflow, and 576 nets (79,580 um) were
routed on M6 and M7. The detailed route's passes went 10,918, 1,007, 666,
17, 1, 1 and 0 markers, with no antenna violation.

The repair round started at hold -3.4 ps on the extraction, where R40's
started at +8.4 ps, and its hold repair put in 61 hold buffers:

.. code-block:: text

   eco: round 1 starts with 4 slew pins over the limit, setup 95.4 ps, hold -3.4 ps
   eco: round 1, 215 cells new, moved or resized, 414 nets to route again
   eco: round 1 ends with 0 router markers
   eco: round 2 starts with 0 slew pins over the limit, setup 42.1 ps, hold 17.0 ps

One of them, ``hold9903`` (HB4xp67, 117 ps at SS), went on the input
path of ``axi_rdata[128]``, which already held the hold buffer
``hold5309``. That path became the top's worst setup path, from
``axi_rdata[128]`` to ``u_axi_reader.beat_data[128]_reg``, at 33.2 ps on
the final stage and 42.2 ps at sign-off.
The marker stage found no marker.

Sign-off
========

The figures are given below with R40's. The quadrant's sign-off ran on
the same build as R49's and repeated its figures.

=============================  ============  ============  ============  ============
Figure                         Quadrant R50  Quadrant R40  Top R50       Top R40
=============================  ============  ============  ============  ============
setup slack at SS (ps)         +137.7        +138.5        +42.2         +64.8
hold slack at FF (ps)          +17.1         +17.0         +17.0         +15.0
placed cells                   23,783        23,083        23,889        23,826
cell area (um2)                3,699.1       3,638.3       3,526.5       3,530.4
wire length (um)               169,174       163,400       250,034       252,817
worst slew at SS (ps)          282.5         314.4         291.9         285.7
clock pin slew at TT (ps)      34.9          41.5          32.9          24.4
port skew of clk (ps)          14.5          17.1          12.1          12.4
IR drop, worst rail            0.48%         0.48%         1.00%         1.00%
power on the workload (mW)     37.28         37.21         181.06        180.92
SLVT share                     2.27%         2.64%         0.99%         0.69%
mutants, all and control       30/30, 20/20  30/30, 20/20  27/30, 20/20  27/30, 20/20
=============================  ============  ============  ============  ============

The whole block holds 4 x 23,783 + 23,889 = 119,021 placed cells without
taps and fill. The top's sign-off gate simulation ran the testbench's
check of ``axi_arvalid`` and ``axi_rready`` at every edge with ``rst_n``
low on the laid-out netlist, and ``gatesim`` passed 22 of 22 items.

Own scripts
===========

Scan shift passed through every chain of both levels (4,585 shift
cycles), four-state passed on the RTL and the netlists, the view
comparison passed within 3.2 ps on 24 of 24 figures, and the layout
targets passed. Flat timing passed 168 of 168 items.

=====================================  ============  ============  ============
Flat timing figure (ps)                R50           R40           Limit
=====================================  ============  ============  ============
each quadrant's skew, SS / FF          37.9 / 29.4   22.3 / 33.8   45
quadrant tree, SS                      249.2         230.6         265
trunk, SS                              233.4 to      235.2 to      265
                                       237.5         236.5
trunk taps skew, SS                    4.1           1.2           10
top skew, SS / FF                      40.5 / 40.0   37.5 / 38.4   45
insertion delay, SS                    486.7         468.6         600
top mean against the quadrants, SS     -0.9          -2.3          within 10
top mean against the quadrants,        -7.6 /        -12.0 /       SS only
TT / FF                                -11.6         -17.4
setup slack, SS                        +40.0         +62.1         >= 0
hold slack, FF                         +17.0         +15.0         >= 0
=====================================  ============  ============  ============

Layer RC failed on two layers and passed on the others:

.. code-block:: text

   FAIL  M5  direct R 19.03 ohm/um, C 0.1792 fF/um on 38110 um (stability 0.0%, 1.4%), set-up over direct R 1.002, C 1.081, C outside 5% of the direct figure
   FAIL  M7  direct R 12.53 ohm/um, C 0.1873 fF/um on 33946 um (stability 0.0%, 1.6%), set-up over direct R 1.000, C 0.930, C outside 5% of the direct figure

The quadrant's M5 carries 38,110 um of signal wire against 24,516 um in
R40, since the mended quadrant's global routes use M5 over the banks (run
record R46), and wire over a bank has no M4 neighbours below it, so its
direct C fell from 0.1931 to 0.1792 fF/um. The top's M7 carries the same
length as in R40 (33,946 against 33,954 um), but its direct C rose from
0.1778 to 0.1873 fF/um. Its cause is not found. The figures of every
layer are in the Mossbank-CCU Correlation Record, section 9.5. ``make
fit-layer-rc`` on R50's final databases wrote the values that a refit
would take (``build/fit/fit.txt``, the quadrant's M5 C 0.1792 fF/um and
the top's M7 C 0.1873 fF/um); they are not put in the set-up, since a
change there rebuilds both levels.

The stage margins passed at every stage of the quadrant and at the top's
synthesis, placement and clock tree stages. The top's global route and
route stages failed on one endpoint of the 200:

.. code-block:: text

   stage-margins: global_route        115    200        0        1     +17.9   -113.8    -115.3     FAIL          1      201        0     -82.4     PASS
   stage-margins: verdict, mossbank on the 200 worst endpoints as named: FAIL at global_route, route
   global_route      1 u_axi_reader.beat_data[128]_reg/D                                +17.9  hold9903 HB4xp67_ASAP7_75t_L (repair round)

That endpoint's extracted path holds the repair round's hold buffer
``hold9903``, which the route stage's database lacks, so the stage's
estimate is 17.9 ps optimistic against a tolerance of 10 ps. The
comparable set, which leaves that endpoint out, passes at every stage.

Release runs
============

``signoff run signoff/LEVEL.toml --release`` ran on R50's build after
``make signoff``, each with its own ``--out`` under ``build/release``,
the quadrant at 8 jobs and the top at 10 jobs after it, with R50's rows
in ``runs/signoff.csv``. The quadrant's run started with an empty pending
list, and the two rows of the own scripts were added to it while the
top's ran. Both passed.

.. code-block:: text

   SIGNOFF PASS mossbank_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mossbank: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What is open
============

- Layer RC misses on the quadrant's M5 (1.081) and the top's M7 (0.930),
  and the stage margins miss at the top's global route and route stages
  (+17.9 ps on one endpoint). Both stand in the pending list. A refit of
  the set-up's layer values changes an input of every stage, so it needs
  both levels built again.
- The repair round's hold repair at the top put an HB4xp67 on an AXI4 read
  data input path that placement had already padded, and took 53 ps of
  the top's setup. Nothing in the round weighs setup when it picks a hold
  buffer.
- ``make signoff`` has still not exited 0.
