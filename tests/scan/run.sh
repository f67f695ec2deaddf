#!/usr/bin/env bash
# ============================================================================
# run.sh
# Scan chain trace and shift of the tile and the top
# ============================================================================

# Usage: tests/scan/run.sh [tile NETLIST | top NETLIST TILE_NETLIST]
# Without arguments both levels run on their routed netlists, which must
# exist. A netlist given as a layout database (.odb) is written out as
# Verilog first. SEED sets the pattern and SCAN_DIR moves the build folder.

set -u
cd "$(dirname "$0")/../.."
root=$PWD
build=$(realpath -m "${SCAN_DIR:-build/scan/run}")
seed=${SEED:-1}
export THREADS=${THREADS:-4}
mkdir -p "$build"

case ${1:-} in
  "")
    levels=(tile top)
    tile_netlist=build/wlx_tile/final.v
    top_netlist=build/wlx_top/final.v
    ;;
  tile)
    [ $# -eq 2 ] || { echo "usage: $0 tile NETLIST" >&2; exit 2; }
    levels=(tile)
    tile_netlist=$2
    ;;
  top)
    [ $# -eq 3 ] || { echo "usage: $0 top NETLIST TILE_NETLIST" >&2; exit 2; }
    levels=(top)
    top_netlist=$2
    tile_netlist=$3
    ;;
  *)
    echo "usage: $0 [tile NETLIST | top NETLIST TILE_NETLIST]" >&2
    exit 2
    ;;
esac

passed=0
failed=0

verdict() {
  if [ "$2" -eq 0 ]; then
    printf 'PASS  %s\n' "$1"
    passed=$((passed + 1))
  else
    printf 'FAIL  %s\n' "$1"
    failed=$((failed + 1))
  fi
}

# Verilog of a netlist or database: verilog FILE NAME
verilog() {
  if [ ! -f "$1" ]; then
    echo "$1: no such netlist" >&2
    return 1
  fi
  if [[ $1 != *.odb ]]; then
    realpath "$1"
    return 0
  fi
  local router
  router=$(make -s -f tools/tools.mk THREADS="$THREADS" --eval 'print-router: ; @echo $(ROUTER)' print-router)
  DATABASE=$1 NETLIST=$build/$2.v $router -log "$build/$2.log" tests/scan/netlist.tcl > /dev/null &&
    [ -s "$build/$2.v" ] && echo "$build/$2.v"
}

# Cell models
cells_list=$build/cells.f
if ! bash tests/scan/cells.sh "$build/cells" > "$cells_list"; then
  echo "FAIL: no cell models"
  exit 1
fi

for level in "${levels[@]}"; do
  dir=$build/$level
  mkdir -p "$dir"
  start=$SECONDS

  # Netlists
  if ! tile=$(verilog "$tile_netlist" wlx_tile); then
    verdict "$level netlist" 1
    continue
  fi
  netlists=("$tile")
  if [ "$level" = top ]; then
    if ! top=$(verilog "$top_netlist" wlx_top); then
      verdict "$level netlist" 1
      continue
    fi
    netlists=("$top" "$tile")
  fi
  echo "$level: ${netlists[*]}"

  # Chains traced through the netlist
  if [ "$level" = top ]; then
    trace=(--top wlx_top --block wlx_tile)
  else
    trace=(--top wlx_tile)
  fi
  python3 tests/scan/chains.py "${trace[@]}" --table "$dir/chains.txt" --order "$dir/order.txt" \
    "${netlists[@]}" > "$dir/chains.log" 2>&1
  code=$?
  grep -e 'longest' -e '^ERROR' -e 'Error' "$dir/chains.log" | head -20 | sed 's/^/  /'
  verdict "$level chains" "$code"

  # Shift of every chain
  {
    echo "-nospecify"
    [ "$level" = top ] && echo "+define+SCAN_TOP"
    cat "$cells_list"
    if [ "$level" = top ]; then
      echo "$root/sim/fakeram_256x128.sv"
      echo "$root/sim/fakeregfile_128x64.sv"
    fi
    printf '%s\n' "${netlists[@]}"
    echo "$root/tests/scan/scan_tb.sv"
  } > "$dir/files.f"
  (cd "$dir" && "$root/tools/simulate.sh" files.f scan_tb "$seed" "+chains=$dir/chains.txt") \
    > "$dir/shift.log" 2>&1
  code=$?
  grep -e '^SCAN' -e 'expected' -e 'not shifted' "$dir/shift.log" | head -20 | sed 's/^/  /'
  if [ "$code" -ne 0 ] || ! grep -q '^SCAN PASS' "$dir/shift.log"; then
    code=1
    grep -i -m 5 'error' "$dir/shift.log" | sed 's/^/  /'
  fi
  verdict "$level shift" "$code"
  echo "  $level took $((SECONDS - start)) s"
done

if [ "$failed" -eq 0 ]; then
  echo "PASS: $passed passed, $failed failed"
else
  echo "FAIL: $passed passed, $failed failed"
fi
[ "$failed" -eq 0 ]
