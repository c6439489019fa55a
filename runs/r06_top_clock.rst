.. ============================================================================
.. r06_top_clock.rst  Top placement and clock trunk on quadrant views
.. ============================================================================

========================================
R06: Top Placement and Clock Trunk
========================================

The top's trunk, own tree and delayed own tap were first built on views
written from the quadrant's clock tree database, while the quadrant was
still routing, so that the top's scripts were tried before the routed views
existed. These views carry estimated parasitics, and the quadrant mean
insertion delay used for the own tap (322.4 ps at SS) is the clock tree
stage's. The figures below are therefore estimates, and the top was built
again on the routed views afterwards (R07).

The views of the placed quadrant that R03 used gave its clock pin a load of
1,180 fF, the whole unbuffered clock net, and the trunk taps came out at
964 ps. With views of the tree-built quadrant the pin is 18.5 fF. Without
the whole-block obstruction on M6, which the LEF writer puts over the
quadrant's supply straps, the placer's estimate of overflowed tiles fell
from 70% to 1.0%, because the top can now run horizontal wires on M6 between
the quadrant's straps.

Five faults were met and fixed on the way, listed below.

=====================================  =========================================
Fault                                  Fix
=====================================  =========================================
``CTS-0056`` on ``-clk_nets``: the     the database names are passed as one
builder splits the names at spaces     string, escapes kept
and looks them up with their escapes
no clock arrival at the trunk's pins   the arrival search runs only for a
(``at_vertex`` found nothing)          report, so a slack query now comes first
``DPL-0036`` on the roots and the      both roots stand in the core 4 um inside
builder's upper buffers, placed at     the pin, one BUFx12 input buffer feeds
the pin outside the core               them, and the tree is legalized with a
                                       200 by 100 um search
``DPL-0036`` on repair buffers         repair puts them on the straight line
(``wire5199`` to ``wire5202``) over    across the quadrants, so the stage
the quadrant row                       legalizes with a 200 by 100 um search
port budgets against an ideal clock    the own-tap session reads the
in the own-tap session (WNS -479 ps)   constraints with the tree built
=====================================  =========================================

The trunk came out as planned. The taps at the four quadrant clock pins lie
within 0.2 ps of each other (263.5 to 263.7 ps at SS, against the 10 ps of
the skew budget and the plan's 290 ps), and seven BUFx4 ahead of the own
root brought the top's registers to the quadrants' 586 ps.

.. code-block:: text

   clock: taps at 263.5 to 263.7 ps, quadrant registers at 586.0 ps
   clock: own registers 141.8 ps before the quadrants' registers
   clock: own registers -3.1 ps before the quadrants' registers
   clock: 7 delay buffers ahead of the top's own tree

Scan chain 8 ends on ``read_address[5]_reg`` in the east slice and its
``scan_out[8]`` is on the west edge, 470 um away. In ``func`` its 150 ps
budget cannot be met by that wire, whatever the repair does (1,299 ps of
arrival). The chain's order, not the flow, has to bring its last flop to
the west.
