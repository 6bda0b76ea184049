#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/checks
scratch=${CHECKS_SCRATCH:-$(pwd)/build/checks}
gcd=$scratch/orfs/results/asap7/gcd/base
work=$scratch/cases
mkdir -p "$work"
passed=0
failed=0

OPENROAD="openroad -threads 4 -no_init -no_splash -exit"
STA="sta -no_splash -exit"

# expect NAME pass|fail|error COMMAND... runs the command and compares its verdict
expect() {
  local name=$1 wanted=$2
  shift 2
  local log=$work/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  local got=error
  if [ $status -eq 0 ] && grep -q '^PASS' "$log"; then
    got=pass
  elif [ $status -eq 1 ] && grep -q '^FAIL' "$log"; then
    got=fail
  elif [ $status -ne 0 ] && grep -q '^ERROR' "$log"; then
    got=error
  elif [ $status -eq 0 ]; then
    got="exit 0 without PASS"
  fi
  if [ "$got" = "$wanted" ]; then
    passed=$((passed + 1))
    echo "ok    $name: $wanted $(grep -h '^FIGURE' "$log" | head -n 3 | cut -d' ' -f2- | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "WRONG $name: expected $wanted, got $got, last lines of $log:"
    tail -n 8 "$log" | sed 's/^/      /'
  fi
}

# stock sample design, built once
if [ ! -f "$gcd/6_final.odb" ]; then
  echo "building the stock gcd in $scratch/orfs"
  if ! make -C "$FLOW_HOME" DESIGN_CONFIG="$FLOW_HOME/designs/asap7/gcd/config.mk" \
       WORK_HOME="$scratch/orfs" NUM_CORES=4 > "$scratch/orfs_flow.log" 2>&1; then
    tail -n 20 "$scratch/orfs_flow.log"
    echo "0 passed, 1 failed: the stock gcd did not build"
    exit 1
  fi
fi
for case in hold_small hold_large slvt abstract top_column top_wide; do
  if ! CASE=$case GCD=$gcd OUT=$work $OPENROAD $cases/build_cases.tcl > "$work/build_$case.log" 2>&1; then
    tail -n 10 "$work/build_$case.log"
    echo "0 passed, 1 failed: case $case did not build"
    exit 1
  fi
done

# clock tree and scheduled arrivals
tree() {
  ODB_FILE=$gcd/4_cts.odb SDC_FILE=$gcd/4_cts.sdc SCOPE=top INSERTION_LIMITS="core_clock=600" "$@"
}
expect tree_good pass tree env SKEW_LIMIT=80 SCHEDULE=$cases/gcd_schedule.csv $OPENROAD scripts/check_clock_tree.tcl
expect tree_skew_limit fail tree env SKEW_LIMIT=1 $OPENROAD scripts/check_clock_tree.tcl
expect tree_insertion_limit fail tree env SKEW_LIMIT=80 INSERTION_LIMITS="core_clock=50" $OPENROAD scripts/check_clock_tree.tcl
expect tree_unmatched error tree env SKEW_LIMIT=80 SCHEDULE=$cases/gcd_schedule_unmatched.csv $OPENROAD scripts/check_clock_tree.tcl
expect tree_flat pass env TOP=two_gcd NETLISTS="$cases/two_gcd.v $gcd/6_final.v" TOP_SPEF=$cases/two_gcd.spef \
  PARTITION_SPEF=$gcd/6_final.spef PARTITION_INSTANCES="u_lane0 u_lane1" SDC_FILE=$cases/two_gcd_func.sdc \
  SCOPE=flat SKEW_LIMIT=100 INSERTION_LIMITS="core_clock=600" $STA scripts/check_clock_tree.tcl

# the top's clock tree, with the gcd copies as macros timed by a model written from the stock build
cat > "$work/gcd_model.tcl" <<'END'
set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [lsearch -all -inline -not [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib*]] *250407*] {
  read_liberty $file
}
read_db $::env(GCD)/6_final.odb
read_sdc $::env(GCD)/6_final.sdc
read_spef $::env(GCD)/6_final.spef
set_propagated_clock [all_clocks]
write_timing_model -library_name gcd_ss -cell_name gcd $::env(OUT)/gcd_ss.lib
END
if ! GCD=$gcd OUT=$work $OPENROAD "$work/gcd_model.tcl" > "$work/build_gcd_model.log" 2>&1; then
  tail -n 10 "$work/build_gcd_model.log"
  echo "0 passed, 1 failed: the gcd timing model did not build"
  exit 1
fi
top_tree() {
  ODB_FILE=$work/top_column.odb SDC_FILE=$cases/two_gcd_func.sdc SCOPE=top PARTITION_INSTANCES="u_lane0 u_lane1" \
    PARTITION_LIBERTY=$work/gcd_ss.lib SKEW_LIMIT=80 INSERTION_LIMITS="core_clock=600" "$@"
}
expect tree_top pass top_tree env PIN_INSERTION_LIMITS="core_clock=310" $OPENROAD scripts/check_clock_tree.tcl
expect tree_top_pin_limit fail top_tree env PIN_INSERTION_LIMITS="core_clock=10" $OPENROAD scripts/check_clock_tree.tcl
expect tree_top_no_model error top_tree env PARTITION_LIBERTY=$work/none.lib PIN_INSERTION_LIMITS="core_clock=310" \
  $OPENROAD scripts/check_clock_tree.tcl

expect arrivals_good pass tree env SCHEDULE=$cases/gcd_schedule.csv $OPENROAD scripts/check_scheduled_arrivals.tcl
expect arrivals_missed fail tree env SCHEDULE=$cases/gcd_schedule_missed.csv $OPENROAD scripts/check_scheduled_arrivals.tcl
expect arrivals_unmatched error tree env SCHEDULE=$cases/gcd_schedule_unmatched.csv $OPENROAD scripts/check_scheduled_arrivals.tcl

# hold buffers, slvt share and utilization
expect hold_small pass env ODB_FILE=$work/hold_small.odb LIMIT_PCT=8 $OPENROAD scripts/check_hold_buffers.tcl
expect hold_large fail env ODB_FILE=$work/hold_large.odb LIMIT_PCT=8 $OPENROAD scripts/check_hold_buffers.tcl
expect vt_stock pass env ODB_FILE=$gcd/6_final.odb $OPENROAD scripts/check_vt_share.tcl
expect vt_half fail env ODB_FILE=$work/slvt.odb $OPENROAD scripts/check_vt_share.tcl
expect vt_missing error env ODB_FILE= $OPENROAD scripts/check_vt_share.tcl
expect utilization_partition fail env ODB_FILE=$gcd/6_final.odb KIND=partition $OPENROAD scripts/check_utilization.tcl
expect utilization_top pass env ODB_FILE=$work/top_column.odb KIND=top PARTITION_MASTER=gcd $OPENROAD scripts/check_utilization.tcl
expect utilization_channel fail env ODB_FILE=$work/top_wide.odb KIND=top PARTITION_MASTER=gcd $OPENROAD scripts/check_utilization.tcl
expect utilization_no_partition error env ODB_FILE=$gcd/6_final.odb KIND=top PARTITION_MASTER=gcd $OPENROAD scripts/check_utilization.tcl

# sram setup slack, on a block without memories
sram() {
  ODB_FILE=$gcd/6_final.odb SDC_FILE=$gcd/6_final.sdc "$@"
}
expect sram_no_memory fail sram env SPEF=$gcd/6_final.spef $OPENROAD scripts/check_sram_slack.tcl
expect sram_other_spef error sram env SPEF=$cases/two_gcd.spef $OPENROAD scripts/check_sram_slack.tcl
expect sram_no_spef error sram env SPEF=$work/none.spef $OPENROAD scripts/check_sram_slack.tcl

# top regions, on a block with neither partitions nor memories
expect regions_no_partition error env ODB_FILE=$gcd/6_final.odb $OPENROAD scripts/report_top_regions.tcl

# flat timing, on the flow's copies of the libraries (make kit)
make -s kit LEVEL=saloum_lane BUILD=$work/kitbuild > $work/kit.log 2>&1 || { echo "make kit failed, see $work/kit.log"; exit 1; }
flat() {
  KIT=$work/kitbuild/kit TOP=two_gcd NETLISTS="$cases/two_gcd.v $gcd/6_final.v" PARTITION_INSTANCES="u_lane0 u_lane1" \
    TOP_SPEF_SS=$cases/two_gcd.spef TOP_SPEF_FF=$cases/two_gcd.spef \
    PARTITION_SPEF_SS=$gcd/6_final.spef PARTITION_SPEF_FF=$gcd/6_final.spef "$@"
}
expect flat_good pass flat env MODES="func=$cases/two_gcd_func.sdc shift=$cases/two_gcd_shift.sdc" $STA scripts/flat_timing.tcl
expect flat_tight fail flat env MODES="func=$cases/two_gcd_tight.sdc shift=$cases/two_gcd_shift.sdc" $STA scripts/flat_timing.tcl
expect flat_no_sdc error flat env MODES="func=$cases/none.sdc" $STA scripts/flat_timing.tcl
expect flat_second_sdc_missing error flat env MODES="func=$cases/two_gcd_func.sdc,$cases/none.sdc" $STA scripts/flat_timing.tcl
# registers that no clock reaches, as behind a clock gate read from the platform's libraries in shift
expect flat_unclocked error flat env MODES="func=$cases/two_gcd_unclocked.sdc" $STA scripts/flat_timing.tcl
# the two levels' SPEFs swapped: almost no driver is annotated
expect flat_swapped_spef error env KIT=$work/kitbuild/kit TOP=two_gcd NETLISTS="$cases/two_gcd.v $gcd/6_final.v" PARTITION_INSTANCES="u_lane0 u_lane1" \
  TOP_SPEF_SS=$gcd/6_final.spef TOP_SPEF_FF=$gcd/6_final.spef PARTITION_SPEF_SS=$cases/two_gcd.spef \
  PARTITION_SPEF_FF=$cases/two_gcd.spef MODES="func=$cases/two_gcd_func.sdc" $STA scripts/flat_timing.tcl

# scan shift
export SCAN_BUILD=$work/scan
expect scan_good pass scripts/scan_shift_sim.sh $cases/scan_pair.v scan_pair $cases/scan_pair_chains.csv
expect scan_report fail scripts/scan_shift_sim.sh $cases/scan_pair.v scan_pair $cases/scan_pair_chains_wrong.csv
expect scan_broken fail scripts/scan_shift_sim.sh $cases/scan_pair_broken.v scan_pair_broken
unset SCAN_BUILD

# reset x-check, the stub's result valid has no reset
export XCHECK_BUILD=$work/xcheck
expect xcheck_stub fail env RTL_FILES="rtl/saloum_pkg.sv $cases/reset_stub.sv" scripts/reset_xcheck.sh
expect xcheck_rtl pass scripts/reset_xcheck.sh
expect xcheck_short_reset fail env RESET_NS=1 scripts/reset_xcheck.sh

# pins as drawn metal: the stock flow's GDS of gcd has its port shapes on the pin purpose alone, the project's stream
# (flow/gds.py) of the same DEF draws them on their metal
PYTHON=${PYTHON_EXE:-python3}
platform=$FLOW_HOME/platforms/asap7
expect pins_stock fail $PYTHON scripts/check_pin_metal.py $gcd/6_final.gds gcd
klayout -zz -r flow/gds.py -rd top=gcd -rd def_file=$gcd/6_final.def -rd out=$work/gcd_pins.gds \
  -rd lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
  -rd streams="$platform/gds/asap7sc7p5t_28_R_220121a.gds" > $work/gcd_pins_stream.log 2>&1
expect pins_drawn pass $PYTHON scripts/check_pin_metal.py $work/gcd_pins.gds gcd
expect pins_no_cell error $PYTHON scripts/check_pin_metal.py $work/gcd_pins.gds saloum

echo
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
