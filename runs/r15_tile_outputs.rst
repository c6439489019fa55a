.. ============================================================================
.. r15_tile_outputs.rst  Tile outputs through the north port strip
.. ============================================================================

=========================================
R15: Tile Outputs Through the Port Strip
=========================================

The top of R10 missed its 350 ps tile output budget by 62.1 ps through the
quadrant's Liberty view and by 192.1 ps in flat timing, and 193 pins, most
of them tile output buffers, were over the 320 ps slew limit. The paths were
read in the sign-off reports of R10 (``timing/func/SS/setup.rpt`` and
``sta.tsv``), in the flat report (``build/flat/SS_func/timing.txt``) and in
the final, routed and placed databases of both levels.

1. Paths Read
=============

The worst tile output of R10 is ``tile_data[793]``, driven by
``u_quadrant3/tile_data[73]``. Its elements are listed below from the
register to the port, in top coordinates (um), with the flat delays at SS.
The other three of the four worst (``tile_data[164]``, ``[27]`` and
``[888]``) have the same form.

========================  ============  ================  ===================  =========
Element                   Cell          Place             Net to the next      Delay (ps)
========================  ============  ================  ===================  =========
quadrant register         SDFHx1        (337.6, 154.4)    3.0 um               66.3
inverter                  INVx1         (339.5, 155.0)    1.0 um               15.2
quadrant pin buffer       BUFx2         (340.2, 155.5)    2.5 um, M2 to M5     28.8
quadrant pin              M5            (341.0, 157.6)    8.6 um               -
hold cell, round          HB4xp67       (348.7, 158.9)    261.7 um, 212.4 on   289.6
                                                          M7, 41.9 on M6
port buffer               BUFx2         (319.8, 159.7)    205.5 um, 168.0 on   196.4
                                                          M7, 16.8 on M6
hold cell, round          HB4xp67       (350.5, 159.4)    12.5 um              227.7
top pin                   M5            (341.0, 161.9)    -                    -
========================  ============  ================  ===================  =========

The quadrant's part is sound: the register stands 2 to 10 um from its pin
and the arc from the quadrant clock pin to the tile pin is 424 ps. On the
routed database of R10, before the repair round, the port buffer stood at
(341.1, 159.7) under its pin and each net was 2 um long. The top's part grew
from 30 ps to 716 ps in the repair round.

2. Cause
========

The repair round found the tile outputs short of hold at FF (-32 ps on
``tile_data[793]``, -32,557 ps in all with the other hold misses). The top
times these outputs against its own registers, which arrive 115 ps after
the quadrants' registers (698.6 against 558 ps at SS), so the quadrant's
data reaches the port before the reference edge. The round added one or
two HB4xp67 to each of the 1,000 outputs, 1,763 cells in the strip.

The strip above the quadrants is 2.16 um deep, but the row cutter removes
the 1.08 um halo of every quadrant, so only four rows (y 158.76 to 159.57)
were left. The quadrant's 250 tile pins stand on every second M5 track, 26 um
of its edge. A port buffer and two hold cells take 1.03 um of row per pin,
267% of four rows above the pins. The round's legalizer moved them by up to
26.0 um (1.1 um on average over the design), and its new route took these
sideways nets over the quadrants on M6 and M7. An HB4xp67 driving 32 fF then
gave 610 ps of slew.

3. Fix
======

The quadrants stand one grid step (2.16 um) lower, at y = 10.80, which
makes the strip 4.32 um deep (``flow/mossbank/floorplan.tcl``). The halo
takes 1.08 um of it, and twelve rows are left. The spine under the
quadrants goes from 10.80 to 8.64 um, and its cells fill 27% of its rows in
the final database (23% in R10).

The fix was first judged at placement. Each variant was placed, given two
HB4xp67 on every tile output at its port buffer, legalized as in the repair
round and globally routed, and timed on global route estimates with ideal
clocks at SS. The results are listed below.

============================  ======  =========  ==============  ========  ==============
Floorplan                     Strip   Quadrant   Cells moved     Largest   Worst tile
                              rows    pin step   over 5 um       move      output (ps)
============================  ======  =========  ==============  ========  ==============
R10                           4       2 tracks   2,328 of 3,000  29.7 um   -1,085
quadrant pins spread          4       4 tracks   935             28.0 um   -976
quadrants lower               12      2 tracks   0               2.4 um    +234
both                          12      4 tracks   0               1.4 um    +235
============================  ======  =========  ==============  ========  ==============

Spreading the quadrant's tile pins to every fourth track, centred above the
branch registers, gave the quadrant's placement +14.5 ps of WNS (+11.9 ps in
R09). By itself it left the strip full, and with the lower quadrants it
added nothing. It was not kept, and the quadrant was not rebuilt.

The top was then rebuilt from floorplan to GDS on the quadrant views of R09
(``make top-final``, 4 threads), timed by ``signoff run
signoff/mossbank.toml --only parasitics,slack,clocks,electrical -j 4`` and
by ``make flat-timing``. The tile outputs and the checks that they touch are
compared below, at SS in mode func unless stated.

=====================================  ======================  ======================
Figure                                 R10                     R15
=====================================  ======================  ======================
tile output setup, sign-off            -62.1 ps, 13 of 1,000   +258.9 ps, 0
tile output setup, flat                -192.1 ps, 42 of 1,000  +167.3 ps, 0
tile output hold at FF, sign-off       +20.5 ps                +92.1 ps
quadrant pin to port, tile_data[793]   716 ps                  307 ps
hold cells at each tile output         1 or 2 HB4xp67          2 or 3 HB4xp67
nets of these cells, median and most   12.2 um, 282.5 um       2.6 um, 14.1 um
largest move in the round              26.0 um                 10.2 um
slew over 320 ps, sign-off             193 pins                23 pins, no tile output
capacitance over 23.04 fF              57 pins                 0
setup, all paths, sign-off             -30.4 ps (AXI4)         +14.0 ps
final stage WNS and TNS (flow)         -47.7, -2,301 ps        -21.6, -271 ps
flat setup, all paths                  -192.1 ps               -91.1 ps (quadrant
                                                               ``read_valid``, R09)
=====================================  ======================  ======================

All hold cells of the tile outputs come from the repair round. Its hold
miss before repair was -74.8 ps (``tile_data[745]``), deeper than in R10,
because the own tap now has seven delay buffers instead of five. The outputs
keep 92 ps of hold at FF against the round's 20 ps margin.

4. Abstract and Flat
====================

The sign-off of the top times the quadrant by its Liberty view, and the
project's flat timing times both netlists with their extracted SPEF. The
worst tile outputs are compared below, with a third column in which the
flat session counts the budget from the reference register that sign-off
chose.

================  ========  =========  ===========  =====================
Path (port)       Build     Sign-off   Flat         Flat, sign-off's
                            (ps)       (ps)         reference (ps)
================  ========  =========  ===========  =====================
tile_data[793]    R10       -62.1      -192.1       -65.9
tile_data[164]    R10       -59.8      -189.4       -63.3
tile_data[849]    R15       +258.9     +167.3       +255.4
tile_data[793]    R15       +309.5     +217.9       +306.0
all 1,000         R10       -          -129.4 to    -3.3 to -6.5
                                       -132.7
all 1,000         R15       -          -91.4 to     -3.4 to -6.0
                                       -94.1
================  ========  =========  ===========  =====================

With the same reference the two agree within 6.5 ps on every tile output,
flat being the more pessimistic. In R10 the quadrant's path from its clock
pin to ``tile_data[73]`` is 6.6 ps longer in the netlist than its arc in the
view, and the tap buffer in front of it is 3.1 ps faster, since the view's
clock pin is the heavier load. The views are therefore sound. The gap of 91 to
133 ps is the reference of the port budgets. Sign-off sees no register
inside a quadrant, so its mean arrival is that of the top's own registers
(698.6 ps in R10, 671.1 ps in R15), while the flat session takes the mean of
all registers of both levels (583.1 and 585.9 ps). The two agree once the
top's own tap is matched to the quadrants' registers, as the clock structure
intends. That tap is not changed here. The same offset is what asks for the
hold cells on the tile outputs at the top, which the flat timing would not
need.

5. Not Checked and Open
=======================

The sign-off run of R15 covered parasitics, slack, clocks and electrical
only. DRC, LVS, routing, IR drop and the rest were not run, and the IR drop
in the north strip (8.40% on VSS at a tile output buffer in R10) was not
measured again. The floorplan check fails on one open channel mouth, south
of the gap between the image buffers, in R10 and R15 alike.

The clock figures moved as listed below. They come from the clock tree
stage, which does not repeat at equal input. The R10 floorplan, built
again at 4 threads (R10 ran at 8), gave the placement of R10 (+131.7 ps)
but taps at 271 ps instead of 291 ps and one more own delay buffer. The
figures are therefore not set against the floorplan change one for one.

=====================================  ======================  ======================
Figure                                 R10                     R15
=====================================  ======================  ======================
hold at FF, sign-off                   -14.6 ps, 18 endpoints  -60.4 ps, 214, AXI4
port skew at SS                        61.1 ps                 70.3 ps
clock pin slew at TT                   158.5 ps, 22 pins       620.2 ps, 38 pins
own registers' spread, flat            129.8 ps                176.5 ps
insertion delay, flat                  759.7 ps                743.0 ps
flat hold at SS and FF                 -55.3, -95.9 ps         -120.7, -110.8 ps
=====================================  ======================  ======================

The ``ring_clk`` tree is rebuilt alike on equal placement, and in both
builds it has one net that runs the length of the die (440 um). In R10 that
net drives four buffers. On the new placement it is a leaf with 20 flops
of the ring node, whose clock pins see 627 ps of slew at SS.

The floorplan check was later changed so that the gap between the image
buffers, which holds the record decoder, is no longer taken for a channel
(commit ``54b57cd``). With that change the placed top of R10 passes all 37
items of the check. No result of the changed check is recorded for the
database of R15.
