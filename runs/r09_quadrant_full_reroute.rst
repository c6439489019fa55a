.. ============================================================================
.. r09_quadrant_full_reroute.rst  Quadrant repair round with a whole new route
.. ============================================================================

=============================================
R09: Quadrant Repair Round with a Whole Route
=============================================

The top's first repair round stopped at ``GRT-0703`` (no segment was found
that connects to the pin position) inside ``repair_timing``, while
incremental global routing was open. The round was changed to repair
without incremental routing and then to route the whole design again,
global and detailed, and the quadrant's round was run again from the same
``route.odb`` as R08 (``make views``). This is the quadrant that the top of
R10 is built on.

The repairs were the same as in R08, since they start from the same
extraction: 114 cells resized (91 to SLVT), 11 buffers and 254 hold buffers.
The new global route overflowed by 117, against 0 at the route stage and in
the incremental global route of R08. Half of it is one clock net across
banks 1 and 2:

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:delaynet_1_clk
           comment: capacity:0 usage:1 overflow:1

The detailed router's passes are given below. It ended at 26 markers.

.. code-block:: text

   8792 1485 1119 59 19 19 8 8 8 8 8 8 6 37 37 26 26

The two rounds compare as below, at SS on OpenRCX extraction.

==============================  ===============  ===============
Figure                          R08              R09
==============================  ===============  ===============
global route of the round       incremental      whole
overflow                        0                117
detailed route markers          13               26
WNS at SS (ps)                  -47.3            -91.1
TNS at SS (ps)                  -2,531           see sign-off
hold WNS at SS (ps)             +45.8            +43.7
registers' spread at SS (ps)    90.5             81.0
insertion delay, mean (ps)      344.2            335.1
==============================  ===============  ===============

The worst paths start at the banks' ``read_valid`` registers, whose enable
fans out to the expanders' entry data and the branch stage words across
both pair channels (-91.1 ps, ``g_bank[1]`` into
``g_branch[0].u_delta_expander.entry_data[246]``). A repair that keeps the
unchanged wires, a smaller hold margin in the round (its 20 ps asked for
254 buffers in the channels) and a replicated ``read_valid`` register are
the fixes still to be made. No rerun was possible in this pass, because the
top had been started on these views.
