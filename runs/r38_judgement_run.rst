.. ============================================================================
.. r38_judgement_run.rst  Judgement run of the set-up after release 1.1
.. ============================================================================

==============================================
R38: Judgement Run of Release 1.2
==============================================

``make signoff FLOW_THREADS=10 SIGNOFF_JOBS=12`` ran in a clean clone of
commit ``bf89d5c``, with an empty build folder, from 22:22 to 01:46 UTC
(203 minutes). Trial R39 ran beside it at 4 threads, and from 23:35 the
clean run R40 at 10 threads, so its stages took longer than R37's. It
exited with status 2, because ``make layer-rc`` misses the top's M7. Its
flow and set-up are those of ``b285899``, which changed two items after
release 1.1, each fitted on other builds:

- the top's placement margin, 295 to 310 ps, by the rule of the
  Mossbank-CCU Correlation Record, section 2.2, on R37;
- the top's M7 capacitance, 0.1619 to 0.1742 fF/um, the direct figure
  pooled over the M7 wire of R32, R34 and R37.

Both levels passed the sign-off command and every own script but the layer
RC judge, and release 1.2 was cut from this run.

Stages
======

The quadrant's set-up did not change, and its stages repeated R37's to the
figure (setup +147.7 ps at the final stage, 22,937 cells), so its rows in
``runs/signoff.csv`` are R37's. The top's figures at SS are given below as
the flow's stage reports give them.

==================  ==========  ==========  ========
Top stage           WNS (ps)    R37 (ps)    Time (s)
==================  ==========  ==========  ========
placement           +145.6      +145.6      125
clock tree          -3.4        -3.4        1,104
global route,       +107.6      +110.2      1,557
repaired
repair round        +60.2       +44.0       3,331
final               +66.5       +59.2       25
==================  ==========  ==========  ========

The new M7 value first acts on the global routes. The repair round ran two
rounds, of 282 and 87 cells, and both ended with ``0 router markers``.

.. code-block:: text

   eco: round 1 starts with 44 slew pins over the limit, setup 79.0 ps, hold 5.3 ps
   eco: round 2 starts with 2 slew pins over the limit, setup 78.6 ps, hold 17.1 ps
   eco: round 2 ends with 0 router markers

Sign-off
========

.. code-block:: text

   SIGNOFF PASS mossbank_quadrant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mossbank: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures are given below with R37's.

=============================  ============  ============  ============
Figure                         Quadrant      Top R38       Top R37
                               (R37, R38)
=============================  ============  ============  ============
setup slack at SS (ps)         +147.7        +62.7         +57.0
hold slack at FF (ps)          +17.2         +17.2         +15.7
standard cells                 22,937        23,766        23,775
cell area (um2)                3,616.6       3,541.1       3,541.4
wire length (um)               162,792       251,139       251,694
worst slew at SS (ps)          301.4         299.3         318.1
clock pin slew at TT (ps)      40.0          26.3          29.2
port skew of clk (ps)          13.7          16.8          14.7
IR drop, VDD                   0.48%         1.00%         1.00%
power on the workload (mW)     37.22         180.96        180.99
=============================  ============  ============  ============

The top's worst slew fell to 299.3 ps (``held_record[22]`` of link 0),
20.7 ps under the limit, against R37's 318.1 ps. Nothing in the flow aimed
at it, so the room comes from this build's routes.

Own scripts
===========

Scan shift passed through both chains of the quadrant and all ten of the
top, four-state passed on the RTL and the netlists, the view comparison
passed within 3.3 ps, and the layout targets passed (SLVT 2.17% and
1.24%). Flat timing passed all 168 items.

=====================================  ============  ============  ============
Flat timing figure (ps)                R38           R37           Limit
=====================================  ============  ============  ============
each quadrant's skew, SS / FF          25.8 / 29.2   25.8 / 29.2   45
trunk, SS                              233.7 to      233.2 to      265
                                       242.4         237.6
trunk taps skew, SS                    8.7           4.4           10
top skew, SS / FF                      37.0 / 42.9   38.9 / 42.3   45
insertion delay, SS                    471.4         467.1         600
top mean against the quadrants, SS     -1.3          -1.4          within 10
top mean against the quadrants,        -9.7 /        -8.8 /        SS only
TT / FF                                -14.7         -13.3
setup slack, SS                        +62.8         +56.9         >= 0
hold slack, FF                         +17.2         +17.2         >= 0
=====================================  ============  ============  ============

The trunk's taps spread over 8.7 ps against 4.4 ps in R37, within the
10 ps share, with the same trunk scripts: the taps follow the routes of the
trunk nets, which moved with the global routes.

Correlation
===========

``make stage-margins`` passed at both levels on the 200 worst endpoints
as named, so the placement margin of 310 ps held. ``make layer-rc`` passed
every layer but the top's M7, whose direct C was 0.1849 fF/um on 2,680 um,
so the pooled value stood at 0.942 of it. The figures are in the
Mossbank-CCU Correlation Record, section 8.

.. code-block:: text

   stage-margins: place               310    200        0        0      -6.9   -127.9    -115.1     PASS        357      557        0    -134.8     PASS
   stage-margins: verdict, mossbank on the 200 worst endpoints as named: PASS
   FAIL  M7               direct R 12.53 ohm/um, C 0.1849 fF/um on 2680 um (stability 0.0%, 3.7%), set-up over direct R 1.000, C 0.942, C outside 5% of the direct figure

Release 1.2
-----------

``signoff run signoff/LEVEL.toml --release -j 6`` ran on R38's build in its
clone, with R38's rows in ``runs/signoff.csv``, beside run R40:

.. code-block:: text

   SIGNOFF PASS mossbank_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mossbank: 30 passed; not applicable: frozen, antenna, rebuilt, faults
