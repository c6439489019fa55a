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

The block is **not signed off**. In the closing run R21, `make signoff`
from a clean checkout of commit `c77b60c`, the sign-off command gave
**SIGNOFF PASS for `mossbank_quadrant`** and failed the top, `mossbank`, on
one check: one of its 315 port registers arrives 66.4 ps after their mean
clock arrival, where 50 ps is allowed. Every other check of the top passed,
the level check on the quadrant included. Flat timing across both levels
misses on the same cause and on one ring input's hold at FF. Each miss
stands in `signoff/pending` with its figure. The targets and the figures of
R21 are given below.

| Target | Specification | Measured (R21, commit `c77b60c`) |
|---|---|---|
| Core clock 1.0 GHz at SS, 5% OCV, setup | WNS >= 0 | quadrant +69.5 ps; top +65.7 ps; flat across both levels +69.5 ps |
| Hold at SS, TT and FF | WNS >= 0 | quadrant +16.9 ps at FF; top +16.6 ps at FF; flat **-4.8 ps** at FF (one ring input) |
| Swap latency | at most 6 cycles | 5 cycles at all 8 branches (bench, workload run) |
| Staging time times branches | at most 16 | 8 cycles x 2 branches = 16 (bench, workload run) |
| Size | about 101,000 instances | 4 x 22,972 + 23,342 = 115,230 standard cells after layout, without taps and fill |
| Outline | 3:1 at 53% start | top die 479.952 x 162.000 um, core aspect 3.016 |
| Channels between quadrants | at most 12 um | 3.024 um, 6.048 um to the image SRAM (floorplan check) |
| Clock insertion, both levels | at most 600 ps | 526.3 ps at SS, 419.8 at TT, 357.3 at FF (flat) |
| Clock skew, both levels | at most 100 ps (10 taps, 45 quadrant, 45 top) | 98.0 ps at SS, 90.2 at TT, 86.0 at FF; taps 1.2 ps, each quadrant 38.4 ps, top **98.0 ps** (flat) |
| Port skew at port registers | within 50 ps | quadrant 13.2 ps; top **66.4 ps** on 1 of 315 registers |
| Slew and capacitance | at most 320 ps | no pin over at either level; worst 303.3 ps |
| Clock pin slew | at most 60 ps at TT | quadrant 28.7 ps, top 24.7 ps |
| Routing layers | quadrant M1-M5, top M1-M7 | held by the flow and the floorplan check of both levels (CI) |
| Routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass at both levels |
| Static IR drop | 3% a rail, shared by the levels | quadrant 0.48%, top 1.00% |
| Power on the workload at TT | (estimate) | quadrant 37.2 mW, whole block 180.3 mW |
| SLVT share | at most 25% | quadrant 0.46%, top 0.04% |
| Layer RC against extraction | within 5% | every R within 3%; C on M5 in the quadrant (0.938), on M6 at the top by its own nets (0.921) and on M7 at the top (0.845, 23 nets, spread 8.7%) miss |
| Stage margins | within 10 ps of sign-off or pessimistic | placement, global route and route pass at both levels, and the clock tree in the quadrant; synthesis misses at both (+155.4 and +193.5 ps), and the top's clock tree on 1 endpoint (+12.6 ps) |
| Top Liberty view against flat | within 10 ps (own target) | **missed** in R21 by up to 35.1 ps at SS (AXI4 inputs), 15 of 24 figures over; views written again from R21's databases by the corrected writer pass, 3.4 ps at most (R25) |
| Mutants | 26 of 30, 14 of 20 control | quadrant 29 of 30, 20 of 20; top 27 of 30, 20 of 20 |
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
that keep the old routes of unchanged nets, fill and hand-off views. The
set-up carries layer RC and stage margins fitted to this block's extraction
(see the correlation record). `flow/lib` names nothing of this block, and
the flow document says what a new block supplies.

Closed in R21: the quadrant is signed off, and its figures stand in
`runs/signoff.csv`. At the top, setup and hold at every corner and mode,
slew, capacitance, clock pin slew, routing, DRC, LVS, IR drop, power and
the outline goals pass. Scan shift passes through all ten chains on both
final databases, and the four-state reset check on the RTL and both
netlists.

Open, each with its figure in `signoff/pending`:

- the top's own clock tree: the registers behind the first link
  transmitter's record clock gate arrive about 100 ps after the rest of the
  group, which breaks the top's port skew (66.4 ps, limit 50), its 45 ps
  share of the skew in flat timing (98.0 ps) and its port window there;
- flat hold at FF on `ring_in_valid`, -4.8 ps, from a ring leaf that the
  split by span made late against the register that the ring budget counts
  from;
- layer RC: C on M5 in the quadrant, on M6 and M7 at the top (see the
  table), on values fitted on R17 and R18;
- stage margins: synthesis at both levels after three estimates, and the
  top's clock tree on one link transmitter register, whose capture clock
  the repair round's clock match moved 7.6 ps earlier;
- the top's Liberty view against flat timing of its interfaces, up to
  35.1 ps optimistic at SS (R21), because the model writer leaves out the
  derates and the early clock-to-output arc and the views had ideal input
  slews; the corrected writer passes on R21's databases (R25) and awaits a
  whole run;
- the release: `signoff run --release` was not run, since the top did not
  pass.

A step that moves a late port register's clock pin one level up its tree
was added to the repair round after R21 (commit `4ae6fcb`). Tried on R21's
top as run R22, it moved the register twice and then stopped before writing
its database on a fault of the script, since fixed, so it has no sign-off
figure. It does not touch the late branch itself, so the top's own skew in
flat timing stays open.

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

A clean clone of commit `6364d74` passed `make ci` with an empty HOME in 537
seconds at the default thread counts.

`make signoff` rebuilds both levels from the checkout to GDS, repair rounds
included, runs `signoff run` whole on the quadrant and then on the top, and
then the project's own scripts on the final databases, writing each level's
figures to `runs/signoff.csv`. It took about three hours with
`FLOW_THREADS=12 SIGNOFF_JOBS=12` (R21), and it fails unless both levels
give SIGNOFF PASS and every own script passes. Other targets are listed below.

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
