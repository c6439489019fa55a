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

![Routed top level of release 1.4 (R50)](runs/mossbank.png)

Release 1.4, commit `3adc5fd` as built by the run R50, is the current
release. It mends the two faults of release 1.3 (see Release 1.3): every
stage read of a damaged word is counted, and `axi_arvalid` and
`axi_rready` are low at every edge at which `rst_n` is low.

On R50, `make signoff` from a clean checkout of `3adc5fd` gave
**SIGNOFF PASS** at both levels, `mossbank_quadrant` and `mossbank`, and
these own scripts passed: scan shift through all ten chains, the
four-state reset check on the RTL and both netlists, flat timing across
both levels (168 of 168 items), the top's Liberty view against flat
timing (within 3.2 ps) and the layout targets. **Both correlation targets
miss**, so release 1.4 is not signed off by the statement of work: layer
RC misses C on the quadrant's M5 and the top's M7, and the stage margins
miss at the top's global route and route stages on one endpoint. Both
stand in the pending list (see Status). The targets below are measured on
R50.

| Target | Specification | Measured (R50, commit `3adc5fd`) |
|---|---|---|
| Core clock 1.0 GHz at SS, 5% OCV, setup | WNS >= 0 | quadrant +137.7 ps; top +42.2 ps; flat across both levels +40.0 ps |
| Hold at SS, TT and FF | WNS >= 0 | quadrant +17.1 ps at FF; top +17.0 ps at FF; flat +17.0 ps at FF |
| Swap latency | at most 6 cycles | 5 cycles at all 8 branches (bench, workload run) |
| Staging time times branches | at most 16 | 8 cycles x 2 branches = 16 (bench, workload run) |
| Size | about 101,000 instances | 4 x 23,783 + 23,889 = 119,021 standard cells after layout, without taps and fill |
| Outline | 3:1 at 53% start | top die 479.952 x 162.000 um, core aspect 3.016 |
| Channels between quadrants | at most 12 um | 3.024 um, 6.048 um to the image SRAM (target script) |
| Clock insertion, both levels | at most 600 ps (trunk 265, quadrant tree 265) | 486.7 ps at SS, 383.9 at TT, 323.8 at FF; trunk 233.4 to 237.5 ps, quadrant tree 249.2 ps, top mean 0.9 ps under the quadrants' at SS (flat) |
| Clock skew, both levels | at most 100 ps (10 taps, 45 quadrant, 45 top) | 50.2 ps at SS, 46.1 at TT, 43.4 at FF; taps 4.1 ps, each quadrant 37.9 ps, top 40.5 ps at SS; at FF each quadrant 29.4 ps, top 40.0 ps (flat) |
| Port skew at port registers | within 50 ps | quadrant 14.5 ps; top 12.1 ps (worst corner) |
| Slew and capacitance | at most 320 ps | no pin over; worst quadrant 285.3 ps, top 292.7 ps (both at FF) |
| Clock pin slew | at most 60 ps at TT | quadrant 34.9 ps, top 32.9 ps |
| Routing layers | quadrant M1-M5, top M1-M7 | held by the flow and the floorplan check of both levels (CI); sign-off's top layer item passes |
| Routing, DRC, LVS | clean | pass at both levels |
| Static IR drop | 3% a rail, shared by the levels | quadrant 0.48%, top 1.00% |
| Power on the workload at TT | (estimate) | quadrant 37.3 mW, whole block 181.1 mW (workload run of R33, 28,333 cycles) |
| SLVT share | at most 25% | quadrant 2.27%, top 0.99% |
| Layer RC against extraction | within 5% | **misses** on two layers: the quadrant's M5 C at 1.081 (38,110 um) and the top's M7 C at 0.930 (33,946 um); the quadrant's M2 to M4 pass within 2.0%, the top's M2 to M6 within 3.5% (M6 at 1.035); signal and clock values within 2.8% |
| Stage margins | within 10 ps of sign-off or pessimistic, 200 worst endpoints | **misses** at the top's global route and route stages, +17.9 ps on one endpoint (`u_axi_reader.beat_data[128]_reg/D`, behind a hold buffer of the repair round); the top passes at synthesis -36.9, placement -96.8 and clock tree -43.9 ps, and the quadrant at every stage by 130.3 ps or more (margins quadrant 295, 275, 210, 160 ps; top 345, 310, 150, 115 ps). The comparable set, reported beside the verdict, passes at every stage of both levels |
| Top Liberty view against flat | within 10 ps (own target) | worst 3.2 ps, 24 of 24 figures pass |
| Mutants | 26 of 30, 14 of 20 control | quadrant 30 of 30, 20 of 20; top 27 of 30, 20 of 20 |
| Load rate (specification 2.6) | 82 cycles an image of full records, 88 of records that read their base | 82 and 88 cycles, 0.780 and 0.727 records a cycle (workload run) |
| Coverage | 90% lines and branches | quadrant 99.1% lines, 98.9% branches; top 99.6%, 99.5% |

## Status

**RTL.** Both levels are complete at full size, with `ROW_BRANCHES` = 2.
RTL freeze is declared at commit `d30ce46`; a later change needs a reason
from a report, a review or a failing test. Two changes followed it:
commit `da5cd4a` gives the upper bank of each branch four copies of its
`read_valid` register, which started the quadrant's worst setup paths
(R09, R11), and commit `e50f7a6` mends release 1.3's two faults. The
testbench's tests of the mends (commits `41c8caa` and `0fcda1b`) fail on
commit `13d6c77` and pass on the mend. Both levels pass lock, design,
bench, coverage and mutants on the current RTL in `make ci`.

**Flow.** Both levels are built by make from synthesis to GDS: scan chains
stitched by location, clock trees built by script to the latency and skew
budget of the specification's clocking section, timing repair on the
global routes, detailed routing, up to two repair rounds on the extracted
routed database, a marker stage that clears the router markers the round
leaves, fill and hand-off views (the Mossbank-CCU Flow). The set-up carries
layer RC and stage margins fitted to this block's extraction (the
correlation record). `flow/lib` names nothing of this block, and the flow
document says what a new block supplies.

**Layout.** The mended quadrant synthesizes to 17,149 cells (release 1.3:
16,922) and needs more tracks at the pair channels' north ends, so its
set-up keeps 5% of each layer free in global routing (release 1.3: 15%),
keeps half of M3 free beside the top of each bank's pin column, and routes
globally on M2 to M6 with M6 derated in full so that M5 over the banks is
usable (run records R43 to R46). A net whose M5 guide straddles a bank's
pin edge can end the repair round with router markers against that bank,
and the marker stage after the round moves such a guide off the edge (run
record R47). The clock script gives the ring registers of each region
leaves of their own, since a few of them stand beside the core logic they
feed, in the west pair channel and the north band (run record R49).

R49 built the quadrant from commit `934aad8` on an empty build folder, and
R50 (`make signoff` on a clean checkout of `3adc5fd`) took its stages as
they were, since their inputs' content is unchanged, and built the top on
its views. Both levels give **SIGNOFF PASS** on R50 (quadrant 27 checks
passed, top 29), and `signoff run --release` passes at both levels (run
record R50). Two own scripts fail on R50, and both misses stand in the
pending list with their figures and causes:

- Layer RC misses C on the quadrant's M5 (set-up over direct 1.081), whose
  global routes now cross the banks, where a wire has no M4 neighbours,
  and on the top's M7 (0.930), whose direct C rose by 5.3% on the same
  length as R40's for a reason not yet found. A refit changes an input of
  every stage, so it needs both levels built again.
- The stage margins miss at the top's global route and route stages, which
  are 17.9 ps optimistic on `u_axi_reader.beat_data[128]_reg/D`. Its path
  holds a hold buffer that the repair round put in, after the round's
  extraction read hold at -3.4 ps.

Weaknesses that the tests or the budget checks leave open:

- `ROW_BRANCHES` = 3 is refused only by the specification. No run tries it,
  and the RTL has no check that stops it (Mossbank-CCU Design Review, DR-20).
- In the `ring` test, counts that come from loads (corrections from base
  reads, drops, `PARTIAL_SLOTS`, completions) are caught stale only once
  the testbench has read that the load completed (DR-25).
- The load rate of the specification's section 2.6 is checked on streams of
  full and of delta images only. Images that mix them have no derived
  period (R33).
- The quadrant's clock tree and route margins (210 and 160 ps) are set by
  three `input_record` bits whose extracted paths hold the repair round's
  slew repeaters. The round places those repeaters without regard to setup,
  and that cure is not made (the correlation record, section 5.8). In R50
  the quadrant's stages are 130.3 ps or more on the pessimistic side.
- The detailed router's closing list and the written database differ both
  ways: in R32 the list held a marker that the database did not (the flow
  routed 66 nets again for it), and in R34 the database held one that the
  list did not, which failed the top's sign-off. The sign-off runs since
  R37 passed routing, but the cause is not found and the flow has no check of the written
  database that it can act on (run records R34 and R37).
- `make signoff` has not yet exited 0. In R50 it ended with status 2 on
  the two own scripts that failed, and its closing verdict line (corrected
  after R40 in commit `aafad00`) has not yet met a summary that passes.
- The repair round aims at 288 ps of slew but stops once no pin is over
  320 ps, so a pin between the two is left as it is. In R50 the top's
  worst is 292.7 ps and the quadrant's 285.3 ps, both at FF.
- The repair round repairs hold without weighing setup. In R50 its hold
  repair put an HB4xp67 on the input path of `axi_rdata[128]`, which
  placement had already padded, and the top's setup fell from +95.4 to
  +42.1 ps in the round (run record R50).
- The top's M6 passes layer RC at 1.035, the closest passing layer to the
  5% limit.
- The top's mean clock arrival lies 7.6 and 11.6 ps under the quadrants'
  at TT and FF in R50, judged at SS only (-0.9 ps), as section 7.1 of the
  specification places it. The top's skew at SS (40.5 ps) is the closest
  of the skew shares to its 45 ps.
- The count of long nets that the route stage prints (576 in R50) is the
  count chosen. In trial R39 the router's own segments named 556 of the
  564 chosen, and the other 8 kept their full-range guides. The printed
  figure is not checked against the segments.
- Surviving mutants, three at the top and none in the quadrant, are listed
  with the reason why no test at the ports catches them in run records R11
  and R33.
- The flow's GDS script (`flow/lib/stream.py`) ends its own checks with
  `sys.exit("message")`, which KLayout's batch mode ends with status 0, so
  such a failure would not stop make. Sign-off's DRC and LVS would then
  fail on the GDS. The script is part of the released flow and is left as
  it is. The released top GDS also holds each kit cell's layout
  twice, once from the kit and once from the quadrant's GDS, which DRC and
  LVS passed.
- The top's testbench still waits for a load's completion on
  `COMPLETED_COUNT`, which saturates, where the Integration Notes (5.2) now
  program on `LOAD_STATUS`. At the bench's lengths no counter nears 65,535.
- The top's testbench judges `axi_arvalid` and `axi_rready` from the first
  edge after the assertion of `rst_n`. An assertion in the same time step
  as a rising edge is judged from the next edge, since the two race in
  simulation. R50's sign-off ran the check in gate simulation on the
  laid-out top, where it passed.
- The quadrant's set-up keeps 5% of each layer free in global routing
  (commit `f147949`), where release 1.3 was built with 15%, so the tree
  no longer rebuilds release 1.3's layout as it was built; release 1.3
  stays at commit `07ae0ad`.
- The repair round's marker passes route a marker's nets again on their
  kept guides, and on the mended quadrant they raised the markers in every
  run that reached them (R44 to R49: 1 to 4 in R49), since a net whose
  guide straddles a bank's pin edge stays on it. The marker stage after the
  round moves such a guide; it acts only on guides that straddle a macro's
  edge, and other markers are only routed again.
- The repair round clears every signal wire and routes the whole design
  again, because a detailed route after OpenRCX in the same session does
  not keep the old wires; on the mended quadrant it takes 1.6 to 2.6
  hours (R49: 5,868 s; R48: 9,213 s). A trial with the extraction in a session of its own
  still routed the whole design and is not adopted (run records R47 and
  R48).
- The marker stage's first pass routes over the whole design, and it
  raised the count from 3 to 39 in R48 and from 4 to 30 in R49 before its
  later passes cleared it.
- No stage of the flow checks clock pin slew: the clock tree stage's
  figures judge latency and register skew, and
  `scripts/clock_slew_estimate.tcl` prints each clock's worst sink slew on
  placement estimates without judging it (R49: 30.5 ps for `ring_clk` on
  estimates, 34.9 ps at sign-off). The ring leaves follow the regions, so
  a ring register placed far from the others of its region still shares
  their leaf; in R49 the west channel's ring leaf spans y 33 to 74 um.
- In R49 the route stage's global routes ended with an overflow of 1, in a
  gcell of no capacity on bank 1's west edge, and the flow went on to the
  detailed route, which ended at 0 markers.
- The quadrant's testbench runs inside the coverage and mutant checks,
  since the command's bench check runs the top's testbench alone.

## ECO 1: capture of the first uncorrectable word

ECO 1 adds `UNCORRECTABLE_CAPTURE` (0x13) and `CAPTURE_CLEAR` (0x09) to
each quadrant node as an ECO on release 1.3's layout. Its plan, review
findings (DR-55 to DR-62) and register rules are in the specification's
section 12, the interface's sections 6.5, 7.4 and 9.4 and the design
review's section 1.8. ECO 1 is deferred and is not part of the current
design, of `make ci` or of `make signoff`. Its patches (`eco/rtl.patch`,
`eco/tb.patch`), its stage (`flow/eco.mk`, `flow/lib/functional_eco.tcl`,
`flow/lib/eco_cones.py`, `flow/lib/eco_chains.py`, `flow/lib/eco_gds.py`,
`flow/lib/eco_except.py`), its configurations
(`signoff/mossbank_quadrant_eco.toml`, `signoff/mossbank_eco.toml`,
`signoff/mossbank_quadrant_eco.except.toml`, `designs/*_eco.json`) and
the ECO modes of the own scripts stay in the tree. They run at commit
`13d6c77` on release 1.3's build (R40), where `make eco-views` makes the
stage and `make mutants-eco` checks the patched design. They are not run
on the current RTL.

At `13d6c77` ECO 1 is not signed off. Its last run (R42 run 6) passed
equivalence, gate simulation, the `[frozen]` comparison, timing, power, IR
and DRC, and failed routing (10 router markers, 3 shorts on bank 2's
SRAM), LVS (2 of those shorts), electrical (10 slew pins over 320 ps after
extraction) and the plan's bound on rerouted nets (1,689 against 1,600).
The causes are in run record R42. A clear that acts after a word met in
its own cycle is not caught by any port test of the patched bench, and the
quadrant's control mutant 93 survives on it (run record R41).

## Release 1.4

Release 1.4 is commit `3adc5fd` as built by the run R50, the first build
of both levels on the mended RTL. `make signoff` on a clean checkout gave
SIGNOFF PASS at both levels and ended with status 2, because layer RC and
the stage margins miss (see Status). `signoff run --release` on R50's
build, each level with its own output folder and the quadrant's run
first, gave SIGNOFF PASS for `mossbank_quadrant` (28 checks passed) and
for `mossbank` (30 passed), with the record compared against the rows of
`runs/signoff.csv` that R50 wrote. `make views` wrote the hand-off views
of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC)
from R50's final databases, and the Mossbank-CCU Integration Notes give
R50's figures. The correlation targets miss, so the work is not complete
by the statement of work.

Against release 1.3 it changes the following:

| Area | Change |
|---|---|
| RTL | a stage read of a damaged word is counted unless it is a base read whose word the bypass replaces; `axi_arvalid` and `axi_rready` are gated by the core reset synchronizer's output (commit `e50f7a6`, tests in commits `41c8caa` and `0fcda1b`) |
| Quadrant routing | 5% of each layer kept free in global routing (was 15%), half of M3 kept free beside the top of each bank's pin column, global routes on M2 to M6 with M6 derated in full (R43 to R46) |
| Repair | a marker stage after the repair round moves a guide that straddles a macro's edge (R47) |
| Quadrant clock | the ring registers of each region get clock leaves of their own (R49) |
| Figures | setup at SS quadrant +138.5 to +137.7 ps, top +64.8 to +42.2 ps; hold at FF +17.0 to +17.1 and +15.0 to +17.0 ps; standard cells 116,158 to 119,021; power 180.92 to 181.06 mW; layer RC now misses on the quadrant's M5 and the top's M7, and the stage margins at the top's global route and route stages |

## Release 1.3

Release 1.3 has two faults of the RTL, which release 1.4 mends:

- A stage read of a word with a single or a double error is not counted in
  `CORRECTED_COUNT` or `UNCORRECTABLE_COUNT` when the expander's write
  queue holds a write to the stale base address of the record in its
  access stage (an in-place record's own write, or the previous image's
  write to a closing record's base slot). The data are delivered right.
- `axi_arvalid` and `axi_rready` stay high through the third `clk` edge
  after the assertion of `rst_n`, which is also the port's ARESETn, and a
  burst can be issued at those edges.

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
R40's final databases, and the Mossbank-CCU Integration Notes of that
commit give R40's figures. Commit `aafad00` after it corrects only the closing verdict line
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

A clean clone of commit `7c2dc16` passed `make ci` with an empty HOME in
1,716 seconds, at low priority beside the top's release run of R50. Later
commits change only documents.

`make signoff` rebuilds both levels from the checkout to GDS, repair rounds
included, writes the hand-off views and layout pictures, runs `signoff run`
whole on the quadrant and then the top, writing each level's figures to
`runs/signoff.csv`, and then runs the project's own scripts. It fails
unless both levels give SIGNOFF PASS and every own script passes.
It took 182 minutes with `FLOW_THREADS=10 SIGNOFF_JOBS=12` on an otherwise
quiet machine (R37), and 227 minutes beside other runs (R40). In R50 it
took 254 minutes with the quadrant's stages taken from R49's build; the
mended quadrant's own stages took about 4 hours in R49, its repair round
alone 5,868 s. Other targets are listed below.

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
| `flow/` | Tcl flow library and per-block set-up, floorplan, power, clock and repair round files, and ECO 1's stage |
| `eco/` | ECO 1's RTL and testbench patches (run at `13d6c77`, outside the build) |
| `scripts/` | own checks: floorplan and scan targets, scan shift, four-state, flat timing, layout targets, layer RC, stage margins; the layer RC and margin fits; clock reports that check nothing |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, protocol models, flow, correlation record, design review |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | bad inputs that the own checks are seen to fail on |
