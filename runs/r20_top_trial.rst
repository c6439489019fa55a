.. ============================================================================
.. r20_top_trial.rst  Top from the clock tree on R17's views, new repair round
.. ============================================================================

===================================================
R20: Top from the Clock Tree with the New Repair Round
===================================================

The top of R18 was built again from its placed database on the views of
R17, with two changes: the ring and own clock buffers that drive only
registers are split where their sinks span more than 40 um (commit
``00f3e6a``), and the repair round of R19. The clock tree, global and
detailed route, repair round and final stage ran at 6 threads from scripts
called one by one, and the sign-off command's timing, electrical and clock
checks ran on the result.

Result
======

The split took 34 leaf nets apart, against 26 in R18, and the ring clock
pin slew that R18 missed is gone.

.. code-block:: text

   PASS  clocks       slew/func/TT 39.9 ps (at most 60), ring_entry_data[4]_reg/CLK; 0 of 4204 pins over
   FAIL  slack        setup/func/SS -0.006965 ns, axi_rid[2] to u_axi_reader.beat_error_reg/D
   OPEN  electrical   slew/func/SS 2 pins over; worst
                      g_link[0].u_link_transmitter.held_record[127]_reg/D 0.332 ns (at most 0.32)

The figures before and after are given below.

===========================  ===============  ===============
Figure                       R18              R20
===========================  ===============  ===============
setup WNS, SS func           +72.9 ps         -7.0 ps
hold WNS, FF                 +18.0 ps         +12.3 ps
slew pins over, SS           4                2
clock pin slew, TT           80.0 ps          39.9 ps
port skew, SS                16.5 ps          11.1 ps
===========================  ===============  ===============

Diagnosis
=========

The setup miss is made by the repair round. Before it, the extracted worst
slack was +83.8 ps. Its hold repair then put two HB4xp67 cells (``hold9400``
and ``hold9401``, about 90 ps each) on the path from ``axi_rid[2]`` to
``beat_error_reg``, because the repair may take setup down to zero on
estimates, and the new route of the changed nets took the rest. The flow's
own final timing read the same path at +5.6 ps, 12.6 ps better than
sign-off, because the port budgets count from a reference register that the
constraints choose on the parasitics loaded when they are read, and the
flow read them before the extraction.

The two slew pins are on nets of placement buffers (a BUFx5 driving 190 um
to four ``held_record`` registers) whose extracted slew was under the
round's 288 ps before it, and which the round routed again because a load
had changed. ``repair_design`` had also reported 30 nets over the limit on
the extraction and buffered them, and the repeater step then found none,
since the new nets are timed on placement estimates until they are routed.

Fix
===

Commit ``c77b60c`` changes the repair round in three ways:

1. the hold repair keeps the round's 10 ps setup margin;
2. the constraints are read again once the extraction is loaded, and the
   extraction after them, so that the port budgets count from the same
   reference register as in sign-off;
3. a second round follows where the first one's route leaves a slew or hold
   miss, or setup inside the 10 ps margin, on a new extraction.

Second trial
============

The repair round of commit ``c77b60c`` was run again, at 4 threads, on the
same routed database, followed by the final stage and the same checks. The
first round changed the same 224 cells as before, since the hold repair's
setup margin found nothing to protect on the estimates. The second round
started from the first one's extraction and repaired what its route had left.

.. code-block:: text

   eco: round 1 starts with 14 slew pins over the limit, setup 80.0 ps, hold 10.9 ps
   eco: round 2 starts with 3 slew pins over the limit, setup -5.9 ps, hold 2.9 ps
   eco: round 2, 38 cells new, moved or resized, 75 nets to route again

The second round read the AXI4 input at -5.9 ps, close to sign-off's
-7.0 ps, now that the constraints are read on the extraction. It resized
one cell for setup and added one hold buffer, and its route ended with no
marker. The figures of the three builds are given below.

===========================  ===============  ===============  ===============
Figure                       R18              first trial      second trial
===========================  ===============  ===============  ===============
setup WNS, SS func           +72.9 ps         -7.0 ps          +64.7 ps
hold WNS, FF                 +18.0 ps         +12.3 ps         +18.9 ps
slew pins over, SS           4                2                0
worst slew, SS               345.7 ps         332.0 ps         288.5 ps
clock pin slew, TT           80.0 ps          39.9 ps          40.2 ps
port skew, SS                16.5 ps          11.1 ps          10.7 ps
cells changed by the round   \-               224              262
===========================  ===============  ===============  ===============

Routing, DRC, LVS, IR drop and power were not run on the trials, and their
databases are not kept. The closing run builds both levels with the new
round.
