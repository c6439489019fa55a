.. ============================================================================
.. r49_ring_leaves_run.rst  The quadrant with ring clock leaves by region
.. ============================================================================

===================================================
R49: The Quadrant with Ring Clock Leaves by Region
===================================================

The mended quadrant was built from commit ``934aad8``, whose clock script
gives the ring registers of each region leaves of their own, on a new
machine with an empty build folder: ``make quadrant-scan FLOW_THREADS=10``
and then ``make quadrant-final quadrant-views FLOW_THREADS=10``.

Where the ring registers stand
==============================

A read of R49's scan database (before the clock tree) found 109 of the
120 ``ring_clk`` registers in the link band (y 3.0 to 14.7 um) and 11
elsewhere: ``u_ring_node.event_hold[35:38]`` in the west pair channel at x
27.6 to 27.9 um and y 33.3 to 73.8 um, and ``event_hold[16:21]`` and
``event_hold[33]`` in the north band at x 34.7 to 37.7 um and y 112.5 to
116.2 um. Each of these drives, besides the next register of its scan
chain, core-domain gates that stand beside it (for example
``event_hold[16]`` drives two gates at (35, 113) and (36, 113) um), since
the ring node holds an event's data stable while the core takes it.
Placement puts those registers beside their readers. The ring tree of
commit ``5c14cbc`` halved all 120 registers into five leaves by location,
so its fifth leaf took these 11 with 13 link-band registers, and its net
ran across the bank band: R48's sign-off measured 110.9 ps of clock pin
slew at TT on 20 of its pins.

The cure
========

The clock script (``flow/mossbank_quadrant/clock.tcl``, the Mossbank-CCU
Flow, section 10.1) now sorts the ring registers into the quadrant's four
regions by the span of the SRAMs, as it does the core clock's, and
clusters each region's registers on their own. The ring hub stands at the
middle of the leaves, held 2 um under the bank band so that it cannot land
on a bank. R49's tree has seven ring leaves: five in the link band, one in
the west pair channel and one in the north band. The ring trim ran three
passes over the seven leaves (111.4 to 133.3 ps at the start, 117.3 to
131.2 ps at the end, 11 cell changes, no delay buffer).

``scripts/clock_slew_estimate.tcl`` prints each clock port's worst sink
slew on placement estimates. At TT on R49's scan database:

=============================================  ==========  ===================================================
Tree                                           ring_clk    pins over 60 ps
=============================================  ==========  ===================================================
clock script of ``5c14cbc`` (trial)            96.1 ps     20 of 120, worst at ``ring_out_data[9]_reg``
clock script of ``934aad8`` (``cts.odb``)      30.5 ps     none, worst at ``u_ring_node.status_copy[2]_reg``
=============================================  ==========  ===================================================

The trial ran the old script's tree on the same scan database in a session
of its own (the clock tree stage's lines up to and including its clock
script, then ``write_db``), and the estimate script read the result. The
core clock's worst sink is 25.3 ps in both trees and 25.5 ps on the
stage's repaired ``cts.odb``.

Stages to the route
===================

Synthesis, floorplan, placement and scan repeated R48 (17,149 cells after
synthesis). The clock tree stage took 2,732 s, beside a ``make ci`` check
at low priority; its figures: setup +102.4 ps and hold +3.9 ps on
placement estimates, the quadrant's register skew 29.0 ps at SS and 30.5
ps at FF, the latest register at 263.0 ps at SS (R48: +102.9 ps, +3.9 ps,
28.9 ps, 30.5 ps).

The route stage took 876 s. Its first and its repaired global routes each
had an overflow of 1, at one gcell of capacity 0 on the west edge of bank
1 (x 30.21 to 30.78 um, y 76.38 to 76.95 um, a wire buffer's net), where
R48 had none. Setup +155.8 ps and hold +17.0 ps on the repaired global
routes (R48: +161.8 ps and +17.0 ps). The detailed route took 2,125 s and
ended at 0 markers (passes 8,735, 1,411, 1,271, 112, 60, 18, 11, 11, 8, 3,
3, 2, 0), with no antenna violation and an SLVT share of 2.3%.

``scripts/clock_report.tcl`` at TT on the routed database (OpenRCX,
``route_clock_TT.txt``): ``ring_clk`` sink slew 34.8 ps at
``ring_out_data[10]_reg/CLK``, the ring's worst driver input 57.4 ps at
``clock_ring_leaf_north_0/A``; ``clk`` sink slew 28.1 ps, the register
spread 31.8 ps at TT.

Repair round
============

Round 1 started on the extraction with no slew pin over the limit, setup
+140.6 ps and hold +9.3 ps, and changed 181 cells, with 358 nets to route
again.
The round's detailed route went 8,534, 1,484, 1,143, 133, 60, 18, 4, 4
and then 1 marker to its last pass; its marker passes on ``_07304_`` left
1, 2 and then 3 markers (59 nets in the third pass, with the
neighbours), and the round ended with 4 router markers. Round 2 started
with no slew pin over the limit, setup +137.4 ps and hold +17.1 ps, and
found nothing to repair. The round took 5,868 s (R48: 9,213 s). Its
database has setup +157.1 ps and hold +14.7 ps on global-route estimates,
23,783 instances and an SLVT share of 2.3%. The four markers are all on
``_07304_`` against bank 1's macro on M4, three metal spacing and one
short, at x 30.515 to 30.611 um and y 82.03 to 83.06 um, beside the
bank's west pin edge at 30.564 um: the net's M5 guide (x 30.21 to 30.78
um) straddles that edge, in the gcell column where the route stage's
global routes had their one overflow (at y 76.38 to 76.95 um).

Marker stage
============

The marker stage took 891 s. It read the round's 4 markers, moved
``_07304_``'s M5 guide at x 30.210 to 30.780 um by -0.570 um, off bank
1's edge, added M4 joins at the rows y 86.07 to 86.64 and 103.74 to
104.31 um, and routed ``_07304_`` again. The detailed router's passes
went 30, 4, 4 and 0 markers, and ``reports/markers_figures.txt`` has
``markers_before`` 4, ``guides_moved`` 1, ``route_drc`` 0, setup
+155.5 ps and hold +19.2 ps on global-route estimates.

Final database, views and GDS
=============================

Final 40 s, GDS 9 s, LEF 6 s and each corner's Liberty with its slews in
58 to 71 s. The final stage's own figures on the extracted final database
at SS: setup +137.7 ps, hold +44.7 ps, clock latency 257.7 ps, register
skew 37.9 ps, 28,549 taps and fill cells, SLVT share 2.3%. The layout
picture is ``runs/mossbank_quadrant.png``.

Sign-off of the quadrant
========================

``signoff run signoff/mossbank_quadrant.toml -j 12 --record`` on R49's
build (608 s, log read whole) gave **SIGNOFF PASS** for
``mossbank_quadrant``: 27 passed, not applicable frozen, antenna, rebuilt,
levels, goals, faults and record. ``clocks`` passed 16 of 16 items,
among them:

.. code-block:: text

   pass slew/func/TT: 34.891 ps (at most 60), ring_out_data[10]_reg/CLK; 0 of 4508 pins over

The run wrote the quadrant's rows of ``runs/signoff.csv``: setup slack
137.7 ps, hold slack 17.1 ps, power 37.3 mW on the workload, 169,174 um of
wire, 17,145 cells at synthesis, 19,696 timed endpoints. Coverage was
99.1% of lines and 98.9% of branches, and the mutant item's notes give
93.3% of all mutants and 90.0% of the control mutants by the design's own
bench alone.

What is open
============

- The top level is not built on the mended quadrant, and the top's
  sign-off, ``make signoff`` with every own script, and release 1.4 have
  not run.
- The route stage's global routes had an overflow of 1 at bank 1's west
  edge, and the detailed route of the route stage ended at 0 markers. The
  repair round's four markers lay in the same gcell column, on a net whose
  M5 guide straddles that edge, and the marker stage cleared them.
- No stage of the flow checks clock pin slew. The clock tree stage's
  figures judge latency and register skew, and
  ``scripts/clock_slew_estimate.tcl`` only prints the estimate.
