#!/usr/bin/env bash
# ============================================================================
# handoff_level.sh
# The views of one level that chip integration takes
# ============================================================================

# Usage: handoff_level.sh LEVEL DESIGN STAGE SUFFIX OUT
# LEVEL names the build folder and every file written, DESIGN the level's
# module, STAGE the flow folder (tile or top) whose views.tcl wrote the
# views, and SUFFIX the speed grade's suffix of the constraints' names.
# The first line of the LEF and Liberty views, where the router names
# itself and its build, is replaced by one that names make handoff and the
# view script, so that a rebuild of the same layout gives the same files.
# The constraints are written in one file each, with the grade's settings
# in place.

set -euo pipefail
cd "$(dirname "$0")/.."
level=$1 design=$2 stage=$3 suffix=$4 out=$5
dir=build/$level
script=flow/$stage/views.tcl

mkdir -p "$out"
cp "$dir/final.gds" "$out/$level.gds"
sed -e '1{/^# generated-by:/d}' "$dir/$design.lef" |
  { echo "# generated-by: make handoff, $script"; cat; } > "$out/$level.lef"
for corner in slow typical fast; do
  sed -e '1{/^\/\* generated-by:.*\*\/$/d}' "$dir/${design}_$corner.lib" |
    { echo "/* generated-by: make handoff, $script */"; cat; } > "$out/${level}_$corner.lib"
done
cp "$dir/final.v" "$out/$level.v"
cp "$dir/final.spef" "$out/$level.spef"
for mode in func shift; do
  python3 scripts/flat_sdc.py "constraints/${design}${suffix}_$mode.sdc" > "$out/${level}_$mode.sdc"
done
python3 scripts/pin_order.py "$dir/$design.lef" "$design" > "$out/${level}_pins.csv"
