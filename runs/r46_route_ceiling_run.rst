.. ============================================================================
.. r46_route_ceiling_run.rst  Global routes with M5 over the banks
.. ============================================================================

===============================================
R46: Global Routes with M5 over the Banks
===============================================

The mended quadrant was built again from commit ``bc9df25`` on the same
machine and build folder as R45, from its clock tree stage through the
repair round, fill, views and GDS, with ``FLOW_THREADS=10``. Synthesis,
placement and scan repeat R45. The top level was started on these views and
stopped in its clock tree stage for the session's landing.

The cause
=========

Probes on R45's clock tree database read the global router's capacity and
usage per gcell from the database's gcell grid. At y 50 um every gcell over
the four SRAMs had its M5 usage equal to its capacity (12 of 12) before any
net was routed, with and without the power grid's special wires and with
and without the stage's adjustments. With the router's range taken to M6,
the same gcells kept their M5 capacity and carried 7 to 12 nets. With M6 in
the range but derated in full, M5 over the banks was free as well and no
guide landed on M6. The global router thus blocks the top layer of its
range over a macro whose obstructions cover the layer below it, although
the SRAMs' obstructions stop at M4.

The change
==========

``route_ceiling.tcl`` takes the global router's signal range one layer
higher, with that layer derated in full, on a block whose kit macros have
obstructions up to the layer just below its top signal layer, and sets the
block's own range again before detailed routing. The clock tree stage's
re-trim, the route stage and the repair round use it. The top's SRAMs stop
at M4 under a range that ends at M7, so the top is not changed.

Results
=======

The figures are those of the stages' logs (``logs/cts.log``,
``logs/route.log``, ``logs/detail_route.log``, ``logs/eco.log``).

==================================  ==========  ==========
Figure                              R45         R46
==================================  ==========  ==========
Clock tree stage, setup             +98.3 ps    +102.9 ps
Clock tree stage, hold              +6.8 ps     +3.9 ps
Quadrant skew at SS / FF            33.4 / 23.5 28.9 / 30.5
Overflow, first global route        66          0
Overflow, repaired global route     83          0
Setup on repaired global routes     +151.3 ps   +161.8 ps
Hold on repaired global routes      +16.1 ps    +17.0 ps
Route stage                         5,757 s     643 s
Detailed route                      6,645 s     3,226 s
Markers at the end of the route     1           1
==================================  ==========  ==========

The markers of the detailed route by pass were:

.. code-block:: text

   8689  1418  1140  99  25  25  16  16  15  15  15  15  15  14  27  18  4
   4  2  1  (1 to pass 35)

The one marker is an M4 spacing marker between ``net5591`` and bank 2 at
(64.02, 93.22) um, on that bank's pin edge. The clock root net's guides run
straight north on M5 over bank 1 at x 39.9 um.

The repair round took 9,063 s. Round 1 started on the extraction with no
slew pin over the limit, setup +135.6 ps and hold +7.3 ps, changed 145
cells and routed 287 nets on new guides; its detailed route ended at 1
marker, and its marker passes left 2, 2 and 3. Round 2 found nothing to
repair. The round's database has setup +150.4 ps, hold +14.7 ps and 3
router markers. Fill, the final database, the views and the GDS were then
written.

What was not run
================

The top level stopped in its clock tree stage, when the session's landing
stopped the run. Neither sign-off run was made on R46, and no layout
picture of it was written.

What is open
============

- The quadrant's routed database keeps 3 router markers after the repair
  round; the marker passes still add markers (2, 2, 3), as in R44 and R45.
- The top level, both sign-off runs, every own script and release 1.4.
