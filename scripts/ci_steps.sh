#!/usr/bin/env bash
# Runs the CI steps in order, keeps going after a failure, and prints the tally
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - started)) s; last lines:"
    tail -n 40 "$logs/$name.log"
  fi
  grep -E "^(SIGNOFF|FIGURE|CHECK|  (pass|FAIL|fail|open))" "$logs/$name.log" | tail -n 60 || true
}

step macro-views make macro-views
step top-function signoff run signoff/tresco_hdm.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff-top-function
step lane-design signoff run signoff/hdm_lane.toml --only lock,design --out build/ci/signoff-lane-design
step lane-flow make ci-flow
step lane-floorplan make check-floorplan-lane
step lane-early signoff run signoff/hdm_lane.toml --early build/hdm_lane/3_place.odb --out build/ci/signoff-lane-early
step top-synth make synth-top
step lane-views make views-lane-early
step top-early signoff run signoff/tresco_hdm.toml --early build/tresco_hdm/1_synth.v -D lane_views=build/hdm_lane/views_early --out build/ci/signoff-top-early

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
