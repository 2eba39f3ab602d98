#!/usr/bin/env bash
# Full build and sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
threads=${NUM_THREADS:-8}
mkdir -p build/release

# Run one step and keep its log
step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "== $name: $*"
  if "$@" >"build/release/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL $name ($((SECONDS - started)) s), last lines of build/release/$name.log:"
    tail -n 40 "build/release/$name.log" | sed 's/^/   | /'
  fi
}

# Build the lane to GDS and its hand-off views, and check its clock tree
step lane_build make NUM_THREADS="$threads" lane-gds lane-views lane-routed-picture
step lane_tree make NUM_THREADS="$threads" lane-tree

# Sign off the lane, which the tile's run needs first
step lane_signoff signoff run signoff/trsv_lane.toml -j "$threads" --record --out build/signoff/trsv_lane

# Build the tile to GDS with the lanes merged
step tile_build make NUM_THREADS="$threads" tile-gds tile-gds-check tile-routed-picture tile-units-picture

# Sign off the tile
step tile_signoff signoff run signoff/trsv_tile.toml -j "$threads" --record --out build/signoff/trsv_tile

# Run the project's own checks on the routed levels
routed=(CHECK_LANE_STAGE=build/lane/final/trsv_lane CHECK_TILE_STAGE=build/tile/final/trsv_tile)
step flat_timing make NUM_THREADS="$threads" flat-timing
step scan_shift make "${routed[@]}" scan-shift
step four_state make "${routed[@]}" four-state
step targets make targets
step power_solve make NUM_THREADS="$threads" power-solve
step handoff make NUM_THREADS="$threads" handoff

echo
echo "Failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
