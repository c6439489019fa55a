.. ============================================================================
.. r12_top_straps.rst  Top grid strapped over the port strip and the spine
.. ============================================================================

=============================================
R12: Top Grid over the Port Strip and Spine
=============================================

The top of R10 missed the static IR drop limit of 1.5% a level on both
rails: VSS dropped 8.40% (58.8 mV) at ``output399`` in the north port strip
(13.9, 158.8), and VDD 1.75% (12.3 mV) at ``u_quadrant3``. R12 rebuilt the
top from its floorplan on the same quadrant views (R09) with a new
``flow/mossbank/power.tcl``, and nothing of the quadrant was built again.

Cause
=====

The R10 database has 72 M5 straps of each net in the port strip above the
quadrants and in the spine below them, but none reaches the rail on the
edge of the quadrants' placement halo. pdngen cut the core grid at the halo
itself (quadrant edge plus 1.08), which leaves the M5 strap no room for the
via onto a rail lying on that line, and it trimmed the strap to its last
via. The VSS rail at y = 158.76, the bottom rail of the strip's first
row, and the VSS rail at y = 11.88, the top rail of the spine's last row,
were thus fed only by the single M5 strap in each channel between the
quadrants and by the straps of the east slice. These lie 97.6 apart, and the
first 96 of the strip rail, west of the first channel, hang from one end on
0.018 of M2 and M1. The drop along these rows is given below (sign-off's
``ir/VSS.voltage.csv``).

.. code-block:: text

   y=158.760  n=908   max=58.78 mV at x=13.9   output399
   y=159.300  n=1742  max= 1.90 mV at x=144.1  hold10336
   y= 11.880  n=1258  max=54.77 mV at x=227.6  clkbuf_1_0_0_clock_own
   y= 11.340  n=1678  max= 6.64 mV at x=195.2  clkbuf_3_0_0_clock_own_regs

The VDD miss has another cause. The sign-off check hangs each quadrant's
38.55 mW on the quadrant's M6 pins, which the top reaches only through its
M7 straps, 0.544 wide at 10.8 and 0.4 ohm a square, fed by M8 at 21.6.

Fix
===

The grid script now finds the strip's and the spine's rows beside each
quadrant in the database and sets the straps from them:

- the core grid stops half a row short of the placement halo above and
  below each quadrant, so that the edge rails get their M5 vias;
- the M6 pair (0.288 at 5.4) is centred on the strip's rows;
- M7 straps are 0.544 at 5.4 and M8 straps 1.6 at 10.8, with the last M8
  pair flush with the north core edge over the strip; M9 stays 1.6 at 21.6;
- after pdngen, a rail check stops the floorplan when a point of any rail
  lies more than one M5 pitch (5.4) from a via to the straps.

On R10's floorplan grid the rail check fails as it must:

.. code-block:: text

   FLOW-CHECK rail_without_straps: 2 rails, {VSS rail at y 158.760 from x
   2.160 to 394.632} {VSS rail at y 11.880 from x 2.160 to 477.792}

The straps were chosen with a scratch estimate that rebuilds the grid on a
database and runs ``analyze_power_grid`` with sign-off's sources (the M9
pins), the kit's sheet resistances and the instance power of R10's workload
run. On R10's final database it gave 1.75% and 8.40%, as sign-off did. The
variants on that database are compared below.

==================================  ========  ========
Grid on R10's final database        VDD (%)   VSS (%)
==================================  ========  ========
R10                                 1.75      8.40
halo cut half a row short           1.75      1.63
and M9 at 10.8                      1.59      1.46
and M8 at 10.8                      1.39      1.31
and M7 at 5.4                       1.28      1.14
and M7 at 5.4, M8 at 10.8 (chosen)  0.99      0.91
and M7 at 3.6, M8 at 10.8           0.85      0.90
==================================  ========  ========

M8 and M9 carry no signals at the top. Denser M7 would gain 0.14 points
more for another tenth of the M7 tracks, and was not taken.

Run
===

The top was built from the floorplan to GDS at 4 threads. The quadrant's
scan database, final database and views were given to make with ``-o``,
because ``build/%/scan.odb`` depends on ``flow/lib/scan_chains.tcl`` by
date and not by content, so a fresh checkout over a copied build would
rebuild the whole quadrant. The floorplan log reads ``power: every rail
reaches the M5 straps within 5.4 um``. The
detailed router's passes at the route stage and in the repair round were:

.. code-block:: text

   route  7888 1099 840 37 1 1 0        (R10: 8102 1214 837 47 2 1 1 0)
   eco    10041 1510 1035 35 2 2 2 0

Sign-off ran ``--only lock,ir,drc,routing``, then ``lock,grid,macros,lvs``.
A first ``ir`` counted the quadrants at 0 mW, because sign-off takes a
hardened block's power from a report of that block's own run on the same
GDS, and the build folder had none. The quadrant's ``power`` and ``lvs``
were then run in the same build (38.55 mW, as in R09), and ``ir`` again.
The figures are given below.

======================================  ===========================  ===========================
Figure                                  R10                          R12
======================================  ===========================  ===========================
placement estimate, VDD                 1.75%                        0.99% (u_quadrant1)
placement estimate, VSS                 3.33% (port strip)           0.91% (u_quadrant1)
sign-off drop, VDD                      1.75%, 12.3 mV, u_quadrant3  0.99%, 6.95 mV, u_quadrant1
sign-off drop, VSS                      8.40%, 58.8 mV, output399    0.92%, 6.46 mV at (431.0, 159.8)
VSS, port strip over the quadrants      58.8 mV                      1.56 mV
VSS, spine                              54.8 mV                      4.55 mV
quadrant's own drop (R09 database)      0.61%                        0.61%
routing check                           pass                         pass
drc, markers judged                     4 (M4)                       4 (M4, the same places)
signal wire, all and M7 (um)            336,070 and 39,855           305,759 and 23,897
WNS at SS, flow's final report (ps)     -47.7                        -169.8
======================================  ===========================  ===========================

The worst VSS node is now a clock buffer between the image SRAMs at the
north core edge, and the strip over the quadrants stays under 0.25%. With
the quadrant's 0.61%, the two levels drop 1.60% of the 3% per rail.

The grid, macros and LVS checks passed. Of the die's 816 windows drc ran on
164, among them 21 on the port strip (one at the channel top at x = 89 to
100, where two-cut V5 vias join each channel's M5 strap to the strip's M6
pair) and 31 over the spine's top rail. No V5 to V8 or M5 to M9 rule
beyond the stock ones was hit. The four M4 markers at (149.96, 64.15) and
(155.3 to 155.4, 61.87) are those of R10, at the same places. The stock
markers rose from 96,056 to 173,742, mostly ``V7.M8.AUX.2`` and
``V6.M7.AUX.2`` under the added via arrays, and ``M8.S.8`` from 82 to 151.

Open
====

- The ir row in ``signoff/pending`` has nothing under it and must go, or
  ``ir`` fails on the row alone.
- The M8 and M9 pairs keep R10's spacing of 0.8, under the deck's 1.0 for
  wires of 1 um and more (``M8.S.8``, ``M9.S.8``), which sign-off counts as
  stock. A spacing of 1.0 needs a new floorplan.
- drc saw a fifth of the die; the other windows are unchecked.
- Timing was not signed off in this run. The flow's final report gives
  -169.8 ps at SS on one tile output (``u_quadrant0/tile_data[107]``),
  through two hold buffers of the repair round, one at 809 ps of slew; the
  next paths are at -38.5 ps. R10's final report gave -47.7 ps.
- The repair round was killed twice when the shared machine ran out of
  memory (12 GB at 4 threads), and ran whole on the third start. The
  committed ``power.tcl`` differs from the one of this run's floorplan in
  one comment line.
- Current density is not judged, since the kit gives no limits.
