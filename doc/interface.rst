.. ============================================================================
.. interface.rst  Mossbank-CCU ports, formats and registers
.. ============================================================================

=====================================
Mossbank-CCU Interface Specification
=====================================

Mossbank-CCU feeds one 8x8 tile array with configuration contexts. It is
seen from the chip through its ports and the ring registers of both levels,
which are defined here fully enough to verify the block from its ports.
Widths are given for ``ROW_BRANCHES`` = 2, the value in ``mossbank_pkg``,
with each branch serving two banks (8 tiles).

1. Conventions
==============

1.1 Clock cycles
----------------

All core-side ports are sampled and driven on the rising edge of ``clk``, and
all ring ports on the rising edge of ``ring_clk``. A latency of N cycles means
that an input sampled at edge k causes an output register to change at edge
k + N - 1, so that a receiver sampling at edge k + N sees the new value.
Five registers lie between the switch port and ``tile_swap``, which gives the
swap latency of 5 cycles.

1.2 Tiles, quadrants, banks and branches
----------------------------------------

The array tile t (0 to 63) lies in array row r = t[5:3] and column c = t[2:0].
The quadrant, bank and branch that serve it are given below.

==================  ===========================  ============================
Item                Value                        Note
==================  ===========================  ============================
quadrant q          2 * r[2] + c[2]              instance ``u_quadrant<q>``
bank b              r[1:0]                       one 256x128 SRAM per tile row
tile in row         c[1:0]
quadrant tile       {b, c[1:0]}                  0 to 15
bank word address   {slot[5:0], c[1:0]}          8 bits
branch              b * ROW_BRANCHES / 4         owns whole banks
tile_select         index of the tile in its     {b[0], c[1:0]} for 2 branches,
                    branch                       c[1:0] for 4
==================  ===========================  ============================

``ROW_BRANCHES`` may be 2 or 4, since each branch owns whole banks. A branch
serves 16 / ``ROW_BRANCHES`` tiles (``BRANCH_TILES``), and ``SELECT_BITS`` =
log2(``BRANCH_TILES``). At the top, branch g = q * ``ROW_BRANCHES`` + branch
uses ``tile_data[120*g +: 120]``, ``tile_select[SELECT_BITS*g +: SELECT_BITS]``,
``tile_write[g]`` and ``tile_swap[g]``.

2. Top-level ports
==================

The ports of ``mossbank`` are listed below by interface.

========================  =====  ======  ===================================
Port                      Dir    Width   Function
========================  =====  ======  ===================================
clk                       in     1       core clock, 1.0 GHz
rst_n                     in     1       core reset, active low, asynchronous
                                         assertion, also ARESETn of the AXI port
ring_clk                  in     1       ring clock, 100 MHz, asynchronous
ring_rst_n                in     1       ring reset, active low, asynchronous
                                         assertion
scan_en                   in     1       scan shift enable (0 in mission mode)
scan_in                   in     10      scan chain inputs
scan_out                  out    10      scan chain outputs
switch_valid              in     1       switch command valid
switch_op                 in     2       1 stage, 2 swap, 0 and 3 ignored
switch_context            in     6       slot to stage
axi_arid                  out    4       always 0
axi_araddr                out    40      burst address, beat aligned, not
                                         reset, valid while ``axi_arvalid``
axi_arlen                 out    8       beats - 1, not reset, valid while
                                         ``axi_arvalid``
axi_arsize                out    3       always 5 (32 bytes)
axi_arburst               out    2       always 1 (INCR)
axi_arvalid               out    1
axi_arready               in     1
axi_rid                   in     4       a beat with rid other than 0 is an
                                         error beat
axi_rdata                 in     256
axi_rresp                 in     2       any value but 0 is an error beat
axi_rlast                 in     1
axi_rvalid                in     1
axi_rready                out    1       high whenever the core is out of
                                         reset (section 8)
ring_in_valid             in     1       ring frame word valid
ring_in_data              in     16      ring frame word
ring_out_valid            out    1
ring_out_data             out    16
tile_data                 out    960     8 branches of 120 bits
tile_select               out    24      8 branches of 3 bits
tile_write                out    8       shadow write strobe, one per branch
tile_swap                 out    8       swap strobe, one per branch
========================  =====  ======  ===================================

Chains 2q and 2q + 1 of the top are the core and ring chains of quadrant q,
chain 8 is the top's core chain and chain 9 the top's ring chain. In the RTL
the scan outputs are driven low, and the chains are stitched after placement.

3. Quadrant ports
=================

The ports of ``mossbank_quadrant`` are listed below. ``rst_n`` and
``ring_rst_n`` of the quadrant are synchronous resets, registered at the top in
the domain of their clock.

========================  =====  ======  ===================================
Port                      Dir    Width   Function
========================  =====  ======  ===================================
clk                       in     1       core clock
rst_n                     in     1       synchronous core reset, active low
ring_clk                  in     1       ring clock
ring_rst_n                in     1       synchronous ring reset, active low
scan_en                   in     1
scan_in                   in     2       0 core chain, 1 ring chain
scan_out                  out    2
link_valid                in     1       record valid
link_record               in     153     record, section 5
link_credit               out    1       one pulse for each FIFO entry freed
link_done                 out    1       one pulse for each image finished
command_stage             in     1       stage strobe
command_swap              in     1       swap strobe
command_context           in     6       slot of the stage
ring_in_valid             in     1
ring_in_data              in     16
ring_out_valid            out    1
ring_out_data             out    16
tile_data                 out    240     2 branches of 120 bits
tile_select               out    6
tile_write                out    2
tile_swap                 out    2
========================  =====  ======  ===================================

4. Context images
=================

4.1 Image layout
----------------

An image is 64 records, one for each tile in tile order 0 to 63, starting at
the first byte of the image's first beat. Byte j of beat k is image byte
32k + j and is carried on ``axi_rdata[8j+7:8j]``. Records are byte aligned and
follow each other without gaps. Bytes after the 64th record are ignored.

4.2 Record format
-----------------

Each record starts with a header byte. Bits [7:6] give the type and bits [5:0]
the record's length in bytes, the header included.

The three record types are given below. Data byte i of a word is bits
[8i+7:8i], for i from 0 to 14.

==========  ====  ========================  ===============  ===================
Type        Code  Bytes after the header    Length           Word written
==========  ====  ========================  ===============  ===================
unchanged   0     none                      1                the base word
full        1     data bytes 0 to 14        16               the record's word
delta       2     mask[7:0], mask[14:8],    3 + ones(mask)   the base word with
                  then one byte for each                     each masked byte
                  set mask bit, lowest                       replaced
                  first
==========  ====  ========================  ===============  ===================

A record is malformed, and the image has a length error, when the type is 3,
the length differs from the table, bit 7 of the second mask byte is set, or
the record's last byte lies beyond the descriptor's last beat.

5. Link record
==============

The top sends each record to its quadrant as one 153-bit link record.

=============  =========  =============================================
Field          Bits       Meaning
=============  =========  =============================================
last           152        the quadrant's last record of this image
close          151        closing record, which writes nothing
tile           150:147    quadrant tile {bank, tile in row}
target         146:141    target slot
base           140:135    base slot
mask           134:120    bytes taken from ``data``
data           119:0      record bytes, placed at their byte positions
=============  =========  =============================================

An unchanged record has a mask of 0, a full record a mask of all ones, and a
delta record the mask that it carries, with each delta byte moved to its byte
position. Data bytes outside the mask are 0 in all records. The quadrant reads
the base word unless the mask is all ones. The word written is
``(base & ~m) | (data & m)``, where m expands each mask bit to its byte.

A closing record has ``last`` and ``close`` set, a tile field of 15, the
load's target and base slots, a mask of 0 and data of 0. The quadrant ignores
its tile field.

Each quadrant starts with ``LINK_CREDITS`` = 4 credits after a core reset. The
top sends a record only while it holds a credit. The quadrant pulses
``link_credit`` once for each record that leaves its FIFO, which a record does
when it enters the input register of its branch's expander, or a closing
record when it is consumed.

A record with ``last`` set waits at the head of the FIFO until all branches of
the quadrant have written all records before it. ``link_done`` then pulses once,
after the edge at which the SRAM samples the write of that record, or, for a
closing record, after the edge at which it leaves the FIFO.

6. Operation rules
==================

6.1 Loads
---------

A descriptor push is accepted when its length is 1 to 256 beats, the descriptor
queue (two entries) has room and the table of loads in flight (8 entries) has
room. Otherwise it is refused and counted in ``REFUSED_COUNT``. A descriptor
leaves the queue, and the occupancy in ``LOAD_STATUS``, when its fetch starts,
two cycles before its first ``axi_arvalid``. Fetches run one at a time, and a
fetch starts only when an image buffer is free and the decoder has taken the
previous image.

From its acceptance until all four quadrants have returned its done token, the
load is in flight and its target slot is busy. A load accepted while a stage
of its target slot is already issued does not change what that stage
delivers, because the load's first bank write comes more than
4 + ``BRANCH_TILES`` cycles after its acceptance, since its image must first
be fetched and decoded.

The AXI reader splits an image into INCR bursts and issues them in address
order. Each burst runs to the end of its 4 KB page (at most 128 beats) or of
the image, whichever comes first. ``axi_arvalid`` is low for at least one
cycle after each AR handshake. A burst ends at the beat with ``axi_rlast``
set, and the number of beats is not checked against ``axi_arlen``. A beat that
arrives while no fetch is active is ignored. The image is retired after the
rlast of each burst issued for it. It is in error if any of its beats was an
error beat.

An image in error is dropped. The decoder sends one closing record (``last``
and ``close`` set) to each of the four quadrants, so that each returns one done
token. It is counted in ``DROPPED_COUNT`` and in ``AXI_ERROR_COUNT``.

A good image is decoded one record a cycle in tile order. The record of each
quadrant's last tile (27, 31, 59 and 63 for quadrants 0 to 3) carries ``last``.
A record is sent only after its checks pass. On a length error the image is
dropped at that record. Nothing from it is sent, a closing record goes to each
quadrant that has not yet been sent its record with ``last``, the target slot's
bit in ``PARTIAL_SLOTS`` is set, and the image is counted in ``DROPPED_COUNT``.
``PARTIAL_SLOTS`` and both drop counters change when the image buffer is
freed, a few cycles after the error is found.

Quadrants handle records in order. The n-th done token of each quadrant belongs
to the n-th accepted load, and a load leaves the table when all four tokens are
in. Loads are applied in the order in which they were accepted. A load whose
base slot is an earlier load's target therefore reads the words that the
earlier load wrote.

6.2 Stage
---------

A stage command for an idle slot is issued by the command unit in the cycle
after it is sampled. A stage command for a busy slot waits until no load in
flight targets the slot, and is then issued. Once issued, each branch writes
its tiles in ``tile_select`` order, one a cycle, all branches in the same
cycles.

The fixed stage latency is 9 cycles. For a stage sampled at edge n on an idle
slot, the first ``tile_write`` is high after edge n + 8 and the last after edge
n + 7 + ``BRANCH_TILES`` (n + 15 for 2 branches). The words are read from the
slot, corrected and delivered.

``tile_select``, ``tile_write`` and ``tile_swap`` are 0 after a core reset.
``tile_data`` is unknown from reset until the first stage. Between stages
``tile_data`` and ``tile_select`` hold their last values.

A stage command is dropped and counted in ``STAGE_DROP_COUNT`` when, at the
cycle in which it reaches the command unit, another stage is waiting, or
another stage was issued fewer than ``BRANCH_TILES`` cycles before, a waiting
stage counting as issued when it is released. Stage commands for idle slots
sampled ``BRANCH_TILES`` cycles apart (8 for 2 branches) are therefore both
taken.

6.3 Swap
--------

A swap command raises ``tile_swap`` at all branches of all quadrants for one
cycle, after edge n + 4 for a command sampled at edge n (latency 5). It is not
delayed or dropped. When the swap is sampled fewer than 4 + ``BRANCH_TILES``
cycles after the last issued stage was sampled (12 cycles for 2 branches), or
while a stage waits, ``tile_swap`` does not follow the last ``tile_write``,
and bit 0 of ``FLAGS`` is set. The rule is applied at the command unit, where
the flag is set when the swap reaches it fewer than 4 + ``BRANCH_TILES``
cycles after the last stage was issued, or while a stage waits. For a stage of
an idle slot, which is issued in the cycle after it is sampled, this is the
same as counting from the samples at the port. A swap sampled 4 +
``BRANCH_TILES`` or more cycles after a stage of an idle slot follows its last
``tile_write``.

6.4 Pipelines at the quadrant ports
-----------------------------------

The top registers each command in its switch port register (edge n), the
command unit (n + 1) and a spine register (n + 2), which drives the quadrant's
command ports. Inside the quadrant, ``command_swap`` sampled at edge k sets
``tile_swap`` after edge k + 1. ``command_stage`` sampled at edge k is followed
by the bank address register (k + 1), the SRAM read (k + 2), the read capture
register (k + 3), the corrected word register (k + 4) and the row branch
register (k + 5). The first ``tile_write`` is therefore high after edge k + 5.

The transmitter's record register drives a spine register, which drives
``link_valid`` and ``link_record``. ``link_credit`` and ``link_done`` leave the
quadrant from registers and pass one spine register at the top.

6.5 Errors
----------

Words are stored as Hsiao (128,120) codewords {check[7:0], data[119:0]}. The
column of data bit i has odd weight. It is the i-th 3-of-8 pattern in
increasing order for i from 0 to 55, the (i-56)-th 5-of-8 pattern for i from
56 to 111, and the (i-112)-th 7-of-8 pattern for i from 112 to 119. Check bit
j is the XOR of the data bits whose column has bit j set.

A read with a syndrome of odd weight is corrected and counted in
``CORRECTED_COUNT``. A read with a nonzero syndrome of even weight is a double
error and is counted in ``UNCORRECTABLE_COUNT``. A stage delivers the data bits
of such a word as read. A record whose base word has a double error merges onto
the base word's data bits as read, and writes the merged word with check bits 0
and 1 inverted, so that it still reads as a double error. A base taken by
bypass from a queued write keeps that write's double error mark, so the
record's word is marked in the same way. All base reads and stage reads are
checked, except a base read whose word the bypass replaces.
The SRAM word there may never have been written, and it is neither used nor
counted. A word whose read capture register is loaded at edge e reaches
the counter at edge e + 3, because the expander's flag and then the sum of
all branches are registered first.

When ``INJECT_ARM`` is written, the next codeword that the expander writes to
the bank named in ``INJECT_CONTROL`` has bit ``INJECT_BIT_0`` inverted, and bit
``INJECT_BIT_1`` too when ``INJECT_CONTROL[8]`` is set. With both bits equal,
the two inversions cancel and the codeword is written unchanged. The bank and
bit numbers are copied at the arm. A second arm before the injection has taken
place still gives one injection, with the settings of the second arm.

With ECO 1 each quadrant node also captures the first
uncorrectable word that it meets after a clear, in
``UNCORRECTABLE_CAPTURE``. Its bits are given below. The register reads
0x0000 after a core reset and after ``CAPTURE_CLEAR``.

=====  ==========  ==========================================================
Bits   Field       Meaning
=====  ==========  ==========================================================
7:0    address     bank word address {slot[5:0], tile in row[1:0]}
9:8    bank        bank of the word, 0 to 3
12     source      0 for a stage read, 1 for a base read
14     further     a further uncorrectable word was met and not captured
15     valid       the fields hold a captured word
=====  ==========  ==========================================================

The capture takes exactly the words that ``UNCORRECTABLE_COUNT`` counts, also
once the counter has saturated. A word is captured when ``valid`` is clear,
and otherwise sets ``further``. It
is captured at edge e + 2, one edge before ``UNCORRECTABLE_COUNT`` counts
it. The words of
a stage take the stage's slot, and a base read takes the record's base slot.
When both branches meet a word in one cycle with ``valid`` clear, the word of
the lower bank is captured and ``further`` is set.

7. Register ring
================

7.1 Frames
----------

A frame is a command word and a data word on consecutive ring cycles with
``ring_in_valid`` high. The ring runs from ``ring_in`` through quadrant
nodes 0 to 3 and the top node to ``ring_out``, one ring cycle a node. Because
the top registers both of its ring ports, a frame leaves at ``ring_out`` 7 ring
cycles after it entered.

The command word is given below.

========  ===============================================================
Bits      Field
========  ===============================================================
15:13     hop: 0 to 3 address quadrant nodes 0 to 3, 4 the top node
12        write (1) or read (0)
11        answered, set by the node that took the frame
10        refused, set with answered when an event write is refused
9:5       reserved, passed unchanged
4:0       register address
========  ===============================================================

A word with ``ring_in_valid`` high that follows a cycle with it low always
starts a frame. While it stays high the words alternate between command and
data, and frames may follow each other without a gap. A node acts on a write
to a configuration register at the data word, and on an event write at the
command word, whose edge also decides the refusal. A frame cut short after its
command word therefore stores nothing, except an event write, which is started
or refused as usual.

Each node subtracts one from the hop field as the frame passes. A node takes a
frame that reaches it with a hop of 0 and answered clear. On a read it replaces
the data word with the register's value at the edge of that data word. Every
data word that a read does not replace passes unchanged. A read of an unused
address returns 0. A write to a status register, to ``RING_REFUSED_COUNT`` or
to an unused address is answered and has no effect. A frame that no node takes
leaves the ring unanswered.

7.2 Crossings
-------------

Configuration registers live in the ring domain only. An event write carries
the values of the configuration registers of its node to the core through a
request and acknowledge handshake. The values are taken at the edge of its
command word and hold all configuration writes of earlier frames. A
``CAPTURE_CLEAR`` of a quadrant node uses the same handshake and carries no
values. An event
write is refused (answered and refused set, ``RING_REFUSED_COUNT`` incremented)
while the core is in reset or while the node's previous event is still
crossing. An event is performed once or not at all, and is not repeated.

The core reset reaches the ring domain through a synchronizer. An event
written in the first 3 ring cycles of a core reset may therefore be answered
as taken and then be lost with the rest of the core state, and events are
still refused for up to 4 ring cycles and 3 ``clk`` cycles after the core
logic leaves reset (section 8). An event that is answered as taken outside these windows is performed
once, at most 4 ``clk`` cycles after its command word. An event write whose
command word follows the previous event's command word by 3 ring cycles or
more (one idle cycle between two event frames) is not refused while the core
is out of reset. After a ring reset ends, an event write at the first ring
edge may be refused.

Each status register has a copy in the ring domain that the core refreshes
continuously, and a read is answered from that copy. The copy is at most
6 ring cycles and 4 ``clk`` cycles older than the core's value. While the ring
domain sees the core in reset, the copies read 0. A ring reset neither clears
nor refreshes them, and a read just after a ring reset may return a value from
before it.

7.3 Top node registers (hop 4)
------------------------------

The top node's registers are listed below. All are 16 bits wide. A counter
stops at 65,535 and then shows no further event until a core reset clears it.
``RING_REFUSED_COUNT`` is cleared by a ring reset instead.

=======  ====================  =======  =====================================
Address  Name                  Kind     Contents
=======  ====================  =======  =====================================
0x00     DESCRIPTOR_ADDRESS_0  config   image address bits [20:5]
0x01     DESCRIPTOR_ADDRESS_1  config   image address bits [36:21]
0x02     DESCRIPTOR_ADDRESS_2  config   [2:0] image address bits [39:37]
0x03     DESCRIPTOR_LENGTH     config   [8:0] length in beats
0x04     DESCRIPTOR_SLOTS      config   [5:0] target slot, [13:8] base slot
0x08     DESCRIPTOR_PUSH       event    push the descriptor, reads 0
0x10     LOAD_STATUS           status   [1:0] queue occupancy, [7:4] loads
                                        in flight
0x11     REFUSED_COUNT         status   descriptors refused
0x12     DROPPED_COUNT         status   images dropped
0x13     AXI_ERROR_COUNT       status   images dropped for an error beat
0x14     STAGE_DROP_COUNT      status   stage commands dropped
0x15     COMPLETED_COUNT       status   loads that left the table
0x16     FLAGS                 status   [0] swap before the end of staging
0x18     PARTIAL_SLOTS_0       status   slots 0 to 15 dropped on a length error
0x19     PARTIAL_SLOTS_1       status   slots 16 to 31
0x1A     PARTIAL_SLOTS_2       status   slots 32 to 47
0x1B     PARTIAL_SLOTS_3       status   slots 48 to 63
0x1F     RING_REFUSED_COUNT    ring     event writes refused by this node
=======  ====================  =======  =====================================

Unused bits read 0. Configuration registers reset to 0 on a ring reset. The
``PARTIAL_SLOTS`` and ``FLAGS`` bits are sticky until a core reset.

7.4 Quadrant node registers (hop 0 to 3)
----------------------------------------

The registers of each quadrant node are listed below. Their counters saturate
at 65,535 and are cleared like those of the top node.

=======  ====================  =======  =====================================
Address  Name                  Kind     Contents
=======  ====================  =======  =====================================
0x00     INJECT_CONTROL        config   [1:0] bank, [8] invert a second bit
0x01     INJECT_BIT_0          config   [6:0] codeword bit to invert
0x02     INJECT_BIT_1          config   [6:0] second codeword bit
0x08     INJECT_ARM            event    arm the injection, reads 0
0x09     CAPTURE_CLEAR         event    clear ``UNCORRECTABLE_CAPTURE``,
                                        reads 0 (ECO 1)
0x10     CORRECTED_COUNT       status   single errors corrected
0x11     UNCORRECTABLE_COUNT   status   double errors detected
0x12     INJECT_STATUS         status   [0] injection armed
0x13     UNCORRECTABLE_CAPTURE status   first uncorrectable word, section
                                        6.5 (ECO 1)
0x1F     RING_REFUSED_COUNT    ring     event writes refused by this node
=======  ====================  =======  =====================================

8. Resets
=========

Both resets are asserted asynchronously and released through a reset
synchronizer in their domain. All core logic of both levels leaves reset at
the same edge, the fifth rising ``clk`` edge at which ``rst_n`` is sampled high.
A switch command sampled at the sixth edge or later is taken. ``axi_arvalid``
and ``axi_rready`` are low until then, and ``axi_rready`` is high after the
sixth edge, so the first beat can be taken at the seventh. All ring logic
leaves reset at the fifth rising ``ring_clk`` edge at which ``ring_rst_n`` is
sampled high, and a frame word sampled at the sixth edge or later is taken.
The first word taken after a ring reset starts a frame, whatever came at the
fifth edge.

``axi_arvalid`` and ``axi_rready`` are gated by the core reset synchronizer
and go low at the assertion of ``rst_n``. The rest of the logic sees each reset
three registers after its synchronizer, so the tile and ring ports run on
through the third rising edge of their clock after the assertion, and the
ring nodes still act on frames at those edges. From the fourth edge
``tile_select``, ``tile_write`` and ``tile_swap`` are 0 during a core reset,
and ``ring_out_valid`` is low and ``ring_in`` ignored during a ring reset.

A core reset alone clears the core state, the descriptor queue, the table of
loads in flight, the link credits and all counters but ``RING_REFUSED_COUNT``.
A slot whose load is cut short by a core reset holds a mix of old and new
words. A ring reset alone clears the ring registers. Neither starts a
crossing.

The minimum length of each reset is 4 ``ring_clk`` cycles and at least 16
``clk`` cycles as well. The design needs 3 ring cycles for a ring reset, and
3 ring cycles and one ``clk`` cycle for a core reset (two synchronizer stages
and one cycle for a late first sample). The 4 ring cycles leave one ring
cycle of margin.

9. Request conflicts
====================

The outcome of two requests that meet on one slot, word, queue, register or
port is given below for each interface. Where the order is free, each outcome
listed is correct, and a testbench must accept all of them.

9.1 Switch commands
-------------------

The outcomes for switch commands are given below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - stage, load of its slot
     - The stage waits while any load in flight targets its slot, and is then
       issued (section 6.2). For a load accepted in the cycle in which the
       stage reaches the command unit, the order is free, and the stage
       either waits for the load or is issued at once. A stage issued at once
       delivers only words from before the load.
   * - swap, unfinished stage
     - The swap fires at its fixed latency and ``FLAGS[0]`` is set
       (section 6.3). The stage's remaining ``tile_write`` pulses follow
       ``tile_swap``.
   * - swap, waiting stage
     - The swap fires and ``FLAGS[0]`` is set. The stage is issued later as
       usual. A stage released in the cycle in which the swap reaches the
       command unit is issued in that cycle, and both commands go out.
   * - two stages
     - The second is dropped and counted in ``STAGE_DROP_COUNT`` if, in the
       cycle in which it reaches the command unit, the first waits or was
       issued fewer than ``BRANCH_TILES`` cycles before. Otherwise both are
       performed in order.
   * - two swaps
     - Each raises ``tile_swap`` for one cycle at its own latency.
   * - command, core reset
     - A command sampled before the sixth edge after the release of
       ``rst_n`` is ignored (section 8). For a command sampled before the
       reset was asserted and still in the pipeline, the order is free. It
       completes or is lost, and a stage cut short may leave only some
       shadows written.

9.2 Loads and images
--------------------

The outcomes for descriptors, images and bank accesses are given below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - push, full queue or table
     - The descriptor is refused and counted in ``REFUSED_COUNT``. Its
       event is acknowledged at once, so the node can take the next event,
       and the frame is answered without the refused bit. ``LOAD_STATUS``
       shows the occupancy.
   * - push, core reset
     - The push is refused in the ring domain. The frame is answered with
       the refused bit and ``RING_REFUSED_COUNT`` is incremented. The core
       sees nothing.
   * - push, previous event still crossing
     - The push is refused in the same way.
   * - event, reset of either domain in its crossing
     - The event is performed once or not at all, not twice.
   * - configuration write, event in its crossing
     - The event carries the values taken in the ring cycle of the event
       write. A later configuration write changes only later events.
   * - base read, write in the expander pipeline
     - The read takes the newest write to the same bank word by bypass. The
       newest write wins, and loads are applied in the order of their
       acceptance.
   * - stage read, expander access in one branch
     - The stage read takes the bank port, and the expander of the branch
       waits while a stage read is due in either of its banks. The stage
       latency is unchanged.
   * - two images with error beats in a row
     - Each is dropped separately, with one closing record to each quadrant
       and one count in ``DROPPED_COUNT`` and in ``AXI_ERROR_COUNT``. The
       table entries leave in acceptance order, and the next good load is
       matched to its own done tokens.
   * - error beat and length error in one image
     - The error beat decides. No record of the image is sent, each quadrant
       gets one closing record, ``PARTIAL_SLOTS`` is unchanged, and the image
       is counted in ``DROPPED_COUNT`` and ``AXI_ERROR_COUNT``.
   * - arm, write in the expander pipeline
     - The injection goes into the first codeword written to the named bank
       after the arm reaches the core. For a write that is in the pipeline
       when the arm arrives, the order is free.

A length error at record k sends closing records only to the quadrants that
have not yet been sent their record with ``last``, as given below. In all
cases each quadrant returns one done token for the image, the target slot's
bit in ``PARTIAL_SLOTS`` is set and ``DROPPED_COUNT`` is incremented once.

================  ==============================  ============================
Record k          Closing records to quadrants    Last record already sent
================  ==============================  ============================
0 to 27           0, 1, 2, 3                      none
28 to 31          1, 2, 3                         0
32 to 59          2, 3                            0, 1
60 to 63          3                               0, 1, 2
================  ==============================  ============================

9.3 Ring
--------

The outcomes for ring frames are given below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - read, write of one register
     - Frames are performed at the node in ring order. A read after a write
       of a configuration register returns the written value, and a read
       before it the old one.
   * - status read, event just before it
     - The read may show the value from before the event until the copy is
       next refreshed (section 7.2).
   * - status read, core reset
     - The order is free, and the read returns the last value copied before
       the reset or the value after reset.
   * - frame, ring reset
     - A frame word sampled before the sixth ``ring_clk`` edge after the
       release of ``ring_rst_n`` is ignored. A frame in the ring when the
       reset is asserted is lost, except for words driven on ``ring_out`` by
       the third ``ring_clk`` edge after the assertion (section 8).

9.4 Uncorrectable word capture
------------------------------

The outcomes for ``UNCORRECTABLE_CAPTURE`` and ``CAPTURE_CLEAR`` are given
below. A clear is performed at the core in the cycle in which its event
arrives there, at most 4 ``clk`` cycles after its command word
(section 7.2).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - uncorrectable words on two banks in one cycle
     - With ``valid`` clear, the word of the lower bank is captured and
       ``further`` is set. With ``valid`` set, ``further`` is set. Both are
       counted in ``UNCORRECTABLE_COUNT``.
   * - further word, full capture
     - The capture is kept and ``further`` is set. A later word leaves it
       set.
   * - clear, capture in the same cycle
     - The clear acts first, so the word of that cycle is captured with
       ``further`` clear (set if two banks met a word in that cycle). No
       word met after the clear is lost.
   * - status read, capture just before it
     - The read may return the value from before the capture until the copy
       is next refreshed (section 7.2), and a read may show the capture with
       ``UNCORRECTABLE_COUNT`` from before the word.
   * - clear, injection arm
     - Both are events of the node and share its crossing. One written while
       the other is still crossing is refused (section 7.2). A clear leaves
       the armed injection and its settings as they are, and an arm leaves
       the capture as it is.
   * - core reset, traffic in flight
     - The capture reads 0x0000 after the reset, and a word met before the
       reset is not kept. A clear answered as taken in the first 3 ring
       cycles of the reset may be lost, which leaves the same result.
   * - ring reset alone, traffic in flight
     - The capture is core state and is kept, and words met during the ring
       reset are captured or set ``further`` as usual. A clear in its
       crossing is performed once or not at all. A read just after the ring
       reset may return a value from before it (section 7.2).
