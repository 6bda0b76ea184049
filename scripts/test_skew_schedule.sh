#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/schedule
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

fail() {
  echo "FAIL $1"
  failures=$((failures + 1))
}

# feasible case, windows and schedule
python3 scripts/skew_schedule.py --groups $cases/groups.csv --paths $cases/feasible_paths.csv \
  --schedule "$work/schedule.csv" > "$work/feasible.log"
status=$?
if [ $status -ne 0 ]; then
  cat "$work/feasible.log"
  fail "feasible case exited with $status"
elif ! diff $cases/feasible_schedule.csv "$work/schedule.csv"; then
  fail "feasible case windows or offsets differ"
fi

# written schedule checked back
if ! python3 scripts/skew_schedule.py --groups $cases/groups.csv --paths $cases/feasible_paths.csv \
  --verify $cases/feasible_schedule.csv > "$work/verify.log"; then
  cat "$work/verify.log"
  fail "feasible schedule does not verify"
fi

# infeasible case, must name the cycle
python3 scripts/skew_schedule.py --groups $cases/groups.csv --paths $cases/infeasible_paths.csv \
  > "$work/infeasible.log"
status=$?
if [ $status -ne 1 ]; then
  cat "$work/infeasible.log"
  fail "infeasible case exited with $status, expected 1"
elif ! grep -qxF -f $cases/infeasible_cycle.txt "$work/infeasible.log"; then
  cat "$work/infeasible.log"
  fail "infeasible case did not name the expected cycle"
fi

if [ $failures -ne 0 ]; then
  echo "FAIL skew schedule, $failures checks"
  exit 1
fi
echo "PASS skew schedule"
