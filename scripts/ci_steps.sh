#!/usr/bin/env bash
# runs every step of the continuous-integration test, keeps going after a
# failure, and ends with the count of passed and failed steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

threads=${TOOL_THREADS:-8}

# function checks of both levels
for level in dmc_sw dmc_top; do
  step "signoff function $level" \
    signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants \
      --out "build/ci/signoff_$level" -j "$threads"
done

# the flow at full size through detailed routing, the early sign-off of the
# placed levels and the floorplan check
step "layout" make ci-layout

# equivalence of the last netlists with the RTL
step "equivalence" make equiv-final

# release 1.1: the function checks of the patched partition, the functional
# ECO on release 1.0's routed partition through detailed routing, and the
# equivalence of its netlist with the patched RTL
step "release 1.1 function dmc_sw" bash -c "make eco-source && signoff run signoff/dmc_sw_eco.toml \
  --only lock,design,bench,coverage,mutants --out build/ci/signoff_dmc_sw_eco -j $threads"
step "release 1.1 layout" make eco-route
step "release 1.1 equivalence" make eco-equiv-final

# the own checks on their bad inputs
step "own checks on bad inputs" make check-bad check-own-bad-timing floorplan-check-case

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
