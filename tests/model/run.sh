#!/bin/sh
# ============================================================================
# run.sh
# Runs the model self-test in both simulators
# ============================================================================

# Usage: tests/model/run.sh [--cases DIR]
# With --cases the golden vectors are read from DIR and not regenerated.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

work=${MODEL_TEST_DIR:-build/model}
cases=$work/cases
regenerate=yes
if [ "${1:-}" = "--cases" ]; then
  cases=$2
  regenerate=no
fi
unit_cases=tests/cases/fp
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Golden vectors and simulator
# ----------------------------------------------------------------------------

if [ "$regenerate" = yes ]; then
  python3 tests/model/wlx_golden.py "$cases" > "$work/golden.log" 2>&1 || {
    echo "golden vectors failed, see $work/golden.log"
    echo "0 passed, 1 failed"
    exit 1
  }
fi

simulator=${SIMULATOR:-$(make -s -f tools/tools.mk THREADS=1 \
  --eval 'print-simulator: ; @echo $(SIMULATOR)' print-simulator 2>/dev/null)}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

total_passed=0
total_failed=0

# Adds the last count line of a log to the totals. A run without one fails.
count_log() {
  name=$1
  log=$2
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" 2>/dev/null | tail -n 1)
  if [ -z "$line" ]; then
    echo "$name: no result, see $log"
    total_failed=$((total_failed + 1))
    return
  fi
  set -- $line
  total_passed=$((total_passed + $1))
  total_failed=$((total_failed + $3))
  echo "$name: $line"
}

if [ -n "$simulator" ]; then
  THREADS=1 tools/simulate.sh tests/model/wlx_model.f wlx_model_tb 1 \
    +cases="$cases" +fp_cases="$unit_cases" > "$work/simulator.log" 2>&1
else
  echo "no simulator command in tools/tools.mk" > "$work/simulator.log"
fi
count_log simulator "$work/simulator.log"

rm -rf "$work/verilator"
verilator --binary --timing -j 1 --top-module wlx_model_tb -Mdir "$work/verilator" \
  -f tests/model/wlx_model.f > "$work/verilator_build.log" 2>&1 &&
  "$work/verilator/Vwlx_model_tb" +cases="$cases" +fp_cases="$unit_cases" \
    > "$work/verilator.log" 2>&1
count_log verilator "$work/verilator.log"

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
