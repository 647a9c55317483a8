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

# The function checks and the layout run side by side, each on its own
# threads, to keep CI near 30 minutes; only the layout side runs make.
function_checks() {
  for level in dmc_sw dmc_top; do
    step "signoff function $level" \
      signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants \
        --out "build/ci/signoff_$level" -j "$threads"
  done
}

function_checks > build/ci/function.log 2>&1 &
function_job=$!

# the flow at full size through detailed routing, the early sign-off of the
# placed levels and the floorplan check
step "layout" make ci-layout

# equivalence of the last netlists with the RTL
step "equivalence" make equiv-final

# the top's outline, pins and pin order against the committed list
step "pins" make check-pins

# the own checks on their bad inputs
step "own checks on bad inputs" make check-bad check-own-bad-timing floorplan-check-case check-pins-bad ir-sum-bad \
  spares-check-case equiv-final-bad bench-powerup-bad timing-gap-bad

wait "$function_job"
cat build/ci/function.log

grep "^FAIL " "$results" | sed 's/^FAIL /failed: /'
passed=$(grep -c "^pass " "$results")
failed=$(grep -c "^FAIL " "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
