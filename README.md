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

The block is **not signed off**. In the closing run R24, `make signoff`
from a clean checkout of commit `7dd4cd1`, the sign-off command gave
**SIGNOFF PASS for `mossbank_quadrant`** and failed the top, `mossbank`, on
one item: the slew at one register input at SS is 328.8 ps, where 320 ps is
allowed. Every other check of the top passed, clocks, timing and the level
check on the quadrant included, and flat timing across both levels passed
all 150 of its items. A third repair round on a copy of R24's top (R26)
removed the slew miss but left a layout that fails the routing and LVS
checks, so it gives no signed-off database. The targets and the figures of
R24 are given below.

| Target | Specification | Measured (R24, commit `7dd4cd1`) |
|---|---|---|
| Core clock 1.0 GHz at SS, 5% OCV, setup | WNS >= 0 | quadrant +69.5 ps; top +64.5 ps; flat across both levels +62.3 ps |
| Hold at SS, TT and FF | WNS >= 0 | quadrant +16.9 ps at FF; top +18.0 ps at FF; flat +16.9 ps at FF |
| Swap latency | at most 6 cycles | 5 cycles at all 8 branches (bench, workload run) |
| Staging time times branches | at most 16 | 8 cycles x 2 branches = 16 (bench, workload run) |
| Size | about 101,000 instances | 4 x 22,972 + 23,526 = 115,414 standard cells after layout, without taps and fill |
| Outline | 3:1 at 53% start | top die 479.952 x 162.000 um, core aspect 3.016 |
| Channels between quadrants | at most 12 um | 3.024 um, 6.048 um to the image SRAM (target script) |
| Clock insertion, both levels | at most 600 ps | 487.7 ps at SS, 389.4 at TT, 332.3 at FF (flat) |
| Clock skew, both levels | at most 100 ps (10 taps, 45 quadrant, 45 top) | 42.6 ps at SS, 40.5 at TT, 45.9 at FF; each quadrant 38.4 ps, top 36.9 ps at SS (flat) |
| Port skew at port registers | within 50 ps | quadrant 13.2 ps; top 8.7 ps |
| Slew and capacitance | at most 320 ps | quadrant: no pin over, worst 303.3 ps; top: **1 pin at 328.8 ps** |
| Clock pin slew | at most 60 ps at TT | quadrant 28.7 ps, top 26.1 ps |
| Routing layers | quadrant M1-M5, top M1-M7 | held by the flow and the floorplan check of both levels (CI) |
| Routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass at both levels |
| Static IR drop | 3% a rail, shared by the levels | quadrant 0.48%, top 1.00% |
| Power on the workload at TT | (estimate) | quadrant 37.2 mW, whole block 180.5 mW |
| SLVT share | at most 25% | quadrant 0.46%, top 0.37% |
| Layer RC against extraction | within 5% | every R within 3%, signal and clock values pass; C on M5 in the quadrant (0.938) and on M4 (0.950), M5 (1.081 alone) and M7 (spread 11.3%) at the top **miss** |
| Stage margins | within 10 ps of sign-off or pessimistic | placement passes at both levels, clock tree and routes in the quadrant; synthesis **misses** at both (+155.4 and +238.2 ps), the top's clock tree (+37.7 ps) and routes (+31.3 ps) on a few link registers (judge of `5ee8966`) |
| Top Liberty view against flat | within 10 ps (own target) | **missed** by up to 35.4 ps at SS (AXI4 inputs), 16 of 24 figures over, with the writer of `7dd4cd1`; the corrected writer passes on R21's databases, 3.4 ps at most (R25) |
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

Closed in R24: the quadrant is signed off, and its figures stand in
`runs/signoff.csv`. At the top, setup and hold at every corner and mode,
port skew, clock pin slew, capacitance, routing, DRC, LVS, IR drop, power
and the outline goals pass. The top's clock gates now have groups of their
own in its clock tree (R23), which took its port skew from 66.4 ps in R21 to
8.7 ps and the skew of its own registers in flat timing from 98.0 ps to
36.9 ps. A delay ahead of the ring trunk's split brings the ring node with
the quadrants' ring registers, which closed flat hold at FF (-4.8 ps in R21,
+16.9 ps now). Flat timing passes at every corner and mode. Scan shift
passes through all ten chains on both final databases, and the four-state
reset check on the RTL and both netlists.

Open, each with its figure in `signoff/pending` or below:

- the top's slew at `g_link[0].u_link_transmitter.held_record[142]_reg/D`,
  328.8 ps at SS (limit 320) in R24. The repair round had read the nets
  over the limit from the extraction only after `repair_design`, which had
  sized the driver of this 130 um record net on placement estimates, so
  the net got no repeater. Commit `86e205c` reads them first.
  Run as a third round on a copy of R24's top (R26), it cleared the pin and
  passed the electrical and timing checks, but the continued database failed
  the routing check (minimum area and corner spacing on M2 to M6) and four
  of its wires were missing from the GDS, for a cause not yet traced;
- layer RC: C on M5 in the quadrant and on M4, M5 and M7 at the top, a
  listed miss after three attempts (the correlation record, section 4.1);
- stage margins: synthesis at both levels after three estimates, and the
  top's clock tree and routes on a few link transmitter registers, whose
  cause has not been traced;
- the top's Liberty view against flat timing of its interfaces, up to
  35.4 ps optimistic at SS in R24. The corrected writer (commit `19e1def`)
  takes the derates, early clock-to-output arcs and input slews into the
  views and passes on R21's databases (R25), but has not run inside a whole
  `make signoff`;
- the release: `signoff run --release` was not run, since the top is not
  signed off and its miss is neither a fault of the command nor a target
  that three attempts have missed. Release 1.0 waits for a `make signoff`
  that passes both levels.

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

A clean clone of commit `ae0c0ba` passed `make ci` with an empty HOME in 653
seconds at 8 threads.

`make signoff` rebuilds both levels from the checkout to GDS, repair rounds
included, runs `signoff run` whole on the quadrant and then on the top, and
then the project's own scripts on the final databases, writing each level's
figures to `runs/signoff.csv`. It took 237 minutes with
`FLOW_THREADS=8 SIGNOFF_JOBS=12` (R24), and it fails unless both levels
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
