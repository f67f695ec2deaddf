#!/bin/sh
# ============================================================================
# run.sh
# Regenerates the vectors and runs every binary32 unit test
# ============================================================================

# Usage: tests/fp/run.sh [--cases DIR]
# With --cases the vectors are read from DIR and not regenerated.
# Each unit runs in the simulator of tools/tools.mk and in Verilator, and passes
# only when both pass.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

cases=tests/cases/fp
regenerate=yes
if [ "${1:-}" = "--cases" ]; then
  cases=$2
  regenerate=no
fi

work=${FP_TEST_DIR:-build/fp/test}
threads=${THREADS:-2}
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Vectors and simulator
# ----------------------------------------------------------------------------

if [ "$regenerate" = yes ]; then
  python3 tests/fp/gen_vectors.py --output "$cases" > "$work/vectors.log" || {
    echo "vector generation failed, see $work/vectors.log"
    echo "0 passed, 7 failed"
    exit 1
  }
fi

simulator=${SIMULATOR:-$(make -s -f tools/tools.mk THREADS="$threads" \
  --eval 'print-simulator: ; @echo $(SIMULATOR)' print-simulator)}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

passed=0
failed=0

run_unit() {
  unit=$1
  shift
  top=tb_$unit
  list=tests/fp/$unit.f
  log=$work/$unit

  THREADS="$threads" tools/simulate.sh "$list" "$top" 1 "$@" > "$log.simulator.log" 2>&1
  simulator_status=$?
  simulator_line=$(grep -o -E '(PASS|FAIL) wlx_.*' "$log.simulator.log" | head -n 1)
  simulator_line=${simulator_line:-"none: no result, exit $simulator_status"}

  rm -rf "$work/verilator/$unit"
  mkdir -p "$work/verilator/$unit"
  verilator --binary --timing -j "$threads" -Wno-fatal --top-module "$top" \
    -Mdir "$work/verilator/$unit" -o "$top" -f "$list" > "$log.verilator_build.log" 2>&1 &&
    "$work/verilator/$unit/$top" "$@" > "$log.verilator.log" 2>&1
  verilator_status=$?
  verilator_line=$(grep -o -E '(PASS|FAIL) wlx_.*' "$log.verilator.log" 2>/dev/null | head -n 1)
  verilator_line=${verilator_line:-"none: no result, exit $verilator_status"}

  if [ $simulator_status -eq 0 ] && [ $verilator_status -eq 0 ] &&
     [ "${simulator_line#PASS}" != "$simulator_line" ] &&
     [ "${verilator_line#PASS}" != "$verilator_line" ]; then
    passed=$((passed + 1))
    printf '%-16s pass  simulator: %s, verilator: %s\n' "$unit" "${simulator_line#*: }" "${verilator_line#*: }"
  else
    failed=$((failed + 1))
    printf '%-16s FAIL  simulator: %s, verilator: %s, logs in %s\n' "$unit" \
      "${simulator_line#*: }" "${verilator_line#*: }" "$work"
  fi
}

run_unit wlx_fp_pkg +vectors="$cases/package.hex"
run_unit wlx_fma +vectors="$cases/fma.hex"
run_unit wlx_recip_seed +vectors="$cases/recip.hex"
run_unit wlx_rsqrt_seed +vectors="$cases/rsqrt.hex"
run_unit wlx_to_fix +vectors="$cases/to_fix.hex"
run_unit wlx_to_unorm +depth_vectors="$cases/to_unorm24.hex" +texture_vectors="$cases/to_unorm16.hex"
run_unit wlx_to_float +vectors="$cases/to_float.hex"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
