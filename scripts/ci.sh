#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Checks of continuous integration, run in turn
# ============================================================================

# A check whose name stands as a row of signoff/pending is reported as open
# with that row's reason when it fails; every other failure fails the run.

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
open=0

pending_reason() {
  awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' signoff/pending
}

check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    printf 'PASS  %-22s %5d s\n' "$name" $((SECONDS - start))
    passed=$((passed + 1))
    return
  fi
  local reason
  reason=$(pending_reason "$name")
  if [ -n "$reason" ]; then
    printf 'OPEN  %-22s %5d s  %s\n' "$name" $((SECONDS - start)) "$reason"
    open=$((open + 1))
  else
    printf 'FAIL  %-22s %5d s  see %s\n' "$name" $((SECONDS - start)) "$log"
    tail -n 15 "$log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

# Unit tests of the arithmetic and of the model
check unit-fp       bash tests/fp/run.sh
check unit-model    bash tests/model/run.sh

# Sign-off of the sources and the testbench
check signoff-top   signoff run signoff/wlx_top.toml  --only lock,design,bench --out build/signoff/ci-top
check signoff-tile  signoff run signoff/wlx_tile.toml --only lock,design,bench --out build/signoff/ci-tile

# Tile through placement, its equivalence, and the early checks
check flow-tile     make ci-flow
check equivalence   make equivalence
check early         make early

# Top through placement, and the floorplan and scan targets of both levels
check flow-top      make place-top
check floorplan     make check-floorplan

# Four-state reset test, the reset bypass proof, coverage of both levels and
# the top's mutants, which include the tile's RTL. The tile's own mutants,
# routing and the scan shift through the routed levels run in make signoff.
check xprop         make xprop
check reset-bypass  make reset-bypass
check coverage-top  signoff run signoff/wlx_top.toml  --only coverage --out build/signoff/ci-coverage-top
check coverage-tile signoff run signoff/wlx_tile.toml --only coverage --out build/signoff/ci-coverage-tile
check mutants-top   signoff run signoff/wlx_top.toml  --only mutants --out build/signoff/ci-mutants-top

for name in signoff-top signoff-tile coverage-top coverage-tile mutants-top; do
  grep -h "^SIGNOFF" "build/ci/$name.log" | sed "s/^/$name: /"
done

echo "$open open"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
