#!/usr/bin/env bash
# ============================================================================
# simulate.sh
# Runs one simulation in the project's simulator
# ============================================================================

# Usage: tools/simulate.sh LIST TOP SEED [NAME=VALUE]... [+PLUSARG]...
# The simulator runs in the current folder. NAME=VALUE sets a parameter of
# TOP, and a string value keeps its double quotes (TESTS='"latency"').

set -u

if [ $# -lt 3 ]; then
  echo "usage: $0 LIST TOP SEED [NAME=VALUE]... [+PLUSARG]..." >&2
  exit 2
fi

list=$1
top=$2
seed=$3
shift 3

root=$(cd "$(dirname "$0")/.." && pwd)
threads=${THREADS:-2}
simulator=${SIMULATOR:-$(make -s -C "$root" -f tools/tools.mk THREADS="$threads" \
  --eval 'print-simulator: ; @echo $(SIMULATOR)' print-simulator)}

# Parameters and plusargs
settings=()
for word in "$@"; do
  case $word in
    +*)
      settings+=("$word")
      ;;
    *=*)
      settings+=("-G$word")
      ;;
    *)
      echo "$0: $word is neither NAME=VALUE nor +PLUSARG" >&2
      exit 2
      ;;
  esac
done

# The command is split into words on purpose
exec $simulator -f "$list" --top "$top" --seed "$seed" "${settings[@]}"
