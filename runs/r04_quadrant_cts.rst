.. ============================================================================
.. r04_quadrant_cts.rst  Quadrant clock tree, gated branches and hold
.. ============================================================================

======================================
R04: Quadrant Clock Tree
======================================

The quadrant's tree was built with ``make quadrant-cts`` from the placed and
stitched database (chain 0 of 4,377 flops on ``clk``, chain 1 of 116 on
``ring_clk``), with SS and FF loaded. Four runs were made.

The first stopped in the tree builder, which took an SLVT inverter as a dummy
load for which no LEF view is read:

.. code-block:: text

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell CKINVDCx20_ASAP7_75t_SL.

The don't-use list, SLVT included, is now set before the tree, and the dummy
loads are turned off. The second run built the tree, but hold repair ran out
of buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 5819 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -95.418 | -43762.867 | g_bank[2].u_context_bank.u_sram.u_macro/wd_in[36]
       final |       0 |    3905 |            0 |    +4.5% | -45.503 |  -1109.118 | u_link_receiver.read_pointer[1]_reg/SI
   [ERROR RSZ-0060] Max buffer count reached.

The paths showed two causes. The tree builder balances the clock gates'
input pins against the registers, so every gated branch arrived early by its
own depth: the registers behind the link receiver's entry gates saw the clock
at 248 ps and the ungated registers at up to 365 ps at SS (setup skew 240
ps). Each SRAM clock pin had also been joined to the leaf net of its nearest
flop, whose buffer then drove 21 loads with 61 ps of slew, and the SRAM's own
50 ps hold time came on top.

The flow now puts BUFx4 delay buffers ahead of each clock gate until the
mean arrival of its registers is within 10 ps of that of the ungated ones,
gives each SRAM clock pin a buffer of its own on its flop's register tree,
and lets hold repair add up to 40% of the instances (third run). The route
of the third run's database then did not converge (R05), so the fourth run
hangs each SRAM's buffer two levels above its flop's leaf, where the SRAM
sees the clock about 60 ps ahead of the flops that write it, and keeps the
rule of double width and spacing on the pin net and the root net only. The
figures are given below, at SS unless stated.

==========================  ==============  ==============  ==============
Figure                      second run      third run       fourth run
==========================  ==============  ==============  ==============
delay buffers at gates      none            14              24
insertion delay, max        365 ps          336 ps          363 ps
insertion delay, mean       not measured    301 ps          322 ps
spread, all clock pins      240 ps          52.8 ps         115.6 ps
WNS after repair            +27.2 ps        +42.3 ps        +38.6 ps
hold WNS (SS and FF)        -45.5 ps        +13.5 ps        +10.7 ps
hold buffers                3,905, stopped  5,024           4,690
instances                   not saved       22,540          22,470
utilization                 not saved       70.9%           70.7%
==========================  ==============  ==============  ==============

The spread in the fourth run includes the SRAM clock pins, which now lead
the registers on purpose. The register spread alone is given with the final
figures in R05. The third run's 52.8 ps is above the 45 ps that the
quadrant's share of the specification's 100 ps allows. Most of the hold
buffers sit on the scan chain, where a flop's QN drives the next SI
directly and the neighbours hang on different leaves, so hanging the SRAMs
higher saved only 334. Hold repair stopped short of its 20 ps margin
(RSZ-0064) in every run. No SLVT cell was used.
