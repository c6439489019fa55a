.. ============================================================================
.. r14_top_clock.rst  Top clock trunk, own clock groups and ring clock
.. ============================================================================

===============================================
R14: Top Clock Trunk, Own Groups and Ring Clock
===============================================

The top's clock was rebuilt from the clock tree stage on the placement of
R10 and the routed quadrant of R09, and routed three times (``make top-cts``
and ``make top-route``, 4 threads, about 15 and 40 minutes). The repair
round, the final stage and sign-off were not run.

Cause
=====

OpenRCX extraction of the routed database of R10 (before its repair round)
showed four faults of the top's clock. The trunk had seven buffer stages to
each quadrant pin (269.1 to 274.3 ps at SS). The tree builder was given one
net for the 2,210 ungated registers of the whole die and moved its driver,
the own root, 280 um west of the five BUFx4 of the own tap, so the last of
them drove that wire (187 ps once routed, far less on placement estimates).
The own registers arrived from 647.9 to 787.6 ps, the AXI4 port registers
over 101.5 ps. The builder also put ring clock registers up to 190 um apart
on one leaf (164.4 ps of slew at SS), and the ``ring_clk`` port drove two
roots 150 and 226 um away.

A further fault was found in this run. The quadrant's final report gives
its mean clock latency with the BUFx2 that its own constraints put at its
clock pin (335.1 ps at SS). Timed as its views are written, without that
driver, it is 283.6 ps, and flat timing of both levels puts the quadrant's
registers 286.6 ps behind the pin. The top's tap, matched to 335.1 ps, was
65 ps late in flat timing (first route below). Measured this way, the own
registers of R10's routed database stood 150.3 ps after the quadrants'
registers at SS.

Design
======

The trunk has five stages: a BUFx16f root at the clock pin, one repeater,
a split midway between the pins of quadrants 1 and 2, two halves and a
BUFx12 tap right below each quadrant pin. A test route showed that OpenRCX
gives an M6 wire of 0.16 um the resistance of one of 0.032 um (3,306 and
3,302 ohm over 280 um), so the trunk keeps the double spacing rule only.

The top's registers hang on seven groups (east slice, the channel between
the SRAMs, AXI4 ports south and beside the SRAMs, switch command ports, the
spine under each pair of quadrants). Each is fed at one of the trunk's
halves and has a delay chain, a root and its own tree. Leaves whose sinks
span more than 40 um are split, and the builder's gate tree and register
tree are brought together at each root. The chains are matched to the
quadrants' registers at SS and FF together, on placement estimates twice in
the clock tree stage and on the routed extraction by
``flow/mossbank/clock_match.tcl``. The ring clock has a trunk of the same
shape to the four quadrant ring pins and three groups.

Runs
====

Three routes were made. The first matched the groups to the quadrant's
final report figure. The second took the quadrant's latency without its
driving cell, matched at SS, and fed the east groups at the trunk's
repeater. Its groups drifted apart between the corners (+8 to +23 ps from
the quadrants' registers at SS, -15 to -26 ps at FF), in step with their
chain lengths (4 to 13 buffers). The third feeds every group at a half of
the trunk and matches at SS and FF together. Every route ended without
overflow and without markers, the third in 5 passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8391.
   [INFO DRT-0199]   Number of violations = 1001.
   [INFO DRT-0199]   Number of violations = 693.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

The match on extracted routed nets, run alone on the first route, moved the
own mean from +16.4 to +0.6 ps off its target of that time (the final
report figure) and the spread from 48.4 to 32.6 ps, changing 9 instances
and 11 nets. On the third route
it found the groups in place:

.. code-block:: text

   clock match: before at SS, own mean 527.3 ps (+11.9 from the quadrants' registers), spread 33.7 ps
   clock match: before at FF, own mean 340.0 ps (-11.6 from the quadrants' registers), spread 26.3 ps
   clock match: 3 instances and 5 nets changed
   clock match: after, extracted again at SS, own mean 527.2 ps (+11.9 from the quadrants' registers), spread 35.7 ps

Figures
=======

The figures before and after are given below. "Route, extracted" is
``scripts/top_clock_report.sh`` on the routed database with OpenRCX
extraction (R10 before its repair round, R14 the third route). "Flat" is
``scripts/flat_timing.tcl`` in mode func on that top and the final quadrant
of R09, for R10 its final top.

==================================  ==================  ==================  ================
Figure                              R10                 R14                 Stage
==================================  ==================  ==================  ================
trunk taps at SS (ps)               291.0 to 291.4      261.7 to 264.1      clock tree
own register spread at SS (ps)      104.4               25.6                clock tree
WNS, hold WNS at SS (ps)            -77.1, -9.2         -14.6, +17.2        clock tree
delay buffers of the own groups     5                   30                  clock tree
global route overflow, markers      0, 0                0, 0                route
trunk taps at SS (ps)               269.1 to 274.3      229.6 to 233.6      route, extracted
trunk taps at TT, FF (ps)           213.5 to 217.8,     182.6 to 186.0,     route, extracted
                                    180.8 to 184.8      155.0 to 158.1
own registers off the quadrants'    +150.3, +120.0,     +11.9, -3.4, -11.6  route, extracted
registers, SS, TT, FF (ps)          +102.9
own register spread, SS, TT, FF     139.7, 133.2,       33.7, 23.8, 26.3    route, extracted
(ps)                                130.5
AXI4 port registers, spread and     101.5, 82.8         13.0, 11.2          route, extracted
worst off the mean at SS (ps)
AXI4 port registers at TT, FF       97.3, 82.9;         9.5, 5.9;           route, extracted
                                    95.7, 84.3          12.0, 6.8
switch port registers, spread       41.1, 38.2, 36.8    1.7, 1.4, 1.4       route, extracted
SS, TT, FF (ps)
ring clock pin slew, worst at SS,   164.4, 160.2;       43.4, 39.5;         route, extracted
TT (ps); pins over 60 ps at TT      22                  0
insertion delay SS, TT, FF (ps)     759.7, 620.9,       575.3, 471.6,       flat
                                    541.9               411.4
skew, both levels, at SS (ps)       278.8               133.8               flat
skew, top, SS, TT, FF (ps)          129.8 at SS         33.7, 23.8, 26.3    flat
hold SS, TT, FF (ps)                -55.3, -78.1,       +39.6, +23.2, +6.1  flat
                                    -95.9
==================================  ==================  ==================  ================

The skew of both levels now lies within each quadrant (129.4 ps at SS, its
SRAM clock pins included): the top's registers (509.0 to 542.7 ps) stand
inside the quadrants' range (441.6 to 575.3 ps). The top's own port
registers lie within 8.9, 9.9 and 16.8 ps of the flat mean at SS, TT and
FF. The flat port window of the top still fails at 50.6 to 57.0 ps on one
quadrant register, ``corrected_count[12]_reg``, on a path across the
quadrant's boundary. Flat setup fails at SS by 91.1 ps inside the quadrants,
as in R09.

Not checked
===========

- The repair round, the final stage and sign-off were not run on R14, so
  the sign-off port skew and clock slew items are measured by the project's
  own report only. The routed top misses setup at SS by 18.8 ps on
  extraction and by 23.5 ps on the stage's estimate (AXI4 input
  ``axi_rresp[0]`` into ``u_axi_reader.beat_error_reg``), left to the round.
- The nets that the match changes were not routed again. After the match
  they were taken out of the extraction and estimated from placement.
- Mode shift was not timed.
- Pins inside the tree (buffer inputs) reach 84.1 ps of slew at SS and 16
  exceed 60 ps at TT, the worst at the repeaters of the longer feeds. The
  constraints set no limit on clock paths, and every register clock pin is
  within 60 ps.
- The ring node's group arrives 45.9 ps after the quadrants' ring registers
  at SS and 23.9 ps at FF, because its feed crosses the whole spine. No ring
  path misses hold.
- The taps spread by 4.0 ps at SS: the east half drives two feeds and the
  west half one.
- The quadrant's own ring clock pins are within the limit in its final
  database (worst 23.8 ps at TT).

Version in the build of R18
===========================

R18 was built on the top clock scripts as merged before the last version of
this run, in which each group is matched at SS alone. The matching at SS and
FF together was not merged and has not been built on the quadrant of R17.
