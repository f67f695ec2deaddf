#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Checks of continuous integration, in three lanes
# ============================================================================

# A failing check is reported as open, with the row's reason, when its name
# stands as a row of signoff/pending. Any other failure fails the run.

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result build/ci/*.step build/ci/*.pid

# ----------------------------------------------------------------------------
# Lane widths
# ----------------------------------------------------------------------------

# The layout lane takes the 8 threads of tools/tools.mk, the mutants lane 4
# and the sources lane 3, so that no more than the 15 cores are busy at once.
# The simulations in the two narrow lanes keep to their widths: the
# four-state test takes 4 threads, the unit tests 2 and the testbench build
# of the band hold check 2. Once the top's mutants end, the mutants lane
# runs the grade's layout checks on the tools' 8 threads, so that the three
# lanes may then ask for up to 19 threads on the 15 cores.
mutant_jobs=4
signoff_jobs=3

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

check() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "build/ci/$name.log" 2>&1
  echo "$? $((SECONDS - start))" > "build/ci/$name.result.new"
  mv "build/ci/$name.result.new" "build/ci/$name.result"
}

# A build step ahead of a check, timed like one. A step that fails is built
# again by the check that needs it, which then fails.
step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "build/ci/$name.log" 2>&1
  echo "$? $((SECONDS - start))" > "build/ci/$name.step"
}

# Waits for a check of another lane, or for that lane to end
after() {
  local lane
  until [ -e "build/ci/$1.result" ]; do
    lane=$(cat "build/ci/$2.pid" 2> /dev/null)
    if [ -n "$lane" ] && ! kill -0 "$lane" 2> /dev/null; then
      return
    fi
    sleep 2
  done
}

# Every make call that builds a layout target of the released levels stays
# in this lane, so that no two of them build the same target at once; the
# grade's early and floorplan checks build only the grade's own folders
# (build/wlx_tile_1200, build/wlx_top_compact_1200) and run in the mutants
# lane. The sign-off command reads the
# tile's routed DEF wherever one exists, so the tile's Vt swap, which writes
# it, waits for the tile's runs of the sources lane. The tile's clock tree
# and routing come before that wait, and so does the compact top's early
# check, which takes the tile's released views.
layout_lane() {
  check flow-tile         make ci-flow
  check equivalence       make equivalence
  step  route-tile        make route-tile
  check early-compact     make early-compact
  after signoff-tile      sources
  after coverage-tile     sources
  check early             make early
  check flow-top          make place-top
  check floorplan         make check-floorplan
  check floorplan-compact make check-floorplan-compact
}

# The top's mutants, the longest check, start at once. The grade's early
# and floorplan checks follow, on the tools' 8 threads, since the layout
# lane ends last when it holds them; then the four-state reset test and the
# reset bypass proof.
mutants_lane() {
  check mutants-top    signoff run signoff/wlx_top.toml  --only mutants -j "$mutant_jobs" \
                       --out build/signoff/ci-mutants-top
  check early-1200     make early-1200
  check floorplan-1200 make check-floorplan-compact-1200
  check xprop          make xprop
  check reset-bypass   make reset-bypass
}

# Sources, testbench and coverage of the tile first, which the layout lane
# waits for, then those of the top, the model's self-test, the band hold
# check and the floating-point unit tests
sources_lane() {
  check signoff-tile  signoff run signoff/wlx_tile.toml --only lock,design,bench -j "$signoff_jobs" \
                      --out build/signoff/ci-tile
  check coverage-tile signoff run signoff/wlx_tile.toml --only coverage -j "$signoff_jobs" \
                      --out build/signoff/ci-coverage-tile
  check signoff-top   signoff run signoff/wlx_top.toml  --only lock,design,bench -j "$signoff_jobs" \
                      --out build/signoff/ci-top
  check coverage-top  signoff run signoff/wlx_top.toml  --only coverage -j "$signoff_jobs" \
                      --out build/signoff/ci-coverage-top
  check unit-model    bash tests/model/run.sh
  check band-hold     make band-hold
  check unit-fp       bash tests/fp/run.sh
}

# Each lane runs in its own process group, so that an interrupt can stop
# the tools that it started.
set -m
lanes=()
trap 'kill -- $(printf -- "-%s " "${lanes[@]}") 2> /dev/null; exit 130' INT TERM
for lane in layout mutants sources; do
  "${lane}_lane" < /dev/null &
  lanes+=($!)
  echo $! > "build/ci/$lane.pid"
done

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

passed=0
failed=0
open=0
failures=()

pending_reason() {
  awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' signoff/pending
}

# Lines come in this order whichever lane finishes first. A check with no
# result once every lane has ended did not run, and fails.
for name in unit-fp unit-model signoff-top signoff-tile flow-tile equivalence early \
            flow-top floorplan early-compact floorplan-compact early-1200 floorplan-1200 \
            xprop reset-bypass band-hold \
            coverage-top coverage-tile mutants-top; do
  result=build/ci/$name.result
  while [ ! -e "$result" ] && [ -n "$(jobs -rp)" ]; do
    sleep 2
  done

  if [ ! -e "$result" ]; then
    printf 'FAIL  %-22s        did not run\n' "$name"
    [ -e "build/ci/$name.log" ] && failures+=("$name")
    failed=$((failed + 1))
    continue
  fi

  read -r status seconds < "$result"
  if [ "$status" -eq 0 ]; then
    printf 'PASS  %-22s %5d s\n' "$name" "$seconds"
    passed=$((passed + 1))
    continue
  fi

  reason=$(pending_reason "$name")
  if [ -n "$reason" ]; then
    printf 'OPEN  %-22s %5d s  %s\n' "$name" "$seconds" "$reason"
    open=$((open + 1))
  else
    printf 'FAIL  %-22s %5d s  see build/ci/%s.log\n' "$name" "$seconds" "$name"
    failures+=("$name")
    failed=$((failed + 1))
  fi
done
wait

for name in "${failures[@]}"; do
  echo "$name:"
  tail -n 15 "build/ci/$name.log" | sed 's/^/      /'
done

for name in signoff-top signoff-tile coverage-top coverage-tile mutants-top; do
  grep -h "^SIGNOFF" "build/ci/$name.log" 2>/dev/null | sed "s/^/$name: /"
done

echo "$open open"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
