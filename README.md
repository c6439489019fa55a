<!-- ========================================================================
     README.md  Mossbank-CCU block repository
     ======================================================================== -->

# Mossbank-CCU

Mossbank-CCU is the configuration context unit of one 8x8 tile array of a
coarse-grained reconfigurable accelerator. It fetches compressed context
images over a 256-bit AXI4 read port, expands them into a store of 64
SEC-DED protected contexts for every tile, stages one chosen context into all
64 shadow configuration words while the array runs, and swaps shadow and
active words in every tile with one strobe. It is built on ASAP7 for 1.0 GHz
at the SS corner as a top level, `mossbank`, holding two 256x256 image SRAMs
and four copies of the hardened partition `mossbank_quadrant`, each with four
256x128 context SRAMs.

![Routed top level](runs/mossbank.png)

The run R40, `make signoff` from a clean checkout of commit `07ae0ad`,
gave **SIGNOFF PASS** at both levels, `mossbank_quadrant` and `mossbank`,
and every one of the project's own scripts passed: scan shift through all
ten chains, the four-state reset check on the RTL and both netlists, flat
timing across both levels (168 of 168 items), the top's Liberty view
against flat timing (within 3.2 ps), the layout targets, and both
correlation targets, layer RC and stage margins, at both levels. By the
statement of work the block is therefore **signed off** on R40, and the
pending list is empty. One fault remains in the project's own make target:
`make signoff` exited with status 2 on R40, because its closing verdict
counted the summary line `own scripts: PASS` as a miss. Commit `aafad00`
corrects that line alone; it was checked on the saved summaries of R38
and R40, and no `make signoff` has yet run to exit 0 with it. Release 1.3
is cut from R40 (see below). The targets are given below with the figures
of R40.

| Target | Specification | Measured (R40, commit `07ae0ad`) |
|---|---|---|
| Core clock 1.0 GHz at SS, 5% OCV, setup | WNS >= 0 | quadrant +138.5 ps; top +64.8 ps; flat across both levels +62.1 ps |
| Hold at SS, TT and FF | WNS >= 0 | quadrant +17.0 ps at FF; top +15.0 ps at FF; flat +15.0 ps at FF |
| Swap latency | at most 6 cycles | 5 cycles at all 8 branches (bench, workload run) |
| Staging time times branches | at most 16 | 8 cycles x 2 branches = 16 (bench, workload run) |
| Size | about 101,000 instances | 4 x 23,083 + 23,826 = 116,158 standard cells after layout, without taps and fill |
| Outline | 3:1 at 53% start | top die 479.952 x 162.000 um, core aspect 3.016 |
| Channels between quadrants | at most 12 um | 3.024 um, 6.048 um to the image SRAM (target script) |
| Clock insertion, both levels | at most 600 ps (trunk 265, quadrant tree 265) | 468.6 ps at SS, 375.4 at TT, 323.1 at FF; trunk 235.2 to 236.5 ps, quadrant tree 230.6 ps, top mean 2.3 ps under the quadrants' at SS (flat) |
| Clock skew, both levels | at most 100 ps (10 taps, 45 quadrant, 45 top) | 37.5 ps at SS, 42.5 at TT, 47.9 at FF; taps 1.2 ps, each quadrant 22.3 ps, top 37.5 ps at SS; at FF each quadrant 33.8 ps, top 38.4 ps (flat) |
| Port skew at port registers | within 50 ps | quadrant 17.1 ps; top 12.4 ps (worst corner) |
| Slew and capacitance | at most 320 ps | no pin over; worst quadrant 314.4 ps (a capture clock gate's enable), top 285.7 ps |
| Clock pin slew | at most 60 ps at TT | quadrant 41.5 ps, top 24.4 ps |
| Routing layers | quadrant M1-M5, top M1-M7 | held by the flow and the floorplan check of both levels (CI); sign-off's top layer item passes |
| Routing, DRC, LVS | clean | pass at both levels |
| Static IR drop | 3% a rail, shared by the levels | quadrant 0.48%, top 1.00% |
| Power on the workload at TT | (estimate) | quadrant 37.2 mW, whole block 180.9 mW (workload run of R33, 28,333 cycles) |
| SLVT share | at most 25% | quadrant 2.64%, top 0.69% |
| Layer RC against extraction | within 5% | every layer passes at both levels: the quadrant's M2 to M5 within 1.0%, the top's M2 to M7 within 4.0% (M7 at 0.980 on 33,954 um, M6 at 1.040); signal and clock values within 1.7% |
| Stage margins | within 10 ps of sign-off or pessimistic, 200 worst endpoints | on the 200 worst as named every stage passes at both levels (margins quadrant 295, 275, 210, 160 ps; top 345, 310, 150, 115 ps): the quadrant by 43.2 ps or more, the top at synthesis +3.5, placement -129.1, clock tree -2.8, global route -14.7 and route -14.4 ps. On the comparable set, reported beside the verdict, the top's synthesis stage misses (3 endpoints, +23.7 ps) |
| Top Liberty view against flat | within 10 ps (own target) | worst 3.2 ps, 24 of 24 figures pass |
| Mutants | 26 of 30, 14 of 20 control | quadrant 30 of 30, 20 of 20; top 27 of 30, 20 of 20 |
| Load rate (specification 2.6) | 82 cycles an image of full records, 88 of records that read their base | 82 and 88 cycles, 0.780 and 0.727 records a cycle (workload run) |
| Coverage | 90% lines and branches | quadrant 99.1% lines, 98.9% branches; top 99.6%, 99.5% |

## Status

The RTL of both levels is complete at full size, with `ROW_BRANCHES` = 2
chosen at the first synthesis. **RTL freeze** is declared at commit
`d30ce46`. Later RTL changes need a reason from a report, a review or a
failing test. One such change followed: commit `da5cd4a` gives the upper
bank of each branch four copies of its `read_valid` register, because that
register started the quadrant's worst setup paths in R09 (264 gate pins on
one flop); bench, coverage, mutants, equivalence and the four-state check
were run again on it (R11).

Both levels are built by make from synthesis to GDS: scan chains stitched
by location, clock trees built by script to the latency and skew budget of
the specification's clocking section, timing repair on the global routes,
detailed routing, up to two repair rounds on the extracted routed database
that keep the global routes of unchanged nets, fill and hand-off views. The
set-up carries layer RC and stage margins fitted to this block's extraction
(see the correlation record). `flow/lib` names nothing of this block, and
the flow document says what a new block supplies.

The quadrant was first signed off in R24 (commit `7dd4cd1`). The top
failed there on one slew pin, because the repair round read the nets over
the limit from the extraction only after `repair_design` had sized their
drivers on placement estimates. The round now lists those nets first and
repeats them after `repair_design` (R27). R28 then failed on two routing
faults of the round, which are fixed in `aa21776`: the database is written
after each route, since extraction drops the router's patches, and the nets
of router markers are routed again, in a third pass with their neighbours
(R29, R30). R31 passed at both levels with these fixes. The top's clock
gates have groups of their own in its clock tree (R23), which took its port
skew from 66.4 ps in R21 to under 10 ps. A delay ahead of the ring trunk's
split brings the ring node with the quadrants' ring registers, which closed
flat hold at FF. Since R28 the testbench also holds each status read to the
copy age of the Interface Specification, a swap just after a waiting
stage's release, and link credits across dropped images without a reset
(commits up to `9430290`), and R31 ran with it.

Since R31, R32 repeated R31 from a clean checkout at the same thread
count, stage for stage, passed the sign-off command at both levels with
R31's figures, and gave the databases on which the layer values and the
margins were fitted. The synthesis estimate is now a coarse placement of
the netlist on the floorplan, timed with the clocking budget's latencies.
The budget's trunk and quadrant tree shares were derived again from R32
(265 and 265 ps of the 530 ps that they share), and flat timing now judges
each share. The specification states the sustained load rate, which the
testbench checks at both levels (R33). The quadrant's last surviving mutant
is now caught, and a test of a double-error base taken by bypass was added.

R34, `make signoff` from a clean checkout of `558477e` at 10 threads
(241 minutes), is the judgement run of the values and margins fitted on
R32 (run record R34, the correlation record, section 6). The quadrant
passed sign-off, both correlation targets and every own script but flat
timing. The top passed 28 of 29 sign-off checks, scan shift, four-state,
the view comparison (within 5.6 ps) and the layout targets. With the
higher route margin the quadrant's extracted setup slack rose from +57.9
to +145.1 ps and the top's from +59.9 to +69.1 ps, for SLVT shares of
1.20% and 0.86%.

R34 missed each quadrant's skew share (52.6 ps at SS), because the
quadrant's tree was trimmed on placement estimates with its wires on M5,
and its top failed sign-off on one M4 corner spacing marker that the
repair round drew while its router reported none. Since commit `200ad9b`
the quadrant's clock tree stage takes out the delay buffers ahead of the
hubs and trims the hubs and the 30 drivers above the leaves again on
global routes (the Mossbank-CCU Flow, section 10.1). Commit `0d2d79e`
fitted the two items that missed on R34 again on R34: the top's M7
capacitance and the top's synthesis margin.

R37, `make signoff` from a clean checkout of `0d2d79e` at 10 threads
(182 minutes), is the closing run of release 1.1 (run record R37, the
correlation record, section 7). Both levels passed sign-off and every own
script but the two correlation judges. Each quadrant's skew fell to 25.8 ps
at SS (29.2 ps at FF), and the quadrant tree to 225.7 ps. The top's
routing passed, and its repair router again reported no marker.

Commit `b285899` set the top's placement margin to 310 ps (the rule of the
correlation record, section 2.2, on R37) and the top's M7 capacitance to
its direct figure pooled over R32, R34 and R37. R38, `make signoff` from a
clean checkout of `bf89d5c` at 10 threads (203 minutes beside other runs),
judged them (run record R38, the correlation record, section 8). Both
levels passed sign-off and every own script but the layer RC judge. The
stage margins now pass at every stage of both levels, and the top's worst
slew came out at 299.3 ps. The quadrant's build repeated R37's to the
figure. Release 1.2 was cut from R38.

Commit `07ae0ad`, after release 1.2, took the M7 item up at its cause
and also carries two changes that R37 and R38 pointed to (run record R39,
the correlation record, section 9):

- the top's nets whose pins span 100 um or more are routed on M6 and M7
  alone after the last global route, so that M7 carries a planned share
  (32,462 um in trial R39), and the layer values that this moves (the
  top's M4 and M5 C, the top's signal average and the shared clock
  average) were fitted on that trial;
- the AXI4 read data registers take their hold buffers at placement, from
  the clocking budget's latency, instead of after the tree;
- the repairs before the repair round aim 20% under the slew and
  capacitance limits (the flow document, section 2.4).

R40, `make signoff` from a clean checkout of `07ae0ad` at 10 threads
(227 minutes, beside R38 and its release run), judged them (run record
R40, the correlation record, section 9.4). Both levels passed sign-off and
every own script. M7 held 33,954 um at 0.980 of its direct figure, every
other layer and value passed, and every stage margin passed at both
levels, the top's placement by 129.1 ps now that its hold buffers are in
place. The top's repair round needed one round of 166 cells (R37: two, of
340 and 45), and the top's worst slew fell to 285.7 ps. Nothing stands in
`signoff/pending`.

Weaknesses that the tests or the budget checks leave open:

- `ROW_BRANCHES` = 3 is refused only by the specification. No run tries it,
  and the RTL has no check that stops it (Mossbank-CCU Design Review, DR-20).
- The `ring` test holds each status read to the copy age of the Interface
  Specification, counted from the read's data word. If the node answers at
  its command word, up to one ring cycle (10 ns) of age is not seen. Counts
  that come from loads (corrections from base reads, drops,
  `PARTIAL_SLOTS`, completions) are caught stale only once the testbench has
  read that the load completed (DR-25).
- The load rate of the specification's section 2.6 is checked on streams of
  full and of delta images only. Images that mix them have no derived
  period (R33).
- The quadrant's clock tree and route margins (210 and 160 ps) are set by
  three `input_record` bits whose extracted paths hold the repair round's
  slew repeaters. The round places those repeaters without regard to setup,
  and that cure is not made (the correlation record, section 5.8). In R40
  the quadrant's stages are 43.2 ps or more on the pessimistic side.
- The detailed router's closing list and the written database differ both
  ways: in R32 the list held a marker that the database did not (the flow
  routed 66 nets again for it), and in R34 the database held one that the
  list did not, which failed the top's sign-off. R37, R38 and R40 passed,
  but the cause is not found and the flow has no check of the written
  database that it can act on (run records R34 and R37).
- `make signoff` has not yet exited 0: its closing verdict line was
  corrected after R40 (commit `aafad00`) and checked on saved summaries
  only.
- The quadrant's worst slew in R40 is 314.4 ps, 5.6 ps under the limit,
  on the enable pin of a context bank's capture clock gate. The repair
  round aims at 288 ps but stops once no pin is over 320 ps, so a pin
  between the two is left as it is. The top's worst moved from 318.1 ps
  (R37) to 299.3 ps (R38) with the same flow, and was 285.7 ps in R40.
- The top's synthesis stage passes at +3.5 ps, 6.5 ps inside the
  tolerance, on a margin fitted on R34 before the M6 and M7 routes, and
  the comparable set beside the verdict misses there on 3 endpoints
  (+23.7 ps). The synthesis estimate pads no hold (correlation record,
  section 9.4).
- The top's M6 passes layer RC at 1.040, the closest layer to the 5%
  limit.
- The top's mean clock arrival lies 12.0 and 17.4 ps under the quadrants'
  at TT and FF in R40, judged at SS only (-2.3 ps), as section 7.1 of the
  specification places it. Each quadrant's skew at FF (33.8 ps) is now
  the closest of the skew shares to its 45 ps.
- The count of long nets that the route stage prints (576 in R40) is the
  count chosen. In trial R39 the router's own segments named 556 of the
  564 chosen, and the other 8 kept their full-range guides. The printed
  figure is not checked against the segments.
- Surviving mutants, three at the top and none in the quadrant, are listed
  with the reason why no test at the ports catches them in run records R11
  and R33.
- The flow's GDS script (`flow/lib/stream.py`) ends its own checks with
  `sys.exit("message")`, which KLayout's batch mode ends with status 0, so
  such a failure would not stop make. Sign-off's DRC and LVS would then
  fail on the GDS. The script is part of release 1.3's frozen flow and is
  left as it is. The released top GDS also holds each kit cell's layout
  twice, once from the kit and once from the quadrant's GDS, which DRC and
  LVS passed.
- ECO 1: a clear that acts after a word met in its own cycle, against the
  interface's rule, is not caught by any port test, since it behaves like
  a clear one cycle later within the 4-cycle window of section 7.2. The
  quadrant's control mutant 93 survives for the reason given in run record
  R41. The ECO's new flops that found no leaf with room within 15 um join
  twin leaf buffers beside a released leaf, which adds cells to the clock
  tree that the plan did not foresee.

## ECO 1: capture of the first uncorrectable word

A change asked for after release 1.3 is made as an ECO on its layout. Each
quadrant node gains `UNCORRECTABLE_CAPTURE` (0x13), which holds the bank,
word address and source (stage or base read) of the first double error met
after a `CAPTURE_CLEAR` (0x09), with a bit for a further one. The plan,
its review findings (DR-55 to DR-62) and the fixes are in the
specification's section 12, the interface's sections 6.5, 7.4 and 9.4 and
the design review's section 1.8. The change is inside the quadrant: the
top's netlist and layout, and the quadrant's ports, pins and outline, stay
as released.

`rtl/` and `tb/` are those of release 1.3. The change is kept as
`eco/rtl.patch` and `eco/tb.patch`, which `make eco-sources` applies to
copies in `build/eco/`. The ECO itself is a scripted stage on the
quadrant's released `final.odb` (`flow/lib/functional_eco.tcl` with
`flow/lib/eco_cones.py`, targets in `flow/eco.mk`): the changed and new
registers' cones are copied from the patched synthesized netlist, new
cells are placed around their placed neighbours with every start cell
locked, the new flops are stitched into their domain's chain and joined to
a near clock leaf (or a twin of its buffer), repaired on placement
estimates and again on global routes, routed incrementally with the
unchanged nets' wires kept, and filled and streamed by the flow's own
final stage and GDS script. The repair round on the extraction is written
but does not route: its route, in a session of its own on the routed
database, failed in runs 3 to 5 (run record R42). The top's released
database is judged with the ECO'd quadrant's views, its views are written
again on them, and its GDS takes the ECO'd quadrant's.
`signoff/mossbank_quadrant_eco.toml` and `signoff/mossbank_eco.toml` are
the ECO's sign-off configurations, with the locked limits, a `[frozen]`
table on the released layout (its exceptions, the 85 new flops, 6 twin
leaf buffers and 165 removed gates, generated by `flow/lib/eco_except.py`
into `signoff/mossbank_quadrant_eco.except.toml`, which `make signoff`
checks against the stage's reports) and the plan's bounds (specification
12.4). The ECO runs at 6 threads (`ECO_THREADS`), beside the released
top's flow.

Status of ECO 1 at this commit:

| Item | Result |
|---|---|
| Patched synthesis | 85 new flops (71 `clk`, 14 `ring_clk`), 17,113 cells against 16,922 (R41) |
| Changed registers | 49, the plan's list exactly, found by random simulation of both netlists (R41) |
| Bench, both levels | every run passes on the patched RTL, `capture` included |
| Coverage | quadrant 99.2% lines, 99.0% branches; top 99.6%, 99.5% (R41) |
| Mutants | quadrant 30 of 30, 19 of 20 control; top 27 of 30, 20 of 20 (R41) |
| Four-state check on the patched RTL and synthesis | PASS both (R42) |
| Chains after the stage | 4,456 flops on `clk` and 130 on `ring_clk`, both true (R42 run 6) |
| Layout, run 5 (R42) | 1,079 nets routed, 5 router markers on bank 2's SRAM edges, extracted setup +65.0 ps, hold +16.4 ps, 2 slew pins over the limit |
| Sign-off of run 5's quadrant | SIGNOFF FAIL, 22 passed: equivalence found 2 registers and 2 SRAM address inputs fed from new flops (a fault of the scan stitching, fixed in `6d5a0a2`), and with it gate simulation, rtl, power and IR; routing 2 markers, electrical 2 slew pins; frozen and goals pass |
| Run 6 at `6d5a0a2` (R42) | `make eco-views`: 673 cells added, 165 removed, 0 resized, 0 moved; 1,085 nets routed by the stage, 10 router markers on bank 2's SRAM; extracted setup +82.8 ps at SS, hold +14.3 ps at FF, 10 slew pins over the limit |
| Sign-off of run 6's quadrant | SIGNOFF FAIL, 25 passed: equivalence, rtl, gate simulation, frozen, clocks, slack, power, IR, DRC pass; routing (10 markers, 3 shorts), LVS (the 2 shorts), electrical (10 slew pins) and goals (1,689 nets rerouted against 1,600) fail and are listed in `signoff/pending` |
| Sign-off of the top on run 6 | SIGNOFF FAIL, 29 passed: every check passes (frozen 28 of 28: the top unchanged on every layer; equivalence, timing, routing, DRC, LVS, power 181.72 mW against 180.92 mW) but levels, which reads the quadrant's FAIL |
| Own scripts on run 6 | scan shift PASS at both levels (chains 4,456 and 130, both true), four-state PASS on the patched RTL and synthesis; flat timing PASS 168 of 168 (setup +58.2 ps, hold +22.3 ps at SS, each quadrant's skew 23.1 ps, both levels 42.5 ps), the top's views against flat timing PASS within 10 ps, layout targets PASS |

The ECO'd quadrant of run 6 against release 1.3 (R40), as the sign-off
command measured each (`build/signoff/mossbank_quadrant_eco` of R42 run 6
at commit `6d5a0a2`, `build/signoff/mossbank_quadrant` of R40 at
`07ae0ad`):

| Figure | Release 1.3 (R40) | ECO 1 run 6 (R42) |
|---|---|---|
| Placed cells, as the command counts them (fill left out) | 23,083 | 23,591 |
| Standard cell area | 3,638.3 um2 | 3,715.0 um2 |
| Setup slack, func, SS / TT / FF | +138.5 / +279.5 / +312.0 ps | +82.8 / +263.8 / +290.9 ps |
| Hold slack, func, SS / TT / FF | +42.1 / +27.8 / +17.0 ps | +40.7 / +25.5 / +14.3 ps |
| Power on the workload | 37.21 mW | 37.41 mW |
| Signal wire length | 163,400 um | 176,250 um |
| Nets rerouted | - | 1,689 (bound 1,600) |
| Core chain (`clk`) / ring chain | 4,385 inverted / 116 true | 4,456 true / 130 true |

ECO 1 is therefore **not signed off**, no release of it exists, and the
release that it will give is numbered 1.4, since 1.3 is already the
released base. `make signoff` rebuilds release 1.3 and then makes the ECO,
and it fails until both ECO configurations pass. Open causes: router
markers against bank 2's SRAM beside the capture registers placed over
its north-east corner, the extraction's slew misses that the round would
repair if its route worked, and the round's route itself.

## Release 1.3

Release 1.3 is commit `07ae0ad` as built by the run R40, the first build
in which both levels pass sign-off and every own script, both correlation
targets included. `signoff run --release -j 6` on R40's build gave
SIGNOFF PASS for `mossbank_quadrant` (28 checks passed). The top's release
run was first started beside the quadrant's and failed its `levels` and
`record` checks, because it read the quadrant's run folder while that run
rewrote it (no run of the quadrant had judged its GDS, and the top's power
came out at 32.07 mW, without the quadrants, against the recorded
180.92 mW). Run again after the quadrant's, at 10 jobs, it gave SIGNOFF PASS
for `mossbank` (30 checks passed), with the record compared against the
rows of `runs/signoff.csv` that R40 wrote. `make views` wrote the hand-off views of both
levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC) from
R40's final databases, and the Mossbank-CCU Integration Notes give R40's
figures. Commit `aafad00` after it corrects only the closing verdict line
of `make signoff`.

Against release 1.2 it changes the following:

| Area | Change |
|---|---|
| Top routing | nets whose pins span 100 um or more routed on M6 and M7 alone after the last global route (576 nets, 79,110 um in R40); detailed route in a session of its own |
| Top placement | hold buffers of the AXI4 read data registers at placement, from the clocking budget's latency (450 in R40) |
| Repairs | slew and capacitance repairs before the repair round aimed 20% under the limits, at both levels |
| Set-up | the top's M4 and M5 C, the top's signal average and the shared clock average fitted on trial R39 |
| Figures | layer RC passes on every layer (top M7 0.942 to 0.980); quadrant setup +147.7 to +138.5 ps, top +62.7 to +64.8 ps; hold at FF +17.2 to +17.0 and +15.0 ps; standard cells 115,514 to 116,158; top worst slew 299.3 to 285.7 ps |

## Release 1.2

Release 1.2 is commit `bf89d5c` as built by the judgement run R38.
`signoff run --release -j 6` on that run's build gave SIGNOFF PASS for
`mossbank_quadrant` (28 checks passed) and for `mossbank` (30 passed),
with the record compared against the rows of `runs/signoff.csv` that R38
wrote. `make views` writes the hand-off views of both levels (GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC) from the final
databases, and the Mossbank-CCU Integration Notes give R38's figures. The
quadrant's build is R37's to the figure. The layer RC target still
misses on the top's M7 (see Status), so the work is not complete by the
statement of work, and release 1.3 replaces it.

Against release 1.1 it changes the following:

| Area | Change |
|---|---|
| Set-up | the top's placement margin 295 to 310 ps (rule on R37); the top's M7 C 0.1619 to 0.1742 fF/um (pooled over R32, R34 and R37) |
| Figures | top setup at SS +57.0 to +62.7 ps, hold at FF +15.7 to +17.2 ps, worst slew 318.1 to 299.3 ps, standard cells 23,775 to 23,766; stage margins pass at every stage of both levels; the quadrant unchanged |

## Release 1.1

Release 1.1 is commit `0d2d79e` as built by the closing run R37.
`signoff run --release` on that run's build gave SIGNOFF PASS for
`mossbank_quadrant` (28 checks passed) and for `mossbank` (30 passed),
with the record compared against the rows of `runs/signoff.csv` that R37
wrote. `make views` wrote the hand-off views of both levels (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF and SDC) from R37's final
databases, and the Mossbank-CCU Integration Notes give R37's figures. The correlation targets missed on one item each at the top,
and release 1.2 replaces it.

Against release 1.0 it changes the following:

| Area | Change |
|---|---|
| Set-up | layer values per signal range and per-level stage margins fitted on the closing flow's databases (R32, and on R34 for the top's M7 and synthesis margin) |
| Synthesis estimate | the netlist placed coarsely on the floorplan and timed with the clocking budget's latencies |
| Quadrant clock tree | hubs and the drivers above the leaves trimmed again on global routes; each quadrant's skew 41.2 ps (R31) to 25.8 ps at SS |
| Clock budget | trunk and quadrant tree shares derived again (265 and 265 ps), each judged by flat timing |
| Own judges | layer RC on each layer's direct figure from the extracted network; stage margins on the 200 worst endpoints as named, with the comparable set beside them |
| Testbench and specification | sustained load rate stated (section 2.6) and checked at both levels; a test of a double-error base taken by bypass |
| Figures | setup at SS quadrant +57.9 to +147.7 ps, top +59.9 to +57.0 ps; SLVT 0.46% to 2.17% and 0.33% to 1.23%; standard cells 115,563 to 115,523 |

## Release 1.0

Release 1.0 is commit `916c189` as built by the closing run R31.
`signoff run --release` on that run's build gave SIGNOFF PASS for
`mossbank_quadrant` (28 checks passed) and for `mossbank` (30 passed), with
the record compared against the rows of `runs/signoff.csv` that R31 wrote.
`make views` builds the hand-off views of both levels from the final
databases: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC. The
Mossbank-CCU Integration Notes give what chip integration needs and what
the views leave out. Release 1.0 passes the sign-off command at both
levels, but the work is not complete by the statement of work while the
layer RC and stage margin targets miss (see Status). Commits after it
change the set-up's layer values and margins, the own judges of both
targets, flat timing's clock shares and the testbench's load rate checks,
and release 1.1 replaces it.

## Building and checking

The project needs the machine's tools as installed: the `signoff` command
(the project's sign-off, version 1.6d), Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout and, for `make model` only, Debian's
`rumur`. The kit is ASAP7 as installed under `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`, which `.ci/run` calls. It runs, from an empty
build folder:

- `signoff lock` and, at both levels, `signoff run --only lock,design,bench,coverage,mutants`;
- the quadrant's flow through synthesis, floorplan, global placement and
  scan stitching, which stops on an unconstrained endpoint, a constraint that
  matches nothing, an illegal macro or an unconnected supply;
- `signoff run --early` on the placed quadrant and the synthesized top;
- the top placed on views written from the placed quadrant;
- the floorplan and scan target check on the placed quadrant and the placed
  top.

`make ci` also runs `signoff run --only lock,design,bench,coverage,mutants`
on both ECO configurations, on the copies that `make eco-sources` patches.
A clean clone of commit `28f45a6` passed `make ci` with an empty HOME in
980 seconds at low priority beside an ECO stage run. Later commits change
only documents.

`make signoff` rebuilds both levels from the checkout to GDS, repair rounds
included, makes ECO 1 on the released quadrant, runs `signoff run` whole
on the quadrant and the top of both designs, and then the project's own
scripts on both designs, writing each level's
figures to `runs/signoff.csv`. It took 182 minutes with
`FLOW_THREADS=10 SIGNOFF_JOBS=12` on an otherwise quiet machine (R37), and
203 (R38) and 227 minutes (R40) beside other runs. It fails unless both
levels give SIGNOFF PASS and every own script passes. In R40 both levels
passed and every script passed, and the target still exited 2 on its
closing verdict line, which commit `aafad00` corrects. Other targets are listed below.

| Target | Purpose |
|---|---|
| `make model` | the two Murphi protocol models (outside CI) |
| `make quadrant-final`, `make top-final` | each level to its routed, repaired database and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make scan-shift LEVEL=...` | shift through every scan chain of a level (`SCAN_STAGE=final` on the final databases) |
| `make four-state` | Icarus run from X: no control output unknown after reset |
| `make flat-timing` | both levels timed flat at every corner and mode, with insertion delay, skew and port windows |
| `make view-timing` | the top's interfaces on its Liberty view against flat, at SS and FF |
| `make targets`, `make layer-rc`, `make stage-margins` | SLVT share, outline and channels; layer RC and stage margins against extraction |
| `make fit-layer-rc`, `make fit-margins` | layer RC and stage margins fitted to the extraction of the final databases |
| `make checks-faults`, `make flow-checks` | each own check fails on its bad inputs |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the top-level testbench and reference model, the quadrant bench, scan and four-state benches |
| `model/` | Murphi models of the credit link and the expander pipeline |
| `constraints/` | SDC for each level and mode |
| `flow/` | Tcl flow library and per-block set-up, floorplan, power, clock and ECO files |
| `scripts/` | own checks: floorplan and scan targets, scan shift, four-state, flat timing, layout targets, layer RC, stage margins; the layer RC and margin fits |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, protocol models, flow, correlation record, design review |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | bad inputs that the own checks are seen to fail on |
