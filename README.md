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

The RTL at this commit holds two mends to release 1.3 (see Release 1.3):
every stage read of a damaged word is counted, and `axi_arvalid` and
`axi_rready` are low at every edge at which `rst_n` is low. Both levels pass
lock, design, bench, coverage and mutants with them, and the testbench
checks both rules. The mended RTL is **not yet laid out or signed off**.
Its first build, R43, stopped in the quadrant's clock tree stage, whose
re-trim on global routes did not converge on a routing overflow of the new
netlist (run record R43). Its second, R44, kept 5% of each layer free for
the detailed router instead of 15%: the global routes then had no
overflow, but the quadrant's detailed route and repair round left router
markers against banks 1 and 2 at the pair channels' north ends, and the
run was stopped in the repair round (run record R44). In R45 the route
stage also keeps half of M3 free beside the top of each bank's pin column
and runs the detailed router for 40 passes: it ended at 1 marker, against
R44's 15, with 83 of global-route overflow that the detailed router
resolved (run record R45). Its repair round then ended its first round
at 11 markers, 8 of them on the clock root net, whose global route runs
beside bank 1's pin edge through a pair channel instead of over the banks;
the second round, the views, the top and sign-off were not run. The global
router held M5 over the banks as full, since the SRAMs' obstructions reach
the layer below the top of its range; with its range taken to M6, derated
in full, R46's global routes had no overflow, its route stage took 643 s
instead of 5,757 s, and the quadrant reached fill, views and GDS with 3
router markers after the repair round (setup +150.4 ps, hold +14.7 ps); the
top stopped in its clock tree stage, and neither level was signed off on it
(run record R46). Release
1.3, the last design laid out and signed off, is described below with its
figures.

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

Release 1.3 has two faults of the RTL (see Release 1.3), mended in commit
`e50f7a6`, with a test of each in the testbench that fails on release
1.3's RTL. R43, `make signoff` from a clean checkout of that commit at 10
threads, did not finish. The mended quadrant synthesizes to 17,149 cells
against 16,922, and the global routes of its placed netlist ask for 8.3%
more tracks than release 1.3's. The global routes of its clock tree stage overflowed in the pair
channels' north ends (1,463 after 5 iterations, against 8 for release
1.3's netlist), and each buffer that the re-trim then put in started a
global reroute of the overflowed nets, so that the stage was stopped after
140 minutes (run record R43). R44 (commit `f147949`) kept 5% of each
layer free in the quadrant's global routes instead of 15%, which on R43's
database took the stage's overflow from 1,588 to 0. Its clock tree stage
finished, and the route stage had no overflow, but detailed routing ended
at 15 markers and the repair round's passes over the marker nets rose to
30 and then 45, most of them wires against banks 1 and 2 at their inner
north corners. The run was stopped after 64 minutes in the round (run
record R44). R45 (commit `6cc2186`, route stage on the clock tree
database of the same content) kept half of M3 free in the gcells beside
the top 20 um of each bank's pin column and let the quadrant's detailed
router run 40 passes. Detailed routing then ended at 1 marker (an M4
spacing marker between the clock root net and bank 1, below the reserved
span), with setup at +151.3 ps and hold at +16.1 ps on the global routes.
Its global routes overflowed by 83, mostly over the south ends of banks 0
and 3, for a cause not yet found (run record R45). The repair round's
first round, on R45's routed database, routed the whole database again in
1.7 hours and ended at 4 markers, and its three marker passes, which route
the marker nets again on their kept guides, raised that to 11: 8 on the
clock root net on M4 against bank 1's pin edge, 2 on M2 against the same
edge and 1 between VSS and a signal net. The clock root, meant to run
north on M5 over the seam of banks 1 and 2, is routed through pair channel
0 on the track beside bank 1's pin edge; a global route of the clock tree
database alone gave the same detour with and without its double-spacing
rule. The second round was stopped unfinished. Round 1 took 3.6 hours, so
the repair round, the top and sign-off do not fit one session at this
speed (run record R45).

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
- The top's testbench still waits for a load's completion on
  `COMPLETED_COUNT`, which saturates, where the Integration Notes (5.2) now
  program on `LOAD_STATUS`. At the bench's lengths no counter nears 65,535.
- The top's testbench judges `axi_arvalid` and `axi_rready` from the first
  edge after the assertion of `rst_n`. An assertion in the same time step
  as a rising edge is judged from the next edge, since the two race in
  simulation. The check has not yet run in gate simulation, which only a
  whole sign-off run of a laid-out design makes.
- The quadrant's set-up now keeps 5% of each layer free in global
  routing (commit `f147949`), where release 1.3 was built with 15%. No
  run has closed the quadrant at 5% (R44, R45), and the tree no longer rebuilds
  release 1.3's layout as it was built; release 1.3 stays at commit
  `07ae0ad`.
- The repair round's marker passes route a marker's nets again on their
  kept guides. On the mended quadrant they raised the markers in both runs
  that reached them (R44 and R45: 4 to 11 in R45's first round), since a
  net whose guides follow a bank's pin edge stays on them.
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

A clean clone of commit `bc9df25` passed `make ci` with an empty HOME in
1,021 seconds, at low priority beside the clock tree stage of R46. Later
commits change only documents.

`make signoff` rebuilds both levels from the checkout to GDS, repair rounds
included, writes the hand-off views and layout pictures, runs `signoff run`
whole on the quadrant and then the top, writing each level's figures to
`runs/signoff.csv`, and then runs the project's own scripts. It fails
unless both levels give SIGNOFF PASS and every own script passes.
It took 182 minutes with `FLOW_THREADS=10 SIGNOFF_JOBS=12` on an otherwise
quiet machine (R37), and 227 minutes beside other runs (R40). On the
mended RTL it has not finished (R43, R44, R45). Other targets are listed below.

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
| `scripts/` | own checks: floorplan and scan targets, scan shift, four-state, flat timing, layout targets, layer RC, stage margins; the layer RC and margin fits |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, protocol models, flow, correlation record, design review |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | bad inputs that the own checks are seen to fail on |
