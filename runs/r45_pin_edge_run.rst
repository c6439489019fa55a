.. ============================================================================
.. r45_pin_edge_run.rst  Pin-edge reserve and longer detailed route
.. ============================================================================

=================================================
R45: Pin-Edge Reserve and Longer Detailed Route
=================================================

The mended quadrant was built again on a new machine, from commit
``fb33e02`` through its clock tree stage and from commit ``6cc2186`` through
its route stage, with ``FLOW_THREADS=10``. Synthesis, placement and scan
repeat R44 (placement WNS +50.9 ps). The clock tree stage took 2,279 s on
this machine (R44: 1,514 s) and ended at +98.3 ps setup and +6.8 ps hold.

Commit ``6cc2186`` changes only the route stage and the repair round, so the
clock tree database was kept. Its content stamps were written again by
``make`` and the databases up to ``cts.odb`` were touched, so that ``make
quadrant-route`` started from that database. Neither ``cts.tcl`` nor any
stage before it reads the two new settings.

The cause
=========

R44's markers lay at the pin columns of banks 1 and 2, over the top 20 um
of the banks. Each SRAM has its signal pins on M4 at its edge, 0.288 um
apart, and the router reaches each one by an M4 stub and a via to M3 or M5
beside the bank. Guides of the global route on the placed database count
14 to 25 nets on M3 in each 0.57 um gcell of pair channel 0 at y 95 um, and
10 on M5, so the vertical tracks beside the pin column were full and the
access vias of the write data, address and control pins had no room. About
500 nets cross that row of channel 0, 402 of them between a cell in the
channel and one in the north band.

The change
==========

- ``block(pin_edge_reserve)`` keeps half of M3 free in the gcells beside
  each bank's pin column, over its top 20 um
  (``set_global_routing_region_adjustment`` from ``set_route_adjustments``
  in ``common.tcl``, used by the route stage and the repair round).
- ``block(route_passes)`` lets the quadrant's detailed router run 40 passes
  instead of 20, because R44's route still lost markers at its 20th pass.
  The top keeps 20.

Results
=======

The route stage took 5,757 s and detailed routing 6,645 s. The figures are
those of ``reports/route_figures.txt`` and ``reports/global_route_figures.txt``.
The table compares them with R44, which had the same clock tree database
content but 5% alone and 20 passes.

==================================  ==========  ==========
Figure                              R44         R45
==================================  ==========  ==========
Overflow, first global route        0           66
Overflow, repaired global route     0           83
Setup on repaired global routes     +156.6 ps   +151.3 ps
Hold on repaired global routes      +15.9 ps    +16.1 ps
Markers after pass 20               15          10
Markers at the end                  15 (20)     1 (40)
==================================  ==========  ==========

The markers by pass were:

.. code-block:: text

   11187  2787  2905  1391  940  880  783  670  629  476  303  108  58  51
   51  50  41  45  33  14  10  10  5  5  5  5  5  5  5  5  2  2  1  1  1  1  1  1  1

The one marker left is an M4 spacing marker between ``clock_root_net`` and
bank 1 at (30.52, 73.15) um, on that bank's pin column 7 um below the
reserved span. No marker lies in the reserved span.

The global routes overflowed where R44's did not. Of the 83 on the
repaired route, 71 lie at the quadrant's south-west and south-east corners
(x under 5 um or over 88 um, y 16 to 22 um), over the ends of banks 0 and
3, on nets from placement buffers in the link band to the north band
(``net1549``, ``net1551`` and others) and ``ring_clk``. The other 12 lie at
the two channel mouths. The reserve is 7 um or more from the corners, so
the cause of the corner overflow was not found; the detailed router
resolved it.

What was not run
================

The repair round, fill, GDS, views, the top level and both sign-off runs
were not reached in this session. The session's time ran out while the
detailed route ran, so the ECO stage was not started.
