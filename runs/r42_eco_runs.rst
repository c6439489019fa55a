.. ============================================================================
.. r42_eco_runs.rst  ECO 1 stage runs 4 to 6 on R40's databases
.. ============================================================================

==================================================
R42: ECO 1 Stage Runs 4 to 6 on Release 1.3
==================================================

The ECO 1 stage (Mossbank-CCU Specification, section 12.3) was run three
more times on the final databases of R40 (release 1.3, commit ``07ae0ad``),
in the build folder of that run, at 6 threads (``ECO_THREADS``, now pinned
so that ``make signoff`` can run the ECO beside the released top's flow at
10 threads on 15 cores). Runs 4 and 5 were development runs; run 6 is
``make eco-views`` at commit ``6d5a0a2`` from the released databases to the
ECO's views of both levels. None of them is a ``make signoff`` from a clean
checkout.

Run 4: slew on global routes
============================

Run 3 (R41) met every slew limit on placement estimates and its extraction
read 44 pins over the limit, up to 698 ps. The nets ran from the capture
registers, north of the bank band, to the ring node, south of it, and the
extraction read about 40 fF on nets of 90 um between their pins: about
200 um of wire round the banks against 17 fF estimated. The repair step
now routes the design globally after its repairs, reads slew on the
global-route parasitics and repairs the nets over the limit once more.

- ``repair_design`` inside an incremental global route stopped on a start
  flop's net (RSZ-0074, ``_00576_``, five pins within 1 um), and outside
  one on the same net, so only the nets over the limit are left free.
  Inside the incremental route it also ran the detailed placer over all
  23,548 cells after each buffer.
- Result: 36 pins over the limit on global routes, 2 after the repair (57
  cells added or resized); route 978 nets in 41 minutes, 4 router markers,
  then 8 after the marker pass on the marker nets alone; extraction 7 slew
  pins over the limit (worst 546 ps, a 2-pin net between two repeaters of
  ``repair_design``), setup +83.6 ps, hold +14.0 ps.
- The repair round's route stopped on a start flop's scan enable pin with
  no access point (DRT-1231, ``g_branch[1].u_delta_expander.entry_data[296]_reg/SE``,
  as in run 3), and after that net was cleared it started from 379
  markers on 26 changed nets and stood at 168 after 6 iterations. The run
  was stopped.

Run 5: repeaters and the neighbour passes
=========================================

Changes from run 4, each from a cause read in run 4:

- The global routes are held to the round's limit (10% under the cells'
  320 ps), since run 4's extraction read five pins up to 31 ps over the
  limit that its global routes had left under it.
- After ``repair_design``, up to two further passes put a repeater halfway
  between each net's driver and its loads over the limit (the flow's
  repair round puts them halfway to all loads; on a shared net that point
  lay by the driver and a far scan input kept 379 ps).
- The marker passes take every net whose guides come within 1 um of a
  marker, the cure of run record R30 at the same SRAM edge.
- In the round, with setup and hold met, the slew misses get repeaters
  alone, with no resize.

Result: 46 pins over the round's limit on global routes, 3 after
``repair_design`` and 2 after the repeaters (70 cells, 5 repeaters); route
1,079 nets in 50 minutes, 3 markers, 5 after one neighbour pass of 125
nets; extraction 2 slew pins over the limit (``wire8267/A`` 367 ps,
``eco_cell_322/B`` 323.5 ps), setup +65.0 ps, hold +16.4 ps at FF. The
round's route again met DRT-1231 on the same pin, with no resize made, and
started from 1,357 markers on 18 changed nets, so the cause is not the
resizes taken back. The round was stopped, and it no longer routes
(``round_routes`` in ``flow/lib/functional_eco.tcl``): what the extraction
misses stays open. Every marker of runs 3 to 5 lies on bank 2's SRAM, on
its east pin edge at x = 64.024 um or its north edge at y = 100.224 um,
beside the capture registers placed over the bank's north-east corner.

The round (reporting only), the final stage, the GDS and the views of run
5 were then run by hand with the ECO's environment, and
``signoff run signoff/mossbank_quadrant_eco.toml`` judged the result:

.. code-block:: text

   FAIL  equiv        4 of 6 items passed
         fail registers: 2 of 4593 registers' next states differ from the synthesised netlist:
              g_bank[3].u_context_bank.sram_read_tile[0]_reg, g_branch[1].u_delta_expander.access_record[39]_reg
         fail macros: 2 of 556 macro inputs differ from the synthesised netlist:
              g_bank[3].u_context_bank.u_sram.u_macro/addr_in[0], g_bank[1].u_context_bank.u_sram.u_macro/addr_in[7]
   FAIL  routing      4 of 6 items passed (2 of the router's 5 markers, both on bank 2's SRAM)
   FAIL  electrical   the two slew pins above
   FAIL  gatesim, rtl, and ERROR power, ir (the workload fails on the final netlist)
   PASS  frozen       7 of 7 (the generated exceptions allow 165 placement and 91 clock tree changes)
   PASS  goals        5 of 5
   SIGNOFF FAIL mossbank_quadrant_eco (not signed off): 22 passed

The equivalence check found a fault of the stage that every earlier run
carried: the scan stitching moved the input of a hold buffer that sat
between a chain member's output and the next member's SI pin, and that
buffer also fed logic (bank 3's SRAM address, through ``hold3458`` and
``_22855_``), so the logic took the new flop's output. The chain itself
shifted correctly, which is why the chain report of R41 read true. The
stitching now moves only the next member's SI pin (commit ``6d5a0a2``).
The rows that this run wrote to ``runs/signoff.csv`` were taken out.

Run 6: make eco-views at 6d5a0a2
================================

``make eco-views`` ran the stage from the released databases with the
stitching fix, then the final stage, GDS and views of both levels, from
17:59 to about 19:30 UTC (route step 4,646 s).

- Placement: 505 new cells placed, the farthest 43.4 um from its computed
  place; 6 twin leaf buffers, as in runs 2 to 5; chains 4,456 flops on
  ``clk`` and 130 on ``ring_clk``, both true.
- Repair: 40 pins over the round's limit on global routes, 2 after
  ``repair_design`` (60 cells), 0 after 2 repeaters.
- Route: 1,085 nets, 4 markers after the detailed route, then one
  neighbour pass over 139 nets that started from 1,789 markers and
  ended with 10, all on bank 2's SRAM (east pin edge at x = 64.02 um,
  north edge at y = 100.22 um). The loop stopped there, as a pass that
  leaves no fewer markers ends it.
- Extraction: setup +82.8 ps at SS, hold +14.3 ps, 10 slew pins over the
  limit (worst 395.9 ps on new gates of the capture cones, 374.9 ps on the
  expander's ``uncorrectable_reg`` output, which gained new loads), where
  the global routes had read none over 288 ps. The round reports them and
  does not route.
- Change report: 673 cells added, 165 removed, 0 resized, 0 moved, 1,085
  nets routed again by the stage; 85 new flops; 49 changed registers.
- Own checks: the four-state check passed on the patched RTL and on its
  synthesis (``make four-state-eco-rtl``, ``four-state-eco-synth``).

``signoff run signoff/mossbank_quadrant_eco.toml -j 12 --record`` on run 6
(its rows are in ``runs/signoff.csv``):

.. code-block:: text

   PASS  equiv        6 of 6          PASS  rtl          6 of 6
   PASS  gatesim     24 of 24         PASS  frozen       7 of 7 (165 placement, 91 clock tree exceptions)
   PASS  slack       36 of 36         PASS  clocks      16 of 16
   PASS  power        4 of 4          PASS  ir           2 of 2
   PASS  drc          3 of 3          PASS  mutants, coverage, bench, crossings, sdc, ...
   FAIL  routing      3 of 9 items passed: 10 markers on bank 2's SRAM edges, 3 shorts
   FAIL  lvs          6 of 7 items passed: the 2 shorts
   FAIL  electrical   7 of 13 items passed: 10 slew pins over at SS (worst 395.9 ps), 1 at TT and FF
   FAIL  goals        4 of 5 items passed: nets_rerouted 1,689 (at most 1,600)
   SIGNOFF FAIL mossbank_quadrant_eco (not signed off): 25 passed

The four failures are listed in ``signoff/pending`` with these figures.
Against release 1.3 (R40) the command measured: setup at SS +138.5 to
+82.8 ps, at TT +279.5 to +263.8 ps, at FF +312.0 to +290.9 ps; hold at
FF +17.0 to +14.3 ps; power on the workload 37.21 to 37.41 mW; signal
wire 163,400 to 176,250 um; placed cells 23,083 to 23,591; standard cell
area 3,638.3 to 3,715.0 um2.

``signoff run signoff/mossbank_eco.toml -j 12 --record`` on the released
top with run 6's quadrant views: SIGNOFF FAIL, 29 passed. Every check
passes, ``frozen`` 28 of 28 (the top's netlist, placement and every layer
as released), but ``levels``, which reads the quadrant run's FAIL. Setup
+64.8 ps at SS and hold +15.0 ps as released; power on the workload
180.92 to 181.72 mW.

Own scripts on run 6: scan shift through every chain PASS at both levels
(``SCAN_STAGE=eco``), four-state PASS on the patched RTL and on its
synthesis, layout targets PASS at both levels (``make targets-eco``).
Flat timing of both levels on the ECO's netlists and the sign-off runs' parasitics: PASS 168 of 168 (setup +58.2 ps, hold +22.3 ps at SS, each quadrant's skew 23.1 ps, both levels 42.5 ps), the top's views against PASS within 10 ps (``make flat-timing-eco``, ``make view-timing-eco``).

What the runs show
==================

- Neither marker pass cures the markers at bank 2's SRAM: the marker nets
  alone went 2 to 4 to 6 (run 1) and 4 to 8 (run 4), the nets within 1 um
  went 3 to 5 (run 5) and 4 to 10 (run 6). The markers come from the
  capture cones and registers placed over the bank's north-east corner,
  whose nets reach the ring node through the pair channel beside the
  SRAM's pin edge; the cure is in placement, away from that corner, and is
  not made.
- The global routes still read some nets shorter than the extraction: run
  6's global routes met every pin under 288 ps, and the extraction read 10
  pins over 320 ps.
- The round's route in a session of its own fails (runs 3 to 5), so
  nothing repairs what the extraction misses.

Exception list check
====================

``make eco-except-check`` compares the committed exception list with the
one that ``flow/lib/eco_except.py`` writes from the stage's reports. With
one new flop (``capture_valid_reg``) taken out of a copy of the committed
list it failed and printed the missing line; with the committed list it
passed on run 6.

Not run
=======

No ``make signoff`` from a clean checkout has run on the ECO: the
released levels' rebuild, both ECO configurations and every own script in
one run are left to the next work, as is release 1.4.
