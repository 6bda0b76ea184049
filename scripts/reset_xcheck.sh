#!/usr/bin/env bash
# usage: scripts/reset_xcheck.sh [NETLIST]   (RTL_FILES to replace rtl/ and sim/, RESET_NS=16, XCHECK_BUILD)
set -u
cd "$(dirname "$0")/.."
build=${XCHECK_BUILD:-build/xcheck}
reset_ns=${RESET_NS:-16}
mkdir -p "$build"

# sources, the package first
if [ -n "${RTL_FILES:-}" ]; then
  read -r -a sources <<< "$RTL_FILES"
elif [ $# -ge 1 ]; then
  [ -r "$1" ] || { echo "ERROR no readable netlist $1"; exit 2; }
  sources=(rtl/saloum_pkg.sv "$1" sim/*.sv "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
else
  sources=(rtl/saloum_pkg.sv)
  for file in rtl/*.sv sim/*.sv; do
    [ "$file" = rtl/saloum_pkg.sv ] || sources+=("$file")
  done
fi

if ! iverilog -g2012 -o "$build/reset_xcheck.vvp" -s reset_xcheck_tb "${sources[@]}" tb/reset_xcheck_tb.sv \
     > "$build/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$build/compile.log" | tail -n 20
  echo "ERROR the design does not elaborate in Icarus"
  exit 2
fi
vvp -n "$build/reset_xcheck.vvp" "+reset_ns=$reset_ns" > "$build/sim.log" 2>&1
grep -v '^XCHECK' "$build/sim.log" | tail -n 25

case "$(grep -h "^XCHECK" "$build/sim.log" | tail -n 1)" in
  "XCHECK PASS") echo "PASS reset x-check" ;;
  "XCHECK FAIL") echo "FAIL reset x-check"; exit 1 ;;
  *) echo "ERROR the simulation did not finish"; exit 2 ;;
esac
