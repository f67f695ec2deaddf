#!/usr/bin/env bash
# ============================================================================
# run.sh
# Runs the lane tile testbench in both simulators
# ============================================================================
#
# Usage: tests/tile/run.sh [seeds] [items]
# Work files go to build/tile/run, or to TILE_TEST_DIR. Each run makes five
# checks (items against the model, items after a reset, the items where the
# model and the specification differ, throughput and latency), and each check
# of each run counts once in the closing line.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

seeds=${1:-"1 2 3"}
items=${2:-600}
work=${TILE_TEST_DIR:-build/tile/run}
threads=${THREADS:-2}
mkdir -p "$work"

simulator=${SIMULATOR:-$(make -s -f tools/tools.mk THREADS="$threads" \
  --eval 'print-simulator: ; @echo $(SIMULATOR)' print-simulator)}

passed=0
failed=0

count_checks() {
  local log=$1
  local name=$2
  if ! grep -q "^RESULT" "$log"; then
    echo "$name: no result, see $log"
    failed=$((failed + 5))
    return
  fi
  grep "^CHECK" "$log" | sed "s/^/$name: /"
  if grep "^CHECK items" "$log" | grep -q " 0 mismatches"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  for check in "too few items after the reset" "divergence items" "throughput interval" "latency"; do
    if grep -q "^ERROR $check" "$log"; then
      failed=$((failed + 1))
    else
      passed=$((passed + 1))
    fi
  done
}

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module wlx_tile_tb \
  -Mdir "$work/verilator" -o tb -f tests/tile/files.f > "$work/verilator_build.log" 2>&1
if [ $? -ne 0 ]; then
  for seed in $seeds; do
    echo "verilator seed $seed: build failed, see $work/verilator_build.log"
    failed=$((failed + 5))
  done
else
  for seed in $seeds; do
    "$work/verilator/tb" +seed="$seed" +items="$items" > "$work/verilator_$seed.log" 2>&1
    count_checks "$work/verilator_$seed.log" "verilator seed $seed"
  done
fi

# ----------------------------------------------------------------------------
# Simulator of tools/tools.mk
# ----------------------------------------------------------------------------

for seed in $seeds; do
  THREADS="$threads" tools/simulate.sh tests/tile/files.f wlx_tile_tb "$seed" \
    +seed="$seed" +items="$items" > "$work/simulator_$seed.log" 2>&1
  count_checks "$work/simulator_$seed.log" "simulator seed $seed"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
