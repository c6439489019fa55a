.. ============================================================================
.. r03_quadrant_place.rst  Placement of both levels at two row branches
.. ============================================================================

=============================================
R03: Placement at Two Row Branches
=============================================

The outlines from R02 (top core 475.632 x 157.680, quadrant core 92.448 x
142.560) shrank the quadrant's north band from 56.4 to 43.44 and each pair
channel from 17.5 to 12.78 (10.62 of rows). Both levels were placed with
``make quadrant-place top-place`` to see whether the bands still hold their
logic and whether the channels route.

The placer's routability loop reported a crowded estimate in the quadrant,
but a global route of the placed quadrant, with a quarter of every layer
held back as in the flow, found little overflow:

.. code-block:: text

   [INFO GPL-0041] Total routing overflow: 712.3646
   [INFO GPL-0042] Number of overflowed tiles: 11314 (27.10%)

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              191164         59494           31.12%             1 /  0 /  5
   M3              274341        112440           40.99%             0 /  1 / 36
   M5              201716         44002           21.81%             0 /  1 / 15
   Total           875704        256588           29.30%             1 /  2 / 56

The overflow lies at the channel mouths beside banks 2 and 3 (the
``access_data`` buses) and on one net at the east edge. The band heights
and channel widths were therefore kept, and only the documents took the new
figures. The placer's estimate (RUDY) counts the wide SRAM buses against
the channels alone, which is why it reads far worse than the router.

The placed figures are given below. Slack is at SS in ``func`` with ideal
clocks.

====================  ===============  ===============
Figure                Quadrant         Top
====================  ===============  ===============
instances             16,957           18,088
utilization           64.7%            84.1% (quadrants as macros)
WNS                   +7.7 ps          +144.7 ps
TNS                   0                0
global route          56 overflow      not run
====================  ===============  ===============

Two faults were found in the set-up and fixed before the clock tree.
``scan_en`` reached 4,500 scan flop SE pins unbuffered (a slew of 45 ns),
because repair skips a net under case analysis. Placement now lifts the case
analysis while ``repair_design`` runs, which gave the net its buffer tree
and 298 more instances (17,255). The synthesis also kept both stages of
every synchronizer off the scan chains, where only the first stage and the
reset synchronizers must stay off. Seven first stages now stay plain flops,
and 4,493 flops are on the chains.

The top was placed on views of the placed quadrant, not of a routed one, so
its figures only show that the quadrant row, the east slice and the spine
fit. The top was placed again on the routed quadrant (R06).
