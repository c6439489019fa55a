.. ============================================================================
.. r24_closing_run.rst  make signoff from a clean checkout of 7dd4cd1
.. ============================================================================

==============================================
R24: make signoff from a Clean Checkout
==============================================

``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=12`` ran in a clean clone of
commit ``7dd4cd1``, with an empty build folder, from 07:37 to 11:34 UTC
(237 minutes). Against R21 the commit adds the top's clock gate groups and
the ring trunk delay (R23, and section 10.2 of the flow document). The
quadrant's inputs were those of R21, and its stages gave the same figures.

Stages
======

The figures of each stage are given below, at SS, as the flow's own reports
give them.

==================  ============  ============  ============  ============
Stage               Quadrant WNS  Quadrant      Top WNS       Top
                    (ps)          time (s)      (ps)          time (s)
==================  ============  ============  ============  ============
placement           +43.2         122           +139.6        175
clock tree          +96.4         287           -12.4         1,024
global route,       +50.6         1,779         +93.2         1,694
repaired
repair round,       +21.9         \-            +59.3         \-
extracted before
final               +69.5         3,177         +67.3         3,544
==================  ============  ============  ============  ============

After the top's clock tree the own registers spread 26.5 ps on estimates
(R21: 61.7), with 76 delay buffers in the group chains. Three BUFx4 delay
buffers went into the ring trunk ahead of its split, which brought the ring
node's group from 42.0 ps late to 9.2 ps early against the quadrants' ring
registers. The top routed with no overflow and no marker. Its repair round
ran twice: the first started with 25 slew pins over the limit, setup
+59.3 ps and hold +9.9 ps on the extraction, and the second with 2 slew
pins, +60.3 ps and +14.4 ps.

Sign-off
========

The quadrant passed. The top failed one item, the slew at one register
input at SS.

.. code-block:: text

   SIGNOFF PASS mossbank_quadrant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL mossbank (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
         fail slew/func/SS: 1 pins over; worst g_link[0].u_link_transmitter.held_record[142]_reg/D 0.3288 ns (at most 0.32)

The main figures of both levels are given below.

===========================  ===================  ===================
Figure                       Quadrant             Top
===========================  ===================  ===================
setup WNS, SS func           +69.5 ps             +64.5 ps
hold WNS, FF                 +16.9 ps             +18.0 ps
worst slew, SS               303.3 ps             328.8 ps (limit 320)
clock pin slew, TT           28.7 ps              26.1 ps
port skew, SS                13.2 ps              8.7 ps
router markers, DRC, LVS     0, pass, pass        0, pass, pass
static IR drop               0.48%                1.00%
power on the workload, TT    37.2 mW              180.5 mW
SLVT share                   0.46%                0.37%
===========================  ===================  ===================

The pin over the limit is the data input of a link record register, on
``net3864``. A BUFx5 drives it to the same record bit of three link
transmitters, about 130 um apart. The second repair round's repair_design
had sized it on placement estimates, which took the net out of the list of
nets over the limit that the round reads from the extraction after
repair_design, so the net got no repeater, and its new route gave 328.8 ps.

Own scripts
===========

Scan shift passed through all ten chains on both final databases, the
four-state check passed on the RTL and both netlists, and the target
script passed at both levels. Flat timing passed all 150 items.

.. code-block:: text

   SS  func   PASS  insertion delay (ps)               487.7        <= 600
   SS  func   PASS  skew, both levels (ps)             42.6         <= 100
   SS  func   PASS  skew, top (ps)                     36.9         <= 45
   SS  func   PASS  port window, top (ps)              15.0         within 50, 0 of 1319 outside
   FF  func   PASS  hold slack (ps)                    16.9         >= 0
   FF  func   PASS  skew, both levels (ps)             45.9         <= 100

Layer RC failed C on M5 in the quadrant (0.938, as in R21) and on M4, M5
(nets alone) and M7 at the top. Every R, signal and clock item passed.

.. code-block:: text

   FAIL  M4  (top) 4045 nets, 1330 with half their length on it: C 0.950 (spread 0.6%); 446 alone: C 0.989
   FAIL  M5  (top) 4045 nets, 251 with half their length on it: C 1.021 (spread 2.0%); 50 alone: C 1.081
   FAIL  M7  (top) 4045 nets, 22 with half their length on it: C 0.962 (spread 11.3%)

Stage margins, with the judge of commit ``7dd4cd1``, failed synthesis at
both levels and the quadrant's clock tree, global route and route on the 3
endpoints of R21. At the top they failed placement on 1 endpoint
(+17.5 ps), the clock tree on 11 (+48.2 ps) and global route and route on
5 (+31.3 ps), all ``held_record`` registers of the first link transmitter.

The top's Liberty view, written by the writer of commit ``7dd4cd1``, was
optimistic against flat timing in 16 of 24 figures, by up to 35.4 ps (AXI4
input setup at SS), as in R21.

Not run
=======

No release run was made from this build, since the top did not pass.
