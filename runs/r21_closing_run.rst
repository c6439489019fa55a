.. ============================================================================
.. r21_closing_run.rst  make signoff from a clean checkout of c77b60c
.. ============================================================================

==============================================
R21: make signoff from a Clean Checkout
==============================================

``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=12`` ran in a clean clone of
commit ``c77b60c``, with an empty build folder, from 03:22 to about 06:20
UTC. It built both levels from synthesis to GDS with the set-up refitted on
R17 and R18, the repair round of R19 and R20 (two rounds at most), wrote
the views, ran the sign-off command whole on the quadrant and then on the
top, each with ``--record``, and then the project's own scripts.

Stages
======

The figures of each stage are given below, at SS, as the flow's own reports
give them. Placement, clock tree and route time estimates, and the repair
round and final stage time OpenRCX extraction.

==================  ============  ============  ============  ============
Stage               Quadrant WNS  Quadrant      Top WNS       Top
                    (ps)          time (s)      (ps)          time (s)
==================  ============  ============  ============  ============
placement           +43.2         84            +139.6        140
clock tree          +96.4         273           +21.9         595
global route        -52.4         \-            +14.2         \-
global route,       +50.6         1,402         +92.8         1,117
repaired
repair round,       +21.9         \-            +61.2         \-
extracted before
final               +69.5         2,195         +84.7         2,235
==================  ============  ============  ============  ============

The quadrant's first global route overflowed by 47, and the full global
route after its repairs by 66. Its detailed route left one marker and the
repair round three, next to the pins of bank 2's SRAM, which the sign-off
routing and DRC checks do not count. The top routed with no overflow and no
marker. Both repair rounds ran twice, because the first round's route left
slew misses (4 pins in the quadrant, 1 at the top). The quadrant's second
round replaced a scan flop (SDFHx2 to SDFHx4) and an INVx1 that drove long
nets, and put in 4 repeaters. The top's first round started from a hold
miss of -27.9 ps at FF on the extraction and ended it.

Sign-off
========

The quadrant passed. The top failed one check, the skew of its port
registers.

.. code-block:: text

   SIGNOFF PASS mossbank_quadrant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL mossbank (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
         fail port_skew/func/SS/clk: 0.066365 ns (at most 0.05),
           g_link[0].u_link_transmitter.held_record[62]_reg/CLK at 0.5236, mean 0.4572; 1 of 315 port registers over

The main figures of both levels are given below.

===========================  ===================  ===================
Figure                       Quadrant             Top
===========================  ===================  ===================
setup WNS, SS func           +69.5 ps             +65.7 ps
hold WNS, FF                 +16.9 ps             +16.6 ps
worst slew, SS               303.3 ps             303.3 ps
clock pin slew, TT           28.7 ps              24.7 ps
port skew, SS                13.2 ps              66.4 ps (limit 50)
router markers, DRC          0, 0                 0, 0
static IR drop               0.48%                1.00%
power on the workload, TT    37.2 mW              180.3 mW
cells after layout           22,972               23,342
SLVT share                   0.46%                0.04%
===========================  ===================  ===================

The quadrant's figures were written to ``runs/signoff.csv``. The top's run
wrote its figures too, but a failed run is not recorded, so they were left
out of the committed file.

Own scripts
===========

Scan shift passed through all ten chains on both final databases (4,585
shift cycles at the top), and the four-state check passed on the RTL and on
both netlists. Flat timing passed 137 of its 150 items and failed 13.

.. code-block:: text

   SS  func   PASS  insertion delay (ps)               526.3        <= 600
   SS  func   PASS  skew, both levels (ps)             98.0         <= 100
   SS  func   PASS  skew, trunk taps (ps)              1.2          <= 10
   SS  func   PASS  skew, u_quadrant0 (ps)             38.4         <= 45
   SS  func   FAIL  skew, top (ps)                     98.0         <= 45
   SS  func   FAIL  port window, top (ps)              71.3         within 50, 1 of 1319 outside
   FF  func   FAIL  hold slack (ps)                    -4.8         >= 0

Layer RC passed every layer's R, the signal and clock values of both
levels, and C on every layer but three.

.. code-block:: text

   FAIL  M5  (quadrant) 2815 nets, 288 with half their length on it: R 1.000, C 0.938; 59 alone: C 1.012
   FAIL  M6  (top)      4025 nets, 311 with half their length on it: R 1.000, C 1.002; 62 alone: C 0.921
   FAIL  M7  (top)      4025 nets, 23 with half their length on it: C 0.845 (spread 8.7%); 3 alone

Stage margins passed placement at both levels and global route and route at
the top. Synthesis missed at both levels (8 endpoints and +252.4 ps in the
quadrant, 193 and +165.1 ps at the top), the top's clock tree on one
endpoint (+12.6 ps), and the quadrant's clock tree, global route and route
on the same 3 endpoints, ``input_record`` registers of branch 1, by up to
+60.4 ps. Those registers' nets are among those that the repair round
buffered or gave a stronger driver, which no earlier stage can see, as with
the hold buffers that the judge already leaves out. That cause has not been
checked path by path.

The top's Liberty view was optimistic against flat timing in 15 of 24
figures, by up to 35.1 ps (AXI4 inputs, setup at SS), as in R18.

Cause of the top's misses
=========================

The top's own registers spread by 98.0 ps at SS against their 45 ps share,
and the latest of them are the registers behind the record clock gate of the
first link transmitter (``g_link[0].u_link_transmitter.u_record_gate``),
which arrive about 100 ps after the rest of their group. That gate hangs on
the group ``own_middle`` through a buffer 108 ps after the group's first
buffer, the wire being long, and three buffer levels follow the gate. The
balance step can only delay the early branches of a group, so a late branch
stays late. The same registers make the port skew miss of the sign-off
command (one of them counts as a port register) and the top's port window
in flat timing. The clock tree step already reported an own spread of
61.7 ps, against 33.8 ps in R18.

The flat hold miss at FF is the ring input ``ring_in_valid`` to
``ring_entry_valid_reg``, -4.85 ps: the ring's west group has a leaf that
the new split by span (R20) made, 36 ps after its parent, and the input's
budget counts from a register of quadrant 2 that the ring clock reaches
15 ps earlier.

Not done in this run
====================

The release runs (``signoff run --release``) were not made, because the top
did not pass.
