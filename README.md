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
are given below, each with the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 5% OCV, setup | WNS >= 0 | routed: quadrant -251 ps (635 endpoints), top -118.7 ps (42 endpoints, AXI inputs); placed: quadrant +7.7 ps, top +144.7 ps | R05, R07, R03 |
| Hold at SS and FF | WNS >= 0 | routed: quadrant -21.7 ps at FF (9 endpoints), top -34.3 ps at FF (18 endpoints) | R05, R07 |
| Swap latency | at most 6 cycles | 5 cycles at all 8 branches | bench, workload run |
| Staging time times branches | at most 16 | 8 cycles x 2 branches = 16 | bench, workload run |
| Size | about 101,000 instances | 82,646 cells at 2 branches (124,181 at 4) | R01, R02 |
| Outline | 3:1 at 53% start | top core 475.632 x 157.680 um, 53.3% | R02 |
| Channels between quadrants | at most 12 um | 3.024 um | R03 |
| Clock insertion, both levels | at most 600 ps | quadrant alone 325 ps mean at SS, trunk taps 263.5 to 263.7 ps; flat figure not measured | R05, R06 |
| Clock skew, both levels | at most 100 ps (45 in a quadrant) | quadrant registers 66.6 ps, top's own registers 127 ps; flat figure not measured | R05, R07 |
| Routing layers | quadrant M1-M5, top M1-M7 | held by the flow and the floorplan check | CI |
| Static IR drop | 1.5% a level | not measured (power run blocked, see pending) | - |
| Layer RC against extraction | within 5% | not measured | - |
| Stage margins | within 10 ps of sign-off | not measured | - |
| Mutants | 26 of 30, 14 of 20 control | top 27 of 30, 20 of 20; quadrant 28 of 30, 18 of 20 | CI |
| Coverage | 90% lines and branches | quadrant 99.1% lines, 98.8% branches; top passes | CI |

## Status

The RTL of both levels is complete at full size, with `ROW_BRANCHES` = 2
chosen at the first synthesis. Both benches pass every run, and the top-level
bench gives the locked swap and staging figures. Both levels are placed on
their designed floorplans with positive placed slack at SS. Both levels have
a clock tree, a detailed route and a GDS. One whole sign-off run of the
quadrant gives SIGNOFF FAIL, and the top's first whole run was stopped in its
DRC check; every failing item stands in `signoff/pending` with its figure.
The top was placed and routed on the quadrant's clock tree views and timed on
its routed views (R07).

Open items, each with its figure in `signoff/pending` or the run records:

- setup at SS (quadrant -251 ps into the SRAM write data, top -118.7 ps on
  AXI inputs) and hold at FF, with no timing repair after routing and no ECO
  round yet;
- routing shorts over the quadrant's banks 1 and 2 and Rect_Only markers from
  the double-width clock rule at both levels;
- gate-level simulation, power and IR drop, blocked because synthesis splits
  bus ports into bit ports, and at the top by a name clash of the trunk's tap
  cells and nets (the rename is in the flow but not yet rebuilt);
- the top's DRC verdict, flat timing across both levels, the flat insertion
  and skew script, and the layer RC and stage margin correlation;
- RTL freeze is not declared yet.

Own checks that stand beside the sign-off command: the floorplan and scan
target check, the scan shift through all ten chains at both levels (pass),
and the four-state reset simulation (pass).

## Building and checking

The project needs the machine's tools as installed: the `signoff` command
(the project's sign-off, version 1.6d), Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout and, for `make model` only, Debian's
`rumur`. The kit is ASAP7 as installed under `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`, which `.ci/run` calls. It runs, from an empty
build folder:

- `signoff lock` and, at both levels, `signoff run --only lock,design,bench,mutants`;
- the quadrant's flow through synthesis, floorplan, global placement and
  scan stitching, which stops on an unconstrained endpoint, a constraint that
  matches nothing, an illegal macro or an unconnected supply;
- `signoff run --early` on the placed quadrant and the synthesized top;
- the floorplan and scan target check on the placed quadrant.

Other targets are listed below.

| Target | Purpose |
|---|---|
| `make model` | the two Murphi protocol models (outside CI) |
| `make quadrant-final`, `make top-final` | each level to its routed database and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make scan-shift LEVEL=...` | shift through every scan chain of a level |
| `make four-state` | Icarus run from X: no control output unknown after reset |
| `make flow-checks`, `make check-floorplan-faults`, `make scan-shift-faults`, `make four-state-faults` | each own check fails on its bad input |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the top-level testbench and reference model, the quadrant bench, scan and four-state benches |
| `model/` | Murphi models of the credit link and the expander pipeline |
| `constraints/` | SDC for each level and mode |
| `flow/` | Tcl flow library and per-block set-up, floorplan, power, clock and ECO files |
| `scripts/` | own checks: floorplan and scan targets, scan shift, four-state |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, protocol models, flow, design review |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | bad inputs that the own checks are seen to fail on |
