#!/usr/bin/env bash
# usage: scripts/scan_entry_sim.sh NETLIST CHAIN_REPORT   (SCAN_ENTRY_BUILD)
set -u
cd "$(dirname "$0")/.."
root=$(pwd)

if [ $# -lt 2 ] || [ ! -r "$1" ] || [ ! -r "$2" ]; then
  echo "usage: scripts/scan_entry_sim.sh NETLIST CHAIN_REPORT"
  echo "ERROR no readable netlist or chain report"
  exit 2
fi
netlist=$1
report=$2
build=${SCAN_ENTRY_BUILD:-build/scan_entry}
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$build"

# chain lengths from the report, one plusarg each
lengths=()
for chain in 0 1 2 3 4 5 6 7; do
  length=$(awk -F, -v chain="$chain" 'NR > 1 && $1 == chain { print $2 }' "$report")
  if ! [[ "$length" =~ ^[0-9]+$ ]]; then
    echo "ERROR the chain report has no length for chain $chain"
    exit 2
  fi
  lengths+=("+length$chain=$length")
done

# the kit models only the RVT cells, and every flavour shares their function
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$build/netlist.v"

sources=("$root/tb/scan_entry_tb.sv" "$build/netlist.v")
for file in "$models"/asap7sc7p5t_*_RVT_*.v "$models/empty.v"; do
  sources+=("$file")
done
if ! iverilog -g2012 -o "$build/scan_entry.vvp" -s scan_entry_tb "${sources[@]}" > "$build/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$build/compile.log" | tail -n 20
  echo "ERROR the netlist does not elaborate"
  exit 2
fi
vvp -n "$build/scan_entry.vvp" "${lengths[@]}" > "$build/sim.log" 2>&1
grep -E '^(FAIL|chain|func)' "$build/sim.log" | head -n 40

case "$(grep -hE '^SCAN ENTRY (PASS|FAIL)|^ERROR' "$build/sim.log" | tail -n 1)" in
  "SCAN ENTRY PASS") echo "PASS scan entry from func" ;;
  "SCAN ENTRY FAIL"*) echo "FAIL scan entry from func" ; exit 1 ;;
  *) tail -n 5 "$build/sim.log"; echo "ERROR the simulation did not finish"; exit 2 ;;
esac
