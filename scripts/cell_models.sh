#!/usr/bin/env bash
# ============================================================================
# cell_models.sh  Simulation models of the kit's cells from Liberty
# ============================================================================
#
# Usage: scripts/cell_models.sh OUTPUT
set -euo pipefail

output=$1
library=$FLOW_HOME/platforms/asap7/lib/NLDM
[ -s "$output" ] && exit 0
mkdir -p "$(dirname "$output")"

# The kit's Liberty is read in place, and Yosys writes a model of each cell
# from its functions. The clock gate has no function there and is left out,
# so each bench brings its own model of it.
commands=""
for flavour in LVT SLVT; do
  for family in AO_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz \
                OA_${flavour}_TT_nldm_211120.lib.gz SEQ_${flavour}_TT_nldm_220123.lib \
                SIMPLE_${flavour}_TT_nldm_211120.lib.gz; do
    file=$library/asap7sc7p5t_$family
    [ -f "$file" ] || { echo "cell_models: no $file"; exit 1; }
    commands="$commands read_liberty -ignore_miss_func $file;"
  done
done
yosys -q -p "$commands write_verilog -noattr $output.new" > "$output.log" 2>&1 \
  || { echo "cell_models: Yosys could not read the kit's Liberty, see $output.log"; exit 1; }
mv "$output.new" "$output"
echo "cell_models: wrote $output"
