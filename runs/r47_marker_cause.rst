.. ============================================================================
.. r47_marker_cause.rst  Repeat of R46 and the cause of its router markers
.. ============================================================================

===================================================
R47: Repeat of R46 and the Cause of Its Markers
===================================================

The mended quadrant was built again from commit ``3461c0b`` on a new machine
with an empty build folder, ``make quadrant-eco FLOW_THREADS=10``, to find
why the repair round leaves router markers. Beside it, probes and trial
repair rounds ran on copies of its routed database at 4 threads. The
machine was replaced before the session's records were committed, so the
figures below are those read from the logs while the run went on, and the
end of its repair round is not on record.

Repeat
======

The stages repeated R46 to the figure, so the flow is repeatable at 10
threads on a new machine.

==================================  ==========  ==========
Figure                              R46         R47
==================================  ==========  ==========
Standard cells after synthesis      17,149      17,149
Clock tree stage, setup             +102.9 ps   +102.9 ps
Clock tree stage, hold              +3.9 ps     +3.9 ps
Quadrant skew at SS / FF            28.9 / 30.5 28.9 / 30.5
Overflow, repaired global route     0           0
Setup / hold on repaired routes     +161.8 / +17.0 ps  +161.8 / +17.0 ps
Markers at the end of the route     1           1
==================================  ==========  ==========

Stage times: synthesis 18 s, floorplan 10 s, placement 117 s, clock tree
2,518 s, route stage 673 s and detailed route about 55 minutes. The one
marker of the detailed route is again the M4 spacing marker between
``net5591`` and bank 2 at (64.024, 93.216) um. Round 1 of the repair round
again ended its detailed route at 1 marker and its first marker pass at 2,
as in R46. The reports of those two routes (``eco_drc_before_1.rpt``,
``eco_drc_before_2.rpt``) hold M2 metal spacing markers between
``net1922`` and bank 2's macro at x 64.024 to 64.039 um, y 91.52 and
89.75 um.

Cause of the markers
====================

Bank 2's east edge, which holds its pins, lies at x 64.024 um. ``net1922``
runs from ``_15251_/A`` and ``_15250_/B`` near (63.9, 132.2) to
``_14307_/A`` and ``place1923/Y`` near (67.4, 44.9). Its global route gives
it one M5 guide in the gcell column at x 63.84 to 64.41 um, 88 um long
(y 44.46 to 132.24), and that column straddles the bank's pin edge. The
bank's pin access vias take that column's M5 tracks, so the detailed router
drops the net to M2 in the 0.39 um left beside the bank's obstruction and
meets it there. A marker pass routes the net again on the same guides and
comes back to the same place, which is why the passes did not lower the
count in R44, R45 and R46.

Trials of the repair round
==========================

Each trial ran on a copy of the routed database at 4 threads. None was
adopted in this run.

1. **Only the changed nets' wires cleared.** The round's detailed router
   reached 311,829 markers at 30% of its first pass and stopped on a
   connectivity break. The repairs had already taken the wires of every
   changed net ("0 of the changed nets had wires"), so the cause lay
   elsewhere.
2. **Probes without the repairs.** On the routed database with the wires of
   48 nets cleared and no extraction, the first pass ended at 52 markers.
   The same with a whole global route and the old guides put back ended at
   16 markers at 50% of the pass. The global route is therefore not the
   cause: the round's OpenRCX extraction, in the same session, reorders
   the database's wires and drops the router's patches, and the detailed
   router then routes the whole design again over the old wires. This is
   also why the round has cleared every signal wire since R16 and takes
   about 2.5 hours on the mended quadrant.
3. **Extraction in a session of its own.** With the routed database
   extracted by a child session and only the changed nets cleared, round
   1's detailed route went from 221 to 17 markers in two passes and then
   stopped with ``[ERROR DRT-1231] Pin branch_stage_word\[164\]_reg/SE
   does not have access point`` in its third pass. The cause of that error
   was not found in this run.
4. **A marker stage on the routed database.** A script that moves a
   marker net's guide off a column that straddles a macro's edge by one
   gcell, joins the old and new columns on the layer below, and routes the
   marker nets again beside the others' wires was tried on a copy of the
   routed database with the pass report that names ``net1922``. It moved
   the M5 guide to x 64.41 to 64.98 um and added M4 joins at the rows
   y 44.46 to 45.03 and 131.67 to 132.24 um. Its detailed route had not
   ended when the machine was replaced, so its result is not on record.

What is open
============

- The repair round's end, fill, views and GDS of this build are not on
  record.
- The marker stage of trial 4 and the extraction of trial 3 are judged in
  R48.
- The top level, both sign-off runs, every own script and release 1.4.
