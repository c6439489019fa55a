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

Repair round
============

The repair round (``make quadrant-eco FLOW_THREADS=10``) ran in a later
session on the same machine, on R45's routed database, from 14:22 UTC.
The build folder had kept every database and content stamp, and ``make``
started at the repair round. The figures below are from the stage's log
(``logs/eco.log``) and its marker reports (``reports/eco_drc*.rpt``).

Round 1 started on the extraction of the routed database with 35 slew
pins over the limit, setup +130.2 ps and hold +11.1 ps. It changed 172
cells and routed the whole database again on the kept guides, with 317
nets on new guides. That detailed route took about 1.7 hours (14:32 to
16:15 UTC) and ended at 4 markers after 39 passes:

.. code-block:: text

   11438  3237  2997  1565  1072  927  850  798  729  517  323  113  57  43
   41  31  31  45  25  21  20  19  8  8  8  8  8  8  8  8  8  9  9  6  4  4
   4  4  4

The round's three marker passes then made the count worse, as in R44:

=====================================  ===========  ============
Pass                                   Nets routed  Markers after
=====================================  ===========  ============
detailed route of the round            all          4
marker pass 1 (marker nets)            4            7
marker pass 2 (marker nets)            4            9
marker pass 3 (nets within 1 um)       276          11
=====================================  ===========  ============

The round wrote ``eco.odb`` with 11 markers:

- 8 on ``clock_root_net`` on M4 against bank 1's pin edge (x 30.56 um, y
  76.0, 79.2, 82.9 and 89.6 um), metal spacing and end-of-line spacing,
  one of them also against VSS;
- 2 on M2 signal wires against the same edge (``net2046`` at y 76.1 um,
  ``_07291_`` at y 84.1 um);
- 1 M3 spacing marker between VSS and ``net2483`` at (71.63, 92.88) um.

The first three groups lie on bank 1's pin column between 10 and 24 um
below the bank's top, partly below the reserved span. The VSS marker and
the ``net2046`` marker came out of the round's first route and no marker
pass moved them; a marker pass skips special nets, so VSS keeps its
shapes.

Round 2 started, since the extraction of round 1's database still had 5
slew pins over the limit (setup +132.7 ps, hold +16.2 ps). It changed 44
cells and began a new whole detailed route (11,830 markers at its first
pass). It was stopped before the session's landing, after 19 passes at
41 markers (R45's own detailed route had 33 after as many), so no
database of round 2 exists. The build folder's ``eco.odb`` of round 1 was renamed
``eco_round1.odb``, so that ``make`` does not take it for the stage's
output.

The clock root's route
======================

``clock_root_net`` runs from the root buffer at (45.6, 1.6) um, next to the
``clk`` pin at x 46.4 um, to the north hub at (45.6, 102.1) um. The clock
tree stage places the hub above the pin so that the net can run straight
north on M5 over the seam of banks 1 and 2. In R45's routed database it
runs instead through the south band to x 29.6 um and north on M5 through
pair channel 0, on the track at x 30.49 um next to bank 1's pin edge from
y 73 um to the bank's top, and back east on M4 above the banks. Its
markers in R45 and in the repair round lie on that track.

A probe ran the global route alone (50 congestion iterations, the stage's
adjustments and reserve) on the clock tree database, once with the net's
double-spacing rule and once without it. Both routes took the net west
and north through pair channel 0 (M5 guides at x 25.7 to 28.5 um), and
neither ran it over the banks. The detour is therefore not caused by the
rule. The route stage's own global route also gave the rule up for this
net (``GRT-0273``, after repair).

A count of the M5 guides of R45's global-route database across the row at
y 50 um, in 0.57 um gcells, found none over any bank (x 1.1 to 17.8, 30.6
to 64.0 and 76.8 to 93.5 um), and 1 to 7 in each gcell column of the
pair channels. A third probe printed the router's resource table: M5 is
derated by 8.94% in total (M2 9.09%, M3 6.93%, M4 8.22%), which the
layers' 5% adjustment and the power straps account for. So the router
has M5 capacity over the banks but routes no net there, and every
north-south net of the quadrant crosses the bank rows in the two pair
channels or the outer columns. Why it does not use that M5 was not found.
If it is a fault of the set-up, it would also explain the pair channels'
congestion since the mended netlist (R43 to R45).

What was not run
================

Fill, GDS, views, the top level and both sign-off runs were not reached.
The session of the route stage ran out of time while the detailed route
ran, and the session of the repair round ran out of time in its second
round.

What is open
============

- The repair round does not close: its whole detailed route ends at a few
  markers, and the marker passes, which route the marker nets again on
  their kept guides, add markers on the same pin column. A clock root
  whose guides follow bank 1's pin edge cannot be moved off it by those
  passes.
- Round 1 took 3.6 hours on this machine (14:22 to 18:00; the whole
  detailed route about 1.7 hours at 40 passes and the marker passes about
  1.75 hours), so two rounds, the top level and sign-off do not fit one
  session.
