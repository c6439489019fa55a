.. ============================================================================
.. r30_marker_pass.rst  make signoff at 582c454, stopped on a router marker
.. ============================================================================

================================================
R30: Router Marker of the Quadrant at 10 Threads
================================================

``make signoff FLOW_THREADS=10 SIGNOFF_JOBS=12`` ran in a clean clone of
commit ``582c454``, which carries the repair round fixes of ``aa21776``, from
17:33 UTC. The quadrant's second repair round ended with the same M4 spacing
marker as R28, and the run was stopped at 19:11 in the top's clock tree
stage, so that the closing run R31 with the fix below had the cores.

Stages
======

Up to the route of the second repair round the quadrant repeated R28. Its
figures at SS, as the flow's reports give them, are listed below.

==================  ============  ============
Stage               WNS (ps)      Time (s)
==================  ============  ============
placement           +43.2         58
clock tree          +96.4         261
global route,       +50.6         1,535
repaired
repair round,       +21.9         2,861
extracted before
==================  ============  ============

The first round strengthened 16 drivers and put in 26 slew repeaters, and
the second started with 5 slew pins over the round's limit, setup +59.1 ps
and hold +17.5 ps, as in R28.

Marker
======

The second round's route left one marker, and both passes of the fix of
``aa21776`` routed its net alone again and came back to the same marker.

.. code-block:: text

   eco: round 2, 1 router markers, 1 nets routed again: net1525
   eco: round 2, 1 router markers, 1 nets routed again: net1525
   eco: round 2 ends with 1 router markers
   violation type: Metal Spacing
           srcs: net:net1525 inst:g_bank\[2\].u_context_bank.u_sram.u_macro
           bbox = (64.0240, 89.0400) - (64.0690, 89.0640) on Layer M4

``net1525`` runs from a repair buffer at (52.65, 5.94) um, south of the bank
band, to a gate at (51.95, 106.92) um north of it. Both pins lie over the
x range of bank 2's mirrored SRAM (47.304 to 64.024 um), so the net goes
round the SRAM through the pair channel, along the SRAM's pin edge. The
marker lies on that edge between the pins ``wd_in[116]`` and
``wd_in[117]``. With every other net routed and its own guides kept, the
net alone found no other way past the pin nets of that edge. In R29 one pass
at 6 threads had come out clean, since the router's result depends on the
thread count and repeats at a fixed count.

Fix
===

On a copy of R30's ``eco.odb``, the nets whose guides come within 1 um of
the marker were cleared too, 66 nets in all, 21 of them SRAM data nets
(``access_data``), and the router ended with 0 markers after 6 minutes 17
seconds at 10 threads. Commit ``916c189`` makes this the third pass of the
round's marker loop, after the two passes of the marker nets alone, so that
a closing run at 10 threads reaches it from the same database as the trial.

Not run
=======

The top beyond its clock tree stage, sign-off of either level and the own
scripts were not run in R30. The trial's routed database was not timed or
signed off.
