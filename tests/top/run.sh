#!/usr/bin/env bash
# ============================================================================
# run.sh
# Top unit test under both simulators
# ============================================================================

# Usage: tests/top/run.sh [RTL folder]. A folder other than rtl/ runs the same
# test on a copy of the RTL. TOP_TEST_DIR moves the build folder.

set -u
cd "$(dirname "$0")/../.."
root=$PWD

rtl=$(realpath "${1:-rtl}")
build=${TOP_TEST_DIR:-build/top/run}
[ $# -gt 0 ] && build=${TOP_TEST_DIR:-build/top/run_other}
mkdir -p "$build"

# File list with the chosen RTL folder
list=$(realpath "$build")/wlx_top.f
sed -e "s#^\.\./\.\./rtl/#$rtl/#" -e "s#^\.\./\.\./#$root/#" -e "s#^\([^/]\)#$root/tests/top/\1#" \
  tests/top/wlx_top.f > "$list"

passed=0
failed=0

# Adds the counts of one run's closing line: count LOG LABEL
count() {
  local log=$1
  local line
  line=$(grep -E '^LANES [0-9]+: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$line" ]; then
    echo "$log: no result"
    failed=$((failed + 1))
    return
  fi
  echo "$2: ${line#LANES *: }"
  passed=$((passed + $(echo "$line" | awk '{print $3}')))
  failed=$((failed + $(echo "$line" | awk '{print $5}')))
}

# Verilator
for lanes in 6 8; do
  obj=$build/verilator_$lanes
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
         --build-jobs 2 --top-module wlx_top_tb -GLANES=$lanes -f "$list" -Mdir "$obj" \
         -o wlx_top_tb > "$obj.build.log" 2>&1; then
    echo "verilator build for $lanes lanes failed, see $obj.build.log"
    failed=$((failed + 1))
    continue
  fi
  seeds="1 2"
  [ "$lanes" -ne 6 ] && seeds="1"
  for seed in $seeds; do
    log=$build/verilator_lanes${lanes}_seed$seed.log
    "$obj/wlx_top_tb" "+verilator+seed+$seed" > "$log" 2>&1
    count "$log" "verilator, $lanes lanes, seed $seed"
  done
done

# The project's simulator, four-state
for run in "6 1" "6 2" "6 3" "7 1" "8 1"; do
  set -- $run
  log=$build/simulator_lanes$1_seed$2.log
  (cd "$build" && "$root/tools/simulate.sh" "$list" wlx_top_tb "$2" LANES="$1") > "$log" 2>&1
  count "$log" "four-state simulator, $1 lanes, seed $2"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
