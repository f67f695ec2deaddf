#!/usr/bin/env bash
# ============================================================================
# prove_bypass.sh
# Proves the reset synchroniser bypass in test mode
# ============================================================================

# Usage: tests/reset/prove_bypass.sh [TEST_MODE]
# With test_mode at 1 the synchroniser output must equal rst_n whatever its
# flops hold, which is the proof behind the shift-mode false path to their
# clear pins. The flops are deleted, so their outputs are free variables of
# the proof. Given 0, the same proof must fail, which shows that it can.

set -u
cd "$(dirname "$0")/../.."
mode=${1:-1}
log=build/reset/prove_bypass_$mode.log
mkdir -p build/reset

yosys -q -l "$log" -p "
  read_verilog -sv sim/asap7_cells.sv rtl/lib/wlx_reset_sync.sv
  hierarchy -top wlx_reset_sync
  proc
  flatten
  delete t:\$adff
  opt_clean
  sat -set test_mode $mode -prove reset_out_n reset_in_n -show-inputs -verify
" > /dev/null 2>&1
status=$?

if [ "$status" -eq 0 ]; then
  echo "PASS  test_mode $mode: reset_out_n equals rst_n for every state of the synchroniser"
else
  echo "FAIL  test_mode $mode: reset_out_n can differ from rst_n (see $log)"
fi
exit "$status"
