#!/usr/bin/env bash
# builds the top-level testbench with Verilator and runs the named tests
# usage: scripts/run_bench.sh [test ...]   (default: every test)
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
build=${BENCH_BUILD:-build/bench}
rtl=${BENCH_RTL:-$root/rtl}
threads=${BENCH_THREADS:-4}
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload cdr config_resets resets reset_min drift streams capture_reset sums lanes lock scan_capture bank_limit)
fi

# bank_limit needs the wrapper that preloads the bank memories
needs_wrapper() {
  [ "$1" = bank_limit ]
}

sources=("$rtl/saloum_pkg.sv")
for file in "$rtl"/*.sv "$root"/sim/*.sv; do
  [ -e "$file" ] || continue
  [ "$(basename "$file")" = saloum_pkg.sv ] && continue
  sources+=("$file")
done
sources+=("$root/tb/saloum_tb.sv")

# build TOP DIRECTORY [FILE ...]
build_bench() {
  local top=$1 directory=$2
  shift 2
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
       -j "$threads" -O2 --Mdir "$directory" -o "$top" "${sources[@]}" "$@" >"$directory.log" 2>&1; then
    grep -E "error|Error" "$directory.log" | head -n 20
    echo "BENCH FAIL build of $top"
    exit 1
  fi
}

mkdir -p "$build"
plain=0
wrapped=0
for test in "${tests[@]}"; do
  if needs_wrapper "$test"; then wrapped=1; else plain=1; fi
done
[ $plain -eq 1 ] && build_bench saloum_tb "$build/obj"
[ $wrapped -eq 1 ] && build_bench bank_limit_tb "$build/obj_bank_limit" "$root/tb/bank_limit_tb.sv"

status=0
for test in "${tests[@]}"; do
  log="$build/$test.log"
  binary="$build/obj/saloum_tb"
  needs_wrapper "$test" && binary="$build/obj_bank_limit/bank_limit_tb"
  start=$SECONDS
  "$binary" "+test=$test" +period_ns=1 >"$log" 2>&1
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  figure=$(grep -h '^FIGURE' "$log" | tr '\n' ' ')
  printf '%-16s %-12s %3d s %s\n' "$test" "$last" $((SECONDS - start)) "$figure"
  [ "$last" = "BENCH PASS" ] || status=1
done
exit $status
