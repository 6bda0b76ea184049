#!/usr/bin/env bash
# continuous-integration checks, one verdict line each
# a step whose name stands as a key in signoff/pending is a listed miss: its failure is reported, not counted,
# and its passing fails the run so that the stale row is removed
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
missed=0

listed() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    if listed "$name"; then
      failed=$((failed + 1))
      echo "FAIL  $name passes but is listed in signoff/pending ($((SECONDS - start)) s)"
    else
      passed=$((passed + 1))
      echo "pass  $name ($((SECONDS - start)) s)"
    fi
  elif listed "$name"; then
    missed=$((missed + 1))
    echo "miss  $name, listed in signoff/pending ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

# the function checks report through signoff, whose own pending rows keep a listed miss from failing
step lock signoff lock
step top_function signoff run signoff/saloum.toml --only lock,design,bench,mutants,coverage -j 8 --out build/ci/top_function
step lane_function signoff run signoff/saloum_lane.toml --only lock,design,bench,coverage -j 8 --out build/ci/lane_function
step bench_sizes scripts/test_sizes.sh
step drift_review scripts/run_bench.sh drift_review
step bank_limit scripts/run_bench.sh bank_limit
step reset_xcheck scripts/reset_xcheck.sh
step skew_schedule scripts/test_skew_schedule.sh

# the partition through global placement and its floorplan check, then the early constraint checks of both levels
# the top's floorplan check is left to make signoff, because the top's floorplan reads the routed partition's abstract,
# which a clean build folder has only after the whole partition flow
step lane_flow make ci-lane
step lane_early signoff run signoff/saloum_lane.toml --early build/saloum_lane/global_place.odb -j 8 --out build/ci/lane_early
step top_synth make top-synth
step top_early signoff run signoff/saloum.toml --early build/saloum/synth.v -j 8 --out build/ci/top_early

echo
echo "listed misses: $missed"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
