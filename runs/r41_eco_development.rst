.. ============================================================================
.. r41_eco_development.rst  First runs of the ECO 1 stage on R40's databases
.. ============================================================================

==================================================
R41: First Runs of the ECO 1 Stage on Release 1.3
==================================================

ECO 1 (Mossbank-CCU Specification, section 12) was made on the final
databases of R40, which are release 1.3 (commit ``07ae0ad``), in the build
folder of that run. These are development runs of the stage at 8 threads,
made step by step with ``FLOW_ECO_STEP`` from the saved database of the
step before, not a ``make signoff``. No run has yet gone through the whole
stage to ``final.odb``, so no sign-off of the ECO'd design exists.

Patch and testbench
===================

The patched RTL synthesized with the released script gave 85 new flops (71
on ``clk``, 14 on ``ring_clk``) and 191 cells more than release 1.3 (17,113
against 16,922, area 8,090.4 against 8,054.3 um2). Resynthesis of the
released RTL gave the released statistics exactly. Twelve of the new flops
are the expanders' record base slots, which release 1.3's synthesis had
removed as unread, so the plan's 79 became 85.

The changed endpoints were found by simulating both synthesized netlists on
65,536 random patterns of their common leaves. They are the plan's list
exactly: 14 ``ring_out_data`` bits, 16 refused counter bits, the event
toggle, the arm and the 17 injection settings (49). A structural compare of
the cones flagged 1,623 registers, because the mapper rebuilt unchanged
logic (the SEC-DED decoders, buffer trees), so it is reported only. The
patch copied 420 gates and removed 165 released gates left without a load.
Its connection check was seen to fail on a patch with one gate input
dropped (``eco: input eco_cell_0/A is open``).

The testbench patch, written from the Interface Specification and not
from the patched RTL, passes every run at both levels on the patched RTL. The signoff runs below (``--only lock,design,bench,coverage,mutants``)
judged the patched design.

==================  ===============  ===============  ============  ============
Configuration       Lines            Branches         Mutants, all  Control
==================  ===============  ===============  ============  ============
quadrant ECO        99.2% (512/516)  99.0% (190/192)  30 of 30      19 of 20
top ECO             99.6% (981/985)  99.5% (381/383)  27 of 30      20 of 20
==================  ===============  ===============  ============  ============

The quadrant's control survivor (mutant 93) holds the ring side's load of
the configuration word at 1. An event is performed at most 4 ns after its
command word and the next configuration write lands at least 20 ns later,
and the core copies the injection settings only for an arm, so no port
sequence within the specification tells the mutant apart. The top's three
survivors are those of release 1.3. Seven broken copies of the patched RTL
were run against the ``capture`` tests: five were caught at both levels,
a slot delay one register short was caught at the quadrant only (the top
cannot reach read cycle 7), and a clear that acts after a word of its own
cycle was caught at neither, because it behaves exactly like a clear one
cycle later, which the 4-cycle window of section 7.2 allows.

Layout steps
============

The runs of the stage are listed below.

======  ===================================  ==========================================
Run     Reached                              Result
======  ===================================  ==========================================
1       route, extraction                    route 75 min, markers 2, 4, 6 then 19
                                             over the three marker passes; extracted
                                             hold -84.4 ps at FF on
                                             ``base_address[7]_reg``, which had joined
                                             a leaf 142 ps of clock wire away; 159 slew
                                             pins over the limit
2       route, extraction, repair round      leaves only within 15 um of a sink, else
                                             a twin of the nearest leaf's driver (6
                                             twins); 79 hold buffers at placement
                                             (161 in run 1); route 58 min, 957 nets, 3
                                             router markers at bank 2's SRAM pins;
                                             extracted setup -4.4 ps and 143 slew pins
                                             over the limit, so the round was stopped
3       route, extraction, repair round      placement and repair again after run 2's
                                             slew findings; route 921 nets, 1 router
                                             marker; extracted setup +63.2 ps, hold
                                             +12.7 ps, 44 slew pins over the limit; the
                                             round's detailed route stopped on a fault
                                             of the script (STA-0562, an option passed
                                             through ``tee``), which was being mended
                                             at the stop
======  ===================================  ==========================================

After placement and repair in run 2 the placed estimates gave setup
+124.2 ps and hold +6.5 ps, SLVT 2.6%, and chains of 4,456 flops on
``clk`` and 130 on ``ring_clk``, both true, as the plan gives. Of the 420
copied cells, 71 were legalized more than 10 um from their computed places,
the capture flops 43 um, since their centre falls in the seam between banks
1 and 2. The repairs resized one or two start cells, which the stage set
back to their released sizes.

The router markers lie on bank 2's SRAM pin edges, where release 1.3's
router also kept a marker that sign-off's routing check did not find (run
records R30 and R31). The marker passes cost 7 to 25 minutes each, so the
stage now ends them when a pass leaves no fewer markers.

Not run
=======

Fill, extraction of the final database, GDS, views, the sign-off command on
both ECO configurations, and the project's scripts on the ECO'd design
(scan shift, four-state, flat timing, view comparison, targets) have not
run, since no run reached ``final.odb``.
