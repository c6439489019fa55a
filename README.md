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

The closing run R31, `make signoff` from a clean checkout of commit
`916c189`, gave **SIGNOFF PASS** at both levels, `mossbank_quadrant` and
`mossbank`. Flat timing across both levels passed all 150 of its items,
scan shift passed through all ten chains on both final databases, the
four-state reset check passed on the RTL and both netlists, and the top's
Liberty view agreed with flat timing within 3.4 ps. Release 1.0 was cut
from that run, and `signoff run --release` passed at both levels (see
below). The work is still **not complete** by the statement of work, which
also asks for both correlation targets. On R31 layer RC missed C on the
quadrant's M5 and the top's M7, and the stage margins missed at the top's
synthesis and on one endpoint of its clock tree stage.

Since R31 both targets are judged and fitted anew. Layer RC is judged on
each layer's R and C summed over the extracted network of all of a level's
signal wire (the direct figure), and stage margins on the 200 worst
endpoints as the specification names them, with the synthesis stage timed
on a coarse placement of the netlist. The layer values and per-level
margins were fitted by these methods on R32, a repeat of R31 from a clean
checkout, and judged on R34, a clean `make signoff` of commit `558477e`
that they were not fitted on. In R34 both targets pass in the quadrant. At
the top, layer RC misses on M7 alone (C 1.131, on 0.7% of the level's
signal wire) and the stage margins at synthesis alone (2 endpoints, worst
+38.0 ps). R34 is not a signed-off build: `mossbank_quadrant` gave
**SIGNOFF PASS**, but `mossbank` gave **SIGNOFF FAIL** on one M4 corner
spacing marker that the repair round left while its router reported none,
and flat timing failed each quadrant's 45 ps skew share (52.6 ps at SS).
Release 1.1 therefore waits for a build that passes (see Status). The
targets and the figures of R31 are given below, with the rows that changed
since on R32, R33 and R34.

| Target | Specification | Measured (R31, commit `916c189`) |
|---|---|---|
| Core clock 1.0 GHz at SS, 5% OCV, setup | WNS >= 0 | quadrant +57.9 ps; top +59.9 ps; flat across both levels +56.6 ps |
| Hold at SS, TT and FF | WNS >= 0 | quadrant +17.5 ps at FF; top +17.3 ps at FF; flat +17.3 ps at FF |
| Swap latency | at most 6 cycles | 5 cycles at all 8 branches (bench, workload run) |
| Staging time times branches | at most 16 | 8 cycles x 2 branches = 16 (bench, workload run) |
| Size | about 101,000 instances | 4 x 22,989 + 23,607 = 115,563 standard cells after layout, without taps and fill |
| Outline | 3:1 at 53% start | top die 479.952 x 162.000 um, core aspect 3.016 |
| Channels between quadrants | at most 12 um | 3.024 um, 6.048 um to the image SRAM (target script) |
| Clock insertion, both levels | at most 600 ps (trunk 265, quadrant tree 265 since R32) | 478.9 ps at SS, 382.0 at TT, 325.3 at FF (flat); trunk 236.5 to 238.4 ps, quadrant tree 240.5 ps, top mean 1.8 ps under the quadrants' at SS (flat, R32) |
| Clock skew, both levels | at most 100 ps (10 taps, 45 quadrant, 45 top) | 43.2 ps at SS, 41.0 at TT, 46.9 at FF; taps 1.9 ps, each quadrant 41.2 ps, top 26.0 ps at SS (flat). R34: 58.8 ps at SS, taps 3.5 ps, top 42.7 ps, each quadrant 52.6 ps at SS and 48.3 ps at TT, which **misses** its 45 ps share (44.6 ps at FF) |
| Port skew at port registers | within 50 ps | quadrant 14.0 ps; top 9.3 ps |
| Slew and capacitance | at most 320 ps | no pin over; worst quadrant 310.4 ps, top 294.4 ps |
| Clock pin slew | at most 60 ps at TT | quadrant 30.9 ps, top 26.7 ps |
| Routing layers | quadrant M1-M5, top M1-M7 | held by the flow and the floorplan check of both levels (CI); sign-off's top layer item passes |
| Routing, DRC, LVS | clean | pass at both levels |
| Static IR drop | 3% a rail, shared by the levels | quadrant 0.48%, top 1.00% |
| Power on the workload at TT | (estimate) | quadrant 37.2 mW, whole block 180.4 mW |
| SLVT share | at most 25% | quadrant 0.46%, top 0.33%; R34 with the margins fitted on R32: 1.20% and 0.86% |
| Layer RC against extraction | within 5% | R34, judged on values fitted on R32: the quadrant's M2 to M5 pass (within 0.6%), the top's M2 to M6 pass (within 1.8%), and the top's M7 **misses** C at 1.131 (1,788 um, 0.7% of the top's signal wire, on a few nets whose C moved 13% between R32 and R34); signal and clock values pass. R31 (decomposed) missed C on the quadrant's M5 and the top's M7 |
| Stage margins | within 10 ps of sign-off or pessimistic, 200 worst endpoints | R34 on the 200 worst as named, at the margins fitted on R32 (quadrant 295, 275, 210, 160 ps; top 305, 295, 150, 115 ps): the quadrant passes every stage (worst -125.9 ps); the top passes placement (-2.0), clock tree (+4.9) and both routes (-3.1, -2.9) and **misses** synthesis on `held_record[4]` of links 1 and 0 (+38.0, +13.4 ps). The comparable set gives the same verdicts. R32 before the fit missed four stages in the quadrant and every stage at the top |
| Top Liberty view against flat | within 10 ps (own target) | worst +3.4 ps (tile output hold at SS), 24 of 24 figures pass |
| Mutants | 26 of 30, 14 of 20 control | quadrant 30 of 30, 20 of 20; top 27 of 30, 20 of 20 (R33) |
| Load rate (specification 2.6) | 82 cycles an image of full records, 88 of records that read their base | 82 and 88 cycles, 0.780 and 0.727 records a cycle (workload run, R33) |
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

Open, each with its figure in `signoff/pending`, the correlation record or
run record R34:

- the top's routing: sign-off finds one M4 corner spacing marker (`net4450`
  and `net5007`) that the repair round drew while its router reported none.
  The flow counts markers from the router's list alone. The router's
  checker, run on the whole written database in a session of its own,
  reports 252 markers where sign-off keeps this one, so it cannot serve
  the flow as it stands, and the cure is not made;
- each quadrant's clock skew: 52.6 ps at SS and 48.3 ps at TT against its
  45 ps share in R34. The tree is trimmed on placement estimates with its
  wires on M5, which put the north hub's side 17 to 33 ps early against the
  rest once extracted. Since commit `200ad9b` the clock tree stage takes out
  the delay buffers ahead of the hubs and trims the hubs and the drivers
  above the leaves again on global routes. On R34's database (trial R36)
  that left the route stage's extracted spread at 25.7 ps at SS and
  29.5 ps at FF, with the latest sink 25 ps earlier. It is not yet judged in
  a clean build;
- layer RC on the top's M7 and stage margins at the top's synthesis, each
  missed after the attempts listed in the correlation record, section 6.
- release 1.1 waits for a clean `make signoff` that passes.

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
  and that cure is not made (the correlation record, section 5.8). In R34
  the quadrant's stages are 125.9 ps or more on the pessimistic side.
- The detailed router's closing list and the written database differ both
  ways: in R32 the list held a marker that the database did not (the flow
  routed 66 nets again for it), and in R34 the database held one that the
  list did not (run record R34).
- The top's mean clock arrival lies 12.9 and 17.1 ps under the quadrants'
  at TT and FF in R34, judged at SS only (-5.0 ps), as section 7.1 of the
  specification places it.
- Surviving mutants, three at the top and none in the quadrant, are listed
  with the reason why no test at the ports catches them in run records R11
  and R33.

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
targets, flat timing's clock shares and the testbench's load rate checks;
the first build of them, R34, is not signed off, so release 1.0 stands.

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

A clean clone of commit `200ad9b` passed `make ci` with an empty HOME in
554 seconds at 8 threads.

`make signoff` rebuilds both levels from the checkout to GDS, repair rounds
included, runs `signoff run` whole on the quadrant and then on the top, and
then the project's own scripts on the final databases, writing each level's
figures to `runs/signoff.csv`. It took 211 minutes with
`FLOW_THREADS=10 SIGNOFF_JOBS=12` (R31; 241 minutes in R34), and it fails
unless both levels give SIGNOFF PASS and every own script passes. In R31
it failed on the layer RC and stage margin scripts alone, and in R34 on the
top's routing check, flat timing's quadrant skew share and the top's items
of both correlation scripts. Other targets are listed below.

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
