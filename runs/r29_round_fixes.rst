.. ============================================================================
.. r29_round_fixes.rst  Repair round fixes tried on R28's databases
.. ============================================================================

=============================================
R29: Repair Round Fixes on R28's Databases
=============================================

R28 failed sign-off at both levels on routing faults of the repair round
(its record). Commit ``aa21776`` routes again the nets of any router marker
left after a round and writes ``eco.odb`` after each round's route. This
run tried both fixes on a copy of R28's build at 6 threads, with commit
``aa21776``, outside ``make signoff`` (script ``trial29.sh`` outside the
repository).

Quadrant
========

The marker step was run alone on R28's quadrant ``eco.odb``, taken from
the round's script: it routed ``net1525`` again beside the other nets and
ended with no marker after 13 minutes. The final stage, the GDS, the views
and the sign-off command followed.

.. code-block:: text

   eco: round 2, 1 router markers, 1 nets routed again: net1525
   eco: round 2 ends with 0 router markers
   SIGNOFF PASS mossbank_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures are those of R28 (setup +60.4 ps at SS, hold +17.5 ps at FF,
worst slew 310.2 ps), and the record check passed against the quadrant's
row of R24 in ``runs/signoff.csv``.

Top
===

The top's repair round ran again from R28's ``route.odb`` on the new
quadrant views. Its first round ended with no marker and wrote
``eco.odb``, and the second found nothing to repair and stopped, as in
R28.

.. code-block:: text

   eco: round 1 ends with 0 router markers
   flow: wrote build/mossbank/eco.odb
   eco: round 2 starts with 0 slew pins over the limit, setup 61.0 ps, hold 15.9 ps
   SIGNOFF FAIL mossbank (not signed off): 29 passed; failed: record

Every check of the top passed, routing, DRC, LVS and the level check on the
quadrant included, with setup +58.5 ps at SS, hold +15.9 ps at FF and worst
slew 313.9 ps, as in R28. The record check failed only because
``runs/signoff.csv`` holds no row of the top.

Not checked
===========

This is not a closing run. The databases were built by R28's flow up to the
repair round, at 10 threads, and the round ran at 6. The own scripts were
not run on it, and no rows were recorded. A ``make signoff`` from a clean
checkout of ``aa21776`` or later must give these results before the block
is signed off.
