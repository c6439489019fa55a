#!/usr/bin/env bash
# ============================================================================
# four_state.sh  Icarus run of the top from an unknown start
# ============================================================================
#
# Usage: scripts/four_state.sh [rtl|synth|eco-rtl|eco-synth] [PATCH]
# A patch from tests/cases/checks is applied to a copy of the RTL first.
set -euo pipefail

source_kind=${1:-rtl}
patch_name=${2:-}
checks=build/checks
work=$checks/four_state/$source_kind${patch_name:+_$patch_name}
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "four_state: FAIL, $*"
  exit 1
}

models="tb/four_state/ICGx1_ASAP7_75t_L.v tb/four_state/fakeram_256x128.v tb/four_state/fakeram7_256x256.v"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/mossbank.json) \
  || fail "designs/mossbank.json did not read"

# ============================================================================
# Design under test
# ============================================================================

# The eco kinds run the design of ECO 1: its patched RTL, or its
# synthesized quadrant with the released top.
rtl=rtl
quadrant_netlist=build/mossbank_quadrant/synth.v
case $source_kind in
  eco-rtl)   rtl=build/eco/rtl ;;
  eco-synth) quadrant_netlist=build/eco/mossbank_quadrant/synth.v ;;
esac

case ${source_kind#eco-} in
  rtl)
    if [ -n "$patch_name" ]; then
      mkdir -p "$work/rtl"
      cp rtl/*.sv "$work/rtl/"
      patch -s -p1 -d "$work" < "tests/cases/checks/$patch_name.patch" > "$work/patch.log" 2>&1 \
        || fail "tests/cases/checks/$patch_name.patch does not apply, see $work/patch.log"
      rtl=$work/rtl
    fi
    sources=""
    for file in $files; do sources="$sources $rtl/${file#rtl/}"; done
    ;;
  synth)
    # Both netlists as synthesized, with cell models written from the kit's
    # Liberty
    cells=$checks/asap7_cells.v
    scripts/cell_models.sh "$cells" || fail "no cell models"
    sources=$cells
    for netlist in $quadrant_netlist build/mossbank/synth.v; do
      [ -f "$netlist" ] || fail "no $netlist"
      sources="$sources $netlist"
    done
    ;;
  *)
    fail "unknown source $source_kind"
    ;;
esac

# ============================================================================
# Simulation
# ============================================================================

start=$(date +%s)
# The bench comes first, so that its timescale holds for every file.
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb -I "$rtl" \
  tb/four_state/four_state_tb.sv $models $sources > "$work/iverilog.log" 2>&1 \
  || fail "Icarus did not build the bench, see $work/iverilog.log"
timeout 600 vvp -n "$work/four_state.vvp" > "$work/simulation.log" 2>&1 || true
grep "^four_state:" "$work/simulation.log" || true
echo "four_state: $source_kind${patch_name:+ with $patch_name} took $(( $(date +%s) - start )) s"
grep -q "^four_state: PASS" "$work/simulation.log" || fail "see $work/simulation.log"
