.. ============================================================================
.. r05_quadrant_route.rst  Quadrant routing, fill and GDS
.. ============================================================================

=====================================
R05: Quadrant Route and GDS
=====================================

The quadrant was routed with ``make quadrant-route`` from the clock tree
databases of R04, and finished with ``make quadrant-final quadrant-views``.
Four route runs were made.

On the third clock tree run's database, with a quarter of every layer held
back as the platform does, global routing did not converge. After each round
of 50 congestion passes it gave up the double-width rule of one more clock
net and started again:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1__leaf_clk

The run was stopped after 23 minutes. The rule had been put on 11 nets, the
pin net and every net of the first two tree levels, several of them leaf
nets of the ungated tree. The fourth clock tree run keeps the rule on the pin
net and the root net only, and global routing now holds back 15% of each
layer. It then finished in about 7 minutes with a total overflow of 105,
over the middle of the bank band (x 30 to 60, y 40 to 50, where the M5
buses cross banks 1 and 2) and at the north mouths of the pair channels.

Timing repair on the global routes, with incremental rerouting, then ran for
12 minutes without finishing, and the run was stopped. The flow now skips
that repair (``route_repair`` unset), which leaves the setup misses that
global routing shows to the ECO round. The worst path at global route is a
bank read into the row branch's stage register (-102.6 ps at SS), of which
117 ps is clock skew: the launching flop hangs on a leaf whose routed wire is
far slower than the placement estimate that the tree was balanced on.

The detailed router brought the markers down as below, one pass a minute
after the fifth, and stalled at 16 in passes 12 to 14. The fourth route run
therefore stops it after 20 passes.

.. code-block:: text

   8781  1833  1494  243  105  38  29  28  28  18  18  16  16  16

In the fourth run global routing found a total overflow of 220 on the same
database (the router is not repeatable across thread counts), and the
detailed router ended its 20 passes at 94 markers: 86 shorts, 6 ``Rect
Only`` and 2 cut spacing (``Lef58CutSpacingTable``). It climbed from 33 to
94 in its last passes, whose settings let it trade markers for progress,
so a run stopped at the 12th pass would have left fewer. The fourth run took
32 minutes.

The final figures, from ``make quadrant-final`` with the OpenRCX extraction
at SS, are given below.

==============================  ================
Figure                          Final
==============================  ================
instances                       22,474
cell area                       3,693 um2
utilization                     70.6%
WNS, TNS at SS                  -251.2 ps, -10,896 ps
hold at SS                      +8.7 ps
insertion delay, max and mean   369.4 ps, 325.3 ps
spread, registers only          66.6 ps
spread, SRAMs included          121.8 ps
global route overflow           220
detailed route markers          94
antenna violations              0
SLVT share                      0%
==============================  ================

Setup is missed by 251 ps, against +38.6 ps after the tree. No repair ran
on the routed parasitics, and the registers' spread grew from the tree's
estimate to 66.6 ps once the clock nets were routed. Both are left to the
ECO round (``flow/mossbank_quadrant/eco.tcl``), which has not been run.
Hold at FF was not measured by the flow after routing. The GDS was streamed
with the platform's layer map, the kit's cells as instances and the SRAMs
empty (the kit has no GDS for them). The layout picture is
``mossbank_quadrant.png`` in this folder.
The kit's technology LEF has no antenna rules, and the antenna check found
nothing (``ANT-0002 Found 0 net violations``).

A whole sign-off run (``signoff run signoff/mossbank_quadrant.toml -j 6``,
7 minutes) gave SIGNOFF FAIL. Clocks, crossings, equivalence, the bench,
coverage and mutants passed. The failing items are listed below, each with
its row in ``signoff/pending``.

====================  ==========================================================
Check                 Result
====================  ==========================================================
gatesim, power, ir    cannot run: the netlists have a scalar port per bus bit,
                      because synthesis splits the ports
routing               102 M4 shorts and 2 V4 cut spacing markers on two nets
                      across banks 1 and 2, 9 ``Rect_Only`` markers on the
                      double-width clock root and pin nets
drc                   2 ``M4.W.3`` markers on the double-width clock root net
lvs                   1 short, VDD to VSS through the two nets above
slack                 setup -251 ps at SS (635 endpoints), hold -21.7 ps at FF
                      (9 endpoints)
electrical            114 pins over the slew limit and 8 over the capacitance
                      limit at SS
record                no row in ``runs/signoff.csv`` yet
====================  ==========================================================
