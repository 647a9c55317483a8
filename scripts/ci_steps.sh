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
  for level in dmc_sw dmc_top dmc_sw_eco dmc_top_eco; do
    step "signoff function $level" \
      signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants \
        --out "build/ci/signoff_$level" -j "$threads"
  done
}

# release 1.3's patched sources, which its function checks read
step "release 1.3 sources" make eco-source
function_checks > build/ci/function.log 2>&1 &
function_job=$!

# the flow at full size through detailed routing, the early sign-off of the
# placed levels and the floorplan check
step "layout" make ci-layout

# equivalence of the last netlists with the RTL
step "equivalence" make equiv-final

# release 1.3's metal-only change on those layouts, its spare lists and its
# final netlists against the changed RTL
step "metal-only change" make eco-layout eco-layout-check eco-equiv-final

# the top's outline, pins and pin order against release 1.1's
step "pins" make check-pins

# the own checks on their bad inputs
step "own checks on bad inputs" make check-bad check-own-bad-timing floorplan-check-case check-pins-bad ir-sum-bad \
  spares-check-case eco-equiv-final-bad eco-bench-old

wait "$function_job"
cat build/ci/function.log

grep "^FAIL " "$results" | sed 's/^FAIL /failed: /'
passed=$(grep -c "^pass " "$results")
failed=$(grep -c "^FAIL " "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
