.. ============================================================================
.. r16_route_repairs.rst  Repairs at global route, guides kept in the round
.. ============================================================================

=====================================================
R16: Repairs at Global Route and a Round on Old Guides
=====================================================

R08 and R09 left every setup and hold repair to the round on the routed
database, and that round routed the whole design again. The repairs of R09
took the extracted quadrant from -49.9 ps to +10.3 ps, and the new route
took it to -91.1 ps at sign-off, with 53 slew pins and a clock net across
banks 1 and 2 (global route overflow 117). This run moves the bulk of the
repairs to global route and makes the round reroute little. Every test in
this record is on the quadrant, at 4 or 5 threads, from the placed and
stitched database of R09 or its routed database.

Repairs at global route
=======================

The route stage now repairs slew, setup and hold on global-route
parasitics, with the router following each change incrementally, as the
platform's own global route script does (a repair, then legalization
between ``global_route -start_incremental`` and ``-end_incremental``).
Repair with the router incremental during ``repair_timing`` itself had run
over 12 minutes without an end.

The first trial, on the platform's layer values, took setup from -28.1 ps
to +10.0 ps and put in 325 hold buffers. The incremental route after the
hold buffers then took one changed net around the crowded channel between
the banks, and the stage ended at -265.1 ps:

.. code-block:: text

   place1549/Y (BUFx3_ASAP7_75t_L)      53.02 fF   211.02   51.00 1235.84 ^
   branch_stage_word[139]_reg/D                    724.84  241.42 1477.26 ^
                                                           -265.12 slack (VIOLATED)

A third pass of slew and setup repair follows the hold repair since. Its
incremental route then stopped with ``GRT-0232`` (congestion too high), so
every incremental route now runs with ``-allow_congestion`` and the stage
reports the largest overflow of the three. With the set-up's fitted layer
values and margins (Mossbank-CCU Correlation Record, section 1), the same
database went from -41.8 ps (TNS -1,117 ps, overflow 114 in the first global
route) to no setup endpoint below zero at global route, with 287 hold
buffers and no overflow in the three incremental routes. That trial was
stopped in detailed routing to free the machine for the rebuild.

Repair round
============

The detailed router was tried on R09's routed database after each change
below, with its first pass read from the log.

=========================================================  =================
Database given to the detailed router                      First pass
=========================================================  =================
routed, unchanged                                          10 markers
924 cells changed, every other cell locked, the 1,874      597,906 markers
changed nets cleared, incremental global route             at 90%
as above, a whole global route and every unchanged net's   508,323 markers
old guides put back                                        at 60%
as above, and every signal wire cleared                    9,406 markers
=========================================================  =================

A separate test showed that incremental global routing after ``read_db``
leaves the guides as they were (23,402 of 23,402 nets unchanged with no
edit in between), and the locked cells rule out moved neighbours, so
neither explains the markers. The router keeps old wires only on a
database where every net is routed. With any net to route, it routed the
whole design again over the old wires. The round therefore clears every
signal wire and keeps the old guides of every net that the repairs did not
touch, so that those nets are routed again along their old routes.

The round on R09's routed database, with the changed nets routed globally
and the rest on old guides, gave the figures below, each from OpenRCX
extraction at SS and FF.

==========================  ==================  ==================  ==================
Figure                      R09 routed, before  R09 round, final    R16 round
==========================  ==================  ==================  ==================
setup WNS at SS (ps)        -49.9               -91.1               -24.9
setup TNS at SS (ps)        -4,709              -1,219              -1,194
hold WNS (ps)               -22.0               +6.1 (FF)           +14.3
router markers at the end   0                   26                  0
global route overflow       0                   117                 56
==========================  ==================  ==================  ==================

The round took 42 minutes at 5 threads, of which the detailed route was
most. Seventeen slew pins remained over 320 ps, the worst at 520 ps on
nets that the round had changed. The round's repairs were those of R09,
with 753 hold buffers, since R09's routed database had not been repaired at
global route. Its setup margin is now 10 ps rather than the route margin,
because it times extracted parasitics, as sign-off does.

Not checked
===========

No sign-off run was made on these trial databases. The rebuild of both
levels with the fitted set-up, the new quadrant tree and these two stages
gives the next figures.
