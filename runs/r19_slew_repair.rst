.. ============================================================================
.. r19_slew_repair.rst  Repair round with slew repaired on the extraction
.. ============================================================================

===============================================
R19: Repair Round with Slew Repaired on Extraction
===============================================

R17 left 16 pins over the 320 ps slew limit at SS. Every one of them was
already over the limit on the extraction that the repair round reads, so the
round had seen them and not repaired them. Timed on the extraction of R17's
routed database, ``repair_design`` reported 13 violations and buffered 13
nets, yet the register input ``issue_record[30]_reg/D`` stayed at 350.3 ps
and its INVx1 driver at 328.9 ps. The nets that it did repair came out at
exactly 320.0 ps, so the new route of the changed nets could push them over
again. The placement estimate of the same pins read 104 ps, which is why the
repairs at global route never saw them.

Fix
===

The repair round now works below the limit and checks its own result on the
extraction (commits ``00f3e6a`` and ``5e71991``).

1. ``set_max_transition`` lowers the limit by ``block(eco_slew_margin)``
   (10%) to 288 ps for the round's repairs.
2. After ``repair_design``, every pin still over 288 ps on the extraction is
   read from the timing report, and the count is compared with the timer's
   own violation count.
3. Each such net gets a BUFx4 repeater halfway between its driver and the
   centroid of its loads.

The round was run once, at 6 threads, on a copy of R17's routed database
and its extraction, followed by the final stage and the sign-off command's
timing, electrical and clock checks.

Result
======

At 288 ps the round found 29 violations, ``repair_design`` buffered 29 nets,
and 11 nets were still over on the extraction and got a repeater. It changed
140 cells and routed 277 nets again, and its route ended with no marker.

.. code-block:: text

   PASS  electrical   14 items
         slew/func/SS 0 pins over; worst slew_repeater_27271/A 0.3185 ns (at most 0.32)
         slew/func/TT 0 pins over; worst _24848_/A2 0.2815 ns (at most 0.32)
   PASS  slack        setup/func/SS 0.063981 ns, hold/func/FF 0.017004 ns

The figures before and after are given below.

===========================  ===============  ===============
Figure                       R17              R19
===========================  ===============  ===============
setup WNS, SS func           +49.9 ps         +64.0 ps
hold WNS, FF                 +17.0 ps         +17.0 ps
slew pins over, SS           16               0
worst slew, SS               360.7 ps         318.5 ps
port skew, SS                18.8 ps          17.2 ps
clock pin slew, TT           30.1 ps          30.5 ps
cells changed by the round   113              140
===========================  ===============  ===============

The worst slew after the round, 318.5 ps, is at the input of the repeater
that splits the INVx1 net: the inverter is too weak for even half of that
wire. The round now also replaces a driver weaker than the repeater by the
weakest cell of its function and flavour that is at least as strong (INVx1
to INVx4 here, commit ``5f4bf06``). That step was run on R17's database up
to the insertion and not through a route, so its effect is shown only by the
closing run.

Not checked
===========

Routing, DRC, LVS, IR drop and power were not run on this database, and
nothing of it was kept for the closing run, which rebuilds the quadrant from
synthesis.
