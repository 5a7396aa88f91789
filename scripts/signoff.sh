#!/bin/bash
# Rebuilds both levels to GDS, then runs the sign-off and the project's own
# checks, and ends with a pass and fail count and the time of every stage.
#
# Thread counts are pinned (SIGNOFF_THREADS for the layout stages, JOBS for
# the sign-off), so that a run repeats exactly. The tile's sign-off and own
# checks run beside the top's layout, which reads only the tile's views, and
# the frozen top's beside the ECO on its routed database.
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
# Its steps report through a file of their own, read after the top, and
# count from zero in their subshell.
tile_checks() {
  passed=0
  failed=0
  failures=()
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

# FROZEN TOP SIGN-OFF BESIDE THE ECO
top_checks() {
  passed=0
  failed=0
  failures=()
  step top_signoff signoff run signoff/trieste_eq.toml -j "$JOBS"
  step own_checks_top make own-checks-top BUILD_DIR="$BUILD_DIR"
  step scan_sim_top make scan-sim-top BUILD_DIR="$BUILD_DIR"
  step flat_timing make flat-timing BUILD_DIR="$BUILD_DIR"
  echo "$passed $failed ${failures[*]}" > "$LOGS/top_checks.result"
}
top_checks > "$LOGS/top_checks.out" 2>&1 &
top_pid=$!

# ECO LAYOUT
step top_eco make top-eco BUILD_DIR="$BUILD_DIR" TOP_THREADS="$SIGNOFF_THREADS"

wait "$top_pid"
cat "$LOGS/top_checks.out"
if [ -f "$LOGS/top_checks.result" ]; then
  read -r top_passed top_failed top_failures < "$LOGS/top_checks.result" || true
  passed=$((passed + top_passed))
  failed=$((failed + top_failed))
  [ -n "${top_failures:-}" ] && failures+=($top_failures)
else
  failed=$((failed + 1))
  failures+=("top_checks: no result file")
fi

# ECO SIGN-OFF
# The ECO's configuration keeps the top's name, so its folders are named here.
eco_results="$BUILD_DIR/trieste_eq/results/asap7/trieste_eq/eco"
step eco_signoff signoff run signoff/trieste_eq_eco.toml -j "$JOBS" --out "$BUILD_DIR/signoff/trieste_eq_eco"
step own_checks_eco make own-checks-top BUILD_DIR="$BUILD_DIR" OWN_TOP_FINAL_RESULTS="$eco_results" \
  OWN_TOP_REPORT="$BUILD_DIR/signoff/trieste_eq_eco/report.json" OWN_CHECKS_WORK="$BUILD_DIR/own_checks_eco"
step scan_sim_eco make scan-sim-top BUILD_DIR="$BUILD_DIR" TOP_FINAL_RESULTS="$eco_results" \
  SIM_CHECKS="$BUILD_DIR/sim_checks_eco"
step flat_timing_eco make flat-timing BUILD_DIR="$BUILD_DIR" FLAT_TOP_RESULTS="$eco_results" \
  FLAT_WORK="$BUILD_DIR/flat_timing_eco"

# STAGE TIMES
for logs in eq_tile/logs/asap7/eq_tile/base trieste_eq/logs/asap7/trieste_eq/base trieste_eq/logs/asap7/trieste_eq/eco; do
  echo "--- stage times of $logs (from the flow's logs)"
  python3 "$FLOW_HOME/util/genElapsedTime.py" --logDir "$BUILD_DIR/$logs" \
    || { failed=$((failed + 1)); failures+=("stage_times_$logs"); }
done

echo "signoff: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
