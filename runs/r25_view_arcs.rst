.. ============================================================================
.. r25_view_arcs.rst  Liberty views written again from R21's databases
.. ============================================================================

==============================================
R25: Liberty Views Written Again from R21
==============================================

In R21 the top's Liberty view was optimistic against flat timing of its
interfaces in 15 of 24 figures, by up to 35.1 ps (AXI4 input setup at SS).
R25 wrote the views of both levels again from R21's final databases and SPEF
with the corrected writer of commits ``ad8b9ae`` and ``764ecd2`` (the second
is given under "Bus groups"), the quadrant's first and the top's on them,
and ran ``make view-timing`` on the new SS and FF views of the top against
the flat netlists and sign-off SPEF of R21, at 3 threads.

Cause
=====

The top was timed alone with its own SPEF, as its view is written. With
the SDC's derates it gave the flat slack of ``axi_rdata[99]`` exactly, and
without them nearly the view's.

.. code-block:: text

   axi_rdata[99]  setup   hold     (ps, SS)
   flat           555.3   -270.8
   top, derated   555.3   -270.8
   top, none      588.9   -236.3
   view (R21)     590.4   -233.3

``write_timing_model`` takes the derates out of the session while it
writes: models of the top written with the SDC's derates, with 0.5 and 1.5,
and with none were the same to the byte. Its setup and hold arcs therefore
held no OCV, and each output had its late clock-to-output arc only, which
the parent also times hold with.

A third error came from the input slews. The views were written without a
driving cell, so every input had an ideal slew, while the chip and the top
drive them with real cells. The tile output setup at SS (+10.8 ps) was
this error alone. With the 22 ps that a BUFx2 gives the top's ``clk`` at
SS, the clock-to-output arcs grew by 6.3 ps, and the quadrant's by 3.8 ps
at the 12.7 ps of the top's tap buffer.

Fix
===

The view session sets each input's slew to what the SDC's BUFx2 gives it,
measured in a session of its own, since OpenSTA keeps a driving cell once
set and the model would count its delay into every arc. After the model is
written, every input is timed again with the derates, path by path, and its
setup and hold arcs take the derated margins. Timed so without derates, the
margins equal the model's own to 0.001 ps on all 1,206 arcs of the top at SS
and all 732 of the quadrant at FF. The derates are then taken off, and each
clock-to-output arc gets an early twin moved by the early less the late
arrival at the output. The two carry the conditions ``1`` and ``!0``,
because OpenSTA keeps one arc of a type between two pins otherwise. Writing
a corner's view took 40 to 70 s at 3 threads, both sessions counted, against
14 s at 12 threads in R21.

.. code-block:: text

   flow: derated 732 setup and hold margins, added 271 early clock-to-output arcs
   flow: derated 1206 setup and hold margins, added 1072 early clock-to-output arcs

Bus groups
==========

This OpenSTA's model writer groups the bus bits itself. The flow's own
grouping, written for a writer that did not, left an empty second group
beside each bus, on which Yosys's ``read_liberty`` stopped with an
assertion (R21's views too). The grouping was taken out, and the views of
R25 are the writer's own groups with the arcs above.

Result
======

The differences, view less flat, are given below in ps.

================  =====  ========  ========  ========  ========
Interface         Check  SS, R21   SS, R25   FF, R21   FF, R25
================  =====  ========  ========  ========  ========
tile outputs      setup  +10.8     -2.0      +4.8      -0.8
tile outputs      hold   +18.3     +3.4      +11.4     +1.4
AXI4 inputs       setup  +35.1     +1.4      +20.6     +0.6
AXI4 inputs       hold   +33.3     +0.4      +19.8     +0.1
AXI4 outputs      setup  +6.7      +0.0      +3.0      +0.1
AXI4 outputs      hold   +16.5     +1.7      +9.3      +0.7
switch command    setup  +30.4     +1.9      +18.3     +0.9
switch command    hold   +33.3     +0.5      +19.3     +0.1
ring inputs       setup  +15.6     +1.6      +10.4     +0.8
ring inputs       hold   +19.2     +0.1      +11.0     +0.0
ring outputs      setup  +9.0      +0.5      +4.2      +0.5
ring outputs      hold   +3.6      -0.3      +2.1      -1.5
================  =====  ========  ========  ========  ========

.. code-block:: text

   view-compare: PASS, tolerance 10 ps
   view-timing-faults: wrong_corner fails as it must: FAIL view corner (V, C) 0.63, 100.0 0.77, 0.0 of FF
   view-timing-faults: slow_clock_to_output fails as it must: 12 figures over 10 ps that the untouched view keeps within it
   view-timing-faults: untimed_ring_outputs fails as it must: FAIL ring outputs timed 0 of 17 at least 1

The flat sessions gave R21's slacks again to 0.1 ps. The quadrant's new
arcs move the top's timing at the quadrant's pins, as the Mossbank-CCU
Integration Notes give in section 10.3. In a session of the top alone on
R21's sign-off SPEF, the worst path into a quadrant lost 15.2 ps of setup
at SS and 13.6 ps of hold at FF, and the worst path out of one 2.5 ps of
hold at FF (17.7 ps left), while the top's worst setup and hold paths,
which do not touch the quadrant's pins, did not move.

Not checked
===========

The sign-off command was not run on the top with the new quadrant views,
and no level was rebuilt on them. The top's own timing, repair and hold
buffers rest on R21's views until the next ``make signoff``. The slews are
those of the SDC's BUFx2, so a pin that the parent drives more slowly (the
quadrant's inputs see a median of 49 ps at SS at the top) is timed a few ps
early in its view. The ``rst_n`` and ``ring_rst_n`` arcs count the clock
latency inside the block, which their ``set_max_delay
-ignore_clock_latency`` bound leaves out.
