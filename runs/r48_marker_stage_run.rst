.. ============================================================================
.. r48_marker_stage_run.rst  The quadrant through the marker stage
.. ============================================================================

=====================================================
R48: The Quadrant through the Marker Stage
=====================================================

The mended quadrant was built from commit ``3461c0b`` with the marker stage
(``flow/lib/markers.tcl``, the Mossbank-CCU Flow, section 11.2) on a new
machine with an empty build folder, ``make quadrant-final quadrant-views
FLOW_THREADS=10``. Beside it a trial of the repair round ran on a copy of
its routed database at 4 threads.

Stages to the route
===================

Synthesis, placement, scan, the clock tree stage and the route stage
repeated R46 and R47 to the figure: 17,149 cells after synthesis, clock
tree stage setup +102.9 ps and hold +3.9 ps, the quadrant's skew 28.9 ps
at SS and 30.5 ps at FF, no overflow on the first and the repaired global
routes, setup +161.8 ps and hold +17.0 ps on the repaired global routes,
and 1 marker at the end of the detailed route (M4 spacing between
``net5591`` and bank 2 at (64.024, 93.216) um). Stage times on this
machine: synthesis 27 s, floorplan 16 s, placement 165 s, clock tree
2,272 s, route stage 812 s, detailed route 4,078 s.

Repair round
============

The repair round took 9,213 s and repeated R46's: round 1 started on the
extraction with no slew pin over the limit, setup +135.6 ps and hold
+7.3 ps, changed 145 cells and routed 287 nets on new guides. Its detailed
route went 8,789, 1,430, 1,261, 144, 69, 56, 56 and 17 markers in its
first passes and ended at 1; its marker passes left 2 and 2 (``net1922``
alone) and then 3 (77 nets, the third pass with the neighbours). Round 2
started with no slew pin over the limit, setup +141.9 ps and hold +9.6 ps,
and found nothing to repair. The round's database has setup +150.4 ps and
hold +14.7 ps (on global-route estimates), 23,774 instances and an SLVT
share of 2.7%. Its three markers are all on ``net1922`` against bank 2's
macro: M2 metal spacing at (64.024, 91.521) and (64.024, 89.748) um, and an
M4 short at (63.973, 41.760) um.

Marker stage
============

The marker stage took 1,330 s at 10 threads. It read the round's 3 markers
from ``eco_drc.rpt`` (the round's ``route_drc`` figure was 3), moved
``net1922``'s M5 guide from x 63.840 to 64.410 um to one gcell east, off
bank 2's pin edge, added M4 joins at the rows y 44.46 to 45.03 and 131.67
to 132.24 um, and routed ``net1922`` again among the other nets' wires. The
detailed router's passes went 39, 16, 15, 11, 11 and 0 markers, and the
stage's report (``reports/markers_drc.rpt``) is empty. The stage's
figures (``reports/markers_figures.txt``): ``markers_before`` 3,
``guides_moved`` 1, ``markers_nets`` 1, ``route_drc`` 0, setup +161.9 ps
and hold +17.0 ps on global-route estimates, 23,774 instances.

The first pass over the whole design raised the count to 39 before the
later passes cleared it; where those markers lay is not recorded, since
the router writes its report at the end only.

Final database, views and GDS
=============================

Fill, the final database, the GDS and the views were then written: final
56 s, GDS 10 s, LEF 7 s and each corner's Liberty with its slews in 67 to
79 s. The final stage's own figures, on the extracted final database at
SS: setup +142.2 ps, hold +45.7 ps, clock latency 260.3 ps, register skew
37.1 ps, 28,565 taps and fill cells, SLVT share 2.7%. The layout picture
is ``runs/mossbank_quadrant.png``.

Sign-off of the quadrant
========================

``signoff run signoff/mossbank_quadrant.toml -j 12 --record`` on R48's
build (log read whole) gave **SIGNOFF FAIL** for ``mossbank_quadrant``: 26
checks passed, among them routing, DRC, LVS, timing, gate simulation, power,
IR, mutants and the RTL comparison, and ``clocks`` failed on 2 of its 16
items:

.. code-block:: text

   fail slew/func/TT: 110.93 ps (at most 60), ring_out_data[9]_reg/CLK; 20 of 4508 pins over
   fail slew/shift/TT: 110.93 ps (at most 60), ring_out_data[9]_reg/CLK; 20 of 4508 pins over

The run wrote the quadrant's rows of ``runs/signoff.csv`` (setup slack
142.2 ps, hold slack 9.6 ps, power 37.3 mW, 17,145 cells at synthesis).
A read of the final database found the pin's net: ``clock_ring_leaf_4_net``,
driven by the ring clock's leaf buffer ``clock_ring_leaf_4`` (a BUFx16f at
(28.5, 49.7) um), with 24 register clock pins spread over x 12.7 to 78.2 um
and y 14.1 to 116.1 um. One leaf drives ring registers across most of the
quadrant, so its far pins see 110.9 ps at TT. The clock tree stage's
database (``cts.odb``) already has this leaf with the same 24 registers
and spread, so the stage made it, not the repair round. Its other four
ring leaves hold 24 registers each within y 3.0 to 14.1 um; leaf 4 takes
those left over, from y 14.1 to 116.1 um. The quadrant's clock script
builds the ring tree on the premise that the ring registers sit in the
link band at the south edge, and on the mended netlist's placement some of
them lie far north of it. Why placement puts them there, and whether the
cure lies in placement or in the ring tree's clusters, is not yet found; the clock tree stage's figures judge register skew, not
clock pin slew, and no sign-off ran on R46 or R47.

Trial: extraction in a session of its own
=========================================

The trial ran the repair round with the routed database extracted in a
child session (a script that reads the round's last written database,
extracts it and writes only the SPEF) and with only some wires cleared:
those of the 287 changed nets and of the 1,874 nets whose guides on M2 or
M3 pass the 324 gcells that hold the 145 changed cells, 1,994 nets in all,
1,705 of them with wires. The nets beside the changed cells were cleared
because R47's trial with only the changed nets cleared stopped on
``DRT-1231`` (a pin with no access point) in its third pass; a cell that
the repairs add, resize or move may lie under another net's wires.

- The child's extraction gave the round the same start as the
  extraction in the round's own session: no slew pin over the limit,
  setup +135.6 ps, hold +7.3 ps, 145 cells changed and 287 nets to route
  again.
- The detailed router still assigned tracks to every net (98,411 vertical
  wires, against 98,017 in the route stage) and its first pass ended at
  6,386 markers, against 8,789 in the main run's round, so the router does
  not keep the other nets' wires. Its passes then went 463, 233, 6, 5, 5
  and 1, where the main run's went 1,430, 1,261, 144, 69, 56, 56, 17 and
  reached 1 at its eleventh pass.
- No ``DRT-1231`` stopped it through 33 passes, which it reached 75
  minutes after its start at 4 threads. Its time at 10 threads is not
  measured.
- It was stopped at its 34th pass with 1 marker, before its marker passes,
  so its end is not on record. It is not adopted: it does not route only
  the changed nets, and its round at 10 threads has not been run.

What is open
============

- The quadrant's sign-off fails on the clock pin slew of the ring clock's
  leaf ``clock_ring_leaf_4`` (110.9 ps at TT against 60 ps, 20 pins); its
  cause is to be found and cured in the clock tree stage.
- The top level is not built on the mended quadrant, and the top's
  sign-off, every own script and release 1.4 have not run.
- The repair round still routes the whole design (9,213 s); the trial of
  an extraction in a session of its own is not adopted.
