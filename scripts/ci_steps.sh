#!/usr/bin/env bash
# runs every step of the continuous-integration test, keeps going after a
# failure, and ends with the count of passed and failed steps
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
results=build/ci/steps.txt
rm -f "$results"

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "pass $name" >> "$results"
    echo "=== $name: pass"
  else
    echo "FAIL $name" >> "$results"
    echo "=== $name: FAIL"
  fi
}

threads=${TOOL_THREADS:-8}

# release 1.1's patched copy of the RTL and testbench
step "release 1.1 source" make eco-source

# The function checks and the layout run side by side, each on its own
# threads, to keep CI near 30 minutes with release 1.1's steps; only the
# layout side runs make.
function_checks() {
  for level in dmc_sw dmc_top; do
    step "signoff function $level" \
      signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants \
        --out "build/ci/signoff_$level" -j "$threads"
  done

  # release 1.1: the patched partition's testbench and coverage; its mutants
  # run in make signoff
  step "release 1.1 function dmc_sw" signoff run signoff/dmc_sw_eco.toml --only lock,design,bench,coverage \
    --out build/ci/signoff_dmc_sw_eco -j "$threads"
}
function_checks > build/ci/function.log 2>&1 &
function_job=$!

# the flow at full size through detailed routing, the early sign-off of the
# placed levels and the floorplan check
step "layout" make ci-layout

# equivalence of the last netlists with the RTL
step "equivalence" make equiv-final

# release 1.1: the functional ECO on release 1.0's routed partition through
# detailed routing, and the equivalence of its netlist with the patched RTL
step "release 1.1 layout" make eco-route
step "release 1.1 equivalence" make eco-equiv-final

# the own checks on their bad inputs
step "own checks on bad inputs" make check-bad check-own-bad-timing floorplan-check-case

wait "$function_job"
cat build/ci/function.log

grep "^FAIL " "$results" | sed 's/^FAIL /failed: /'
passed=$(grep -c "^pass " "$results")
failed=$(grep -c "^FAIL " "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
