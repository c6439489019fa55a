#!/usr/bin/env bash
# ============================================================================
# top_clock_report.sh  Top clock figures at SS, TT and FF
# ============================================================================
#
# Usage: scripts/top_clock_report.sh [DATABASE [SPEF]]
set -euo pipefail

database=${1:-build/mossbank/route.odb}
spef=${2:-${database%.odb}_clock.spef}
folder=${CLOCK_REPORT_OUTPUT:-build/mossbank/reports/clock_$(basename "${database%.odb}")}
threads=${CLOCK_REPORT_THREADS:-4}
mkdir -p "$folder"

run() {
  env FLOW_BLOCK=mossbank FLOW_OUTPUT=build/mossbank FLOW_SETUP=build/setup/setup.tcl \
    CLOCK_REPORT_DB="$database" CLOCK_REPORT_SPEF="$spef" CLOCK_REPORT_OUTPUT="$folder" \
    CLOCK_REPORT_CORNER="$1" openroad -no_init -threads "$threads" -exit scripts/top_clock_report.tcl \
    > "$folder/$1.log" 2>&1
}

# Extraction, unless a SPEF newer than the database is given
if [ ! -s "$spef" ] || [ "$spef" -ot "$database" ]; then
  run extract || { echo "clock report: extraction failed, see $folder/extract.log"; exit 1; }
elif [ ! -s "${spef%.spef}.v" ]; then
  run netlist || { echo "clock report: netlist failed, see $folder/netlist.log"; exit 1; }
fi

status=0
for corner in SS TT FF; do
  run "$corner" || { echo "clock report: $corner failed, see $folder/$corner.log"; status=1; }
done
cat "$folder"/SS.txt "$folder"/TT.txt "$folder"/FF.txt > "$folder/summary.txt" 2>/dev/null || status=1
echo "clock report: $folder/summary.txt"
exit $status
