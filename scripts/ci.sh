#!/usr/bin/env bash
# Integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# Run one step and keep its log
step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "== $name: $*"
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL $name ($((SECONDS - started)) s), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

# Check the RTL, bench, coverage and mutants at both levels
step tile_function signoff run signoff/trsv_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/tile_function
step lane_function signoff run signoff/trsv_lane.toml --only lock,design,bench --out build/ci/lane_function

# Run the unit bench of the FP units
step fpu_unit make fpu-unit

# Run the four-state simulation from reset
step four_state make four-state-rtl

# Hold the lane ports to the cycle budgets on the RTL, and see both late mutants fail
step lane_ports make lane-ports-rtl lane-ports-mutant

# Place the lane and check it
step lane_flow make lane-ci

# Check the tile's constraints on its synthesized netlist
step tile_early make tile-early

# Run the error interrupt ECO's patched testbench on the patched RTL
step eco_function bash -c "make eco-sources && signoff run signoff/trsv_tile_eco.toml --only lock,design,bench --out build/ci/eco_function"

# Count levels past bit 18 of LEVEL_COUNT on the patched RTL, and see the bit's mutant fail
step eco_level_count make eco-level-count

# Prove the start handshake with axi_rst_n held high, and see both broken copies fail
step formal_ack_busy make -C formal ack-busy-held

# Synthesize the patched RTL and prove the netlist equal to it
step eco_equivalence make eco-synth eco-lec-synth

echo
echo "Failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
