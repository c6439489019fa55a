.. ============================================================================
.. r40_cure_run.rst  Clean run of the top's cures
.. ============================================================================

==============================================
R40: Clean Run of the Cures
==============================================

``make signoff FLOW_THREADS=10 SIGNOFF_JOBS=12`` ran in a clean clone of
commit ``07ae0ad``, with an empty build folder, from 23:35 to 03:22 UTC
(227 minutes). Until 01:46 it shared the machine with the judgement run
R38 and the release run of R38 followed beside it, so its stage times are
longer than R37's. Both levels passed the sign-off command and every own
script, the correlation judges included. The target exited with status 2
all the same, because its closing verdict counted the line ``own scripts:
PASS`` as a miss (below). Against release 1.2 (R38) it carries three
changes and the layer values that they move (run record R39):

- the top's nets whose pins span 100 um or more are routed on M6 and M7
  alone after the last global route, and the detailed route runs in a
  session of its own;
- the top's AXI4 read data registers take their hold buffers at
  placement, from the clocking budget's latency;
- the repairs before the repair round aim 20% under the slew and
  capacitance limits at both levels;
- the top's M4 and M5 C, the top's signal average and the shared clock
  average take the figures of trial R39.

Stages
======

The figures at SS are given below as the flow's stage reports give them,
with R37's beside them (R38's quadrant is R37's).

==================  ==========  ==========  ==========  ==========
Stage               Quadrant    Quadrant    Top WNS     Top WNS
                    WNS (ps)    R37 (ps)    (ps)        R37 (ps)
==================  ==========  ==========  ==========  ==========
placement           +47.5       +47.5       +128.3      +145.6
padded placement    \-          \-          +81.8       \-
clock tree          +81.8       +90.8       +72.3       -3.4
global route,       +68.1       +92.3       +99.0       +110.2
repaired
repair round        +45.3       +143.7      +55.3       +44.0
final               +138.5      +147.7      +69.6       +59.2
==================  ==========  ==========  ==========  ==========

The repair round had less to do at both levels. Its first extraction found
16 pins over the slew limit in the quadrant and 4 at the top, against 35
and 53 in R37 (44 in R38), and the top needed one round of 166 cells where
R37 took two of 340 and 45.

.. code-block:: text

   eco: round 1 starts with 4 slew pins over the limit, setup 96.9 ps, hold 8.4 ps
   eco: round 1, 166 cells new, moved or resized, 308 nets to route again
   eco: round 1 ends with 0 router markers
   eco: round 2 starts with 0 slew pins over the limit, setup 63.9 ps, hold 15.0 ps

At the top, 576 nets (79,110 um) were routed on M6 and M7 without
overflow, and the detailed router ended with no marker after 1,597 s
(R37's route stage, global and detailed, took 1,541 s).

Hold buffers at the top
-----------------------

The hold buffers that each top stage put in are listed below.

==================  ==========  ==========
Stage               R40         R37
==================  ==========  ==========
placement padding   450         \-
clock tree          3,972       4,161
global routes       368         452
repair round        25          18
all                 4,815       4,631
==================  ==========  ==========

The padding set the FF latency at 315.7 ps (481.9 ps at SS). The tree's
and the route stage's hold repairs put in 273 buffers fewer, so that the
padding cost 184 buffers in all. The placed top lost 46.5 ps of setup to it
(128.3 to 81.8 ps) and gained 45.9 um2 of cell area (2,828.0 to 2,873.9).
At the final stage the top's cell area is 3,530.4 um2 against R37's
3,541.4 um2, because the tree and the routes needed fewer repairs.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS mossbank_quadrant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mossbank: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own scripts: PASS
   make: *** [Makefile:68: signoff] Error 1

The figures are given below with R38's (whose quadrant is R37's). Both runs
ran the workload of run record R33, so their power figures compare.

=============================  ============  ============  ============  ============
Figure                         Quadrant R40  Quadrant R38  Top R40       Top R38
=============================  ============  ============  ============  ============
setup slack at SS (ps)         +138.5        +147.7        +64.8         +62.7
hold slack at FF (ps)          +17.0         +17.2         +15.0         +17.2
standard cells                 23,083        22,937        23,826        23,766
cell area (um2)                3,638.3       3,616.6       3,530.4       3,541.1
wire length (um)               163,400       162,792       252,817       251,139
M7 wire (um)                   \-            \-            33,967        2,685
worst slew at SS (ps)          314.4         301.4         285.7         299.3
clock pin slew at TT (ps)      41.5          40.0          24.4          26.3
port skew of clk (ps)          17.1          13.7          12.4          16.8
IR drop, VDD                   0.48%         0.48%         1.00%         1.00%
power on the workload (mW)     37.21         37.22         180.92        180.96
SLVT share                     2.64%         2.17%         0.69%         1.24%
=============================  ============  ============  ============  ============

The whole block holds 4 x 23,083 + 23,826 = 116,158 standard cells. The
quadrant's worst slew (314.4 ps, at the enable pin of a context bank's
capture clock gate) lies 5.6 ps under the limit. The repair round aims at
288 ps on the extraction, but it stops after a round that leaves no pin
over 320 ps, so a pin between the two is not repaired. The top's worst
slew fell to 285.7 ps.

Own scripts
===========

Scan shift passed through every chain of both levels, four-state passed on
the RTL and the netlists, the view comparison passed within 3.2 ps, and the
layout targets passed. Flat timing passed all 168 items.

=====================================  ============  ============  ============
Flat timing figure (ps)                R40           R38           Limit
=====================================  ============  ============  ============
each quadrant's skew, SS / FF          22.3 / 33.8   25.8 / 29.2   45
quadrant tree, SS                      230.6         225.7         265
trunk, SS                              235.2 to      233.7 to      265
                                       236.5         242.4
trunk taps skew, SS                    1.2           8.7           10
top skew, SS / FF                      37.5 / 38.4   37.0 / 42.9   45
insertion delay, SS                    468.6         471.4         600
top mean against the quadrants, SS     -2.3          -1.3          within 10
top mean against the quadrants,        -12.0 /       -9.7 /        SS only
TT / FF                                -17.4         -14.7
setup slack, SS                        +62.1         +62.8         >= 0
hold slack, FF                         +15.0         +17.2         >= 0
=====================================  ============  ============  ============

Layer RC passed on every layer of both levels, the top's M7 at 0.980 on
33,954 um, and the stage margins passed at every stage of both levels. The
figures are in the Mossbank-CCU Correlation Record, section 9.4.

.. code-block:: text

   PASS  M7               direct R 12.53 ohm/um, C 0.1778 fF/um on 33954 um (stability 0.0%, 1.3%), set-up over direct R 0.999, C 0.980
   stage-margins: verdict, mossbank on the 200 worst endpoints as named: PASS

The closing verdict
===================

The target's last line failed on every line of its summary that did not
read ``SIGNOFF PASS``, and the own scripts write ``own scripts: PASS`` when
they all pass. Every earlier ``make signoff`` had a failed script, so the
line had never met a summary that should pass. Commit ``aafad00`` makes it
pass only on one ``SIGNOFF PASS`` line a level and the line ``own scripts:
PASS``. Run on the saved summaries, it exits 0 on R40's and 2 on R38's, and
2 on summaries with a level failed, the scripts failed, both script lines,
or a level missing. The flow and the checks did not change, so R40's build
and figures stand, but no ``make signoff`` has yet run to exit 0 with the
corrected line.

Release
=======

``signoff run signoff/LEVEL.toml --release`` ran on R40's build in its
clone, with R40's rows in ``runs/signoff.csv``. The quadrant's passed:

.. code-block:: text

   SIGNOFF PASS mossbank_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top's was first started beside the quadrant's, so that both read and
wrote the quadrant's run folder at once, and it failed two checks that
read that folder:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail mossbank_quadrant: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       24 of 25 items passed, 0 s
           fail power_mw: 32.065, recorded as 180.92 (within 3.62)

Run again after the quadrant's, at 10 jobs, it passed:

.. code-block:: text

   SIGNOFF PASS mossbank: 30 passed; not applicable: frozen, antenna, rebuilt, faults
