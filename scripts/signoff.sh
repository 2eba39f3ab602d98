#!/usr/bin/env bash
# Full build and sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

# Sign off under the release bars (nothing may be open) and compare with
# runs/signoff.csv, or write the figures there with --record
record=(--release)
if [ "${1:-}" = "--record" ]; then
  record=(--record)
elif [ $# -gt 0 ]; then
  echo "usage: $0 [--record]" >&2
  exit 2
fi

passed=0
failed=0
failures=()
threads=$(make --no-print-directory -s threads)
started_all=$SECONDS
mkdir -p build/release
if [ "${record[*]}" = "--record" ]; then
  echo "== $threads threads, sign-off --record writes runs/signoff.csv"
else
  echo "== $threads threads, sign-off --release compares with runs/signoff.csv"
fi

# Sample the memory in use while a step runs, in GB
watch_memory() {
  local peak=-1 used
  while true; do
    used=$(awk '/^MemTotal:/ {total = $2} /^MemAvailable:/ {free = $2} END {printf "%d", (total - free) / 1048576 * 10}' /proc/meminfo)
    if [ "$used" -gt "$peak" ]; then
      peak=$used
      echo "$((peak / 10)).$((peak % 10))" > "$1"
    fi
    sleep 5
  done
}

# Run one step and keep its log
step() {
  local name=$1
  shift
  local started=$SECONDS
  local memory=build/release/$name.memory
  echo "== $name: $*"
  echo unknown > "$memory"
  watch_memory "$memory" &
  local watcher=$!
  "$@" >"build/release/$name.log" 2>&1
  local status=$?
  kill "$watcher" 2>/dev/null
  wait "$watcher" 2>/dev/null
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "   PASS $name ($((SECONDS - started)) s, at most $(cat "$memory") GB in use)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL $name ($((SECONDS - started)) s, at most $(cat "$memory") GB in use), last lines of build/release/$name.log:"
    tail -n 40 "build/release/$name.log" | sed 's/^/   | /'
  fi
}

# Build the testbench's sources, which both sign-off runs read, the lane to GDS and its hand-off
# views, and check its clock tree
step lane_build make bench-sources lane-gds lane-views lane-routed-picture
step lane_tree make lane-tree

# Sign off the lane, which the tile's run needs first
step lane_signoff signoff run signoff/trsv_lane.toml -j "$threads" "${record[@]}" --out build/signoff/trsv_lane

# Build the tile to GDS with the lanes merged
step tile_build make tile-gds tile-gds-check tile-routed-picture

# Sign off the tile
step tile_signoff signoff run signoff/trsv_tile.toml -j "$threads" "${record[@]}" --out build/signoff/trsv_tile

# Run the project's own checks on the RTL, the routed lane and the tile
step level_count make level-count
step axi_reset_start make axi-reset-start
step start_handshake make -C formal ack-busy-ports
step flat_timing make flat-timing
step scan_shift make scan-shift
step four_state make four-state
step lane_ports make lane-ports lane-ports-mutant
step targets make targets
step power_solve make power-solve
step handoff make handoff

echo
echo "Failed steps: ${failures[*]:-none}"
echo "Took $(( (SECONDS - started_all) / 60 )) minutes on $threads threads"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
