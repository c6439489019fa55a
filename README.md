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
__TARGETS__

## Status

__STATUS__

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
