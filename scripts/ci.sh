#!/usr/bin/env bash
# Integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.result
started_all=$SECONDS

# Run one step and keep its log and verdict
step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "== $name: $*"
  if "$@" >"build/ci/$name.log" 2>&1; then
    echo "PASS" > "build/ci/$name.result"
    echo "   PASS $name ($((SECONDS - started)) s)"
  else
    echo "FAIL" > "build/ci/$name.result"
    echo "   FAIL $name ($((SECONDS - started)) s), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

# Three groups run side by side so that CI ends within 20 minutes, on about 16 threads in all.
# None writes another's files. The ECO's patched sources are made first, because two groups read
# them.
step eco_sources make eco-sources eco2-sources

# Release 1.1's function and the RTL checks
simulations() {
  step tile_function signoff run signoff/trsv_tile.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/tile_function
  step fpu_unit make fpu-unit
  step four_state make four-state-rtl
  step lane_ports make lane-ports-rtl lane-ports-mutant
}

# Layout, synthesis and release 1.3's checks and proofs
layout() {
  step lane_flow make lane-ci
  step tile_early make tile-early
  step eco_level_count make eco-level-count
  step eco_axi_reset_start make eco-axi-reset-start
  step eco_equivalence make eco2-synth eco-lec-synth
  step start_handshake make -C formal ack-busy-held ack-busy-ports
}

# Release 1.3's testbench and the lane's
benches() {
  step eco_function signoff run signoff/trsv_tile_eco2.toml -j 4 --only lock,design,bench --out build/ci/eco_function
  step lane_function signoff run signoff/trsv_lane.toml -j 4 --only lock,design,bench --out build/ci/lane_function
}

simulations > build/ci/simulations.out 2>&1 &
first=$!
layout > build/ci/layout.out 2>&1 &
second=$!
benches > build/ci/benches.out 2>&1 &
third=$!
wait $first $second $third
cat build/ci/simulations.out build/ci/layout.out build/ci/benches.out

# Count the verdicts, a step without one as failed
names=(eco_sources tile_function lane_function fpu_unit four_state lane_ports start_handshake
  lane_flow tile_early eco_function eco_level_count eco_axi_reset_start eco_equivalence)
passed=0
failures=()
for name in "${names[@]}"; do
  if [ "$(cat "build/ci/$name.result" 2>/dev/null)" = PASS ]; then
    passed=$((passed + 1))
  else
    failures+=("$name")
  fi
done
echo
echo "Failed steps: ${failures[*]:-none}"
echo "Took $(( (SECONDS - started_all) / 60 )) minutes"
echo "$passed passed, ${#failures[@]} failed"
[ "${#failures[@]}" -eq 0 ]
