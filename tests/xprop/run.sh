#!/usr/bin/env bash
# ============================================================================
# run.sh
# Four-state reset test of the top RTL
# ============================================================================

# Usage: tests/xprop/run.sh [FILE]... Each FILE takes the place of the RTL
# file of the same name, so that a changed copy can be tried. XPROP_DIR moves
# the build folder and SEED sets the seed.

set -u
cd "$(dirname "$0")/../.."
root=$PWD

build=${XPROP_DIR:-build/xprop/run}
[ $# -gt 0 ] && build=${XPROP_DIR:-build/xprop/other}
mkdir -p "$build"
build=$(realpath "$build")

# File list of the top, with replacements
declare -A replacement
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "$file: no such file" >&2
    exit 2
  fi
  replacement[$(basename "$file")]=$(realpath "$file")
done

list=$build/files.f
: > "$list"
used=0
for file in $(jq -r '.files[]' designs/wlx_top.json); do
  name=$(basename "$file")
  if [ -n "${replacement[$name]:-}" ]; then
    echo "${replacement[$name]}" >> "$list"
    echo "replaced: $file"
    used=$((used + 1))
  else
    echo "$root/$file" >> "$list"
  fi
done
if [ "$used" -ne $# ]; then
  echo "FAIL: a replacement matches no file of the top" >&2
  exit 2
fi
for file in sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv sim/asap7_cells.sv tests/xprop/xprop_tb.sv; do
  echo "$root/$file" >> "$list"
done

# Simulation
log=$build/xprop.log
start=$SECONDS
(cd "$build" && THREADS=${THREADS:-4} "$root/tools/simulate.sh" "$list" xprop_tb "${SEED:-1}") \
  > "$log" 2>&1
code=$?
grep -e '^vtx_ready rose' -e '^commit done' -e 'quads out' -e 'unknown' -e ' is ' -e 'XPROP' "$log" | head -20
echo "simulation took $((SECONDS - start)) s, log in $log"

if [ "$code" -eq 0 ] && grep -q '^XPROP PASS' "$log"; then
  echo "PASS: 1 passed, 0 failed"
  exit 0
fi
echo "FAIL: 0 passed, 1 failed"
exit 1
