#!/bin/bash
# Rebuilds both levels to GDS, then runs the sign-off and the project's own
# checks, and ends with a pass and fail count and the time of every stage.
#
# Thread counts are pinned (SIGNOFF_THREADS for the layout stages, JOBS for
# the sign-off), so that a run repeats exactly. The tile's sign-off and own
# checks run beside the top's layout, which reads only the tile's views.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build}
JOBS=${JOBS:-4}
SIGNOFF_THREADS=${SIGNOFF_THREADS:-14}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
LOGS=$BUILD_DIR/signoff_logs
mkdir -p "$LOGS"
rm -f "$LOGS"/*.result
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name ($(date -u +%H:%M:%S))"
  if "$@" >"$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "    pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAIL ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
  fi
  tail -n 3 "$LOGS/$name.log" | sed 's/^/    /'
}

# TILE LAYOUT
step tile_layout make tile-views BUILD_DIR="$BUILD_DIR" TILE_THREADS="$SIGNOFF_THREADS"

# TILE SIGN-OFF BESIDE THE TOP'S LAYOUT
# Its steps report through a file of their own, read after the top.
tile_checks() {
  step tile_signoff signoff run signoff/eq_tile.toml -j "$JOBS"
  step own_checks_tile make own-checks-tile BUILD_DIR="$BUILD_DIR"
  step scan_sim_tile make scan-sim-tile BUILD_DIR="$BUILD_DIR"
  step four_state make four-state BUILD_DIR="$BUILD_DIR"
  step enable_checks make enable-checks BUILD_DIR="$BUILD_DIR"
  echo "$passed $failed ${failures[*]}" > "$LOGS/tile_checks.result"
}
tile_checks > "$LOGS/tile_checks.out" 2>&1 &
tile_pid=$!

# TOP LAYOUT
step top_layout make top BUILD_DIR="$BUILD_DIR" TOP_THREADS="$SIGNOFF_THREADS"

wait "$tile_pid"
cat "$LOGS/tile_checks.out"
if [ -f "$LOGS/tile_checks.result" ]; then
  read -r tile_passed tile_failed tile_failures < "$LOGS/tile_checks.result" || true
  passed=$((passed + tile_passed))
  failed=$((failed + tile_failed))
  [ -n "${tile_failures:-}" ] && failures+=($tile_failures)
else
  failed=$((failed + 1))
  failures+=("tile_checks: no result file")
fi

# TOP SIGN-OFF
step top_signoff signoff run signoff/trieste_eq.toml -j "$JOBS"
step own_checks_top make own-checks-top BUILD_DIR="$BUILD_DIR"
step scan_sim_top make scan-sim-top BUILD_DIR="$BUILD_DIR"
step flat_timing make flat-timing BUILD_DIR="$BUILD_DIR"

# STAGE TIMES
for level in eq_tile trieste_eq; do
  echo "--- stage times of $level (from the flow's logs)"
  python3 "$FLOW_HOME/util/genElapsedTime.py" --logDir "$BUILD_DIR/$level/logs/asap7/$level/base" \
    || { failed=$((failed + 1)); failures+=("stage_times_$level"); }
done

echo "signoff: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
