#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh  Shift simulation of the stitched chains
# ============================================================================
#
# Usage: scripts/scan_shift.sh LEVEL [CASE]
set -euo pipefail

level=$1
case_name=${2:-}
threads=${CHECK_THREADS:-4}
checks=build/checks
work=$checks/scan/$level${SCAN_STAGE:+_$SCAN_STAGE}${case_name:+_$case_name}
start=$(date +%s)
mkdir -p "$work"

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

cells=$checks/asap7_cells.v
scripts/cell_models.sh "$cells" || fail "no cell models"

# ============================================================================
# Netlists
# ============================================================================

# The databases are the stitched copies of the placed ones, with
# SCAN_STAGE=final the flow's routed and repaired databases, and with
# SCAN_STAGE=eco those of ECO 1.
stage=${SCAN_STAGE:-copy}
case $stage in
  copy)  quadrant_odb=$checks/mossbank_quadrant/scan.odb
         top_odb=$checks/mossbank/scan.odb
         reports=$checks ;;
  final) quadrant_odb=build/mossbank_quadrant/final.odb
         top_odb=build/mossbank/final.odb
         reports=build ;;
  eco)   quadrant_odb=build/eco/mossbank_quadrant/final.odb
         top_odb=build/eco/mossbank/final.odb
         reports=build/eco ;;
  *)     fail "unknown SCAN_STAGE $stage" ;;
esac

# A case edits a copy of the stitched quadrant before its netlist is written.
[ -f "$quadrant_odb" ] || fail "no $quadrant_odb"
if [ -n "$case_name" ]; then
  CASE_INPUT=$quadrant_odb CASE_OUTPUT=$work/case.odb openroad -no_init -exit \
    "tests/cases/checks/$case_name.tcl" > "$work/case.log" 2>&1 || fail "case $case_name did not run, see $work/case.log"
  quadrant_odb=$work/case.odb
fi

netlist() {
  SCAN_ODB=$2 SCAN_NETLIST=$work/$1.v SCAN_REPORT=$3 SCAN_INCLUDE=$work/chains_$1.svh \
    openroad -no_init -exit scripts/scan_shift.tcl > "$work/netlist_$1.log" 2>&1 \
    || fail "no netlist of $1, see $work/netlist_$1.log"
}
netlist mossbank_quadrant "$quadrant_odb" $reports/mossbank_quadrant/reports/scan_chains.txt
sources="$work/mossbank_quadrant.v tb/scan/fakeram_256x128.v"
if [ "$level" = mossbank ]; then
  [ -f "$top_odb" ] || fail "no $top_odb"
  netlist mossbank "$top_odb" $reports/mossbank/reports/scan_chains.txt
  sources="$sources $work/mossbank.v tb/scan/fakeram7_256x256.v"
fi
cp "$work/chains_$level.svh" "$work/chains.svh"
grep -h "^localparam int CHAIN_LENGTH" "$work/chains.svh"

# ============================================================================
# Simulation
# ============================================================================

verilator --binary --timing -j "$threads" --threads 1 -O1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb -DSCAN_TOP="$level" -I"$work" --Mdir "$work/obj" -o scan_shift \
  "$cells" tb/scan/ICGx1_ASAP7_75t_L.v $sources tb/scan/scan_shift_tb.sv \
  > "$work/verilator.log" 2>&1 || fail "Verilator did not build the bench, see $work/verilator.log"
built=$(date +%s)

timeout 1200 "$work/obj/scan_shift" > "$work/simulation.log" 2>&1 || true
cat "$work/simulation.log" | grep "^scan_shift:" || true
finish=$(date +%s)
echo "scan_shift: build $((built - start)) s, simulation $((finish - built)) s"
grep -q "^scan_shift: PASS" "$work/simulation.log" || fail "see $work/simulation.log"
echo "scan_shift: PASS $level"
