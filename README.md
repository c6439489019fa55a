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

The block is **not signed off**. In the last build of both levels (runs
R17 and R18, from the flow of commit `d24489a`) the sign-off command misses
slew in the quadrant, and slew and ring clock pin slew at the top. The top's
level check and the run record of both levels wait on those, and every
other check passes. Each miss stands in `signoff/pending` with its figure.
The targets and the figures of that build are given below, with the run
that gave each.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 5% OCV, setup | WNS >= 0 | quadrant +49.9 ps; top +72.9 ps, tile outputs and AXI4 inputs included; flat across both levels +49.9 ps | R17, R18 |
| Hold at SS, TT and FF | WNS >= 0 | quadrant +17.0 ps at FF; top +18.0 ps at FF; flat +17.0 ps at FF | R17, R18 |
| Swap latency | at most 6 cycles | 5 cycles at all 8 branches | bench, workload run |
| Staging time times branches | at most 16 | 8 cycles x 2 branches = 16 | bench, workload run |
| Size | about 101,000 instances | 4 x 22,784 + 23,141 = 114,277 standard cells after layout, without taps and fill | R17, R18 |
| Outline | 3:1 at 53% start | top core 475.632 x 157.680 um (3.016) | R18 |
| Channels between quadrants | at most 12 um | 3.024 um, 6.048 um to the image SRAM | R18 |
| Clock insertion, both levels | at most 600 ps | 486.0 ps at SS, 382.9 at TT, 325.9 at FF (flat) | R18 |
| Clock skew, both levels | at most 100 ps (10 taps, 45 quadrant, 45 top) | 42.6 ps at SS, 48.1 at FF; taps 3.3 ps, each quadrant 32.2 ps, top 42.6 ps (flat) | R18 |
| Port skew at port registers | within 50 ps | quadrant 18.8 ps; top 16.5 ps; flat windows 18.0 ps top, 16.6 ps quadrant | R17, R18 |
| Slew | at most 320 ps | quadrant 16 pins over at SS (worst 360.7 ps), top 4 (worst 345.7 ps) | R17, R18 |
| Clock pin slew | at most 60 ps at TT | quadrant passes; top 80.0 ps on 2 of 4,204 pins | R17, R18 |
| Routing layers | quadrant M1-M5, top M1-M7 | held by the flow and the floorplan check of both levels | CI |
| Static IR drop | 1.5% a level | quadrant 0.50%, top 1.00% | R17, R18 |
| SLVT share | at most 25% | quadrant 1.25%, top 0.16% | R17, R18 |
| Layer RC against extraction | within 5% | every item but M7 at the top (too few nets, C spread 10.9%), on values refitted on these runs | R17, R18 |
| Stage margins | within 10 ps of sign-off or pessimistic | placement to route pass at both levels with the margins refitted on these runs; synthesis misses at both levels (quadrant +92.1 ps, top +309.8 ps) | R17, R18 |
| Mutants | 26 of 30, 14 of 20 control | quadrant 29 of 30, 20 of 20; top 27 of 30, 20 of 20 | R11, R17, R18 |
| Coverage | 90% lines and branches | quadrant 99.1% lines, 98.9% branches; top 99.6%, 99.5% | R11 |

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
detailed routing, a repair round on the extracted routed database that
keeps the old routes of unchanged nets, fill and hand-off views. The set-up
carries layer RC and stage margins fitted to this block's extraction (see
the correlation record).

Closed in R17 and R18: setup and hold at every corner and mode at both
levels and flat, tile output and AXI4 input timing, port skew, clock
insertion delay and skew across both levels, capacitance, IR drop at both
levels, routing, LVS and DRC at both levels. The own scripts pass: flat timing
(150 items), scan shift through all ten chains on both final databases, the
four-state reset check on the RTL and both netlists, the floorplan, scan
and layout target checks of both levels.

Open, each with its figure in `signoff/pending`:

- slew on 16 pins in the quadrant and 4 at the top at SS, on nets that the
  repair round's new route made longer after its slew repair;
- ring clock pin slew at the top, 80.0 ps on 2 pins at TT;
- layer RC (M7 at the top, with too few nets to judge its C, and the
  refitted values still to be shown on a new build) and the synthesis
  stage margin at both levels, after three estimates;
- the top's Liberty view against flat timing of its interfaces, up to
  35.5 ps optimistic at SS (R18), because the view leaves out the OCV of the
  block's clock paths and carries only the late clock-to-output arc;
- `make signoff` in one piece from a clean checkout: R17 and R18 were built
  with the same make targets stage by stage, and the command and the
  scripts were run on their results; no row is recorded in
  `runs/signoff.csv` until both levels pass.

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

A clean clone of commit `045dc38` passed `make ci` with an empty HOME in 673
seconds at the default thread counts.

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
