.. ============================================================================
.. r26_third_round.rst  Third repair round on R24's top
.. ============================================================================

=============================================
R26: Third Repair Round on R24's Top
=============================================

R24's top failed the sign-off command on one pin, the data input of
``g_link[0].u_link_transmitter.held_record[142]_reg``, at 328.8 ps of slew
at SS (limit 320). Commit ``86e205c`` reads the nets over the limit from the
extraction before ``repair_design`` in each repair round. The run took a
copy of R24's top and ran the repair round at 6 threads from its
``eco.odb`` as round 3 (``FLOW_ECO_INPUT=eco FLOW_ECO_FIRST_ROUND=3``, script
``ecolast.sh`` outside the repository), then the final stage, the GDS and
the sign-off command on the top.

Result
======

Round 3 put in 5 slew repeaters and strengthened 3 drivers, and round 4
found nothing left to repair and stopped.

.. code-block:: text

   eco: round 3 starts with 1 slew pins over the limit, setup 65.1 ps, hold 18.0 ps
   eco: 5 slew repeaters
   eco: round 3, 17 cells new, moved or resized, 31 nets to route again
   eco: round 4 starts with 0 slew pins over the limit, setup 63.1 ps, hold 18.1 ps

The sign-off command then passed the electrical, timing and clock checks of
the top (setup +61.7 ps at SS, hold +18.1 ps at FF), but failed its routing,
DRC and LVS checks, and the record check, since the top has no row in
``runs/signoff.csv``. The detailed route of
round 3 had ended with no violation, while the command found minimum-area
and corner-spacing violations on M2 to M6, most of them in the east slice
(x from 400 to 445 um), and four database wires on M2 missing from the GDS.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   FAIL  routing      5 of 18 items passed
         fail rules/Min_Area/M2: 13695
         fail rules/Corner_Spacing/M3: 1810
   FAIL  lvs          6 of 7 items passed
         fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS
   SIGNOFF FAIL mossbank (not signed off): 26 passed; failed: routing, drc, lvs, record

Not checked
===========

The cause of the routing violations was not traced in this run. R24's
own database, which the same final stage and GDS writer turned into a
clean layout, differs from this one only by the third round, so the
continuation from a written ``eco.odb`` is the first suspect. The fixed order
of the slew step has therefore not yet given a clean top, and it has not
run inside a whole ``make signoff``.

Cause
=====

R28 met the same failure and traced it. Round 4 found nothing to repair
and stopped after its extraction, and the round then wrote ``eco.odb``.
OpenRCX drops the router's patches, so the written database had lost them.
Commit ``aa21776`` writes ``eco.odb`` after each round's route (R28, and
section 11.1 of the flow document).
