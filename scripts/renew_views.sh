#!/usr/bin/env bash
# ============================================================================
# renew_views.sh
# Released abstracts and timing views from the hand-off
# ============================================================================

set -eu
cd "$(dirname "$0")/.."

make handoff
for level in wlx_tile wlx_top wlx_top_compact wlx_tile_1200 wlx_top_compact_1200; do
  cp build/handoff/$level.lef views/
  for corner in slow typical fast; do
    cp build/handoff/${level}_$corner.lib views/
  done
done
git status --short views
