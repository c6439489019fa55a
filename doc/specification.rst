.. ============================================================================
.. specification.rst  Mossbank-CCU datasheet, floorplan, clocks and verification
.. ============================================================================

==========================
Mossbank-CCU Specification
==========================

1. Design
=========

Mossbank-CCU is the configuration context unit of one 8x8 tile array of the
inference chip. Every tile holds an active and a shadow configuration word of
120 bits. The block fetches compressed context images over a 256-bit AXI4 read
port, expands them into a store of 64 contexts for every tile, copies one
chosen context into all 64 shadow words while the array runs, and then swaps
shadow and active words in every tile with one strobe.

The block is built on ASAP7 and closed at 1.0 GHz at the SS corner (0.63 V,
100 C). It has two levels: the top, ``mossbank``, and four copies of the
hardened partition ``mossbank_quadrant`` (``u_quadrant0`` to ``u_quadrant3``).
The ports, record formats and registers are given in the Mossbank-CCU
Interface Specification and are not repeated here. The integration view is in
the Mossbank-CCU Integration Notes.

The targets of the block are listed below. Figures marked as estimates rest on
the plan and are replaced by measured figures as the runs give them.

===============================  ==========================  ==================
Item                             Specification               Plan
===============================  ==========================  ==================
core clock ``clk``               1.0 GHz at SS, 5% OCV       LVT cells
SLVT share                       at most 25% of instances    to be measured
ring clock ``ring_clk``          100 MHz, asynchronous
instances                        about 101,000, 18 SRAMs     38,000 unique
                                                             (estimate)
swap latency                     at most 6 cycles            5 cycles
staging time                     16 / ``ROW_BRANCHES``       4 cycles
                                 cycles
core clock insertion delay       at most 600 ps              575 ps (estimate)
core clock skew, both levels     at most 100 ps              10 + 45 + 45 ps
starting utilization             53%, 3:1 outline            480 x 160 um
                                                             (estimate)
channels between quadrants       at most 12 um               4 um
static IR drop                   3% per rail                 1.5% + 1.5%
layer RC against extraction      within 5%                   to be measured
stage margins                    within 10 ps of sign-off    to be measured
                                 or pessimistic, 200 worst
                                 endpoints
===============================  ==========================  ==================

2. Operation
============

Normal operation has three steps: load, stage and swap. Loads fill the context
store in the background, a stage copies one slot of the store into the 64
shadow words, and a swap makes the shadow words active.

2.1 Load
--------

A descriptor is written into the top node's configuration registers over the
ring and pushed with an event write. It names the image address, the length
in beats, the target slot and the base slot. An accepted descriptor joins the
descriptor queue (two entries) and the table of loads in flight (eight
entries), and its target slot counts as busy until all four quadrants have
returned the image's done token. Descriptors of 0 or more than 256 beats, and
pushes to a full queue or table, are refused and counted.

The AXI reader fetches the image into whichever image buffer is free, in INCR
bursts of at most 128 beats that never cross a 4 KB boundary. The record
decoder starts on an image only once its last beat is in the buffer, so an
error beat drops the image before any record leaves the top. The decoder then
takes one record a cycle in tile order, checks its length against its type,
its mask and the descriptor's last beat, and sends it over the credit link of
the tile's quadrant.

In the quadrant, the delta expander of the tile's branch reads the base word,
corrects it, merges the record's bytes, encodes the result and writes it to the
target slot. When the record flagged ``last`` has been written, the quadrant
returns a done token. Quadrants handle records in order, so the command unit
matches the n-th token of every quadrant to the n-th accepted load.

2.2 Stage
---------

The switch command ``stage`` names a slot. Every branch reads its tiles from
that slot in turn, corrects each word and writes one tile's shadow each cycle
(``tile_data``, ``tile_select``, ``tile_write``). All branches run in the same
cycles, so the array is staged in 16 / ``ROW_BRANCHES`` cycles, which is
``BRANCH_TILES``. A stage of a busy slot waits until no load in flight targets
the slot, and then has no fixed latency. Stage reads have priority over
expander traffic at every bank.

2.3 Swap
--------

The switch command ``swap`` raises ``tile_swap`` at all 16 row branches in the
same cycle, a fixed 5 cycles after the command is sampled at its port. A swap
is never delayed or dropped. A swap that comes before the last ``tile_write``
of a stage still fires, and ``FLAGS[0]`` records it. The switch port has no
ready signal, so a stage that cannot be taken is dropped and counted in
``STAGE_DROP_COUNT``.

2.4 Fixed latencies
-------------------

The stage and swap latencies follow from the register pipeline given in the
Mossbank-CCU Interface Specification, section 6.4. The registers that a stage
of an idle slot and a swap pass are listed below, for a command sampled at
edge n.

====  ==================================  =========  ==================
Edge  Register                            Level      Command
====  ==================================  =========  ==================
n     switch port register                top        stage and swap
n+1   command unit                        top        stage and swap
n+2   spine register                      top        stage and swap
n+3   quadrant command register           quadrant   stage and swap
n+4   ``tile_swap`` register              quadrant   swap
n+4   bank address register               quadrant   stage
n+5   SRAM read                           quadrant   stage
n+6   read capture register               quadrant   stage
n+7   corrected word register             quadrant   stage
n+8   row branch register                 quadrant   stage
====  ==================================  =========  ==================

The first ``tile_write`` is high after edge n + 8, which is a stage latency of
9 cycles. The last ``tile_write`` of the stage is high after edge
n + 7 + ``BRANCH_TILES``. A swap sampled at edge m raises ``tile_swap`` after
edge m + 4, a swap latency of 5 cycles against the specification's limit of 6.
The swap follows the last ``tile_write`` when m + 4 > n + 7 + ``BRANCH_TILES``,
so the least spacing between a stage and a swap at the switch port is
4 + ``BRANCH_TILES`` cycles, or 4 + 16 / ``ROW_BRANCHES``. That is 8 cycles for
4 branches and 12 cycles for 2 branches.

Every quadrant receives its commands from its own spine register, and the four
spine registers have the same depth, so ``tile_swap`` rises in the same cycle
at every branch of every quadrant.

2.5 Errors
----------

Every word is stored as a Hsiao (128,120) codeword. A single-bit error is
corrected on every read and counted. A double error is never turned into a
word that reads as good. The expander writes the merged word with check bits
0 and 1 inverted, so that it still reads as a double error, and a stage
delivers the data bits as read. Both cases are counted. A ring register in
each quadrant inverts one or two chosen bits of the next codeword written to a
chosen bank, so that correction and detection can be tested from the ports.

The outcome of every pair of requests that meet on one slot, word, queue or
port is given in the Mossbank-CCU Interface Specification, section 9.

3. Resets and clock crossings
=============================

3.1 Reset distribution
----------------------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously. The top synchronizes
each in its own domain with ``mossbank_reset_synchronizer`` and sends it to
every quadrant as a registered synchronous reset of the same depth. The core
logic of both levels leaves reset at the fifth rising ``clk`` edge at which
``rst_n`` is sampled high, and the ring logic at the fifth rising ``ring_clk``
edge at which ``ring_rst_n`` is sampled high. All four quadrants therefore
leave reset in the same cycle as the top. Every register resets
synchronously, so both clocks must run while a reset is asserted.

3.2 Effect of each reset alone
------------------------------

No port accepts a transfer while the logic behind it is in reset. The effect
of each reset alone is given below.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Core reset alone
     - Ring reset alone
   * - core logic of both levels
     - cleared
     - runs on
   * - descriptor queue, load table, link credits, counters
     - cleared
     - kept
   * - ``RING_REFUSED_COUNT``
     - kept
     - cleared
   * - configuration registers
     - kept
     - reset to 0
   * - event in its crossing
     - performed once or not at all
     - performed once or not at all
   * - AXI port
     - ``axi_arvalid`` and ``axi_rready`` low, memory side reset through
       ARESETn
     - runs on
   * - switch port
     - commands ignored
     - runs on
   * - ring port
     - frames pass, event writes refused
     - ``ring_out_valid`` low, ``ring_in`` ignored
   * - tile port
     - ``tile_write`` and ``tile_swap`` low
     - runs on

3.3 Minimum reset length
------------------------

A reset must last until the other domain has seen it and cleared its own end
of every crossing. The other domain takes it through a two-flop synchronizer,
clears its toggles and synchronizer stages in the next cycle, and one more
cycle covers the unknown phase between the two clocks. The need is therefore
4 cycles of the other clock, as counted below.

====================================================  =========================
Step                                                  Cycles of the other clock
====================================================  =========================
two-flop synchronizer                                 2
clear of the toggles and synchronizer stages          1
unknown phase of the asynchronous clocks              1
total                                                 4
====================================================  =========================

The core reset thus needs 4 ``ring_clk`` cycles and the ring reset 4 ``clk``
cycles. In its own domain a reset needs no more, because the reset
synchronizer asserts asynchronously and holds its output for two edges after
release, so every stage of the distribution sees the reset. The specification
sets one minimum for both resets: 4 ``ring_clk`` cycles and 16 ``clk`` cycles,
whichever is longer. The 16 ``clk`` cycles cover the ring reset's need with
margin when ``clk`` is slowed. The resulting minimum is given below for each
mode.

=======  ==============  ==========  ============  ======
Mode     Binding figure  ``clk``     ``ring_clk``  Time
=======  ==============  ==========  ============  ======
func     4 ``ring_clk``  40 cycles   4 cycles      40 ns
shift    16 ``clk``      16 cycles   16 cycles     160 ns
=======  ==============  ==========  ============  ======

3.4 Ring crossings
------------------

The only crossings between ``clk`` and ``ring_clk`` are inside the ring nodes
(``mossbank_ring_node``), one in each quadrant and one at the top.
Configuration registers live in the ring domain only. An event write (a
descriptor push or an injection arm) takes a snapshot of its node's
configuration registers in the ring cycle of the write and carries it to the
core by a request toggle and an acknowledge toggle, each through a two-flop
synchronizer, while the snapshot is held stable. The core sees the event as a
one-cycle pulse, with the snapshot stable until the next event. Since the
core keeps no copy of the configuration, nothing is resent after a reset, and
no event is repeated.

Every status register has a copy in the ring domain, which the core refreshes
continuously through the same kind of handshake. A ring read is answered from
that copy in the frame's own ring cycle, so a status read may not yet show the
effect of an event written just before it.

A reset of either domain is passed to the other end of every node. While
either end is in reset, both ends refuse to start a crossing, and both toggles
and their synchronizers are cleared. The crossing opens again only when both
ends are clear. An event write is refused, answered with the refused bit and
counted in ``RING_REFUSED_COUNT`` while the core is in reset or while the
node's previous event is still crossing.

4. Units and levels
===================

4.1 Top
-------

The top's units are listed below. Every module is named ``mossbank_<unit>``
and has its own file.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Unit
     - Function
     - Pipeline
   * - ``axi_reader``
     - descriptor queue of two, AR bursts, R beats into the free image
       buffer, retirement after the rlast of every burst, error marking
     - AR outputs registered, R beat registered at the port and written in
       the next cycle
   * - ``image_buffer``
     - two 256x256 SRAMs used as ping-pong buffers, one written by the
       reader while the other is read by the decoder
     - SRAM read and read capture register
   * - ``record_decoder``
     - two-beat window, one record a cycle, length checks, steering to the
       quadrant, closing records
     - buffer read, window register, offset add and 32-way byte select,
       check, record register
   * - ``link_transmitter`` (4)
     - credit counter, record register, spine register of one quadrant
     - record register, spine register
   * - ``command_unit``
     - switch port register, table of loads in flight, done-token matching,
       stage wait, issue and drop, swap, ``FLAGS``
     - switch port register, command unit, spine register
   * - ``ring_node``
     - top node, five configuration and twelve status registers
     - one ring register a node
   * - ``reset_synchronizer``
     - one for each reset, followed by the registered distribution
     - 5 edges to the last register of both levels

4.2 Quadrant
------------

The quadrant's units are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Unit
     - Function
     - Pipeline
   * - ``link_receiver``
     - record FIFO with one entry for each of the 4 credits, dispatch to the
       branch, credit and done returns
     - FIFO, registered ``link_credit`` and ``link_done``
   * - ``context_bank`` (4)
     - one 256x128 SRAM per tile row, port arbitration with stage reads
       first
     - address and write data registers, SRAM, read capture register
   * - ``delta_expander`` (one a branch)
     - base read, correction, merge, encoding and write, bypass, stage reads
       and correction, error counts, injection
     - section 4.3
   * - ``secded_encoder``, ``secded_decoder``
     - Hsiao (128,120) code
     - combinational
   * - ``row_branch`` (one a branch)
     - registered ``tile_data``, ``tile_select``, ``tile_write`` and
       ``tile_swap``
     - one register, buffers only to the pin
   * - ``ring_node``
     - quadrant node, three configuration and three status registers
     - one ring register
   * - command register and stage sequencer
     - inside ``mossbank_quadrant``, one tile a cycle for ``BRANCH_TILES``
       cycles
     - quadrant command register

Both levels use the wrappers ``mossbank_sram_256x256``,
``mossbank_sram_256x128``, ``mossbank_clock_gate``, ``mossbank_synchronizer``
and ``mossbank_reset_synchronizer``. No SRAM, clock gate or synchronizer is
instantiated outside them.

4.3 Delta expander pipeline
---------------------------

Each branch has one expander, which serves the banks of its branch. A record
is issued with its base read, passes the SRAM read and the read capture
register, is corrected and merged, encoded, and then waits in a short write
queue until its bank port is free. A full record needs no base read. Each bank
port is granted to a stage read first, then to the oldest queued write, then
to a base read, so stage reads keep their fixed latency and writes leave the
queue in record order. The merge takes its base word from the newest queued
write to the same word when there is one (the bypass), and from the read
otherwise. The expander stops issuing records while it holds as many as its
depth. The pipeline, its stalls and its bypass are defined cycle by cycle in
the Mossbank-CCU Protocol Models.

Two records that name one bank word belong to one tile in two images, so the
other three records of that tile row lie between them at the bank. The bypass
is therefore reached from the ports only when the expander holds more than
four records, and its coverage comes from the protocol model otherwise.

4.4 Sizing
----------

The size estimates are 17,000 instances at the top and 21,000 in each
quadrant, 38,000 unique and 101,000 in all. The cell count of each level is to
be measured by the first synthesis. ``ROW_BRANCHES`` in ``mossbank_pkg`` moves
the size most, since each branch has one expander and one codec. It is set
once, after the first synthesis, to bring the total nearest 101,000 instances,
and is never overridden at an instance. Its accepted values are 4 (planned)
and 2, because every branch must own whole banks.

5. Memories
===========

The 18 SRAMs are kit macros, listed below.

==============  =================  ========  =============  ==========  =======
Memory          Macro              Count     Size (um)      Word        Power
==============  =================  ========  =============  ==========  =======
image buffer    fakeram7_256x256   2, top    33.25 x 84.0   256 bits    8 mW
context bank    fakeram_256x128    16        16.72 x 84.0   128 bits    5 mW
==============  =================  ========  =============  ==========  =======

A context bank word is a codeword {check[7:0], data[119:0]} at address
{slot[5:0], tile in row[1:0]}. Both macros are single-port, with every signal
pin on the west edge on M4. They are placed R0 or MY and never rotated. Their
obstructions stop at M4, so M5 crosses them. Their Liberty is typical only
(0.218 ns clock to output, 0.050 ns setup), so timing through them carries a
10% derate, and every figure that rests on them is an estimate. The kit's
behavioural model ORs a write into the old word, so the simulation uses the
corrected model.

6. Floorplan
============

6.1 Outline
-----------

The die is a 3:1 rectangle sized for 53% starting utilization, counted as the
synthesized cell area of both levels plus the 18 SRAMs over the core. The SRAMs
take 28,058 um2 (2 x 2,793.0 plus 16 x 1,404.5). For a synthesized cell area A,
the core area is (A + 28,058) / 0.53, its width is the square root of three
times that area, and its height is a third of the width.

The plan's outline of 480 x 160 um (76,800 um2) holds 40,704 um2 at 53%, which
leaves 12,646 um2 for standard cells, or 0.125 um2 for each of 101,000
instances. The first synthesis measures A and fixes the outline, which then
joins the limits.

6.2 Placement of the levels
---------------------------

The layout follows the data flow from the south and east to the north.

::

  north edge: tile pins, each group above its quadrant's row branches
  +---------+--+---------+--+---------+--+---------+--+------------------+
  | Q0      |ch| Q1      |ch| Q2      |ch| Q3      |ch| SA  decoder  SB  |
  | branches|  |         |  |         |  |         |  |                  |
  | banks   |  |         |  |         |  |         |  | command, links   |
  | link rx |  |         |  |         |  |         |  | AXI reader       |
  +---------+--+---------+--+---------+--+---------+--+------------------+
  | spine: links, swap registers, clock trunk, ring return            clk|
  +----------------------------------------------------------------------+
  west edge: ring, scan      south edge, east part: AXI4, switch command

The width of the plan's outline is divided as below. The channels are made only
as wide as the power grid and the ring need.

============================  =========
Item                          Width (um)
============================  =========
4 quadrants of 96             384
4 channels of 4               16
east slice                    80
total                         480
============================  =========

The height is divided as below. The spine's height is set by the links and
command lines, 4 x 164 signals that all pass the east end of quadrant 3. They
run on the horizontal layers M4 and M6 (20.8 and 15.6 tracks per um) and
partly on M2. With about half of those tracks free, about 30 um are needed.

============================  ==========
Item                          Height (um)
============================  ==========
north strip, port buffers     3
quadrants                     127
spine                         30
total                         160
============================  ==========

All these sizes are estimates to be fixed by the first synthesis and the first
quadrant placement.

6.3 Quadrant
------------

The four copies stand in a row along the north edge, all R0. Each quadrant has
three bands that follow the data flow, listed below from north to south.

=========================  ===========  ==========================================
Band                       Height (um)  Contents
=========================  ===========  ==========================================
north                      33           codecs, merge and bypass logic, row
                                        branches, ring node
bank                       84 + 2       four SRAMs with halos, pair channels
south                      8            link receiver, command register
=========================  ===========  ==========================================

The bank band holds the four SRAMs in two facing pairs, each pair MY then R0
from west to east, so that each pair's pins face its channel. A pair channel
holds only the bank interface: address, write data and read capture registers,
and the hold buffers at the SRAM inputs. The width of the bank band is divided
as below.

============================  =========
Item                          Width (um)
============================  =========
4 SRAMs of 16.72              66.88
2 pair channels of 12.0       24.00
gap between the pairs         2.00
2 outer gaps of 1.56          3.12
total                         96.00
============================  =========

Vertical buses cross the bank band on M5 over the SRAMs and on M3 in the pair
channels. If the first placement shows the bank band crowded,
``ROW_BRANCHES`` = 2 gives one expander for each facing pair, and the outline
is recomputed.

6.4 Top
-------

The east slice holds the two image SRAMs, facing each other across the record
decoder (13.5 um between them), the AXI reader along the south edge under its
pins, and the command unit and link transmitters on its west side. The spine
along the south edge, under the quadrants, carries the four links, the command
spine registers, the clock trunk and the ring return. Each link's spine
register is placed next to its quadrant. Each group of tile pins stands right
above the quadrant pins that drive it, and the north strip holds the port
buffers.

6.5 Pins
--------

The pin edges and layers are given below. North and south edges use the
vertical layers and west and east edges the horizontal ones.

===========  ========================================  =============  ======
Level        Ports                                     Edge           Layers
===========  ========================================  =============  ======
top          ``tile_*`` (1,984)                        north          M5, M7
top          ``axi_*`` (324)                           south, east    M5, M7
                                                       part
top          ``switch_*`` (9)                          south, east    M5, M7
                                                       part
top          ring, ``ring_clk``, ``ring_rst_n``, scan  west           M4, M6
top          ``clk``, ``rst_n``                        southeast      M5
                                                       corner
quadrant     ``tile_*`` (496)                          north          M3, M5
quadrant     link, command, scan                       south          M3, M5
quadrant     ``clk``, ``rst_n``                        south, centre  M5
quadrant     ``ring_in_*``, ``ring_clk``,              west           M4
             ``ring_rst_n``
quadrant     ``ring_out_*``                            east           M4
===========  ========================================  =============  ======

Macros are placed by a script that finds the SRAM instances by query, and pins
by a script that finds ports by name group. Each SRAM has a halo, and the
channel mouths get soft blockages.

6.6 Layers and power grid
-------------------------

Quadrants route signals on M1 to M5 and the top on M1 to M7. The quadrant's
grid has M1 and M2 rails with M5 and M6 straps, and its supply pins on M6. The
top adds M7 straps and an M8 and M9 mesh, with its supply pins on M9. The
straps over the SRAMs are on M5.

7. Clock structure
==================

The clock enters at the southeast corner. The farthest quadrant register is
about 640 um of Manhattan distance away (432 um along the spine to quadrant
0's clock pin, 30 um north to it, and about 175 um inside the quadrant). The
core clock is held to 600 ps of insertion delay and 100 ps of skew across both
levels, from the ``clk`` pin to every register and SRAM clock pin.

The insertion delay and skew budgets are split as below.

================================  ================  ===========
Part                              Insertion (ps)    Skew (ps)
================================  ================  ===========
top trunk to quadrant clock pins  290               10
quadrant tree                     285               45
top's own tree                    matched tap       45
total                             575 (estimate)    100
================================  ================  ===========

The top's tree is a trunk of LVT buffers placed by script along the spine, with
taps of equal delay at the four quadrant clock pins. Each quadrant builds its
own tree from its clock pin at the centre of its south edge. The trunk taps are
measured against the built quadrant tree before the top's own tap is fixed.
The top's registers hang on a delayed tap matched to the routed quadrant's
latency, taken from views written from an SDC without ``set_driving_cell``.
SRAM clock pins hang on the register tree, not on a macro tree of their own.

Clock gates are few, one for each register group, at one level directly above
their leaves, and each gated net gets a subtree balanced against the ungated
ones. Clock nets use M4 and M5 in the quadrant, with double width and spacing
on the M5 trunk, and M5 to M7 at the top. The top's trunk runs east to west
along the spine on M6, the horizontal layer, with double width and spacing,
and drops to the quadrant clock pins on M5. The clock cells are LVT buffers
and inverters only. The ring clock enters at the west and is not balanced
against the core clock.

At the top, each quadrant clock pin stands for its registers one quadrant tree
earlier, so the top's port register check sees it about 285 ps before the
top's own port registers. The top's configuration lists these pins under
``[[timing.offset]]`` with that reason, and a flat timing script holds the port
registers of both levels to the sign-off window around their mean arrival.

8. Timing plan
==============

8.1 Constraints
---------------

Both clocks have 30 ps of setup and 10 ps of hold uncertainty in both modes.
Cells and nets carry 5% OCV, early and late, and the SRAMs a 10% derate. Setup
is closed at SS, hold at SS and FF, and TT is timed too. In shift mode both
clocks run at 10 ns. The crossings inside the ring nodes keep a bound by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.

Every port budget is an external delay, set by ``set_input_delay`` or
``set_output_delay -max`` and counted from the mean clock arrival at the port
registers. The budgets and what they leave inside the block are given below.

=================  ======  =========  ==============  =====================
Ports              Mode    Direction  External delay  Inside the block
=================  ======  =========  ==============  =====================
``tile_*``         func    output     350 ps          620 ps
``switch_*``       func    input      450 ps          520 ps
``axi_*``          func    both       550 ps          420 ps
``ring_in_*``      func    input      4.0 ns          5.97 ns
``ring_out_*``     func    output     4.0 ns          5.97 ns
``scan_in*``       shift   input      4.0 ns          5.97 ns
``scan_out*``      shift   output     4.0 ns          5.97 ns
=================  ======  =========  ==============  =====================

The time inside the block is the period less the budget and the setup
uncertainty.

8.2 Critical paths
------------------

The expected critical paths and their pipelining are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Plan
   * - bank read, correct, merge, encode, write
     - read capture register in the pair channel next to the SRAM pins
       (0.240 ns clock to output with the derate), then correct and merge,
       encode and write in stages of their own, with bypass
   * - record alignment
     - length carried in the header, so the offset recurrence is a 6-bit add,
       then a 32-way byte select of a two-beat window
   * - spine links and commands, up to 450 um
     - one spine register for each quadrant, placed next to it
   * - tile outputs
     - registered in the row branch, buffers only to the pin

Long paths are fixed in the RTL until placed timing at SS, with scan flops,
clock gates, OCV and uncertainty in, is within 50 ps of the period. LVT is the
main threshold, and SLVT is held to 25% of instances.

8.3 Stage margins
-----------------

Each flow stage (synthesis, placement, clock tree and routing) carries a setup
margin. The margins are set by correlation with extracted sign-off timing on
the 200 worst endpoints, so that each stage's timing with its margin lies
within 10 ps of sign-off or is pessimistic to it. Their values, and the
per-layer R and C checked to within 5% of OpenRCX extraction on the block's
routed nets, are to be measured and are kept in the correlation record.

9. Power
========

The static IR-drop limit of 3% per rail is divided between the levels, because
their drops add. The quadrant has 1.5% from its supply pins to its cells, and
the top 1.5% from its pins to its cells and to the quadrant pins.

The SRAM power estimates used for the grid are given below. The logic power is
taken from the workload run at TT and is to be measured.

==========================  =====  ===========  ==========
Memory                      Count  Each (mW)    Total (mW)
==========================  =====  ===========  ==========
fakeram_256x128, quadrant   4      5            20
fakeram_256x128, all        16     5            80
fakeram7_256x256, top       2      8            16
all SRAMs                   18                  96
==========================  =====  ===========  ==========

10. Design for test
===================

The block has full scan with two modes, given below.

=======  ===========  ==================================================
Mode     ``scan_en``  Use
=======  ===========  ==================================================
func     0            mission mode, ``clk`` at 1.0 ns, ``ring_clk`` at 10 ns
shift    1            scan shift, both clocks at 10 ns
=======  ===========  ==================================================

Every flop is on a scan chain except the first stage of each synchronizer and
the reset synchronizers. No chain mixes the two clock domains, and no chain
ends on a synchronizer's first stage. The ten top-level chains are assigned
as below.

==========  ==============  ===========
Chain       Level           Domain
==========  ==============  ===========
2q          quadrant q      ``clk``
2q + 1      quadrant q      ``ring_clk``
8           top             ``clk``
9           top             ``ring_clk``
==========  ==============  ===========

ASAP7's scan flops have no asynchronous reset, so all state uses synchronous
reset. They have only an inverted output, so the chains invert. Clock gates are
ICGx1 cells behind ``mossbank_clock_gate``, with the test enable on
``scan_en``. The scan outputs are driven low in the RTL, and the chains are
stitched after placement. The chain lengths are to be measured after
stitching.

11. Verification
================

11.1 Testbench
--------------

One self-checking top-level testbench, written from the Mossbank-CCU Interface
Specification, tests the quadrant where it stands. Its runs, selected by
``+test``, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Covers
   * - ``workload``
     - sustained loads, stages and swaps, throughput, the activity for power,
       and the figures ``stage_cycles``, ``swap_latency_cycles`` and
       ``row_branches``
   * - ``loads``
     - queue and table limits, zero and oversize descriptors, a stage in each
       cycle of a load, two loads to one slot with a stage between, loads
       chained through their base slots
   * - ``images``
     - every record type, short descriptors, length errors at the first, a
       middle and the last record, then a load and stage of another slot
   * - ``axi``
     - bursts at 4 KB boundaries, back-pressure, an error beat on each burst
       of a two-burst image, two error images in a row, an error image then
       a good load of another slot and its stage
   * - ``switch``
     - stage latency, a swap at the least spacing and one cycle earlier,
       stages that wait, are running or are dropped, ignored operation codes
   * - ``ring``
     - hop addressing, reads and writes of every register, unanswered frames,
       back-to-back reads of changing status registers, pushes to a full
       queue, events refused while crossing
   * - ``core_reset``
     - a core reset alone in mid-traffic and in mid-burst, pushes during it,
       an access in the first cycle after it, after odd and even numbers of
       event writes
   * - ``ring_reset``
     - a ring reset alone in mid-traffic and in each cycle of a crossing,
       configuration defaults, an access in the first cycle after it
   * - ``reset_lengths``
     - both resets at the minimum length, alone and together, from a random
       state and in each cycle of a transfer between the clocks
   * - ``ecc``
     - single and double injections in every bank, the counters, double
       errors through the expander and the stage

The workload run prints ``FIGURE stage_cycles`` (first to last ``tile_write``
of one stage), ``FIGURE swap_latency_cycles`` (from the cycle in which the swap
is sampled at its port to the cycle in which ``tile_swap`` is high at all 16
branches) and ``FIGURE row_branches``. The locked goals bound the swap latency
to 6 cycles and the product of stage cycles and row branches to 16.

11.2 Protocol models
--------------------

Two Murphi models are checked before the RTL of the link and the expander, one
of the credit link with record order, done tokens, stage and swap commands and
one side's reset, and one of the expander's read-modify-write pipeline on one
bank with stage reads, bypass and stall. They are run by ``make model`` and
described in the Mossbank-CCU Protocol Models. Each counterexample becomes a
testbench case.

11.3 Project checks
-------------------

The sign-off command runs on each level with its configuration
(``signoff/mossbank.toml`` and ``signoff/mossbank_quadrant.toml``). The
project's own scripts cover what it does not measure, listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Holds
   * - scan shift simulation
     - a pattern shifted through each of the 10 chains
   * - four-state simulation (Icarus)
     - no control output unknown after reset
   * - flat timing
     - both levels linked with their own parasitics, port registers inside
       the sign-off window, insertion delay and skew of the core clock
   * - floorplan check
     - outline and utilization, channel widths, keep-outs, pin sides, macro
       orientation, chains and routing layers
   * - threshold share
     - SLVT at most 25% of instances
   * - layer RC correlation
     - each layer's R and C within 5% of OpenRCX extraction
   * - stage margin correlation
     - each stage within 10 ps of sign-off or pessimistic on the 200 worst
       endpoints
