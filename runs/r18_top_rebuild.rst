.. ============================================================================
.. r18_top_rebuild.rst  Top rebuilt on the quadrant of R17
.. ============================================================================

=======================================
R18: Top Rebuilt on the Quadrant of R17
=======================================

The top was rebuilt by make from synthesis to its views and GDS on the
routed quadrant of R17, with the port strip of R15, the straps of R12, the
trunk, own clock groups and ring tree of the top's clock scripts (section
10.2 of the Mossbank-CCU Implementation Flow), and the stages of R16. Every
stage ran at 8 threads, and the whole sign-off command ran on the result
with 12 jobs. The project's own scripts then ran on the final databases of
both levels.

Stages
======

The figures of each stage are given below, at SS.

===================  ==========  ==========  ==========  =========  =========
Stage                WNS (ps)    TNS (ps)    Hold (ps)   Cells      Time (s)
===================  ==========  ==========  ==========  =========  =========
placement            +141.3      0           \-          18,306     180
clock tree and own   -1.5        -1.5        +18.8       22,810     379 and
groups                                                                205
global route         -17.0       -17.0       -8.6        \-         \-
global route,        +95.2       0           +8.9        22,996     1,383
repaired
repair round,        +68.8       0           +9.5        \-         \-
extracted before
final                +72.9       0           +35.3       23,141     1,448 and 27
===================  ==========  ==========  ==========  =========  =========

The trunk taps arrived at 246.3 to 247.6 ps on placement estimates, and the
own groups were matched to 472.3 ps with 39 delay buffers in all. On the
extraction of the routed top the taps arrived at 233.7 to 235.9 ps, and the
repair round matched the own groups to 460.2 ps, which changed 8 cells and
11 nets. The round then changed 153 cells and 303 nets in all, with 23 hold
buffers, and both routes ended with no marker and no overflow.

Sign-off
========

The sign-off command passes setup, output setup and hold at every corner
and mode, port skew, capacitance, IR drop, routing, LVS, DRC (164 of the
die's 816 windows, no judged marker, where R10 had four on M4), gate-level
simulation, power and the outline goals. Seven rows of ``signoff/pending`` no longer had a miss
under them, which fails their checks until they go, and those rows are
removed. The misses that remain are given below.

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 4 pins over; worst input316/Y 0.3457 ns
                      (at most 0.32), g_link[0].u_link_transmitter.held_record[125]_reg/D 0.335 ns
   FAIL  clocks       fail slew/func/TT: 79.969 ps (at most 60), ring_out_data[10]_reg/CLK;
                      2 of 4204 pins over

The figures of R10 and R18 are given below. Flat figures are from ``make
flat-timing`` on the sign-off parasitics of both levels.

==============================  ========================  ========================
Figure                          R10 on R09                R18 on R17
==============================  ========================  ========================
setup WNS, top, SS func         -30.4 ps                  +72.9 ps
tile output setup               -62.1 ps                  pass
hold, top, FF                   -14.6 ps                  +18.0 ps
port skew, top                  61.1 ps                   16.5 ps
slew pins over, SS              193                       4
capacitance pins over           57                        0
clock pin slew, TT              158.5 ps (22 pins)        80.0 ps (2 pins)
static IR drop                  VSS 8.40%, VDD 1.75%      1.00%
flat setup, SS func             -192.1 ps                 +49.9 ps
flat hold, FF                   -95.9 ps                  +17.0 ps
insertion delay, SS             759.7 ps                  486.0 ps
skew, both levels, SS           278.8 ps                  42.6 ps
skew, both levels, FF           \-                        48.1 ps
trunk taps, SS                  3.4 ps                    3.3 ps
each quadrant's tree, SS        129.4 ps                  32.2 ps
top's own registers, SS         129.8 ps                  42.6 ps
port window, top / quadrant     176.6 / 54.1 ps           18.0 / 16.6 ps
==============================  ========================  ========================

The flat script passed all 150 of its items at SS, TT and FF in both modes.

Own scripts
===========

The scan shift through all ten chains passed on the final databases of both
levels (4,585 shift cycles), and the four-state reset check passed on the
RTL and on both synthesized netlists. The layout targets passed: SLVT at
1.25% in the quadrant and 0.16% at the top, the core at 3.016:1, and the
channels at 3.024 um and 6.048 um. The layer RC and stage margin targets
still miss on a few items, listed in ``signoff/pending`` and the
Mossbank-CCU Correlation Record.

Not checked
===========

No row was recorded in ``runs/signoff.csv``, because neither level passed.
``make signoff`` was not run in one piece from a clean checkout: both levels
were built with the same make targets stage by stage, and the command and
the scripts were run on their results. A clean run of commit ``5abe5df``,
started as the baseline of this work at a lower priority than the other
runs, reached the quadrant's repair round after 79 minutes of routing and
was then stopped by the kernel when the machine ran out of memory.
