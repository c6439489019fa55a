.. ============================================================================
.. r13_quadrant_clock_tree.rst  Quadrant clock tree built to its budget
.. ============================================================================

=============================================
R13: Quadrant Clock Tree Built to Its Budget
=============================================

The flat timing of R10 on the quadrant of R09 gave 759.7 ps of insertion
delay and 278.8 ps of skew at SS, against 600 and 100. The quadrant's
registers sat about 337 ps behind its clock pin with 81 ps of spread, 129 ps
with the SRAM clock pins, against a share of 45 ps, and its port registers
missed the sign-off port skew check by 4.9 ps. The tree builder had split
the clock into a tree for the 16 clock gates, which it takes for macros,
and an H-tree for the 2,264 ungated registers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 16 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2264 sinks.

Every one of its 502 buffers was a BUFx24, the register tree started with
two delay buffers that wandered from the clock pin at (46.4, 0) to (65.2,
47.3) and back to (27.8, 70.7), each gated branch got one or two BUFx4
delay buffers ahead of its gate, and the SRAM clock pins hung two levels
above their flops. Every register sat seven buffers below the clock pin.

The budget of the Mossbank-CCU Specification, section 7.1, now gives the
quadrant tree at most 300 ps and 45 ps of spread, SRAMs included, on the
extracted database at SS, beside 230 ps for the trunk and a top tree
centred on the quadrants' mean. The tree is built by script in four levels
(root, a hub for each of the four regions, branches or clock gates, leaves
of at most 24 pins), with each SRAM clock pin on a leaf of its own at the
level of the registers, and trimmed level by level to the latest sibling
on placement estimates (the Mossbank-CCU Implementation Flow, section
10.1). Three versions were routed with ``make quadrant-cts`` and ``make
quadrant-route`` (4 threads) from the placed and stitched database of R09,
and each routed database was extracted with OpenRCX by
``scripts/clock_report.tcl``, one corner a session.

==========  =================================================================
Version     Change
==========  =================================================================
A           one root net for the spine and the runs to the pair channels and
            the link band; ring clock root drives its leaves
B           a second root beside the first drives the hubs off the spine;
            ring hub; the trim walks a ladder before it inserts a delay
C           as B, with the clock wires estimated at 1.5 times the M5
            resistance, the hubs trimmed on the ladder as well, and no last
            pass over the branches of all regions together
==========  =================================================================

Extracted, version A put the west pair channel 20 ps ahead of its estimate:
the root's net arrived at the west channel's delay buffer at 52.5 ps
instead of 67.9 ps, because the router gave the one net of spine and channel
runs another shape than the placement estimate had. Version B gives the
long runs their own root. Its north band then came out 12 ps later than the
trim had it, since the spine and the north hub's net extracted at 3,135 and
4,426 ohm, 1.6 and 1.4 times the M5 resistance of their estimated lengths
(103 and 169 um). The spine was routed with 42 um on M4 beside its 100 um
on M5. Version C estimates the clock
wires with that factor, which brought the extracted spread down to 25.3 ps
at SS and 25.1 ps at FF. Its hub trim, however, took the north hub down to a
BUFx8, whose 87 ps of slew slowed the north band's registers, and setup
fell to -45.4 ps at global route and to -47.6 ps extracted, with -2,820 ps
in all, against -30.0 and -143 ps for B. B is the tree that stands.

The figures of R09 and of version B are given below. The clock tree stage
gives placement estimates with the clock wires on M5; the route stage is the
routed database extracted by OpenRCX. Every arrival is midway between early
and late, and the port offsets count from the registers' mean.

==================================  ============  ============  ============  ============
Figure (ps)                         R09 tree      B tree        R09 route     B route
==================================  ============  ============  ============  ============
register mean, SS                   330.2 (a)     227.7         345.2         234.5
latest register, SS                 369.8 (a)     237.2         402.7         251.8
register spread, SS                 \-            18.4          88.0          32.3
SRAM clock pins, SS                 \-            229.9-233.4   281.8-298.6   234.6-238.7
spread with SRAMs, SS               112.5         18.4          120.9         32.3
port registers from the mean, SS    \-            \-            -21.2/+57.1   -12.3/+12.4
register mean, TT                   \-            \-            267.4         181.2
spread with SRAMs, TT               \-            \-            104.6         33.0
port registers from the mean, TT    \-            \-            -24.2/+57.9   -16.4/+9.7
register mean, FF                   205.1 (a)     144.4         222.7         150.5
spread with SRAMs, FF               86.8          16.2          95.6          33.4
port registers from the mean, FF    \-            \-            -26.0/+58.2   -17.8/+10.1
largest slew at a clock pin         \-            \-            32.2 (TT)     32.3 (TT)
largest slew at a buffer input      \-            \-            117.5 (TT)    78.9 (TT)
==================================  ============  ============  ============  ============

The figures marked (a) count the SRAM clock pins, which R09's figures did
not separate.

The other figures of the stages are given below, at SS unless stated.

==================================  ==========  ==========  ==========  ==========
Figure                              R09         A           B           C
==================================  ==========  ==========  ==========  ==========
clock cells                         526         251         250         249
hold buffers after the tree         4,739       4,882       4,909       4,877
WNS after the tree repair (ps)      +26.1       +29.9       +26.8       +29.1
hold WNS after the tree (ps)        +9.3        +19.6       +19.7       +19.7
WNS at global route (ps)            -35.2       -26.1       -29.7       -45.4
TNS at global route (ps)            -1,009      -929        -145        -503
global route overflow               0           0           0           0
detailed route markers, time        0, 1172 s   0, 1884 s   0, 1668 s   0, 1758 s
WNS routed, extracted (ps)          -49.9       -26.2       -30.0       -47.6
TNS routed, extracted (ps)          -4,709      -1,206      -143        -2,820
hold WNS routed, extracted, FF      -22.0       \-          +16.1       \-
spread with SRAMs routed, SS / FF   120.9/95.6  33.6/39.1   32.3/33.4   25.3/25.1
latest register routed, SS          402.7       240.1       251.8       241.5
==================================  ==========  ==========  ==========  ==========

R09's route took 1,172 s at 8 threads; the others ran at 4. Version B was
built a second time from the committed scripts, and its clock tree and
route figures came out the same to the last digit. The tree's 250
cells (176 BUFx16f leaves) take 73 um2 against the 222 um2 of R09's 502
BUFx24, a register sits five or six buffers below the clock pin (seven
where the trim put a delay buffer in its path), and the spread at the clock
tree stage fell from 112.5 to 18.4 ps.
The hold buffers did not fall with it: most of them sit on the scan chain,
where a flop's QN drives the next SI directly, and the SRAMs, now clocked
with their flops and no longer 45 to 60 ps ahead of them, need their own.

Version B meets the quadrant's budget at every corner: 251.8 ps of
insertion against 300 and 33.4 ps of spread at most against 45, and its 878
port registers lie within 17.8 ps of the mean against the sign-off window
of 50. The extraction is 14 ps later than the clock tree stage on the
latest register, and the spread grows from 18.4 to 32.3 ps, most of it from
the north band's longer wires.

Not checked or still open:

- The repair round, the final stage, the views and sign-off were not run on
  the new tree, so the port skew, slew and setup figures of sign-off stand
  as in R09 until they are. The repair round routes the whole design again,
  which moves the clock nets too.
- The flat timing of both levels was not run. The top's trunk and its own
  tap were matched to R09's quadrant, whose registers sat 100 ps later than
  these; the top must be rebuilt on the new views before its figures mean
  anything.
- The trim works on placement estimates. The north band's offset on
  extraction (12 ps) is not corrected. Version C's estimate factor removes
  most of it, and is to be tried again with the hubs held at their BUFx24,
  trimmed by delay buffers alone as in B.
- The spine and the runs to the pair channels are long: the largest slew at
  a buffer input is 83.0 ps at SS and 78.9 ps at TT (``clock_hub_east/A``).
  The sinks see at most 37.5 ps at SS and 32.3 ps at TT, and the sign-off's
  clock pin slew limit is 60 ps at TT.
- The SRAM clock pins now arrive with their flops (234.6 to 238.7 ps against
  a register mean of 234.5 at SS), so their 50 ps input hold time is met by
  hold buffers in the pair channels. Routing still ends clean, and hold
  holds on the extracted database at every corner (+16.1 ps at FF), but the
  repair round's whole new route may lose part of that, as it lost setup in
  R09.
- Shift mode and the TT corner at the clock tree stage were not timed.
