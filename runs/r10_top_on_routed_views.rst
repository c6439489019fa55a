.. ============================================================================
.. r10_top_on_routed_views.rst  Top rebuilt on the routed quadrant of R09
.. ============================================================================

===========================================
R10: Top on the Routed Quadrant Views
===========================================

The top was rebuilt from synthesis on the routed quadrant's views of R09
(``make views``, 8 threads), with bus ports kept, chains in columns, the
trunk rule at double spacing and the repair round. Unlike R07, it was
placed, given its tree and routed on the routed quadrant's LEF and Liberty,
not on the clock tree stage's.

A first trial of the tree showed hold buffers in setup paths of the record
decoder (-159 ps after the tree, four HB4xp67 cells in one path), because
hold repair was allowed to cost setup slack. With that taken away, the worst
path after the tree is an AXI4 input (-77.1 ps at SS, ``axi_rid[2]`` into
``u_axi_reader.beat_error_reg``). The taps at the four quadrant clock pins
came out at 291.0 to 291.4 ps, and five delay buffers put the top's own
registers behind them.

Global routing ended without overflow, and the detailed router reached 0
markers in its 8th pass (17.8 minutes):

.. code-block:: text

   8102 1214 837 47 2 1 1 0

The repair round saw -93.8 ps of setup and -52.3 ps of hold at FF on the
extracted database. Setup repair removed 61 buffers, most of them hold
buffers of the AXI4 inputs, and met +10.3 ps. Hold repair then inserted 17
hold buffers and stopped at -37.2 ps, since every further buffer cost setup.
The new route of the round ended at 0 markers after 7 passes (31.7 minutes
for the round).

The figures at SS, with OpenRCX extraction at the final stage, are given
below.

==============================  ==========  ==========  ==========  ==========
Figure                          Placement   Clock tree  Route       Final
==============================  ==========  ==========  ==========  ==========
instances                       18,355      23,589      23,589      26,622
WNS at SS (ps)                  +131.7      -77.1       -81.0       -47.7
TNS at SS (ps)                  0           see report  see report  -2,301
hold WNS at SS (ps)             -           -9.2        -34.0       +24.6
global route overflow           -           -           0           0
detailed route markers          -           -           0           0
own registers' spread (ps)      -           -           -           129.8
SLVT share                      0%          0%          0%          0.03%
==============================  ==========  ==========  ==========  ==========

The first whole sign-off run of the top (``signoff run signoff/mossbank.toml
-j 8``, 16 minutes, DRC on 164 of the die's 816 windows) gave SIGNOFF FAIL,
because the pending list still held the rows of R07. Bench, coverage,
mutants (27 of 30), gate-level simulation, equivalence, crossings, routing
(no marker), LVS, parasitics, power (185.9 mW on the workload) and the goals
passed. The failing items are listed below.

====================  ==========================================================
Check                 Result
====================  ==========================================================
slack                 setup -30.4 ps (AXI4 inputs), output setup -62.1 ps (tile
                      outputs), hold -14.6 ps at FF (AXI4 inputs)
electrical            57 pins over the capacitance limit, 193 over the slew
                      limit at SS
clocks                port skew 61.1 ps at SS (at most 50), clock pin slew
                      158.5 ps at TT on 22 ``ring_clk`` pins (at most 60)
ir                    VSS 8.40%, VDD 1.75% (at most 1.5%)
drc                   2 ``M4.S.1`` and 2 ``M4.AUX.3`` markers near (150, 63)
structure             the five low ``axi_araddr`` bits are constant; listed
                      since under ``[[allow]]`` with a reason, and a run of
                      ``--only structure`` then passed
levels, record        the quadrant is OPEN, no row in ``runs/signoff.csv``
====================  ==========================================================

The flat timing of both levels (``make flat-timing``, six sessions of about
80 s, on both final netlists and the sign-off SPEFs) gave the figures below,
from ``build/flat/summary.txt``:

.. code-block:: text

   SS  func   FAIL  setup slack (ps)                   -192.1       >= 0
   SS  func   FAIL  hold slack (ps)                    -55.3        >= 0
   SS  func   FAIL  insertion delay (ps)               759.7        <= 600
   SS  func   FAIL  skew, both levels (ps)             278.8        <= 100
   SS  func   PASS  skew, trunk taps (ps)              3.4          <= 10
   SS  func   FAIL  skew, u_quadrant0 (ps)             129.4        <= 45
   SS  func   FAIL  skew, top (ps)                     129.8        <= 45
   SS  func   FAIL  port window, top (ps)              176.6        within 50, 315 of 1319 outside
   TT  func   FAIL  hold slack (ps)                    -78.1        >= 0
   TT  func   FAIL  insertion delay (ps)               620.9        <= 600
   FF  func   FAIL  hold slack (ps)                    -95.9        >= 0
   FF  func   PASS  insertion delay (ps)               541.9        <= 600

The quadrant's skew of 129.4 ps counts its SRAM clock pins, which hang two
tree levels above their flops by design. Without them its registers spread
by 81.0 ps, still over the 45 ps share, so the early SRAM clock has to go
as well.

With the pending list renewed, a second whole run (14 minutes, the same
DRC windows) gave SIGNOFF OPEN: 23 checks passed, structure among them, and
ir, drc, slack, clocks, electrical, levels and record are open on listed
rows. Every miss stands in ``signoff/pending``, and the project's flat timing
of both levels is summarized in the README's targets table. The main ones,
each with its cause as far as it is known:

- The top's own registers arrive at 698 ps mean, 70 ps after the quadrants'
  registers (291 ps tap plus 335 ps), because the own tap was matched on
  placement estimates and the routed clock nets are slower. Flat insertion
  delay is 759.7 ps (limit 600) and flat skew 278.8 ps (limit 100).
- The tile outputs miss their 350 ps budget flat by up to 192.1 ps
  (``u_quadrant3/tile_data[73]_reg`` to ``tile_data[793]``), against 62.1
  ps through the quadrant's Liberty view.
- AXI4 inputs miss setup by 30.4 ps and hold at FF by 14.6 ps, and the port
  registers of the top spread by 61 to 66 ps against 50, so the two cannot
  both be met by buffering.
- Static IR drop on VSS is 8.4% at a tile output buffer in the north port
  strip (13.9, 158.8), and 1.75% on VDD, against 1.5% a level: the strip
  has no strap of its own.
- 57 hold buffers drive more than 23.04 fF, and 193 pins exceed the 320 ps
  slew limit at SS, most of them tile output buffers in the port strip.
