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

![Placed and routed quadrant](runs/mossbank_quadrant.png)

The block is **not signed off**. The targets and the figures measured so far
are given below, each with the run that gave it (records in `runs/`). The
sign-off command gives SIGNOFF OPEN at both levels: every check that fails
is listed in `signoff/pending` with its figure (R09, R10).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 5% OCV, setup | WNS >= 0 | quadrant -91.1 ps (80 endpoints); top -30.4 ps on AXI4 inputs and -62.1 ps on tile outputs; flat across both levels -192.1 ps (370 endpoints) | R09, R10 |
| Hold at SS and FF | WNS >= 0 | quadrant +6.1 ps at FF; top -14.6 ps at FF (18 endpoints); flat -95.9 ps at FF (285 endpoints) | R09, R10 |
| Swap latency | at most 6 cycles | 5 cycles at all 8 branches | bench, workload run |
| Staging time times branches | at most 16 | 8 cycles x 2 branches = 16 | bench, workload run |
| Size | about 101,000 instances | 82,723 cells synthesized (4 x 16,603 + 16,311), 120,714 after layout without taps and fill | R10 |
| Outline | 3:1 at 53% start | top core 475.632 x 157.680 um (3.016), 53.3% synthesized, 57.2% placed | R02, R10 |
| Channels between quadrants | at most 12 um | 3.024 um, 6.048 um to the image SRAM | R10 |
| Clock insertion, both levels | at most 600 ps | 759.7 ps at SS, 620.9 at TT, 541.9 at FF (flat) | R10 |
| Clock skew, both levels | at most 100 ps (10 taps, 45 quadrant, 45 top) | 278.8 ps at SS; taps 3.4 ps, each quadrant 129.4 ps, top 129.8 ps (flat) | R10 |
| Routing layers | quadrant M1-M5, top M1-M7 | held by the flow and the floorplan check | CI |
| Static IR drop | 1.5% a level | quadrant 0.61%; top VSS 8.40%, VDD 1.75% | R09, R10 |
| SLVT share | at most 25% | quadrant 0.32%, top 0.03% | R09, R10 |
| Layer RC against extraction | within 5% | set-up fitted to R09/R10: every item within 1.5% (R) and 4.1% (C); quadrant M2 and top M7 have too few nets to judge | R09, R10 |
| Stage margins | within 10 ps of sign-off or pessimistic | fitted margins 245, 130 and 95 ps; every stage misses on endpoints given hold buffers after it (top route +561.5 ps), quadrant synthesis on 11 endpoints | R09, R10 |
| Mutants | 26 of 30, 14 of 20 control | quadrant 28 of 30, 18 of 20; top 27 of 30, 20 of 20 | R09, CI |
| Coverage | 90% lines and branches | quadrant 99.1% lines, 98.8% branches; top passes | R09, CI |

## Status

The RTL of both levels is complete at full size, with `ROW_BRANCHES` = 2
chosen at the first synthesis. **RTL freeze** is declared at commit
`d30ce46`. Later RTL changes need a reason from a report, a review or a
failing test. One such change followed: commit `da5cd4a` gives the upper
bank of each branch four copies of its `read_valid` register, because that
register started the quadrant's worst setup paths in R09 (264 gate pins on
one flop); bench, coverage, mutants, equivalence and the four-state check
were run again on it (R11).

Both levels are built by make from synthesis to GDS, with scan chains
stitched by location, clock trees, detailed routing, one repair round on the
extracted routed database, fill and hand-off views. The quadrant's whole
sign-off run passes bench, coverage, mutants, gate-level simulation,
equivalence, crossings, power, IR drop and DRC, and its misses are setup at
SS, port skew, slew, and a clock net routed across two banks by the repair
round (R09). The top is built on the routed quadrant's views, and its whole
run passes 23 checks, routing, LVS, gate-level simulation and power among
them. Its misses are setup and hold on the AXI4 inputs, tile output setup,
port skew, ring clock slew, IR drop in the north port strip and four M4
DRC markers (R10).

The project's own scripts pass where listed: the scan shift through all ten
chains on the final databases of both levels, the four-state reset
simulation on the RTL and on both synthesized netlists, and the floorplan,
scan and layout target checks. The flat timing, layer RC and stage margin
scripts fail, and their figures stand in `signoff/pending` under their own
keys. `make signoff` has not yet run from a clean checkout in one piece: the
runs R08 to R10 were made with the same make targets, stage by stage, and
its script part (`make -k signoff-scripts`) ran on the final databases of
R09 and R10 with the results above.

The main open work, each item with its figure in `signoff/pending`:

- a repair round that keeps the wires of unchanged nets, because routing the
  whole design again loses part of what the repairs gain (R08, R09);
- the top's own tap, matched on placement estimates, arrives 70 ps after the
  quadrants' registers once routed, and the insertion delay is 759.7 ps;
- hold buffers in the quadrant's channels and a replicated bank `read_valid`
  register for the quadrant's setup paths;
- the SRAM clock pins, hung two tree levels above their flops, which puts the
  quadrant's spread at 129.4 ps against its 45 ps share (81.0 ps without
  them);
- a strap over the top's north port strip for the VSS drop;
- hold repair in the repair round and the top's clock tree stage that leaves
  setup paths alone, since its buffers put every stage outside its margin
  (R09, R10), and a replicated link receiver read pointer for the synthesis
  estimate;
- a run with the fitted layer RC and margins, whose extraction is to confirm
  both correlation targets.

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
- the floorplan and scan target check on the placed quadrant.

`make signoff` rebuilds both levels from the checkout to GDS, repair rounds
included, runs `signoff run` whole on the quadrant and then on the top, and
then the project's own scripts on the final databases. It takes about three
hours on 8 threads and fails unless both levels give SIGNOFF PASS and every
own script passes. Other targets are listed below.

| Target | Purpose |
|---|---|
| `make model` | the two Murphi protocol models (outside CI) |
| `make quadrant-final`, `make top-final` | each level to its routed, repaired database and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make scan-shift LEVEL=...` | shift through every scan chain of a level (`SCAN_STAGE=final` on the final databases) |
| `make four-state` | Icarus run from X: no control output unknown after reset |
| `make flat-timing` | both levels timed flat at every corner and mode, with insertion delay, skew and port windows |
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
