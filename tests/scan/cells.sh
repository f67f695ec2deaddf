#!/usr/bin/env bash
# ============================================================================
# cells.sh
# Kit cell models for every Vt, outside the repository
# ============================================================================

# Usage: tests/scan/cells.sh DIR. Writes the models into DIR and prints their
# paths, one a line.

set -eu

dir=$1
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$dir"

# The kit models RVT cells only. LVT and SLVT cells take copies under their
# own names. Each kit file repeats the same primitive tables, which are kept
# once, in a file of their own.
awk '/^primitive/ { keep = 1 } keep { print } /^endprimitive/ { keep = 0 }' \
  "$kit"/asap7sc7p5t_INVBUF_RVT_*.v > "$dir/primitives.v"
echo "$(realpath "$dir/primitives.v")"

for source in "$kit"/asap7sc7p5t_*_RVT_*.v; do
  name=$(basename "$source")
  for vt in R L SL; do
    target=$dir/${name/_RVT_/_${vt}_}
    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$source" |
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "$target"
    echo "$(realpath "$target")"
  done
done
