.. ============================================================================
.. r23_gate_groups.rst  Clock gate groups tried on R21's top
.. ============================================================================

=============================================
R23: Clock Gate Groups on R21's Top
=============================================

In R21 the registers behind the first link transmitter's record clock gate
arrived about 100 ps after the rest of the top's own registers once routed.
The tree builder had moved the gate 99 um west to the centre of its 153
registers, while the gate stayed a sink of the ``own_middle`` tree at its
placed position, so a long wire fed it and three buffer levels followed.
The fix of commit ``7dd4cd1`` gives each of the top's eight clock gates a
group of its own (``own_gate_0`` to ``own_gate_7``). The gate is placed at
the centre of its registers, its root stands beside it, it is fed from the
trunk part that feeds the regional groups there, and its delay chain is
matched like theirs.

The run took R21's scan-stitched top and R21's routed quadrant, and ran the
clock tree, route, repair round, final and GDS stages of the top at 8
threads, then the sign-off command on the top and flat timing at SS and FF
in mission mode. The ring trunk delay of the same commit was not yet in the
scripts that this run read.

Result
======

The spread of the top's own registers after the clock tree stage fell from
61.7 ps to 26.5 ps at SS on placement estimates, with 76 delay buffers in
the chains where R21 had 34.

.. code-block:: text

   clock: own_gate_0        3 delay buffers, root BUFx4_ASAP7_75t_L    mean  468.5 ps,  +0.3 ps from 468.2
   clock: own_gate_4        5 delay buffers, root BUFx4_ASAP7_75t_L    mean  465.2 ps,  -3.0 ps from 468.2
   own_spread_ps                26.5

The sign-off command passed every timing and clock item of the top. Port
skew fell from 66.4 ps to 11.2 ps at SS. The level check failed only
because the quadrant's views came from R21's build, which this run had not
judged, and the clock check failed on the pending row of port skew, under
which nothing failed any more.

.. code-block:: text

   port_skew/func/SS/clk pass 0.011181 ns (at most 0.05), u_axi_reader.beat_data[237]_reg/CLK at 0.4689, mean 0.4577; 0 of 315 port registers over
   fail pending/port_skew/*: nothing fails under the pending row mossbank:clocks:port_skew/*: remove the row
   setup_slack_ns=0.041404 hold_slack_ns=0.017792

The table compares the top of R21 with this run.

==========================================  ==========  ==========
Figure                                      R21         R23
==========================================  ==========  ==========
own spread after the clock tree, SS (ps)    61.7        26.5
setup slack, sign-off (ps)                  +65.7       +41.4
hold slack, sign-off (ps)                   +16.6       +17.8
port skew at SS, sign-off (ps)              66.4        11.2
clock pin slew at TT, sign-off (ps)         24.7        25.9
flat skew of the top's registers, SS (ps)   98.0        31.0
flat skew of the top's registers, FF (ps)   86.0        38.3
flat skew across both levels, SS (ps)       98.0        41.2
flat insertion delay, SS (ps)               526.3       480.4
flat port window of the top, SS (ps)        71.3        15.5
flat hold at FF (ps)                        -4.8        -4.0
==========================================  ==========  ==========

Setup lost 24 ps against R21. The worst path after the first repair round
ran from the AXI4 read port into ``u_axi_reader.beat_error_reg`` through
three hold buffers that the clock tree stage's hold repair had put in, with
the input budget counted from a register of the east slice 30 ps after the
mean.

Open
====

Flat hold at FF still failed by 4.0 ps on ``ring_in_valid`` into
``ring_entry_valid_reg``, whose ring leaf arrives 13 ps after the ring
register that flat timing counts the budget from. The ring trunk delay of
the same commit is meant to close it and was first run in the closing run
R24. TT and shift mode were not timed flat in this run.
