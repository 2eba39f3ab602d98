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

# Three groups run side by side so that CI ends within 20 minutes, on about 18 threads at first.
# None writes another's files. The testbench's patched sources are made first, because all three
# groups read them.
step bench_sources make bench-sources

# The tile's function, the longest step, alone
simulations() {
  step tile_function signoff run signoff/trsv_tile.toml -j 6 --only lock,design,bench,coverage,mutants --out build/ci/tile_function
}

# Layout, synthesis and the RTL checks
layout() {
  step lane_flow make lane-ci
  step tile_early make tile-early
  step fpu_unit make fpu-unit
  step four_state make four-state-rtl
  step lane_ports make lane-ports-rtl lane-ports-mutant
}

# The lane's testbench, the long runs and the proofs
benches() {
  step lane_function signoff run signoff/trsv_lane.toml -j 4 --only lock,design,bench --out build/ci/lane_function
  step level_count make level-count
  step axi_reset_start make axi-reset-start
  step start_handshake make -C formal ack-busy-held ack-busy-ports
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
names=(bench_sources tile_function lane_function fpu_unit four_state lane_ports start_handshake
  lane_flow tile_early level_count axi_reset_start)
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
