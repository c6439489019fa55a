.. ============================================================================
.. r08_quadrant_columns.rst  Quadrant rebuilt with column chains and repair round
.. ============================================================================

==================================================
R08: Quadrant with Column Chains and Repair Round
==================================================

The quadrant was rebuilt from synthesis with ``make quadrant-views`` after
the changes listed below, all taken from the findings of R05.

==========================  ================================================
Change                      Reason
==========================  ================================================
bus ports kept              the bench could not bind the netlists' bit ports
scan chains in columns      row order crossed the bank band in every row
clock rule: double spacing  double width gave ``Rect_Only`` and ``M4.W.3``
hold repair after the tree  may no longer cost setup slack
repair round (``eco.odb``)  setup, hold and slew on the extracted database
==========================  ================================================

The congestion of R05 came from the scan chain. The three nets left across
banks 1 and 2 were links between consecutive scan flops, one in each pair
channel:

.. code-block:: text

   _02953_  g_bank[1].u_context_bank.read_word[117]_reg/SI  (28.0, 50.5)
            g_bank[2].u_context_bank.read_word[116]_reg/QN  (65.3, 50.2)

In row order the chain went from one pair channel to the other in every row
of the bank band, and M2 and M4 are blocked over the SRAMs, so each link had
to go round the banks through the channel mouths. Stitched in columns, the
chain crosses the bank band only on the vertical layers. Global routing then
ended without overflow in about 2 minutes, and the detailed router reached
0 markers in 19.5 minutes (R05: 220 of overflow, 94 markers after 32
minutes).

The first repair round gave the SPEF to ``estimate_parasitics`` and timed
placement estimates only (the report matched the clock tree stage's to the
picosecond). The round now reads the SPEF after the placement estimate, and
then saw -49.9 ps of setup and -22.0 ps of hold at FF on the routed
database. It resized 114 cells (91 of them to SLVT) and inserted 11
buffers and 254 hold buffers. The detailed router does not keep the wires of
unchanged nets, so the round routes every net again. Its 20 passes ended at
13 markers:

.. code-block:: text

   9935 1796 1791 366 178 161 151 145 143 128 103 82 81 81 19 19 12 18 14 14 13

Fill then stopped at ``DPL-0050 No fillers found for SLVTN``, because the
set-up lists LVT fill only. ``final.tcl`` now places each filler with its
SLVT twin.

The figures of each stage are given below, at SS with OpenRCX extraction at
the final stage.

==========================  ==========  ==========  ==========  ==========
Figure                      Placement   Clock tree  Route       Final
==========================  ==========  ==========  ==========  ==========
instances                   17,435      22,704      22,704      23,523
utilization                 65.4%       70.8%       70.8%       71.5%
WNS at SS (ps)              +11.9       +26.1       -35.2       -47.3
TNS at SS (ps)              0           0           -1,009      -2,531
hold WNS (ps)               -           +9.3        -32.3       +45.8 SS
global route overflow       -           -           0           0
detailed route markers      -           -           0           13
register spread at SS (ps)  -           -           -           90.5
SLVT share                  0%          0%          0%          0.3%
==========================  ==========  ==========  ==========  ==========

The route column is timed on global route estimates and the final column
on extraction. Setup that the round had closed on the first extraction
(+10.3 ps) was lost again when every net was routed afresh, and the
registers' spread grew from 66.6 ps (R05) to 90.5 ps against the 45 ps
share. The worst paths run from ``u_link_receiver.read_pointer[0]_reg``
into the expanders' input records (-47.3 ps) and from the banks'
``read_valid`` registers into the branch stage words (-30.2 ps). A
repair round that keeps the unchanged wires, or a second round, is still
to be made.
