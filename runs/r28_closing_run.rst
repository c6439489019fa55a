.. ============================================================================
.. r28_closing_run.rst  make signoff from a clean checkout of 9822839
.. ============================================================================

==============================================
R28: make signoff from a Clean Checkout
==============================================

``make signoff FLOW_THREADS=10 SIGNOFF_JOBS=12`` ran in a clean clone of
commit ``9822839``, with an empty build folder, from 13:20 to 16:25 UTC (185 minutes). Against
R24 the commit brings the slew repeaters of the repair round behind
``repair_design`` on the nets read from the extraction before it (R27), and
the view writer of R25. Both levels failed sign-off, each on a fault of the
repair round's routing that no earlier run had met, and both faults are
fixed in commit ``aa21776``.

Stages
======

The figures of each stage are given below, at SS, as the flow's own reports
give them.

==================  ============  ============  ============  ============
Stage               Quadrant WNS  Quadrant      Top WNS       Top
                    (ps)          time (s)      (ps)          time (s)
==================  ============  ============  ============  ============
placement           +43.2         57            +140.6        159
clock tree          +96.4         240           -32.8         1,090
global route,       +50.6         1,587         +90.8         1,420
repaired
repair round,       +21.9         2,426         +67.9         1,671
extracted before
final               +60.2         23            +63.4         24
==================  ============  ============  ============  ============

The quadrant's first repair round strengthened 16 drivers and put in 26
slew repeaters, and its second started with 5 slew pins over the round's
limit, setup +59.1 ps and hold +17.5 ps. The top's first round put in its
repeaters, and the second found 0 slew pins, setup +61.0 ps and hold
+15.9 ps on its extraction and stopped there.

Sign-off
========

.. code-block:: text

   SIGNOFF FAIL mossbank_quadrant (not signed off): 26 passed; failed: routing
         fail rules/Metal_Spacing/M4: 1 ... inst:g_bank[2].u_context_bank.u_sram.u_macro and net1525 at 64.047 89.052 um
   SIGNOFF FAIL mossbank (not signed off): 25 passed; failed: routing, drc, lvs, levels
         fail rules/Corner_Spacing/M3: 1815 ...
         fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS

Every timing, electrical and clock item passed at both levels. The main
figures are given below.

===========================  ===================  ===================
Figure                       Quadrant             Top
===========================  ===================  ===================
setup WNS, SS func           +60.2 ps             +58.5 ps
hold WNS, FF                 +17.5 ps             +15.9 ps
worst slew, SS               310.1 ps             313.9 ps
clock pin slew, TT           30.8 ps              23.3 ps
port skew, SS                12.9 ps              7.9 ps
static IR drop               0.48%                1.00%
power on the workload, TT    37.2 mW              180.4 mW
===========================  ===================  ===================

Causes
======

The quadrant's marker is one M4 wire of ``net1525``, a 100 um net that
runs north past the east edge of the mirrored SRAM of bank 2, too close to
the SRAM's edge. The detailed router of the second round ended with it
after 20 iterations (as the route stage had ended with one like it on
``net1301``), and the flow wrote the database with the marker. Routed
again alone on R28's ``eco.odb``, the net came out clean in 13 minutes.
The round now routes the nets of any marker left again, twice at most.

The top's markers lie all over the die, most of them in the east slice
(17,485 minimum area and 2,967 corner spacing markers in the routing
check). The second round had found nothing to repair and stopped after its
extraction, and the round then wrote ``eco.odb``. OpenRCX drops the
router's patches: R24's repaired top written as DEF holds 38,673 patch
rectangles before extraction and 1,401 after it. R24 and the trial of R27
had routed in their last round, so their databases kept the patches, and
R26 had failed in the same way as R28 (section 11.1 of the flow document).
The round now writes ``eco.odb`` after each of its routes, and a first
round always runs.

Own scripts
===========

Scan shift passed through all ten chains on both final databases, the
four-state check passed on the RTL and both netlists, and the target
script passed at both levels. Flat timing passed all 150 items, and the
top's Liberty view, written by the writer of R25, now agrees with flat
timing within 3.3 ps on every interface figure.

.. code-block:: text

   SS  func   PASS  insertion delay (ps)               473.7        <= 600
   SS  func   PASS  skew, both levels (ps)             44.7         <= 100
   SS  func   PASS  skew, top (ps)                     37.6         <= 45
   FF  func   PASS  hold slack (ps)                    15.9         >= 0
   SS     tile outputs     hold        534.0      530.7       +3.3 1000/1000  PASS
   view-compare: PASS, tolerance 10 ps

Layer RC failed C on M5 in the quadrant (0.944) and on M5 (spread 6.0% of
its 53 nets alone), M6 (0.930 alone) and M7 (0.860) at the top. Every R,
signal and clock item passed. Stage margins passed every stage of the
quadrant, synthesis included, for the first time. At the top, placement
and the clock tree passed, global route and route missed on one endpoint,
``g_link[0].u_link_transmitter.held_record[93]_reg`` (+13.0 ps), the record
bus endpoint of correlation record 4.5, and synthesis missed on 149
(+214.8 ps).

.. code-block:: text

   synth               150    200        0      307      507      149    +214.8    +18.8     +104.8  FAIL
   cts                 135    200        0        9      209        0      +1.6   -144.7     -159.6  PASS
   global_route         95    200        0        8      208        1     +13.0    -98.9     -106.3  FAIL

Not run
=======

No release run was made from this build, since neither level passed.
