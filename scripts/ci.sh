#!/usr/bin/env bash
# continuous-integration checks, one line of verdict each
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

step lock signoff lock
step top_function signoff run signoff/saloum.toml --only lock,design,bench,mutants -j 8 --out build/ci/top_function
step lane_function signoff run signoff/saloum_lane.toml --only lock,design,bench -j 8 --out build/ci/lane_function
step sizes scripts/test_sizes.sh
step skew_schedule scripts/test_skew_schedule.sh
step lane_flow make ci-lane
step lane_early signoff run signoff/saloum_lane.toml --early build/saloum_lane/3_3_place_gp.odb --out build/ci/lane_early
step top_synth make top-synth
step top_early signoff run signoff/saloum.toml --early build/saloum/1_synth.v --out build/ci/top_early
step floorplan_targets make check-floorplan-lane

echo
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
