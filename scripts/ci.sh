#!/bin/bash
# Runs every CI step, keeps going after a failure, and ends with a pass and fail count.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build}
JOBS=${JOBS:-4}
LOGS=$BUILD_DIR/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" >"$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "    pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAIL ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -n 25 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

signoff_only() {
  local config=$1 checks=$2 out=$3
  signoff run "$config" --only "$checks" -j "$JOBS" --out "$BUILD_DIR/signoff/$out"
}

signoff_early() {
  local config=$1 database=$2 out=$3
  test -f "$database" || { echo "no database $database"; return 1; }
  signoff run "$config" --early "$database" -j "$JOBS" --out "$BUILD_DIR/signoff/$out"
}

# The bench on the RTL with the crossing reset ECO (flow/eco.mk).
eco_bench() {
  make -s eco-source BUILD_DIR="$BUILD_DIR" && signoff_only signoff/trieste_eq_eco.toml lock,design,bench eco_bench
}

# BENCH
# The model, bench, coverage, mutants and the macro enable checks run beside
# the flow, each in its own folder, and report through a file of their own.
bench_steps() {
  step model_test python3 -m pytest -q model
  step top_bench signoff_only signoff/trieste_eq.toml lock,design,bench,coverage,mutants top_bench
  step tile_bench signoff_only signoff/eq_tile.toml lock,design,bench tile_bench
  step eco_bench eco_bench
  step enable_checks make enable-checks BUILD_DIR="$BUILD_DIR"
  echo "$passed $failed ${failures[*]}" > "$LOGS/bench_steps.result"
}
rm -f "$LOGS/bench_steps.result"
bench_steps > "$LOGS/bench_steps.out" 2>&1 &
bench_pid=$!

# TILE THROUGH PLACEMENT
step tile_place make tile-place BUILD_DIR="$BUILD_DIR"
step tile_early signoff_early signoff/eq_tile.toml "$BUILD_DIR/eq_tile/results/asap7/eq_tile/base/3_place.odb" tile_early
step tile_floorplan make tile-check BUILD_DIR="$BUILD_DIR"

# TOP SYNTHESIS AND FLOORPLAN
# The top reads the tile's views written from its placed database, whose
# clock pin still carries every flop of the tile. The top is not placed in
# CI: make signoff places and routes it.
step tile_views make tile-views-placed BUILD_DIR="$BUILD_DIR"
step top_synth make top-synth BUILD_DIR="$BUILD_DIR"
step top_synth_early signoff_early signoff/trieste_eq.toml "$(make -s top-synth-netlist BUILD_DIR="$BUILD_DIR")" top_synth_early
step top_floorplan make top-check-floorplan BUILD_DIR="$BUILD_DIR"

# BENCH RESULTS
wait "$bench_pid"
cat "$LOGS/bench_steps.out"
if [ -f "$LOGS/bench_steps.result" ]; then
  read -r bench_passed bench_failed bench_failures < "$LOGS/bench_steps.result"
  passed=$((passed + bench_passed))
  failed=$((failed + bench_failed))
  [ -n "${bench_failures:-}" ] && failures+=($bench_failures)
else
  failed=$((failed + 1))
  failures+=(bench_steps)
  echo "the bench steps ended without a result"
fi

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
