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
with four copies of the hardened partition ``mossbank_quadrant`` inside. The
chip instantiates one block for each array. The port, format and register
contract is the Mossbank-CCU Interface Specification, and the design is
described in the Mossbank-CCU Specification.

The hand-off views are the GDS, the LEF, Liberty for the SS, TT and FF corners,
the netlist, SPEF and the SDC of each mode.

2. Ports by edge
================

The ports are listed below by edge. The block has two row branches in each
quadrant, 8 in all.
Each budget is an external delay counted from the mean clock arrival at the
block's port registers: an input budget is the time that the chip uses before
the pin, and an output budget the time that the chip may use after the pin
until the next clock edge.

.. list-table::
   :header-rows: 1
   :widths: 18 50 10 22

   * - Edge
     - Ports
     - Mode
     - Budget
   * - north
     - ``tile_data[959:0]``, ``tile_select[23:0]``, ``tile_write[7:0]``,
       ``tile_swap[7:0]``
     - func
     - 350 ps out
   * - south, east part
     - ``axi_ar*`` and ``axi_r*`` (324 signals)
     - func
     - 550 ps each way
   * - south, east part
     - ``switch_valid``, ``switch_op[1:0]``, ``switch_context[5:0]``
     - func
     - 450 ps in
   * - southeast corner
     - ``clk``, ``rst_n``
     -
     -
   * - west
     - ``ring_in_valid``, ``ring_in_data[15:0]``, ``ring_out_valid``,
       ``ring_out_data[15:0]``
     - func
     - 4 ns each way
   * - west
     - ``ring_clk``, ``ring_rst_n``
     -
     -
   * - west
     - ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - shift
     - 4 ns each way

The tile pins of branch g (g = 2q + branch) stand above quadrant q, so the
tiles of each quadrant's 4 x 4 corner of the array are fed from the part of
the north edge above that quadrant. Branch 0 of a quadrant serves its tile
rows 0 and 1, and branch 1 its rows 2 and 3. Each branch drives 8 tiles, which
``tile_select`` (3 bits) names as {row bit 0, tile in row}. The die is about
480 x 162 um, from the sizing run, and the pin positions will be confirmed by
placement.

3. Clocks and resets
====================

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

Both resets are synchronized inside the block, so their release may be
asynchronous. Every register resets synchronously, so both clocks must run
while a reset is asserted. The memory system's side of the AXI port must be
reset by the same ``rst_n``, because the block holds no burst across a core
reset. The core clock's insertion delay inside the block is at most 600 ps
(563 ps by the budget in the Mossbank-CCU Specification, section 7.1), which
the chip's clock tree must allow for. The routed block of run R18 gives the
figures below, from the clock pin to the latest register or SRAM clock pin
of both levels, with the skew across both levels.

======  ===================  ==========
Corner  Insertion delay      Skew
======  ===================  ==========
SS      486.0 ps             42.6 ps
TT      382.9 ps             42.7 ps
FF      325.9 ps             48.1 ps
======  ===================  ==========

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

Until both ends of a ring node are clear, its event writes are refused with
the refused bit set. A configuration write is always taken. Either reset can
also be applied alone with the same minimum length. A core reset keeps the
ring registers, and a ring reset keeps the core state and the loaded contexts.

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

1. Optionally read ``LOAD_STATUS`` (0x10) and check that the queue
   occupancy is below 2 and the loads in flight below 8.
2. Write ``DESCRIPTOR_ADDRESS_0`` to ``DESCRIPTOR_ADDRESS_2`` (0x00 to 0x02)
   with the image address, ``DESCRIPTOR_LENGTH`` (0x03) with the length of 1
   to 256 beats, and ``DESCRIPTOR_SLOTS`` (0x04) with s in bits [5:0] and b
   in bits [13:8].
3. Write ``DESCRIPTOR_PUSH`` (0x08). If the returned frame has the refused
   bit set, write the push again later. The configuration registers keep their
   values, so only the push frame is resent.
4. Read ``REFUSED_COUNT`` (0x11) or ``LOAD_STATUS`` to confirm that the core
   took the descriptor. A status read may lag an event written just before
   it, so read again if the count has not moved.
5. The load is complete when ``COMPLETED_COUNT`` (0x15) has moved. A drop
   shows in ``DROPPED_COUNT`` and ``AXI_ERROR_COUNT``, and a slot left partly
   written in ``PARTIAL_SLOTS_0`` to ``PARTIAL_SLOTS_3``.

The image must be laid out as in the Mossbank-CCU Interface Specification,
section 4. Slot s is busy from the moment the core takes the descriptor, so a
stage of s sent after step 4 waits for the load.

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

A swap is one cycle of ``switch_valid`` high with ``switch_op`` = 2. Every
``tile_swap`` is high for one cycle, 5 cycles after the command. After a stage
of an idle slot, send the swap at least 12 cycles after the stage. After a stage of a busy slot, send it only once a
read of ``COMPLETED_COUNT`` has shown the load complete. ``FLAGS[0]`` (0x16)
is set by a swap that came before the end of staging.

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

6. Figures to be measured
=========================

The figures below are not yet measured. They will be entered here from the
runs named. ``ROW_BRANCHES`` is 2, chosen at the first synthesis of both
levels, which gave 82,646 cells in all before scan.

==========================================  ==================================
Figure                                      Source
==========================================  ==================================
outline and pin positions                   first placement of both levels
instances of each level after scan          placement
insertion delay and skew of ``clk``         clock tree runs, flat script
stage and swap latency                      testbench, ``workload`` run
power at TT                                 ``workload`` activity
static IR drop at each level                sign-off runs
scan chain lengths                          scan stitching
setup and hold slack in each mode           sign-off runs
==========================================  ==================================
