.. ============================================================================
.. specification.rst  Mossbank-CCU datasheet, floorplan, clocks and verification
.. ============================================================================

==========================
Mossbank-CCU Specification
==========================

1. Design
=========

Mossbank-CCU is the configuration context unit of one 8x8 tile array of the
inference chip. Each tile holds an active and a shadow configuration word of
120 bits. The block fetches compressed context images over a 256-bit AXI4 read
port, expands them into a store of 64 contexts for each tile, copies one
chosen context into all 64 shadow words while the array runs, and then swaps
shadow and active words in all tiles with one strobe.

The block is built on ASAP7 and closed at 1.0 GHz at the SS corner (0.63 V,
100 C). It has two levels: the top, ``mossbank``, and four copies of the
hardened partition ``mossbank_quadrant`` (``u_quadrant0`` to ``u_quadrant3``).
Each quadrant has two row branches (``ROW_BRANCHES`` = 2), so the array is fed
by 8 branches of 8 tiles each. The ports, record formats and registers are
given in the Mossbank-CCU Interface Specification and are not repeated here.
The integration view is in the Mossbank-CCU Integration Notes.

The targets of the block are listed below. Figures marked as estimates rest on
the plan or on typical-only SRAM views. A measured figure names the run that
gave it.

===============================  ==========================  ====================================
Item                             Specification               Design
===============================  ==========================  ====================================
core clock ``clk``               1.0 GHz at SS, 5% OCV       LVT cells
SLVT share                       at most 25% of instances    1.25% in the quadrant (R17), 0.16%
                                                             at the top (R18)
ring clock ``ring_clk``          100 MHz, asynchronous
instances                        about 101,000, 18 SRAMs     82,646 cells at synthesis (R02),
                                                             32,876 unique
row branches per quadrant        2 to 4                      2, chosen at the first synthesis
                                                             (R01, R02)
swap latency                     at most 6 cycles            5 cycles (workload run, R24)
staging time                     16 / ``ROW_BRANCHES``       8 cycles (workload run, R24)
                                 cycles
core clock insertion delay       at most 600 ps              265 + 265 ps budget
core clock skew, both levels     at most 100 ps              10 + 45 + 45 ps budget
starting utilization             53%, 3:1 outline            475.632 x 157.680 um core, 53.3%
                                                             (R02)
channels between quadrants       at most 12 um               3.024 um (R18)
static IR drop                   3% per rail                 1.5% + 1.5% budget
layer RC against extraction      within 5%                   all items but M7 at the top, on
                                                             values refitted on the same runs
                                                             (R17, R18), section 8.3
stage margins                    within 10 ps of sign-off    placement to route pass, synthesis
                                 or pessimistic, 200 worst   misses at both levels (R17, R18),
                                 endpoints                   section 8.3
===============================  ==========================  ====================================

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

The AXI reader fetches one image at a time into a free image buffer, in INCR
bursts of at most 128 beats that do not cross a 4 KB boundary, and retires it
after the rlast of each of its bursts. The record decoder starts on an image
only once it is retired. An error beat therefore drops the image before any
record leaves the top. The decoder then takes one record a cycle in tile
order, checks its length against its type, its mask and the descriptor's last
beat, and sends it over the credit link of the tile's quadrant.

In the quadrant, the delta expander of the tile's branch reads the base word,
corrects it, merges the record's bytes, encodes the result and writes it to the
target slot. When the record flagged ``last`` has been written, the quadrant
returns a done token. Because quadrants handle records in order, the command
unit matches the n-th token of each quadrant to the n-th accepted load.

2.2 Stage
---------

The switch command ``stage`` names a slot. Each branch reads its 8 tiles from
that slot in turn, bank 0 of the branch first, corrects each word and writes
one tile's shadow each cycle (``tile_data``, ``tile_select``, ``tile_write``).
All 8 branches run in the same cycles, so the array is staged in
16 / ``ROW_BRANCHES`` = 8 cycles, which is ``BRANCH_TILES``. A stage of a busy
slot waits until no load in flight targets the slot, and then has no fixed
latency. Stage reads have priority over expander traffic in each branch.

2.3 Swap
--------

The switch command ``swap`` raises ``tile_swap`` at all 8 row branches in the
same cycle, a fixed 5 cycles after the command is sampled at its port. A swap
is not delayed or dropped. A swap that comes before the last ``tile_write``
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
n + 7 + ``BRANCH_TILES``, which is n + 15. A swap sampled at edge m raises
``tile_swap`` after edge m + 4, a swap latency of 5 cycles against the
specification's limit of 6. The swap follows the last ``tile_write`` when
m + 4 > n + 7 + ``BRANCH_TILES``. The least spacing between a stage and a
swap at the switch port is therefore 4 + ``BRANCH_TILES`` = 12 cycles. Four
branches, as first planned, would have given 8 cycles.

Each quadrant receives its commands from a separate spine register, and the
four spine registers have the same depth. ``tile_swap`` therefore rises in the
same cycle at all 8 branches.

2.5 Errors
----------

Each word is stored as a Hsiao (128,120) codeword. A single-bit error is
corrected on each read and counted. A double error is never turned into a
word that reads as good. The expander writes the merged word with check bits
0 and 1 inverted, so that it still reads as a double error, and a stage
delivers the data bits as read. Both cases are counted. A ring register in
each quadrant inverts one or two chosen bits of the next codeword written to a
chosen bank, so that correction and detection can be tested from the ports.

The outcome of each pair of requests that meet on one slot, word, queue or
port is given in the Mossbank-CCU Interface Specification, section 9.

2.6 Load rate
-------------

The load path is built to decode one record a cycle. The link credits and the
expanders hold the decoder back in a fixed pattern, so every image of a
stream of loads takes the same number of cycles. The figures below hold for a
stream of images of one kind, with the descriptor queue never empty, each AXI
beat returned as soon as ``axi_rready`` is high, and no stage running. The
limit of each part of the path is given below.

===============  ===========================  =========================================
Part             Limit                        Set by
===============  ===========================  =========================================
AXI4 port        1 beat a cycle               the 256-bit read data bus
record decoder   1 record a cycle and 10      the offset loop of stage 0, and for each
                 cycles an image              image the take, 4 cycles to fill the
                                              window and 5 to drain stages 1 to 3 and
                                              free the buffer
link             4 records in 9 cycles        ``LINK_CREDITS`` = 4 and a credit loop of
                                              9 cycles
branch           3 records in 7 cycles, or    ``EXPANDER_DEPTH`` = 3 and the bank
                 3 full records in 6 cycles   arbitration
quadrant         6 records in 7 cycles, or    two branches, and a FIFO that takes one
                 1 full record a cycle        record a cycle
===============  ===========================  =========================================

A credit that the decoder takes in cycle k can be taken again in cycle k + 9.
The record is loaded into the transmitter's record register 3 cycles after
stage 0, into the spine register and the quadrant's FIFO in the next two, and
into the expander input register in the next if that register is free, with
``link_credit`` in the same cycle. The top's spine register and the credit
counter take one cycle each, and the decoder uses the credit in the cycle
after. A branch
issues three records that read their base in consecutive cycles, and their
three writes follow after one idle cycle, because a waiting write goes to the
bank before the next base read (Mossbank-CCU Protocol Models, section 2.3). A
full record needs no read, but it is held for 5 cycles from its issue until
its write reaches the SRAM, so a branch holds three of them in every 6
cycles. In both cases the three records of a group enter the expander in
three consecutive cycles.

The decoder sends an image in tile order, so each half of the image goes to
two quadrants in runs of four records that alternate between them (tiles 0 to
3 to quadrant 0, tiles 4 to 7 to quadrant 1, and so on). The first quadrant of
the half needs a new run of credits every 8 cycles, and the credit loop
returns them every 9, so it waits one cycle before each of its second, third
and fourth runs. The second quadrant follows it and does not wait. The first
quadrant's first branch also receives rows 0 and 1 of the half, eight records,
within 13 cycles. It takes four of them at once into its input register and
pipeline and the rest at its issue rate, so its eighth record leaves the FIFO
late, and the credits of row 2 behind it, which goes to the other branch,
return late too. Stepped through the issue rule, this holds the last record of
the quadrant's third run for 4 cycles when the records read their base and for
1 cycle when they are full. The cycles of one image add up as below.

==============================  ============  ==================
Item                            Full records  Records that read
                                              their base
==============================  ============  ==================
records, one a cycle            64            64
decoder, image hand-off         10            10
credit loop, 3 in each half     6             6
first branch, each half         2             8
image period                    82            88
==============================  ============  ==================

Each record but a closing record writes one context word, so a stream writes
words at the rate at which it takes records. The sustained rates that follow
from the period are given below.

=============================  ===============  ==================
Level and figure               Full records     Records that read
                                                their base
=============================  ===============  ==================
top, records a cycle           64 / 82 = 0.780  64 / 88 = 0.727
top, context words a cycle     0.780            0.727
top, AXI4 beats a cycle        32 / 82 = 0.390  at most 34 / 88 =
                                                0.386
quadrant, records a cycle      0.195            0.182
branch, records a cycle        0.098            0.091
=============================  ===============  ==================

At its own ports, with each record sent as soon as a credit is free, a
quadrant takes records at the limits of its branches. One branch takes its
first four records at once and then three every 7 cycles, or every 6 for
full records. Records that alternate between the two branches are taken at 12
in 14 cycles, and full ones at one a cycle. A stream of N records to one
branch, with ``last`` on its final record, is written (``link_done``) within
14 + p(N - 2) / 3 cycles of its first record, with p = 7, or 6 for full
records. The first record issues 2 cycles after it is sent, the write of the
second last record reaches the SRAM 5 cycles after its issue, and the final
record waits for that write and then needs 7 cycles to its own.

3. Resets and clock crossings
=============================

3.1 Reset distribution
----------------------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously. The top synchronizes
each in its domain with ``mossbank_reset_synchronizer`` (released at edge 2),
passes it through a top register (edge 3) and a spine register for each
quadrant (edge 4), and the quadrant registers it once more (edge 5). The logic
of the top itself takes a fifth register of the same depth. All core
registers of both levels therefore leave reset at the same edge, and so do all
ring registers. An assertion passes the synchronizer at once and then the
same three registers, so the logic runs on through the third rising edge
after it and is reset from the fourth. Only ``axi_arvalid`` and
``axi_rready`` are gated by the core synchronizer's output itself, so they go
low at the assertion of ``rst_n``, which is also the AXI port's ARESETn. Because
all registers reset synchronously, both clocks must run while a reset is
asserted.

The core reset must reach the top and all quadrants in the same cycle. A reset
of the top alone restores 4 credits while records still sit in the quadrant
FIFOs, which then overflow. A reset of the quadrants alone loses records and
credits in flight, and the loads in flight then do not complete.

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
   * - status copies in the ring domain
     - read 0 while the ring sees the core in reset
     - kept, not refreshed during the reset
   * - event in its crossing
     - performed once or not at all
     - performed once or not at all
   * - AXI port
     - ``axi_arvalid`` and ``axi_rready`` low from the assertion, memory
       side reset through ARESETn
     - runs on
   * - switch port
     - commands ignored
     - runs on
   * - ring port
     - frames pass, event writes refused
     - ``ring_out_valid`` low, ``ring_in`` ignored, from the fourth rising
       ``ring_clk`` edge after the assertion
   * - tile port
     - ``tile_select``, ``tile_write`` and ``tile_swap`` 0 from the fourth
       rising ``clk`` edge after the assertion
     - runs on

3.3 Minimum reset length
------------------------

A reset must last until the other domain has seen it and both ends of each
crossing are stopped. The other domain sees it through a two-flop synchronizer,
and one more cycle covers a first sample that just misses the change. The
needs of the ring node are given below.

==============  ======================================  =======================
Reset           Need                                    Made of
==============  ======================================  =======================
ring reset      3 ``ring_clk`` cycles                   2 synchronizer stages,
                                                        1 late first sample
core reset      3 ``ring_clk`` cycles and 1 ``clk``     as above, and the clear
                cycle                                   on the core side
==============  ======================================  =======================

One minimum is set for both resets, 4 ``ring_clk`` cycles or 16 ``clk``
cycles, whichever is longer. The 4 ring cycles leave one ring cycle
of margin. The 16 ``clk`` cycles bind only in shift mode, where both clocks
run at 10 ns. The resulting minimum is given below for each mode.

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
descriptor push or an injection arm) starts or is refused at the edge of its
command word. A started event takes a snapshot of the configuration registers
of its node at that edge, which holds all configuration writes of earlier
frames, and carries it to the core by a request toggle and an acknowledge
toggle, each through a two-flop synchronizer, while the snapshot is held
stable. The core sees the event as a one-cycle pulse, with the snapshot
stable until the next event. Since the core keeps no copy of the
configuration, nothing is resent after a reset, and no event is repeated.

The status registers are copied as one wide snapshot. The core loads all of
its node's status values into a hold register and toggles a request, and the
ring side loads all copies at once and answers with its acknowledge. A ring
read is answered from the copies in the ring cycle of the frame.

Either reset stops the link at both ends. The signals that carry the stop
between the domains, and their synchronizers, are never cleared. They are
listed below.

===================  ===========  =============================================
Signal               From         Meaning
===================  ===========  =============================================
``core_reset_hold``  core         set by the core reset, held until the core
                                  sees ``ring_stop``
``core_stop``        core         set in reset, while ``core_reset_hold`` is
                                  set and while the core sees ``ring_stop``
``ring_stop``        ring         set by the ring reset or when the ring sees
                                  the core in reset, cleared only at an edge
                                  at which the ring sees ``core_stop`` and no
                                  core reset
===================  ===========  =============================================

The ring side clears its toggles and their synchronizers only while it sees
both stops, and the core side clears its toggles while ``core_stop`` is set.
The toggles of one side therefore change only while the other side ignores
them, and a reset cannot be taken for a toggle. The status copies are cleared
while the ring sees the core in reset, because all status values of a core in
reset are 0.
During a ring reset they are neither cleared nor refreshed.

The latencies, refusal windows and copy age that follow from this are given
in the Mossbank-CCU Interface Specification, section 7.2.

4. Units and levels
===================

4.1 Top
-------

The top's units are listed below. Each module is named ``mossbank_<unit>``
and is held in a file of the same name.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Unit
     - Function
     - Pipeline
   * - ``axi_reader``
     - descriptor queue of two, one fetch at a time into the free image
       buffer, AR bursts, retirement after the rlast of each burst, error
       marking, hand-off of the retired image to the decoder
     - next burst planned a cycle ahead, AR outputs registered, R beat
       registered at the port and written in the next cycle
   * - ``image_buffer``
     - two 256x256 SRAMs used as ping-pong buffers, one written by the
       reader while the other is read by the decoder
     - SRAM read into the decoder's prefetch FIFO
   * - ``record_decoder``
     - prefetch FIFO, two-beat window, one record a cycle, length checks,
       steering to the quadrant, credits, closing records, drop counters and
       ``PARTIAL_SLOTS``
     - section 4.3
   * - ``link_transmitter`` (4)
     - credit counter, record register, spine register of one quadrant
     - record register, spine register
   * - ``command_unit``
     - switch port register, descriptor admission, table of loads in flight,
       done-token matching, stage wait, issue and drop, swap, ``FLAGS``
     - switch port register, command unit, spine register
   * - ``ring_node``
     - top node, five configuration and twelve status registers
     - one ring register a node, registered ring ports at the top
   * - ``reset_synchronizer``
     - one for each reset, followed by the registered distribution
     - 5 edges to the last register of both levels

The command unit decides a stage in the cycle in which it reaches it. A load
enters the table at the edge after its push is accepted, so a stage that
reaches the command unit in the cycle of a push for its slot is issued at
once and delivers only words from before the load. The order is free there,
as the Mossbank-CCU Interface Specification, section 9.1, allows.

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
       branch in record order, a ``last`` record held at the head until all
       branches have drained, credit and done returns
     - FIFO, registered ``link_credit`` and ``link_done``
   * - ``context_bank`` (4)
     - one 256x128 SRAM per tile row, port registers with stage reads first
     - address and write data registers, SRAM, read capture register
   * - ``delta_expander`` (2)
     - one a branch, serving two banks: base read, correction, merge,
       encoding and write, bypass, stage reads and correction, error counts,
       injection
     - section 4.4
   * - ``secded_encoder``, ``secded_decoder``
     - Hsiao (128,120) code
     - combinational
   * - ``row_branch`` (2)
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
   * - error counters
     - inside ``mossbank_quadrant``, sum of all branches registered before
       the saturating add
     - two registers

Both levels use the wrappers ``mossbank_sram_256x256``,
``mossbank_sram_256x128``, ``mossbank_clock_gate``, ``mossbank_synchronizer``
and ``mossbank_reset_synchronizer``. No SRAM, clock gate or synchronizer is
instantiated outside them.

4.3 Record decoder
------------------

The decoder takes an image from the AXI reader once the reader has retired it
and reads its beats from the image buffer. A two-entry prefetch FIFO holds the
beats read ahead. Two beats in the FIFO or on their way from the SRAM give
0.67 beats a cycle, more than the 0.56 beats a cycle that the longest legal
record (18 bytes) needs at one record a cycle.

The FIFO feeds a two-beat window of 64 bytes in which beat k sits in half
k[0], so byte b of beat k is window byte {k[0], b}. The window does not shift,
and a half is refilled with beat k + 2 once the offset has left beat k. The
offset loop is the one path that must close in one cycle. Each window byte is
taken as a possible header, and its length field is added to its byte position
ahead of the loop, so the loop itself is a 64-way select of these sums. Bit 5
of the selected sum carries into the beat index.

The stages of the decoder are listed below.

========  =====================================================  ===========
Stage     Work                                                   Register
========  =====================================================  ===========
read      image buffer read, two beats ahead                     prefetch
                                                                 FIFO
window    FIFO head into its window half                         window
0         64-way select of the precomputed sums, next offset,    offset
          credit taken for the tile's quadrant
1         rotation of the window by the offset to 18 bytes,      stage 1
          record end against the descriptor's last beat
2         type and length checks, prefix counts of the mask      stage 2
3         delta bytes placed at their byte positions             record
========  =====================================================  ===========

From the cycle in which the decoder takes an image to the first ``link_valid``
at the quadrant is 10 cycles. The decoder takes a credit at stage 0, three
cycles before the record reaches the link transmitter. A record that fails its
checks at stage 2 may have up to two records behind it that have taken
credits, and the decoder gives those credits back in the first cycle of the
close. It then sends the closing records, one a cycle, the lowest quadrant
that holds a credit first, and frees the image buffer. The drop counters and
``PARTIAL_SLOTS`` change at that point.

4.4 Delta expander
------------------

Each branch has one expander, with one SEC-DED decoder and one encoder, and
serves the two banks of its branch. The two banks act as one port toward the
expander. A stage read due in either bank stalls the branch, and a word read
from either bank returns through the branch's one decoder.

A record is issued with its base read, passes the SRAM read and the read
capture register, is corrected and merged, encoded, and then waits in a write
queue of three entries until its bank port is free. A full record needs no
base read. The port is granted to a stage read first, then to the oldest
queued write, then to a base read, so stage reads keep their fixed latency and
writes leave the queue in record order. The merge takes its base word from the
newest queued write to the same word when there is one (the bypass), and from
the read otherwise. The expander stops issuing records while it holds three.
The pipeline, its stalls and its bypass are defined cycle by cycle in the
Mossbank-CCU Protocol Models, section 2.

Two records that name one bank word belong to one tile in two images. The
first image's ``last`` record waits at the FIFO head until all branches have
drained, and so does a closing record. The first write is therefore in the
SRAM before the second record enters its expander, and the bypass cannot be
reached from the top's ports. It is reached by a test at the ports of the
quadrant, which sends two records for one word with no ``last`` record between
them, and it is checked by the expander pipeline model.

4.5 Sizing
----------

``ROW_BRANCHES`` in ``mossbank_pkg`` moves the size most, since each branch has
one expander and one codec while the banks stay one per tile row. It was set
once, after the first synthesis of both levels, to the value whose total came
nearest the specification's 101,000 instances, and it is not overridden at
any instance. The plan took 4. Because each branch must own whole banks, 2
and 4 are the only values that the mapping serves.

The counts of the first synthesis are given below (R01 and R02: First
Synthesis and Sizing). They are mapped cells before scan flops are swapped in,
SRAMs included.

====================  ===================  ===================
Figure                4 branches (plan)    2 branches (built)
====================  ===================  ===================
quadrant cells        26,976               16,590
top cells             16,277               16,286
total of both levels  124,181              82,646
distance to 101,000   23,181               18,354
====================  ===================  ===================

Two branches came nearer, so each branch owns two banks and serves 8 tiles,
and staging takes 8 cycles. Nothing was padded and no function was cut.

5. Memories
===========

The 18 SRAMs are kit macros, listed below. Their power is an estimate.

==============  =================  ========  =============  ==========  ==========
Memory          Macro              Count     Size (um)      Word        Power,
                                                                        estimate
==============  =================  ========  =============  ==========  ==========
image buffer    fakeram7_256x256   2, top    33.25 x 84.0   256 bits    8 mW
context bank    fakeram_256x128    16        16.72 x 84.0   128 bits    5 mW
==============  =================  ========  =============  ==========  ==========

A context bank word is a codeword {check[7:0], data[119:0]} at address
{slot[5:0], tile in row[1:0]}. Both macros are single-port, with all signal
pins on the west edge on M4. They are placed R0 or MY and are not rotated. Their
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
synthesized cell area of both levels plus the 18 SRAMs over the core. Both
outlines sit on a grid of 0.432 um in x (site and M5 track) and 2.16 um in y
(row and M4 track), so that each quadrant copy keeps its rows and pin tracks
on the top's grids. The derivation from the sizing run (R02) is given below.

=====================================  =========================================
Quantity                               Value
=====================================  =========================================
quadrant, cells and SRAMs              2,421 + 5,618 = 8,039 um2
top, cells and SRAMs                   2,219 + 5,586 = 7,805 um2
total                                  4 x 8,039 + 7,805 = 39,960 um2
top core for 53%                       39,960 / 0.53 = 75,396 um2
top core, 3:1 on the grid              475.632 x 157.680 um (1101 x 0.432,
                                       73 x 2.16), 53.3%
top die                                479.952 x 162.000 um (2.16 um margin)
=====================================  =========================================

The plan's outline at four branches was about 480 x 160 um, and the first
synthesis at four branches gave 514.512 x 170.640 um (R01). The figures above
are from the sizing run (R02), and all builds since have kept this outline. In
R18 the layout targets measured the top core at 3.016:1, with channels of
3.024 um between the quadrants and 6.048 um from quadrant 3 to the first image
SRAM. The quadrant's cells and SRAMs filled 65.2% of its core after placement
and 70.0% in the final database (R17), against 61.0% from the sizing run.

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
  | spine: links, command and reset copies, clock, ring return        clk|
  +----------------------------------------------------------------------+
  west edge: ring, scan      south edge, east part: AXI4, switch command

The width of the top core is divided as below. The channels are made only as
wide as the power grid and the ring hop need.

============================  ==========
Item                          Width (um)
============================  ==========
4 quadrants of 94.608         378.432
4 channels of 3.024           12.096
east slice                    85.104
total                         475.632
============================  ==========

The height is divided as below.

=============================  ===========
Item                           Height (um)
=============================  ===========
north strip, port buffers      4.32
quadrants                      144.72
spine                          8.64
total                          157.68
=============================  ===========

The quadrant halo takes the lowest 1.08 um of the north strip, which keeps
twelve rows for the tile port buffers and their hold cells.

The spine carries 4 x 164 link and command wires past the east end of quadrant
3, on the top's horizontal layers. It was first 10.80 um high, and the top's
global routes ended without overflow on it (R07, R10). R15 then gave 2.16 um
of it to the port strip. At 8.64 um its cells fill 27% of its rows in the
final database of R15 (23% at 10.80 um in R10), and the top of R18 routed
without overflow and without a router marker.

6.3 Quadrant
------------

The four copies stand in a row along the north edge, all R0. A quadrant's die
is 94.608 x 144.72 um and its core 92.448 x 142.56 um, which its cells and
SRAMs fill to 61.0% (R02). The core has three bands that follow the data flow,
listed below from south to north.

=========================  ===========  ==========================================
Band                       Height (um)  Contents
=========================  ===========  ==========================================
link                       15.12        link receiver, command register, ring node
bank                       84.00        four SRAMs, pair channels
north                      43.44        codecs, merge and bypass logic, row
                                        branches
=========================  ===========  ==========================================

The bank band holds the four SRAMs in two facing pairs, each pair MY then R0
from west to east, so that each pair's pins face its channel. Branch 0 owns
the west pair and branch 1 the east pair. A pair channel holds only the bank
interface: address, write data and read capture registers, and the hold
buffers at the SRAM inputs. The pinless backs of banks 1 and 2 meet in the
middle, and banks 0 and 3 are flush with the core edges. The width of the bank
band is divided as below.

============================  ==========
Item                          Width (um)
============================  ==========
4 SRAMs of 16.72              66.880
2 pair channels of 12.784     25.568
total                         92.448
============================  ==========

A pair channel keeps 10.624 um of rows between the 1.08 um halos. Vertical
buses cross the bank band on M5 over the SRAMs and on M3 in the pair channels.
Soft blockages cover the mouths of each pair channel.

6.4 Top
-------

The east slice holds the two image SRAMs, facing each other across the record
decoder (about 15.6 um between them) and flush with the north core edge, the
AXI reader along the south edge under its pins, and the command unit and link
transmitters on its west side. The spine along the south edge, under the
quadrants, carries the four links, the command and reset spine registers, the
clock and the ring return. Each link's spine register is placed next to its
quadrant. Each group of tile pins stands right above the quadrant pins that
drive it, and the north strip holds the port buffers.

6.5 Pins
--------

The pin edges and layers are given below. North and south edges use M5 and
west and east edges M4.

===========  ========================================  =============  ======
Level        Ports                                     Edge           Layer
===========  ========================================  =============  ======
top          ``tile_*`` (1,000)                        north          M5
top          ``axi_*`` (324)                           south, east    M5
                                                       part
top          ``switch_*`` (9)                          south, east    M5
                                                       part
top          ring, ``ring_clk``, ``ring_rst_n``, scan  west           M4
top          ``clk``, ``rst_n``                        southeast      M4
                                                       corner
quadrant     ``tile_*`` (250)                          north          M5
quadrant     link, command, scan                       south          M5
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
about 640 um of Manhattan distance away (about 430 um along the spine to
quadrant 0's clock pin, 13 um north to it, and about 190 um inside the
quadrant). The core clock is held to 600 ps of insertion delay and 100 ps of
skew across both levels, from the ``clk`` pin to all register and SRAM clock
pins.

7.1 Latency and skew budget
---------------------------

The tree has three parts, and each level builds its part to the budget below.
All figures are taken at SS on the extracted parasitics of both levels timed
together, with each clock pin midway between its early and late arrival, as
the sign-off measures it, and each spread counts the SRAM clock pins. The
spreads hold at TT and FF too.

==============  ===============================  ===================  =============  ========
Part            From, to                         Insertion (ps)       Spread (ps)    Level
==============  ===============================  ===================  =============  ========
trunk           top ``clk`` pin to each          at most 265          10 between     top
                quadrant ``clk`` pin                                  the four taps
quadrant tree   quadrant ``clk`` pin to its      at most 265          45             quadrant
                registers and SRAMs
top own tree    top ``clk`` pin to its           mean within 10 of    45             top
                registers and SRAMs              the quadrants' mean
==============  ===============================  ===================  =============  ========

The trunk ends, and the quadrant tree begins, at the input of the first cell
behind the quadrant clock pin, so the few um of the pin net inside the
quadrant count to the trunk. At the top the trunk's tap drives that pin, not
the BUFx2 of the quadrant's constraints. The means leave the SRAM clock pins
out, as the port budgets do. The quadrants' mean is taken over the registers
of all four quadrants. The top's flow estimates it before extraction as the
trunk's mean tap arrival plus the quadrant's mean register arrival from the
routed quadrant's views.

The trunk and the quadrant tree have 530 ps between them, which the sums
below fix. Their split is derived from R32, the repeat of the closing run
R31. Timed flat on its routed databases, the taps arrived at 236.4 to 239.5
ps and every quadrant tree took 240.5 ps behind its tap, 480.0 ps in all.
The 530 ps are divided in proportion to these two figures and rounded to 5
ps, which gives each part 265 ps and leaves the trunk 25.5 ps and the
quadrant tree 24.5 ps above its figure. The earlier split of 230 and 300 ps
came from estimates made before layout. Every routed trunk has taken more
than 230 ps (233.7 ps in R18, 239.5 ps in R31), while the quadrant tree
stayed about 60 ps below its 300 ps.

The budget adds up as below.

=============================  ===================================  =========
Figure                         Sum                                  ps
=============================  ===================================  =========
latest quadrant register       trunk 265 + quadrant 265             530
latest top register            530 + 10 + 45 / 2                    563
insertion delay                the larger of the two                563
spread of quadrant registers   taps 10 + quadrant 45                55
skew, both levels              55 + 10 + 45 / 2                     88
reserve on insertion delay     600 - 563                            37
reserve on skew                100 - 88                             12
=============================  ===================================  =========

The skew shares 10, 45 and 45 ps add up to 100 ps only if the top's
registers lay wholly beside the quadrants'. Centred on the quadrants' mean,
they overlap them, which leaves 12 ps. The reserve on insertion delay is
there for the drift between the estimates of the clock tree stage and
extraction, which each level closes on its routed database. With all
quadrant registers within 45 ps of each other, the port registers also stay
within the sign-off window of 50 ps around the quadrant's mean arrival at
all corners.

7.2 Quadrant tree
-----------------

The quadrant's tree is built by script from its clock pin at the centre of
its south edge, in four levels of LVT buffers on M4 and M5. The levels are
listed below.

==========  ===================================================  ============
Level       Cells and place                                      Drives
==========  ===================================================  ============
root        BUFx24 at the clock pin, and a second one beside it  hubs
hub         BUFx24, one for each region: north band, west and    branches and
            east pair channel, link band. The north hub stands   clock gates
            at the bank band's north edge above the clock pin
branch      BUFx24 over at most 8 leaves, or a clock gate with   leaves
            a buffer beside it
leaf        BUFx16f over at most 24 register clock pins, or one  registers,
            SRAM clock pin                                       SRAMs
==========  ===================================================  ============

The first root drives the north hub over a spine that runs 100 um straight
north on M5 over the seam between banks 1 and 2, where no cell can stand,
and the second root drives the hubs of the pair channels and the link band.
The SRAM clock pins sit at the level of the registers, and each clock gate
stands in its group, one level above its leaves, so that a gated branch and
an ungated one differ only by the gate. After the tree is built, each level
is trimmed to its latest sibling by slower cells and delay buffers, and the
levels come out equal. The ring clock has a root at its west pin, a hub and
one level of leaves.

7.3 Top tree
------------

The top's tree is built by script from the clock pin at the southeast corner
along the spine. Its parts are listed below.

===========  ===============================================================
Part         Structure
===========  ===============================================================
trunk        a BUFx16f root at the clock pin, one BUFx16f repeater, a split
             midway between the clock pins of quadrants 1 and 2, two halves,
             and a BUFx12 tap right below each quadrant clock pin
own groups   seven regional groups of the top's registers (east slice,
             channel between the image SRAMs, AXI4 ports, AXI4 ports beside
             the SRAMs' write pins, switch command ports, spine west and
             spine middle), each with a feed, a BUFx4 delay chain, a root and
             its own tree
ring clock   a trunk of the same shape from the ``ring_clk`` pin on the west
             edge, and three regional groups of ring registers
===========  ===============================================================

The wires from the split to every tap are equal, so the four taps match
without tuning. The east slice and port groups are fed beside the trunk's
repeater, and the spine groups at the trunk's halves. Each group therefore
shares part of the trunk with the quadrants beside it. An earlier single tree
of the top's registers across the spine shared only its input buffer with the
quadrants, and balanced at SS it spread to 67 to 75 ps at FF (Mossbank-CCU
Design Review, section 1.6, DR-33). Each group's delay chain is matched to the
mean tap arrival plus the routed quadrant's mean register latency, which is
taken from views written from an SDC without ``set_driving_cell``. The match
is made on placement estimates in the clock tree stage and again on the
extracted routed clock nets in the repair round. The image SRAMs' clock pins
hang on their group's tree at the level of its registers, not on a macro tree
of their own.

In R31 the four taps arrived at 236.4 to 239.5 ps on the extraction at SS,
within the trunk's share of section 7.1 (Mossbank-CCU Design Review, section
1.6, DR-34). Timed flat across both levels at SS in R31, the insertion
delay was 478.9 ps and the skew 43.2 ps, against limits of 600 ps and
100 ps.

Clock gates are few, one for each register group, at one level directly above
their leaves, and each gated net gets a subtree balanced against the ungated
ones. Clock nets use M4 and M5 in the quadrant and M5 to M7 at the top,
with the trunk's east-west run on M6, because M7 is vertical in the kit. The
clock cells are LVT buffers and inverters only. The ring clock enters at the
west and is not balanced against the core clock.

At the top, each quadrant clock pin stands for its registers one quadrant tree
earlier, so the top's port register check sees it about the quadrant's mean
insertion delay before the top's own port registers. The top's configuration
lists these pins under ``[[timing.offset]]`` with that reason, and a flat
timing script holds the port registers of both levels to the sign-off window
around their mean arrival.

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
     - Design
   * - bank read, correct, merge, encode, write
     - read capture register in the pair channel next to the SRAM pins
       (0.240 ns clock to output with the derate), a select of the branch's
       two banks by their read valid, then correct and merge, encode and
       write in stages of their own, with the bypass source chosen a cycle
       ahead. The upper bank of each branch has four copies of its read
       valid register, each selecting one 32-bit quarter of the codeword,
       while the register itself drives the tile select and the stage and
       error strobes.
   * - record alignment
     - length carried in the header and added to each byte position ahead
       of the loop, so the offset recurrence is a 64-way select of 6-bit
       sums, with extraction, checks and delta placement in later stages
   * - spine links and commands, up to 430 um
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
the 200 worst endpoints, so that the timing of each stage with its margin lies
within 10 ps of sign-off or is pessimistic to it. Each level has its own
margins, fitted on R32 as the largest difference of stage slack over
extracted slack, rounded up to 5 ps, or the earlier value where that is
larger. They are listed below.

============  ==========  ==========  ==============================================
Stage         Quadrant    Top         Use
              (ps)        (ps)
============  ==========  ==========  ==============================================
synthesis     295         305         ABC delay target, period less uncertainty less
                                      margin
placement     275         295         reported against the placed WNS
clock tree    210         150         setup repair after the tree
route         160         115         setup repair on global routes
hold          20          20          hold repairs, not correlated
============  ==========  ==========  ==============================================

The synthesis stage is timed on a coarse placement of the netlist with the
clocks at the budget latencies of section 7.1. The per-layer R and C of the
set-up are held to within 5% of each layer's R and C summed over the
extracted network of the level's routed signal wire, and were fitted on
R32 as well. Both are judged on a later build that they were not fitted on.
The methods and the figures of each item are kept in the Mossbank-CCU
Correlation Record, sections 1, 2 and 5.

9. Power
========

The static IR-drop limit of 3% per rail is divided between the levels, because
their drops add. The quadrant has 1.5% from its supply pins to its cells, and
the top 1.5% from its pins to its cells and to the quadrant pins.

The SRAM power estimates used for the grid are given below. The power of the
block is taken from the workload run at TT, with each SRAM at its estimate.
It was 37.2 mW for each quadrant (R17) and 180.3 mW for the whole block
(R18). Both figures are estimates, because the SRAMs' part rests on the
figures below and the activity comes from a run without cell delays, which
leaves out glitch power.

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

All flops are on scan chains except the first stage of each synchronizer and
the flops of the reset synchronizers. The second stage of a synchronizer is a
scan flop, and a chain may pass through it, but no chain ends on a first stage.
No chain mixes the two clock domains. The ten top-level chains are assigned
as below, with their lengths from the stitched databases of R17 and R18.

==========  ==============  ============  ======  ========
Chain       Level           Domain        Flops   Output
==========  ==============  ============  ======  ========
2q          quadrant q      ``clk``       4,385   inverted
2q + 1      quadrant q      ``ring_clk``  116     true
8           top             ``clk``       3,841   inverted
9           top             ``ring_clk``  352     true
==========  ==============  ============  ======  ========

With ECO 1 (section 12.2) the quadrant chains 2q hold 4,456
flops and come out true, and the chains 2q + 1 hold 130 flops.

ASAP7's scan flops have no asynchronous reset, so all state uses synchronous
reset. They have only an inverted output, so a chain with an odd number of
flops comes out inverted. Clock gates are ICGx1 cells behind
``mossbank_clock_gate``, with the test enable on ``scan_en``. The scan
outputs are driven low in the RTL, and the chains are stitched after
placement by location. The longest chain sets the load of all chains at
4,385 shift cycles.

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
     - sustained loads, stages and swaps, throughput, the load rate of
       section 2.6, the activity for power, and the figures
       ``stage_cycles``, ``swap_latency_cycles`` and ``row_branches``
   * - ``loads``
     - queue and table limits, zero and oversize descriptors, a stage in each
       cycle of a load, two loads to one slot with a stage between, loads
       chained through their base slots, done tokens and closing records
       behind writes held by stage reads, with no core reset between rounds
   * - ``images``
     - every record type, short descriptors, length errors at the first, a
       middle and the last record, a length error at quadrant 3's last
       record then a second load, a length error after a bank's first record
       then a load based on that slot
   * - ``axi``
     - bursts at 4 KB boundaries, back-pressure, an error beat on each burst
       of a two-burst image, two error images in a row, an AXI-error image
       then a second load, each completing on its own tokens, and its stage
   * - ``switch``
     - stage latency, a swap 12 cycles after a stage and one cycle earlier,
       stages 1 cycle apart (the second dropped) and 8 cycles apart (both
       taken), a stage of a busy slot then a swap 12 cycles after it is
       sampled (``FLAGS[0]`` set), a swap 1 to 3, 10, 11 and 12 cycles after
       a waiting stage's release (``FLAGS[0]`` set up to 10), stages that
       wait, ignored operation codes
   * - ``ring``
     - hop addressing, reads and writes of every register, unanswered frames,
       back-to-back reads of changing status registers within the copy age,
       pushes to a full queue, events refused while crossing, events 3 ring
       cycles apart
   * - ``core_reset``
     - a core reset alone in mid-traffic and in mid-burst, then new loads
       complete, pushes in each ring cycle around its assertion, an access in
       the first cycle after it, after odd and even numbers of event writes
   * - ``ring_reset``
     - a ring reset alone in mid-traffic and in each cycle of a crossing,
       configuration defaults, an access in the first cycle after it
   * - ``reset_lengths``
     - both resets at the minimum length, alone and together, from a random
       state and in each cycle of a transfer between the clocks
   * - ``ecc``
     - single and double injections in every bank, a single-bit error on
       every data bit of every decoder, the counters, double errors through
       the expander and the stage, a second arm before the injection
   * - ``length_errors``
     - repeated length errors at every quadrant, each followed by loads and
       stages of the same slots, so that a lost link credit shows as a hang
   * - ``capture``
     - with ECO 1: the capture of a stage and of a base read,
       the first word held, ``further``, the clear, two banks in one cycle,
       the clear swept across a word's edges and the status read across the
       copy age, clear against arm, a ring reset and a core reset alone in
       mid-traffic, a double error in reachable read cycles of a stage

The workload run prints ``FIGURE stage_cycles`` (first to last ``tile_write``
of one stage), ``FIGURE swap_latency_cycles`` (from the cycle in which the swap
is sampled at its port to the cycle in which ``tile_swap`` is high at all 8
branches) and ``FIGURE row_branches``. The locked goals bound the swap latency
to 6 cycles and the product of stage cycles and row branches to 16.

The workload run also measures the load rate of section 2.6 on two streams of
ten loads, one of a full image and one of a delta image, and prints it as
``FIGURE load_full_records_per_cycle``, ``load_full_words_per_cycle``,
``load_delta_records_per_cycle`` and ``load_delta_words_per_cycle``. Records
are timed by the AXI requests, which follow the decoder's period, and each
image must take at most one period. Words are timed by two waiting stages,
released when the third and the last load of the stream complete. They may
take ``BRANCH_TILES`` cycles more than the periods, because the first of these
stages holds every bank port for that long, and the words figures include
those cycles.

The bypass of section 4.4 cannot be reached from the top's ports. A second
testbench drives the ports of the quadrant with records that the top does not
send (runs ``bypass``, ``stage_interleave``, ``link``, ``ecc``,
``resets`` and, with ECO 1, ``capture``), and counts for the
quadrant's coverage and mutants. Its ``capture`` run adds base reads of both
branches in one cycle, the bypass rule for the capture and a double error in
each of the 16 read cycles of a stage (DR-56), which the top reaches only in
read cycles 0 and 4 of each branch. Its run
``link`` also sends streams of 48 records to one branch and to both, and
checks the quadrant's rates of section 2.6, that a branch takes each group of
three records in consecutive cycles, and the time to the final record's
``link_done``.

11.2 Protocol models
--------------------

Two Murphi models are checked before the RTL of the link and the expander, one
of the credit link with record order, done tokens, stage and swap commands and
one side's reset, and one of the expander's read-modify-write pipeline on one
bank with stage reads, bypass and stall. They are run by ``make model`` and
described in the Mossbank-CCU Protocol Models. Each counterexample found under
an earlier or broken rule is a bench test, listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - Model run
     - Test
     - Bench run
   * - ``credit_plan_axi``
     - an AXI-error image, then a second load, each completing on its own
       four tokens
     - ``axi``
   * - ``credit_plan_length``
     - a length error at quadrant 3's last record, after quadrants 0 to 2
       have had theirs, then a second load: one token per quadrant and image
     - ``images``
   * - ``credit_plan_stage``
     - stages 1 cycle apart (the second dropped and counted) and 8 cycles
       apart (both taken)
     - ``switch``
   * - ``credit_swap_sampled``
     - a stage of a busy slot, then a swap 12 cycles after the stage is
       sampled but before its last ``tile_write``: ``FLAGS[0]`` set
     - ``switch``
   * - ``credit_top_reset``, ``credit_quadrant_reset``
     - a core reset in mid-traffic with records in the FIFOs and tokens in
       flight, then new loads complete
     - ``core_reset``
   * - ``expander_no_retain``
     - a length error after a bank's first record, then a load based on
       that slot: the tile's word is built on the dropped load's word
     - ``images``

11.3 Project checks
-------------------

The sign-off command runs on each level with its configuration
(``signoff/mossbank.toml`` and ``signoff/mossbank_quadrant.toml``). The
items that it does not measure are held by the project's scripts, listed
below.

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

12. Changes after release
=========================

12.1 Capture of the first uncorrectable word (ECO 1)
----------------------------------------------------

``UNCORRECTABLE_COUNT`` tells software that a quadrant has met a double
error, but not which context holds it, so all 64 slots must be read back to
find it. ECO 1 adds a capture register to each quadrant node. It holds the
first uncorrectable word that a stage read or an expander base read meets
after the capture was last cleared, and software reads it over the ring. The
registers, their bits and the outcome of each pair of requests that can meet
are given in the Mossbank-CCU Interface Specification, sections 6.5, 7.4 and
9.4.

The change is inside the quadrant and is made as an ECO on the layout of
release 1.3. The top's netlist and layout, and the quadrant's ports, pins and
outline, are unchanged. The change is kept as patches to the RTL and
testbench of release 1.3. ECO 1 is deferred, so the current design does not
contain the capture register.

12.2 Logic
----------

The capture takes exactly the words that ``UNCORRECTABLE_COUNT`` counts. The
logic added is listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 52 13 13

   * - Unit
     - Change
     - Flops (clk)
     - Flops (ring)
   * - ``delta_expander`` (2)
     - source, bank, tile and slot of the word checked at the read capture,
       registered beside the ``uncorrectable`` flag; the slot is the stage
       slot for a stage read and the record's base slot for a base read,
       whose register in the record pipeline (6 flops), unread in release
       1.3 and removed by synthesis, is kept again
     - 2 x 16
     -
   * - quadrant stage sequencer
     - the requested slot delayed to the read capture of its stage read:
       ``stage_slot`` already holds the slot requested in the cycle before,
       and two registers follow it
     - 12
     -
   * - quadrant capture register
     - valid, further-word bit, source, bank and word address, loaded from
       the expanders' flags and fields, cleared by the clear event and the
       core reset
     - 13
     -
   * - ``ring_node``
     - a second event address (0x09) that shares the event crossing, with
       the event's kind carried beside the configuration word; a fourth
       status register
     - 1 + 13
     - 1 + 13

The edges of one word are given below, with e the edge at which its read
capture register is loaded (k + 3 for a stage sampled at edge k).

======  ===========================================================
Edge    Registers loaded
======  ===========================================================
e       read capture register of the bank
e + 1   ``uncorrectable`` flag and the word's fields in its expander
e + 2   capture register and the per-cycle sums
e + 3   ``UNCORRECTABLE_COUNT``
======  ===========================================================

The capture register is loaded from registers only, so its logic has a full
cycle and lies off the read, correct and merge path.

The second event address is a parameter of ``ring_node`` that the top node
does not set, so the top's logic is unchanged. The ring side loads the
configuration word only for an arm, and the core copies the injection
settings only for an arm, so a clear leaves the armed injection and its
settings as they are whatever the ring side holds. The event kind crosses
with the configuration word and is qualified by the same request toggle.

The 85 new flops (71 on ``clk`` and 14 on ``ring_clk``) make the quadrant's
core chain 4,456 flops long and its ring chain 130. Since a scan flop has
only an inverted output, the core chains of the quadrants (top chains 0, 2, 4
and 6) change from inverted to true output, and the ring chains stay true.
The longest chain of the top sets the shift length at 4,456 cycles.

12.3 Layout
-----------

The ECO is a scripted stage on the quadrant's released final database. The
kit's spare cells are not placed in the design, so every layer may change.
The steps and their reasons are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Step
     - Action
     - Reason
   * - functional patch
     - The patched RTL is synthesized with the script of release 1.3. The
       new registers, and the existing registers whose next state the RTL
       change alters (the 14 ``ring_out_data`` bits, the 16-bit refused
       counter, the event toggle, the arm and the 17 injection settings),
       have their cones copied from the patched netlist into the database
       down to registers, ports and macros, matched by register name. New
       registers come in as the scan flops of the flow, with their test
       enable on ``scan_en``. Old gates left without a load are removed.
       The registers whose cone differs structurally from the released
       netlist are reported beside the list.
     - No tool computes a patch, and register names are kept by
       synthesis. The equivalence check against the patched synthesized
       netlist proves the result, and fails if the list misses a change.
   * - placement
     - Fillers are removed. The new cells are placed in rounds, each at the
       centre of its neighbours that are already placed, starting from the
       cells joined to start cells. The detailed placer legalizes them with
       every start cell locked and the pair channels blocked. Each new
       cell's distance from its computed position is reported.
     - Start cells and the clock tree stay where they are, and the pair
       channels keep their rows for the bank interface.
   * - scan
     - Each new flop is inserted in the chain of its clock between the two
       consecutive flops where it adds the least wire. The chain report is
       written again.
     - Chains are stitched by location, as in the flow, without reordering
       the released chain.
   * - clock
     - Each new flop's clock pin joins the nearest leaf net of its clock's
       tree that lies within 15 um of the flop, is not behind a clock
       gate, clocks no port register and keeps at most 24 sinks with it.
       Where no leaf qualifies, a twin of the nearest leaf's buffer, the
       same cell fed from the same net, is placed beside the flops and
       clocks them. The sinks of each leaf touched are reported, and the
       twins are listed among the exceptions of the ECO's sign-off.
     - The released tree's cells and places are kept. A leaf keeps the
       tree's own fanout limit, and the port registers keep the arrival
       that the top was matched to. The first run of the stage joined a
       flop to the nearest leaf with room, 142 ps of clock wire away, and
       its hold read -84.4 ps; a twin keeps every new sink near its
       leaf, at the cost of new tree cells.
   * - repair
     - ``repair_design`` and setup and hold repair with the flow's margins,
       with every start cell and unchanged net set dont_touch. New buffers
       are legalized with the start cells locked. The nets over the slew
       limit less the round's margin are then repaired again on
       global-route parasitics, first by ``repair_design`` and then by a
       repeater halfway to their late loads, in up to three passes while
       the count falls, and the guides of those routes are dropped.
     - The copied cones are unsized, and repair must buffer new loads
       rather than resize or move released cells. On placement estimates
       the third run met every slew limit, and its extraction read 44 pins
       over the limit, up to 698 ps, on nets that ran round the banks.
   * - routing
     - Incremental global routing with the wires of the new and changed
       nets removed, then detailed routing. Nets on which the router finds
       no pin access have their wires removed and are routed again, and
       the nets within 1 um of a router marker are routed again while the
       markers fall. A repair round on the extraction follows where slew,
       setup or hold misses its margin; with setup and hold met it only
       puts repeaters on the nets over the slew limit.
     - Other nets keep their wiring unless the router must move one to
       reach a new pin. In the first runs the round's resizes, taken back
       afterwards, left a start flop's pin without router access.
   * - fill and views
     - Fillers, final extraction, GDS and each corner's view in a session
       of its own.
     - As for the released database.

The top is not rebuilt. Its released final database is judged with the
ECO'd quadrant's views, and its GDS is streamed again with the ECO'd
quadrant's GDS.

12.4 Bounds
-----------

The bounds that the ECO's sign-off holds are derived from the change, with
fillers and tap cells left out of the counts. The plan estimates 85 new flops
and about 420 gates for their cones and the cones copied again, about 550
cells with the repair buffers, and about 300 old gates left without a load.
The nets rerouted are the about 600 nets of the new cells, about 150 nets
that gain a sink at the boundary of a copied cone, about 150 that lose one
to a removed gate, 170 scan nets split by the 85 new flops, and up to 10 clock
leaves, about 1,070 in all. Each bound is 1.5 times its estimate, as listed
below.

===========================  =========  ==========================================
Figure                       Bound      Derived from
===========================  =========  ==========================================
cells added                  900        about 600 new cells
cells removed                500        about 330 dead gates
cells resized                0          start cells dont_touch in repair
start cells moved            0          every start cell locked
nets rerouted                1,600      about 1,070 new and changed nets
===========================  =========  ==========================================
