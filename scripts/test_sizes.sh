#!/usr/bin/env bash
# builds the design at LAGS_PER_PASS = 1, 2 and 3 and runs a short search at each
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
scratch=${SIZES_BUILD:-$root/build/sizes}
status=0

for size in 1 2 3; do
  copy="$scratch/rtl_$size"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp rtl/*.sv "$copy/"
  sed -i -E "s/(localparam int LAGS_PER_PASS = )[0-9]+;/\1$size;/" "$copy/saloum_pkg.sv"
  if ! grep -q "LAGS_PER_PASS = $size;" "$copy/saloum_pkg.sv"; then
    echo "size $size: could not set LAGS_PER_PASS in the package copy"
    status=1
    continue
  fi

  # the workload run checks every block, sum and peak of one search
  if BENCH_RTL="$copy" BENCH_BUILD="$scratch/bench_$size" scripts/run_bench.sh workload; then
    echo "size $size: pass"
  else
    echo "size $size: FAIL"
    status=1
  fi
done
exit $status
