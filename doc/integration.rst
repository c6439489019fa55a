.. ============================================================================
.. integration.rst  Instantiating and programming Mossbank-CCU in the chip
.. ============================================================================

==============================
Mossbank-CCU Integration Notes
==============================

1. Block
========

Mossbank-CCU (``mossbank``) feeds one 8x8 tile array with configuration
contexts. It is delivered as a hard block on ASAP7 for a 1.0 GHz core clock,
with four copies of the hardened partition ``mossbank_quadrant`` and two
256x256 image SRAMs inside. The chip instantiates one block for each array.
The port, format and register contract is the Mossbank-CCU Interface
Specification, and the design is described in the Mossbank-CCU
Specification.

Each figure in these notes names the run that made it. R50 is the closing
build of release 1.4, made by ``make signoff`` from a clean checkout of
commit 3adc5fd. The quadrant's stages were not run again in R50, because
the content of their inputs was unchanged, so the quadrant of R50 is the
build of R49 (commit 934aad8, the same flow and RTL). R50 built the top
from synthesis to GDS on R49's quadrant views. Both levels passed sign-off
in R50, but two of the project's own scripts failed, so the block is not
signed off (section 11). Release 1.4 mends two faults of release 1.3.
Every stage read of a damaged word is now counted (Mossbank-CCU Interface
Specification, section 6.5), and ``axi_arvalid`` and ``axi_rready`` are
low at every edge at which ``rst_n`` is low.

The earlier closing builds, made the same way, are R40 (commit 07ae0ad)
for release 1.3, R38 (commit bf89d5c) for 1.2, R37 (commit 0d2d79e) for
1.1 and R31 (commit 916c189) for 1.0. R24 and R28 are earlier closing
builds of both levels, R21 the closing build before them, and R25 wrote
the views of both levels again from R21's databases with the corrected
writer (section 10). R28 failed sign-off on routing faults of its repair
round, which timing does not see (the Mossbank-CCU Flow, section 11.1).

The hand-off views are listed below. ``make views`` writes them for both
levels.

==============  ============================================================
View            Contents
==============  ============================================================
GDS             routed layout of the level, fill included
LEF             outline, pins, supply pins and obstructions
Liberty         port timing at SS, TT and FF, one corner a session
netlist         routed Verilog netlist of the level
SPEF            extraction of the level's own routing
SDC             constraints of mode func and mode shift
==============  ============================================================

2. Pins and port budgets
========================

2.1 Outline and pins
--------------------

The top's outline is 479.952 x 162.000 um, with a core of 475.632 x
157.680 um placed 2.160 um in from each edge (R18). The pins are listed
below by edge and port group. Positions are pin centres, measured from the
lower left corner of the outline, along x on the north and south edges and
along y on the west and east edges, as read from the top's LEF of R18.
The LEF of R50 gives the same pin figures here and in section 2.2, and the
sign-off of R50 the same outline and core size.

=====  ===================================================  =====  =====  ====================
Edge   Ports                                                Pins   Layer  Span (um)
=====  ===================================================  =====  =====  ====================
north  ``tile_data``, ``tile_select``, ``tile_write``,      1,000  M5     36.492 to 355.308,
       ``tile_swap``                                                      in 8 groups
south  ``switch_valid``, ``switch_op``, ``switch_context``  9      M5     352.764 to 353.532
south  ``axi_araddr``, ``axi_arlen``, ``axi_arsize``,       59     M5     387.708 to 393.276
       ``axi_arburst``, ``axi_arid``, ``axi_arvalid``,
       ``axi_arready``
south  ``axi_rdata``, ``axi_rid``, ``axi_rresp``,           265    M5     393.372 to 418.716
       ``axi_rlast``, ``axi_rvalid``, ``axi_rready``
east   ``clk``                                              1      M4     5.052
east   ``rst_n``                                            1      M4     5.148
west   ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,     36     M4     12.732 to 16.092
       ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``
west   ``scan_en``, ``scan_in``, ``scan_out``               21     M4     17.244 to 28.092
=====  ===================================================  =====  =====  ====================

The M5 pins are 0.024 um wide and reach 0.192 um into the block on the north
edge and 0.084 um on the south edge. The M4 pins are 0.024 um high and reach
0.084 um in. The clock pin ``clk`` sits on the east edge, 5.052 um above the
southeast corner and beside ``rst_n``, where the chip's clock tree must
reach it.

2.2 Tile pins by branch
-----------------------

The block has two row branches in each quadrant, 8 in all. The tile pins of
branch g (g = 2q + branch) stand above quadrant q, so the tiles of each
quadrant's 4 x 4 corner of the array are fed from the part of the north edge
above that quadrant. Branch 0 of a quadrant serves its tile rows 0 and 1,
and branch 1 its rows 2 and 3. Each branch drives 8 tiles, which
``tile_select`` (3 bits) names as {row bit 0, tile in row}. Each branch's
group holds ``tile_data[120g+119:120g]``, ``tile_select[3g+2:3g]``,
``tile_write[g]`` and ``tile_swap[g]``, placed as below (R18).

======  ========  ==================  ==================
Branch  Quadrant  Quadrant x (um)     Pin span x (um)
======  ========  ==================  ==================
0       0         2.160 to 96.768     36.492 to 48.396
1       0                             50.508 to 62.412
2       1         99.792 to 194.400   134.124 to 146.028
3       1                             148.140 to 160.044
4       2         197.424 to 292.032  231.756 to 243.660
5       2                             245.772 to 257.676
6       3         295.056 to 389.664  329.388 to 341.292
7       3                             343.404 to 355.308
======  ========  ==================  ==================

2.3 Port budgets
----------------

The budgets of the ports are given below by interface, and they are the
same in both modes except where the table says otherwise. Each budget is an
external delay counted from the mean arrival of its clock at the top's own
registers. An input budget is the time that the chip uses before the pin,
and an output budget the time that the chip may use after the pin until the
next clock edge. The block was signed off with a BUFx2 driving each input
and 4 fF on each output.

===================================  ====================  ======================
Ports                                Clock                 Budget
===================================  ====================  ======================
``tile_*``                           ``clk``               350 ps out
``axi_ar*``, ``axi_r*``              ``clk``               550 ps each way
``switch_*``                         ``clk``               450 ps in
``ring_in_*``, ``ring_out_*``        ``ring_clk``          4 ns each way
``scan_in``, ``scan_out`` 0, 2, 4,   ``clk``               150 ps each way in
6, 8                                                       func, 4 ns in shift
``scan_in``, ``scan_out`` 1, 3, 5,   ``ring_clk``          4 ns each way
7, 9
===================================  ====================  ======================

The mean arrivals from which the budgets count are given below, from the
clock pin to the top's own registers, as the sign-off of R50 measured
them.

======  ==============  =================
Corner  ``clk`` (ps)    ``ring_clk`` (ps)
======  ==============  =================
SS      463.7           345.3
TT      356.6           272.5
FF      294.5           230.2
======  ==============  =================

Note that 14 of the 59 AXI4 outputs are constant and have no
timing arc: ``axi_arid`` (0), ``axi_arsize`` (5), ``axi_arburst`` (1) and
``axi_araddr[4:0]`` (0).

3. Clocks and resets
====================

3.1 Clock and reset inputs
--------------------------

The clock and reset inputs are given below.

==============  ===============================================================
Port            Requirement
==============  ===============================================================
``clk``         1.0 ns in func, 10 ns in shift
``ring_clk``    10 ns in both modes, asynchronous to ``clk``
``rst_n``       core reset, active low, asserted asynchronously, also the
                ARESETn of the AXI port
``ring_rst_n``  ring reset, active low, asserted asynchronously
``scan_en``     0 in func, 1 in shift
==============  ===============================================================

Both resets are synchronized inside the block, which allows an asynchronous
release. Because all registers reset synchronously, both clocks must run while
a reset is asserted. The memory system's side of the AXI port must be reset by
the same ``rst_n``, because the block holds no burst across a core reset.

3.2 Clock latency
-----------------

The core clock's insertion delay inside the block is limited to 600 ps and
its skew across both levels to 100 ps (Mossbank-CCU Specification, section
7.1, with a budget of 563 ps). The routed block gives the figures below,
from the clock pin to every register and SRAM clock pin of both levels, each
pin midway between its early and late arrival, and the arrival at the four
quadrant clock pins (the trunk taps). They are from ``make flat-timing`` on
the sign-off parasitics of R50.

======  ==============  ==============  =========  ==============  =================
Corner  Earliest (ps)   Insertion (ps)  Skew (ps)  Mean, top (ps)  Taps (ps)
======  ==============  ==============  =========  ==============  =================
SS      436.5           486.7           50.2       463.7           233.4 to 237.5
TT      337.8           383.9           46.1       356.6           187.3 to 191.0
FF      280.4           323.8           43.4       294.5           160.3 to 163.6
======  ==============  ==============  =========  ==============  =================

The port budgets count from the mean over the top's own registers. The
four taps lie within 4.1 ps of each other at SS, each quadrant's registers
spread 37.9 ps and the top's own registers 40.5 ps, against shares of 10,
45 and 45 ps (R50).
The chip's tree should treat ``clk`` as a sink with the mean arrival above
as its insertion delay, so that the chip's registers at the block's ports
are clocked with the block's registers.

3.3 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset
(Mossbank-CCU Specification, section 3.2). The ports behave as below during
each reset alone.

===========  ==========================================  ===========================
Ports        Core reset                                  Ring reset
===========  ==========================================  ===========================
AXI4         ``axi_arvalid`` and ``axi_rready`` low      run on
             from the assertion
switch       commands ignored                            run on
ring         frames pass, event writes refused           ``ring_out_valid`` low,
                                                         ``ring_in`` ignored, from
                                                         the fourth rising
                                                         ``ring_clk`` edge after
                                                         the assertion
tile         ``tile_select``, ``tile_write`` and         run on
             ``tile_swap`` 0 from the fourth rising
             ``clk`` edge after the assertion
===========  ==========================================  ===========================

4. Reset sequence
=================

The resets are applied as follows.

1. Start ``clk`` and ``ring_clk``.
2. Assert ``rst_n`` and ``ring_rst_n``.
3. Hold both for at least 4 ``ring_clk`` cycles and 16 ``clk`` cycles,
   whichever is longer (40 ns in func, 160 ns in shift).
4. Release both, in any order.
5. Send switch commands from the sixth ``clk`` edge at which ``rst_n`` is
   sampled high, and ring frame words from the sixth ``ring_clk`` edge at
   which ``ring_rst_n`` is sampled high.

The minimum length covers the two synchronizer stages and a late first
sample of the other domain, with one ring cycle of margin (Mossbank-CCU
Specification, section 3.3). Until both ends of a ring node are clear, its
event writes are refused with the refused bit set. A configuration write is
taken whenever the ring is out of reset. Either reset can also be applied
alone with the same minimum length. A core reset keeps the ring registers,
and a ring reset keeps the core state and the loaded contexts.

5. Programming
==============

5.1 Ring frames
---------------

A frame is a command word followed by a data word on the next ring cycle, both
with ``ring_in_valid`` high. The command word holds the hop count in bits
[15:13] (0 to 3 for quadrants 0 to 3, 4 for the top), the write bit in bit 12
and the register address in bits [4:0]. A frame returns at ``ring_out`` 7 ring
cycles after it entered, with bit 11 (answered) set by the node that took it
and bit 10 (refused) set if an event write was refused. A read returns the
register in the data word. The command words used below are given in the
table.

====================================  ==============
Frame                                 Command word
====================================  ==============
write top register at address a       0x9000 + a
read top register at address a        0x8000 + a
write quadrant q register at a        0x2000 q + 0x1000 + a
read quadrant q register at a         0x2000 q + a
====================================  ==============

5.2 Load
--------

A context image is loaded into slot s, with slot b as its base, as follows.

1. Once the previous push frame has returned, read ``LOAD_STATUS`` (0x10),
   and go on only while the queue occupancy (bits [1:0]) is below 2 and the
   loads in flight (bits [7:4]) below 8. The core cannot refuse such a push
   with a length of 1 to 256 beats.
2. Write ``DESCRIPTOR_ADDRESS_0`` to ``DESCRIPTOR_ADDRESS_2`` (0x00 to 0x02)
   with the image address, ``DESCRIPTOR_LENGTH`` (0x03) with the length of 1
   to 256 beats, and ``DESCRIPTOR_SLOTS`` (0x04) with s in bits [5:0] and b
   in bits [13:8].
3. Write ``DESCRIPTOR_PUSH`` (0x08). The descriptor is taken unless the
   returned frame has the refused bit set, in which case the push is written
   again later. The configuration registers keep their values, so only the
   push frame is resent.
4. The load is complete once ``LOAD_STATUS[7:4]``, read after the last push
   frame has returned, shows no more loads in flight than were taken after
   it, since loads leave the table in the order in which they were taken. A
   drop shows in ``DROPPED_COUNT`` (0x12) and ``AXI_ERROR_COUNT`` (0x13),
   and a slot left partly written in ``PARTIAL_SLOTS_0`` to
   ``PARTIAL_SLOTS_3``. A counter at 65,535 has saturated and shows no
   further drop until a core reset.

The image must be laid out as in the Mossbank-CCU Interface Specification,
section 4. Slot s is busy from the moment the core takes the descriptor, so a
stage of s sent after the push frame of step 3 has returned waits for the
load.

5.3 Stage
---------

A stage of slot s is one cycle of ``switch_valid`` high with ``switch_op`` = 1
and ``switch_context`` = s. For a stage of an idle slot, the first
``tile_write`` comes 9 cycles after the command and the last 16 cycles after
it. Stages must be at least 8 cycles apart. A stage sent while another waits,
or sooner than that, is dropped and counted in ``STAGE_DROP_COUNT``. For a
fixed latency, stage a slot only after its load is complete.

5.4 Swap
--------

A swap is one cycle of ``switch_valid`` high with ``switch_op`` = 2. Each
``tile_swap`` is high for one cycle, 5 cycles after the command. After a stage
of an idle slot, send the swap at least 12 cycles after the stage. After a
stage of a busy slot, send it only once ``LOAD_STATUS`` has shown the load
complete (section 5.2, step 4). ``FLAGS[0]`` (0x16) is set by a swap that came
before the end of staging.

5.5 Error injection
-------------------

The error correction of quadrant q can be tested as follows: write
``INJECT_CONTROL`` (0x00) with the bank and bit 8 for a second bit,
``INJECT_BIT_0`` (0x01) and ``INJECT_BIT_1`` (0x02) with the codeword bits,
then ``INJECT_ARM`` (0x08). The next codeword written to that bank carries the
error. ``INJECT_STATUS`` (0x12) shows the injection armed, and
``CORRECTED_COUNT`` (0x10) and ``UNCORRECTABLE_COUNT`` (0x11) count the reads
that find it. Arming again before the injection has happened changes its
settings but still gives one injection.

5.6 Uncorrectable word capture
------------------------------

With ECO 1 each quadrant node holds the first double error that
it meets in ``UNCORRECTABLE_CAPTURE`` (0x13), so that software can find the
damaged context without reading all slots back. A handler polls or reads
the register of quadrant q. When bit 15 is set, bits [9:8] give the bank and
bits [7:0] the word address {slot, tile in row}, and bit 12 tells whether a
stage or a base read met the word. Bit 14 means that at least one more
double error was met after it. The handler then writes ``CAPTURE_CLEAR``
(0x09). The clear is an event and can be refused like ``INJECT_ARM``, in
which case the frame comes back with the refused bit and the write must be
repeated. The tile of the array is given by the bank, the tile in row and
the quadrant, as the Mossbank-CCU Interface Specification, section 1.2,
lists.

6. Power
========

6.1 Supply pins and grid
------------------------

The block's supply pins are vertical M9 straps, 22 for ``VDD`` and 22 for
``VSS``, each 1.6 um wide and running from y = 2.151 to 159.849 um (R18
LEF, the same in R50). Each ``VSS`` strap lies 0.8 um to the left of its
``VDD`` strap, the pairs repeat every 21.6 um, and the first ``VSS`` and
``VDD`` straps start at x = 3.360 and 5.760 um. The chip's grid must reach
all straps of both nets, because the drops of section 6.2 assume a supply
at each of them.

The layers of the top's grid are given below. Each quadrant brings its grid
up to pins on M6, which the top's M7 straps cross.

=====  ===============  ==========  ============  ==========
Layer  Use              Width (um)  Spacing (um)  Pitch (um)
=====  ===============  ==========  ============  ==========
M1     rails            0.018                     row
M2     rails            0.018                     row
M5     straps           0.120       0.072         5.4
M6     straps           0.288       0.096         5.4
M7     straps           0.544       0.192         5.4
M8     straps           1.600       0.800         10.8
M9     straps, pins     1.600       0.800         21.6
=====  ===============  ==========  ============  ==========

6.2 Power and IR drop
---------------------

The static IR-drop limit is 3% per rail. It is divided between the levels,
because their drops add. The quadrant has 1.5% from its pins to its cells,
and the top 1.5% from its M9 pins to its cells and to the quadrant pins
(Mossbank-CCU Specification, section 9). The sign-off measured the drops
below, statically, with an ideal supply at the M9 pins, at 0.70 V and with
the power of the testbench's workload run at TT. In R50 that run is the
longer one of run record R33 (28,333 cycles).

==========================  ===========  ===========  =======  ======
Level                       ``VDD``      ``VSS``      Share    Run
==========================  ===========  ===========  =======  ======
quadrant                    0.41%        0.48%        1.5%     R50
top, to the quadrant pins   1.00%        0.96%        1.5%     R50
block, both levels          1.41%        1.44%        3%       R50
==========================  ===========  ===========  =======  ======

In R50 the top's worst drop again lies over ``u_quadrant1``. The block
uses 1.41% of the 3% on ``VDD`` and 1.44% on ``VSS``, which leaves 1.59%
and 1.56%. The drop in the chip's grid up to the M9 pins is not in these
figures and is left to the chip. The power of the workload run at TT was
181.06 mW for the whole block, of which each quadrant takes 37.28 mW (R50).
Both figures and the drops rest on the kit's SRAM models and are estimates
(section 9).

7. Scan
=======

The block has full scan with ten chains, which all shift in mode shift with
``scan_en`` at 1 and both clocks at 10 ns (100 MHz). In mode func
``scan_en`` must be 0. There is no other test mode pin, and ``scan_en``
also drives the test enable of all clock gates. All flops are on chains
except the first stage of each synchronizer and the flops of the reset
synchronizers. The chains are listed below, with their lengths from the
scan reports of R50, the same as in R17, R18, R31, R37, R38 and R40.

=====  ==============  ==============  ======  ========
Chain  Level           Clock           Flops   Output
=====  ==============  ==============  ======  ========
2q     quadrant q      ``clk``         4,385   inverted
2q+1   quadrant q      ``ring_clk``    116     true
8      top             ``clk``         3,841   inverted
9      top             ``ring_clk``    352     true
=====  ==============  ==============  ======  ========

A load of all chains takes 4,385 shift cycles (43.85 us at 100 MHz). The
core chains invert because ASAP7's scan flops have only an inverted output.
The shift through all ten chains was simulated on the final databases of
both levels (R17, R18), and again on those of R50, where it passed.

8. Register ring
================

The ring is the block's configuration port. Its pins are on the west edge
(section 2.1), on ``ring_clk`` at 100 MHz, with budgets of 4 ns each way
(section 2.3). A frame enters at ``ring_in``, passes quadrant nodes 0 to 3
and the top node, one ring cycle a node, and leaves at ``ring_out`` 7 ring
cycles after it entered, because the top registers both of its ring ports.
A frame that no node takes leaves the ring unanswered. The only crossings
between ``ring_clk`` and ``clk`` are inside the ring nodes. Frames and
registers are given in section 5 and in the Mossbank-CCU Interface
Specification, section 7.

9. What the views leave out
===========================

The limits of the hand-off views are given below. The chip must make up for
each from the figures of these notes or by timing the netlists.

==========  ================================================================
View        Leaves out
==========  ================================================================
Liberty     paths inside the block, because only the ports' setup, hold and
            clock-to-output arcs are modelled
Liberty     mode shift, because the views are written from the constraints
            of mode func
Liberty     a derate on the clock-to-output arcs, which must come from the
            chip's own 5% on cell delays, while the setup and hold arcs
            already hold the block's derate, so the chip must set no check
            derate (``-cell_check``) on the block (section 10)
Liberty     the slew at the inputs, because check arcs are scalars and
            clock-to-output arcs depend on the load alone. Each view is
            written with the slews that a BUFx2 gives the inputs at its
            corner, as in the SDC, and a slower driver makes the real arcs
            longer (section 10).
Liberty     a driving cell's delay at the inputs, ``clk`` included, which
            the chip adds itself
Liberty     the bound on ``rst_n`` and ``ring_rst_n``, which the SDC sets
            with ``set_max_delay -ignore_clock_latency``. A check arc counts
            the clock latency inside the block, so the chip must bound these
            resets on the netlists.
Liberty     a usable clock tree latency. ``clk`` carries min and max clock
            tree path figures, but the TT and FF views give the min above
            the max, and the SS view's min (215.2 ps) lies far below the
            earliest register (443.4 ps), so the figures of section 3.2 must
            be used instead (R18).
Liberty     power, and there is no power or IR view (section 6.2 gives the
            figures)
SRAM        corners, because the kit's SRAM models are typical only. Every
models      figure that rests on an SRAM (its paths, power and IR drop) is
            an estimate, and the image SRAM's paths carry a derate of 10%
            instead of 5% for this reason.
LEF         routing over the block on M1 to M8 and on the threshold-voltage
            layers, which are obstructed over the whole outline. M9 is open
            between the supply straps.
LEF         antenna figures of the pins
SPEF        the quadrants. The top's SPEF holds the top's own routing and
            the quadrant's SPEF one quadrant, and one extraction serves
            every corner.
SDC         a fixed reference for the budgets. The SDC takes the register
            nearest the mean clock arrival from the built tree through the
            sign-off command's clock-arrival procedures, and on a design
            without the block's registers the budgets count from the clock
            at the pin.
==========  ================================================================

10. Liberty view against flat
=============================

The top's interfaces are timed two ways by ``make view-timing`` at SS and at
FF. The first way times the top's Liberty view of the corner as one cell in
a wrapper with the top's ports, and the second times the flat routed
netlists of both levels with the sign-off SPEF of each. Both read the top's
SDC of mode func with its budgets counted from the clock edge at the pin, as
the chip applies them to the view, with propagated clocks, the SDC's driving
cells and its 5% derate. The slacks therefore differ from those of the
block's sign-off by about one mean arrival (section 2.3), upwards for input
setup and output hold and downwards for output setup and input hold. Only
the difference between the two ways is judged. It must stay within 10 ps
either way, and each interface must have timed ports on both sides.

10.1 View writing
-----------------

A view is written from the level's final database with its extracted SPEF,
one corner a session, and holds the arcs listed below.

==================  =========================================================
Arc                 Value
==================  =========================================================
setup, hold         worst margin of the input for the clock edge, data less
                    clock latency plus the register's setup time (clock
                    latency less data plus hold time for hold), with the
                    SDC's derates
clock-to-output     late and early arrival at the output, without derate, as
                    a table over the load
clock tree path     earliest and latest register clock arrival, not usable
                    (section 9)
==================  =========================================================

OpenSTA's ``write_timing_model`` takes the derates out of the session while
it writes. A model of the top written with derates of 0.5 and 1.5 was the
same to the byte as one written with none (R25). The model's setup and hold
arcs therefore leave out the block's OCV. It also writes the late
clock-to-output arc only. The flow therefore times each input again with
the derates after the model is written, takes them off, reads the early and
late arrival at each output, and rewrites the arcs. The margins so timed
without derates match the tool's own to 0.001 ps on all 1,206 setup and
hold arcs of the top at SS and all 732 of the quadrant at FF (R25).

OpenSTA keeps one arc of a type between two pins unless the arcs carry
conditions. The late and early clock-to-output arcs therefore carry the
conditions ``1`` and ``!0``, which always hold, and the parent takes the
larger arc when late and the smaller when early. The model writer groups the
bus bits itself. The flow's earlier grouping, written for a writer that did
not, left an empty second group beside each bus in the views of R21, on
which Yosys's ``read_liberty`` stopped, and it has been taken out.

The model has no axis for the input slew, and it counts a driving cell's
delay into every arc, where the parent adds its own again (about 9 ps at
the top's ``clk`` at SS). Each input is therefore given the slew that the
SDC's BUFx2 gives it, measured in a session of its own and set as a bare
input transition. Written with an ideal slew instead, as before, the top's
clock-to-output arcs were 6.3 ps short at SS (22 ps of slew at ``clk``),
and the quadrant's 3.8 ps short against the top's tap buffer (12.7 ps),
both in R25. Against a BUFx2 (20 ps) the quadrant's arcs were 5.5 ps short.

10.2 Result
-----------

In R21 the comparison failed on 15 of the 24 figures, all optimistic, up to
35.1 ps on the AXI4 input setup at SS. The top timed alone with its own
SPEF, as its view is written, gave the flat slack of ``axi_rdata[99]`` with
the derates (555.3 ps) and nearly the view's without them (588.9 ps against
590.4 ps), so the input differences were the missing derate. The tile output
setup at SS (+10.8 ps) came from the clock slew, 6.7 ps in the top's view
and 4.1 ps between the top timed alone on the quadrant's view and flat, of
which the quadrant's own clock slew makes 3.8 ps. The output hold
differences were mostly the missing early arc.

The views of both levels were then written again from R21's final
databases by the flow described above (R25), the quadrant's first, and the
comparison was run on the new SS and FF views of the top against the flat
timing of R21. The worst slack of each interface in R25 is given below in
ps, with the view less flat, so that a positive difference means an
optimistic view, and the difference of R21 beside it.

================  =====  =======  ========  ========  ======  =======  ========  ========  ======
Interface         Check  SS R21   SS view   SS flat   Diff    FF R21   FF view   FF flat   Diff
================  =====  =======  ========  ========  ======  =======  ========  ========  ======
tile outputs      setup  +10.8    -57.6     -55.6     -2.0    +4.8     190.5     191.3     -0.8
tile outputs      hold   +18.3    533.9     530.5     +3.4    +11.4    340.0     338.6     +1.4
AXI4 inputs       setup  +35.1    556.7     555.3     +1.4    +20.6    526.4     525.8     +0.6
AXI4 inputs       hold   +33.3    -365.2    -365.6    +0.4    +19.8    -240.8    -240.9    +0.1
AXI4 outputs      setup  +6.7     -224.7    -224.7    +0.0    +3.0     36.8      36.7      +0.1
AXI4 outputs      hold   +16.5    518.9     517.2     +1.7    +9.3     310.5     309.8     +0.7
switch command    setup  +30.4    708.3     706.4     +1.9    +18.3    660.3     659.4     +0.9
switch command    hold   +33.3    -363.2    -363.7    +0.5    +19.3    -234.1    -234.2    +0.1
ring inputs       setup  +15.6    6086.2    6084.6    +1.6    +10.4    6066.8    6066.0    +0.8
ring inputs       hold   +19.2    -258.2    -258.3    +0.1    +11.0    -181.1    -181.1    +0.0
ring outputs      setup  +9.0     4965.4    4964.9    +0.5    +4.2     5341.8    5341.3    +0.5
ring outputs      hold   +3.6     474.3     474.6     -0.3    +2.1     279.5     281.0     -1.5
================  =====  =======  ========  ========  ======  =======  ========  ========  ======

The comparison passes. The largest difference is 3.4 ps, optimistic, on the
tile output hold at SS. The ports timed on each side agree (1,000 tile
outputs, 265 AXI4 inputs, 45 AXI4 outputs, 9 switch command inputs and 17
ring ports each way). The check was seen to fail on the views of R21, on an
FF view written at the wrong corner, on an SS view relabelled as FF, and on
constraints without the ring output delays.

In the closing run R50 the top's views were written by this writer from
R50's final database and the quadrant's from R49's, and the comparison
passed again on all 24 figures. Its largest difference is 3.2 ps,
optimistic, on the tile output hold at SS (524.6 ps on the view, 521.4 ps
flat), and no other figure differs by more than 2.2 ps.

10.3 Effect on the quadrant's views
-----------------------------------

The top is built and signed off on the quadrant's views, so the new arcs
move the top's timing at the quadrant's pins. A few of them are given below
in ps, rise then fall, the clock-to-output arcs at a load of 4 fF (R21
against R25).

==============================  =====  ================  ================
Pin and arc                     Cor.   R21               R25
==============================  =====  ================  ================
``tile_data[121]``, late        SS     381.7 / 376.8     387.6 / 382.6
``tile_data[121]``, early       SS     (late only)       367.0 / 361.9
``link_credit``, late           SS     333.1 / 330.8     339.0 / 336.7
``link_credit``, early          SS     (late only)       323.4 / 321.3
``link_valid``, setup           SS     117.1 / 109.2     134.1 / 123.5
``link_valid``, hold            SS     71.4 / 58.9       90.8 / 81.1
``ring_in_valid``, setup        SS     561.5 / 457.9     596.3 / 486.8
``tile_data[121]``, late        FF     232.5 / 233.1     235.0 / 235.7
``tile_data[121]``, early       FF     (late only)       223.4 / 224.2
``link_valid``, setup           FF     46.3 / 48.1       55.4 / 56.6
``link_valid``, hold            FF     60.2 / 52.7       71.5 / 64.5
``command_swap``, hold          FF     52.5 / 51.9       66.4 / 66.1
==============================  =====  ================  ================

The setup and hold margins of the quadrant's inputs grow by 9 to 35 ps, and
its late clock-to-output arcs by 6 ps at SS and 3 ps at FF, while the new
early arcs lie 20 ps (SS) and 12 ps (FF) below the late ones. Timed alone with
R21's sign-off SPEF in OpenSTA, the top's worst path into a quadrant loses
15.2 ps of setup at SS (357.9 to 342.7 ps) and 13.6 ps of hold at FF (44.2 to
30.6 ps), and its worst path out of one 6.2 ps of setup at SS and 2.5 ps of
hold at FF (20.2 to 17.7 ps). The top's worst setup and hold paths do not
touch the quadrant's pins, and its worst slacks therefore do not move in that
session (84.7 ps of setup at SS, 16.6 ps of hold at FF). R50 built the top on
the new views, and its sign-off passed with hold at FF of +17.0 ps both at the
top and in flat timing.

11. Measured figures
====================

The figures of the block are given below with the run that gave each.
Figures given in earlier sections are not repeated. ``ROW_BRANCHES`` is 2,
chosen at the first synthesis of both levels.

=========================================  =====================================  ===================
Figure                                     Value                                  Run
=========================================  =====================================  ===================
outline and pin positions                  section 2.1                            R18, R50
standard cells after layout                23,783 for each quadrant and 23,889    R50
                                           for the top, 119,021 in all, no taps
                                           or fill
registers                                  4,508 for each quadrant, 4,204 for     R50
                                           the top
insertion delay and skew of ``clk``        section 3.2                            R50
swap latency                               5 cycles at all 8 branches             workload run, R50
staging time                               8 cycles with 2 branches               workload run, R50
power at TT                                181.06 mW for the block, 37.28 mW for  workload run, R50
                                           each quadrant, estimate
static IR drop                             section 6.2                            R50
scan chain lengths                         section 7                              R50
setup slack at SS, func                    quadrant +137.7 ps, top +42.2 ps,      R50
                                           flat +40.0 ps
setup slack at SS, shift                   quadrant +749.5 ps, top +847.7 ps,     R50
                                           flat +749.5 ps
hold slack at FF, both modes               quadrant +17.1 ps, top +17.0 ps,       R50
                                           flat +17.0 ps
view against flat                          section 10.2, passes                   R25, R50
=========================================  =====================================  ===================

Both levels passed sign-off in R50 with every timing, electrical and clock
item, and flat timing passed all 168 of its items. Where 320 ps of slew is
allowed, the top's worst at SS was 291.9 ps, on a register input of a link
transmitter (``g_link[0].u_link_transmitter.held_record[127]_reg/D``), and
the quadrant's 282.5 ps, on a logic gate input (``_16140_/A2``). The views
agreed with flat timing within 3.2 ps. The top's worst slew was 285.7 ps
in R40, 299.3 ps in R38 and 318.1 ps in R37. Of the earlier closing
builds, the top failed in R24 on one register input of a link transmitter,
which saw 328.8 ps of slew at SS, and both levels failed in R28 on routing
faults of the repair round.

Sign-off does not judge the layer RC and stage margin targets of the
Mossbank-CCU Correlation Record (sections 1 and 2). The project's own
scripts judge them in ``make signoff``. In R50 layer RC fails at both
levels and the stage margins fail at the top, so ``make signoff`` exited
with status 2. Every other own script passed, and both misses stand in the
pending list of the sign-off configuration.

Layer RC fails on C on one layer of each level. The failing layers are
given below with the set-up's figure over the direct extraction, which
must lie within 5%, and with R40's figures of the same layers (the
correlation record, section 9.4).

=========  =====  =========  ===========  ===========  ======
Level      Layer  Wire (um)  Direct C     Set-up over  Run
                             (fF/um)      direct, C
=========  =====  =========  ===========  ===========  ======
quadrant   M5     38,110     0.1792       1.081        R50
quadrant   M5     24,516     0.1931       1.003        R40
top        M7     33,946     0.1873       0.930        R50
top        M7     33,954     0.1778       0.980        R40
=========  =====  =========  ===========  ===========  ======

The quadrant's M5 carries 55% more wire than in R40, at 7% less C, since
the mended quadrant's global routes use M5 over the banks (run records R43
to R46). The top's M7 holds nearly the same wire as in R40, but its direct
C is 5.3% higher, and the cause has not been found. Every other layer
passes at both levels, with R within 1.0% and C within 3.5%, and so do the
signal and clock values.

The stage margins pass at every stage of the quadrant, 130.3 ps or more on
the pessimistic side. On the 200 worst endpoints of the top, where a
positive difference is optimistic, synthesis with its margin of 345 ps
differs by -36.9 ps at worst, placement (310 ps) by -96.8 ps, the clock
tree stage (150 ps) by -43.9 ps, and global route and route (115 ps) by
+17.9 ps, which is outside the tolerance of 10 ps. The one endpoint
outside it is ``u_axi_reader.beat_data[128]_reg/D``, the top's worst setup
endpoint in sign-off, whose extracted path holds a hold buffer that the
repair round put in (``hold9903``). On the comparable set, which leaves
such endpoints out, global route and route differ by -82.4 and -82.9 ps
and pass.
