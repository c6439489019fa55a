.. ============================================================================
.. r27_closing_start.rst  Closing run stopped in the repair round
.. ============================================================================

===============================================
R27: Closing Run Stopped in the Repair Round
===============================================

R27 was ``make signoff`` from a clean checkout of commit ``dd3f48c`` at
8 threads, the first closing run with the slew nets read from the
extraction ahead of ``repair_design`` (commit ``86e205c``). It stopped 36
minutes in, in the quadrant's first repair round. A trial of the same round
on a copy of R24's top stopped in the same way.

.. code-block:: text

   eco: round 1 starts with 36 slew pins over the limit, setup 21.9 ps, hold 11.2 ps
   eco: _13605_ INVx1_ASAP7_75t_L replaced by INVx4_ASAP7_75t_L
   [ERROR EST-0104] inconsistent parasitics state

Cause and fix
=============

The round's first ``insert_buffer`` came before any resizer command had run
on the freshly extracted database, and the resizer refused it. Up to R24
``repair_design`` had always run first. R26 had run the new order as a
third round on R24's written ``eco.odb`` without this stop, and the
difference between the two starts was not traced.

Commit ``9822839`` lists the nets over the limit from the extraction
before ``repair_design`` and puts in their repeaters after it. The nets are
kept by their database names, because a first version that looked them up
again by the timer's names missed five nets of the quadrant with escaped
brackets in their names (``g_branch[1].u_delta_expander.issue_record[14]``
and four more). Rerun on R27's routed quadrant, the first round
strengthened 16 drivers and put in 26 repeaters. The closing run was
started again as R28.

Trial on R24's top
==================

The fixed round was run at 6 threads on a copy of R24's top from its
``route.odb``, with the quadrant's views written again by the current
writer, followed by the final stage, the GDS and the sign-off command on
the top. The first round put in 35 repeaters and the second 7.

.. code-block:: text

   eco: round 1 starts with 25 slew pins over the limit, setup 59.3 ps, hold 9.9 ps
   eco: round 2 starts with 2 slew pins over the limit, setup 42.4 ps, hold 16.6 ps
   electrical slew/func/SS 0 pins over; worst place3860/A 0.2973 ns (at most 0.32)
   clocks port_skew/func/SS/clk 0.010021 ns (at most 0.05)
   SIGNOFF FAIL mossbank (not signed off): 29 passed; failed: record

Every check passed except the record check, since this copy had no row in
``runs/signoff.csv``: setup +59.4 ps at SS, hold +15.6 ps, slew at most
297.3 ps, DRC, LVS and routing clean. The trial's quadrant is R24's, so it
shows the round, not a signed-off block.

Not checked
===========

The rerun round on R27's quadrant was stopped once it had passed the step
that had failed, so it routed none of its changes. The trial's own scripts
(flat timing, views against flat) were not run.
