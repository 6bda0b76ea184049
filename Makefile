LEVEL ?= saloum_lane
RTL_DIR ?= rtl
THREADS := 4
BUILD ?= build/$(LEVEL)
PLATFORM := $(FLOW_HOME)/platforms/asap7
export LEVEL RTL_DIR BUILD

YOSYS := yosys -q
OPENROAD := openroad -threads $(THREADS) -no_init -no_splash -exit

RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))
SETTINGS := flow/common.tcl flow/$(LEVEL).tcl
SDC := constraints/$(LEVEL)_func.sdc
PREFIX := $(if $(filter saloum,$(LEVEL)),top,lane)
# the top's floorplan follows the partition's abstract, and every stage that times the top reads the partition's timing
# views and lists them among its inputs, so a change in them places and routes the top again: with the views left out
# of the placement stages' inputs, a top kept from views older than its partition's differed from a clean build's from
# global placement on
PARTITION_VIEWS := $(if $(filter saloum,$(LEVEL)),$(addprefix build/saloum_lane/saloum_lane,.lef _ss.lib _ff.lib))
PARTITION_LEF := $(filter %.lef,$(PARTITION_VIEWS))
PARTITION_LIBS := $(filter %.lib,$(PARTITION_VIEWS))
# the ECO times the partitions on their views of its session's mode, with each corner's min view for the early paths
PARTITION_ECO_LIBS := $(if $(filter saloum,$(LEVEL)),$(foreach view,_ss _ff _shift_ss _shift_ff,build/saloum_lane/saloum_lane$(view).lib build/saloum_lane/saloum_lane$(view)_min.lib))
PARTITION_GDS := $(if $(filter saloum,$(LEVEL)),build/saloum_lane/final.gds)
# the mean clock insertion of the routed partition's registers, to which the top's clock stage balances its own
PARTITION_LAG := $(if $(filter saloum,$(LEVEL)),build/saloum_lane/clock_lag.tcl)
MACRO_LEFS := $(if $(filter saloum,$(LEVEL)),$(PLATFORM)/lef/fakeram7_128x64.lef $(PLATFORM)/lef/fakeram_256x64.lef build/saloum_lane/saloum_lane.lef)
LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(MACRO_LEFS)
CELL_GDS := $(foreach flavour,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
ROUTE_THREADS := 8
KIT_LIBS := $(filter-out %FAKE.lib,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_*VT_*_nldm_*.lib*))

.PHONY: lane-% top-% kit synth partition floorplan pdn global_place detail_place schedule schedule-file scan cts shift_hold global_route detail_route eco_shift eco_func eco eco_late eco_slew finish gds views abstract all image check ci-lane signoff clean

lane-%:
	$(MAKE) LEVEL=saloum_lane BUILD=build/saloum_lane $*

top-%:
	$(MAKE) LEVEL=saloum BUILD=build/saloum $*

# a stage reruns only when the hash of its inputs' content differs from the one kept beside its output,
# so file dates never trigger a rebuild
define stage
@mkdir -p $(BUILD)
@hash=$$(sha256sum $(2) | sha256sum | cut -d' ' -f1); \
if [ -f $(BUILD)/$(1) ] && [ "$$hash" = "$$(cat $(BUILD)/$(1).hash 2>/dev/null)" ]; then \
	echo "$(LEVEL) $(1) is up to date"; \
else \
	rm -f $(BUILD)/$(1).hash; \
	echo "$(LEVEL) $(1)"; \
	$(3) > $(BUILD)/$(basename $(1)).log 2>&1 || { tail -n 40 $(BUILD)/$(basename $(1)).log; exit 1; }; \
	echo $$hash > $(BUILD)/$(1).hash; \
fi
endef

# OpenSTA lets no clock edge through an ICG whose SE is held at 1, so every gated register went untimed in shift;
# the flow's copies of the sequential views drop that condition from the GCLK arcs, as sign-off does
kit:
	@mkdir -p $(BUILD)/kit
	@for lib in $(KIT_LIBS); do \
		name=$$(basename $$lib .gz); \
		[ -f $(BUILD)/kit/$$name ] || { case $$lib in *.gz) gunzip -c $$lib ;; *) cat $$lib ;; esac \
			| sed -e '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' > $(BUILD)/kit/$$name; }; \
		case $$name in *_SEQ_*) ! grep -q 'when : "(ENA)' $(BUILD)/kit/$$name || { echo "ICG condition left in $$name"; exit 1; } ;; esac; \
	done

synth: kit
	$(call stage,synth.v,$(RTL) flow/synth.tcl flow/clock_gate.v $(SETTINGS),$(YOSYS) -c flow/synth.tcl)

# SKIP_PARTITION=1 takes the partition views as they stand in build/saloum_lane
partition:
	$(if $(and $(PARTITION_VIEWS),$(if $(filter 1,$(SKIP_PARTITION)),,build)),$(MAKE) LEVEL=saloum_lane BUILD=build/saloum_lane abstract)

floorplan: synth partition
	$(call stage,floorplan.odb,$(BUILD)/synth.v flow/floorplan.tcl flow/$(PREFIX)_floorplan.tcl $(SETTINGS) $(SDC) $(PARTITION_LEF),$(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn.odb,$(BUILD)/floorplan.odb flow/pdn.tcl flow/$(PREFIX)_pdn.tcl $(SETTINGS),$(OPENROAD) flow/pdn.tcl)

global_place: pdn
	$(call stage,global_place.odb,$(BUILD)/pdn.odb flow/global_place.tcl $(SETTINGS) $(SDC) $(PARTITION_LIBS),$(OPENROAD) flow/global_place.tcl)

detail_place: global_place
	$(call stage,detail_place.odb,$(BUILD)/global_place.odb flow/detail_place.tcl $(SETTINGS) $(SDC) $(PARTITION_LIBS),$(OPENROAD) flow/detail_place.tcl)

scan: detail_place
	$(call stage,scan.odb,$(BUILD)/detail_place.odb flow/scan.tcl $(SETTINGS),$(OPENROAD) flow/scan.tcl)

cts: scan
	$(call stage,cts.odb,$(BUILD)/scan.odb flow/cts.tcl flow/offsets.tcl $(if $(filter saloum,$(LEVEL)),flow/top_clock.tcl flow/top_ports.tcl) constraints/$(LEVEL)_skew_schedule.csv $(SETTINGS) $(SDC) $(PARTITION_LAG) $(PARTITION_LIBS),$(OPENROAD) flow/cts.tcl)

shift_hold: cts
	$(call stage,shift_hold.odb,$(BUILD)/cts.odb flow/shift_hold.tcl $(SETTINGS) constraints/$(LEVEL)_shift.sdc $(PARTITION_LIBS),$(OPENROAD) flow/shift_hold.tcl)

global_route: shift_hold
	$(call stage,global_route.odb,$(BUILD)/shift_hold.odb flow/global_route.tcl $(SETTINGS) $(SDC) $(PARTITION_LIBS),$(OPENROAD) flow/global_route.tcl)

# detailed routing runs on the level's route_threads (flow/LEVEL.tcl)
detail_route: global_route
	$(call stage,detail_route.odb,$(BUILD)/global_route.odb flow/detail_route.tcl $(SETTINGS),openroad -threads $(ROUTE_THREADS) -no_init -no_splash -exit flow/detail_route.tcl)

# repair of both modes on the extracted routed database, in which only the changed cells are legalized and only the
# touched nets are routed again. The stage fails on any router marker.
# in three parts, each a stage, so that a routed round survives a stop: the shift round, the func round, and the hold
# rounds with the timing after
ECO_INPUTS = flow/eco.tcl $(SETTINGS) constraints/$(LEVEL)_func.sdc constraints/$(LEVEL)_shift.sdc $(PARTITION_LIBS) $(PARTITION_ECO_LIBS)
eco_shift: detail_route
	$(call stage,eco_shift_routed.odb,$(BUILD)/detail_route.odb $(ECO_INPUTS),ECO_PART=shift THREADS=$(THREADS) $(OPENROAD) flow/eco.tcl)

eco_func: eco_shift
	$(call stage,eco_func.odb,$(BUILD)/eco_shift_routed.odb $(ECO_INPUTS),ECO_PART=func THREADS=$(THREADS) $(OPENROAD) flow/eco.tcl)

eco: eco_func
	$(call stage,eco.odb,$(BUILD)/eco_func.odb $(ECO_INPUTS),ECO_PART=final THREADS=$(THREADS) $(OPENROAD) flow/eco.tcl)

# late edits after the ECO, at a level with a slew margin (the top): repeaters and partition-edge hold buffers, then a
# route in full; it reads the ECO's repeater procedures
LATE_INPUTS = flow/eco_common.tcl $(SETTINGS) constraints/$(LEVEL)_func.sdc constraints/$(LEVEL)_shift.sdc $(PARTITION_LIBS) $(PARTITION_ECO_LIBS)
eco_late: eco
	$(call stage,eco_late.odb,$(BUILD)/eco.odb flow/eco_late.tcl flow/eco.tcl $(LATE_INPUTS),$(OPENROAD) flow/eco_late.tcl)

# slew and hold by threshold-voltage swaps on the late route, which keep every wire
eco_slew: eco_late
	$(call stage,eco_slew.odb,$(BUILD)/eco_late.odb flow/eco_slew.tcl $(LATE_INPUTS),$(OPENROAD) flow/eco_slew.tcl)

finish: eco_slew
	$(call stage,final.odb,$(BUILD)/eco_slew.odb flow/finish.tcl $(SETTINGS) $(SDC) $(PARTITION_LIBS),$(OPENROAD) flow/finish.tcl)

gds: finish
	$(call stage,final.gds,$(BUILD)/final.def flow/gds.py $(PARTITION_GDS),klayout -zz -r flow/gds.py -rd top=$(LEVEL) -rd def_file=$(BUILD)/final.def -rd out=$(BUILD)/final.gds -rd lefs="$(LEFS)" -rd streams="$(CELL_GDS) $(PARTITION_GDS)" -rd black_boxes="fakeram.*")

# hand-off views of the level in $(BUILD)/views, with manifest.csv
# each corner and mode a session (flow/views.tcl), each with its min view (scripts/min_view.py)
VIEW_INPUTS = $(BUILD)/final.odb $(BUILD)/final.spef flow/views.tcl scripts/min_view.py $(SETTINGS)
views: finish gds
	$(call stage,$(LEVEL)_ss.lib,$(VIEW_INPUTS) $(SDC),CORNER=ss MODE=func $(OPENROAD) flow/views.tcl)
	$(call stage,$(LEVEL)_ff.lib,$(VIEW_INPUTS) $(SDC),CORNER=ff MODE=func $(OPENROAD) flow/views.tcl)
	$(call stage,$(LEVEL)_tt.lib,$(VIEW_INPUTS) $(SDC),CORNER=tt MODE=func $(OPENROAD) flow/views.tcl)
	$(call stage,$(LEVEL)_shift_ss.lib,$(VIEW_INPUTS) constraints/$(LEVEL)_shift.sdc,CORNER=ss MODE=shift $(OPENROAD) flow/views.tcl)
	$(call stage,$(LEVEL)_shift_ff.lib,$(VIEW_INPUTS) constraints/$(LEVEL)_shift.sdc,CORNER=ff MODE=shift $(OPENROAD) flow/views.tcl)
	$(call stage,$(LEVEL)_shift_tt.lib,$(VIEW_INPUTS) constraints/$(LEVEL)_shift.sdc,CORNER=tt MODE=shift $(OPENROAD) flow/views.tcl)
	python3 scripts/write_views.py $(BUILD) $(LEVEL)
	$(if $(filter saloum_lane,$(LEVEL)),$(call stage,clock_lag.tcl,$(BUILD)/final.odb $(BUILD)/final.spef scripts/check_clock_tree.tcl scripts/write_clock_lag.sh $(SDC) constraints/saloum_lane_skew_schedule.csv,scripts/write_clock_lag.sh $(BUILD)))

# skew schedule from placed timing: group paths at SS (setup) and FF (hold), then the difference-constraint solution
# the result is copied by hand to constraints/$(LEVEL)_skew_schedule.csv, which the clock tree stage builds
# the partition's windows are narrow and each group sits at its centre; the top's groups take the offset nearest 0
# that leaves 15 ps on every row, so that an offset is only as large as the paths need
SCHEDULE_OPTIONS = $(if $(filter saloum,$(LEVEL)),--pick zero --margin 15,--pick centre)
SCHEDULE_LIBS = $(filter-out %250407.lib,$(wildcard $(BUILD)/kit/*_$(1)_nldm_*.lib)) $(if $(filter saloum,$(LEVEL)),$(PLATFORM)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM)/lib/NLDM/fakeram_256x64.lib build/saloum_lane/saloum_lane_$(2).lib)
schedule: detail_place
	$(call stage,skew_paths.csv,$(BUILD)/detail_place.odb scripts/extract_group_paths.tcl constraints/$(LEVEL)_skew_groups.csv $(SDC),ODB_FILE=$(BUILD)/detail_place.odb SDC_FILE=$(SDC) GROUP_FILE=constraints/$(LEVEL)_skew_groups.csv PATH_FILE=$(BUILD)/skew_paths.csv SS_LIBERTY="$(call SCHEDULE_LIBS,SS,ss)" FF_LIBERTY="$(call SCHEDULE_LIBS,FF,ff)" $(OPENROAD) scripts/extract_group_paths.tcl)
	python3 scripts/skew_schedule.py --groups constraints/$(LEVEL)_skew_groups.csv --paths $(BUILD)/skew_paths.csv $(SCHEDULE_OPTIONS) --schedule $(BUILD)/skew_schedule.csv | tee $(BUILD)/skew_schedule.log

# writes the solved schedule as the committed file that the clock tree stage builds
schedule-file: schedule
	{ head -n 1 $(BUILD)/skew_schedule.csv; \
	  echo "# generated by 'make $(PREFIX)-schedule-file' (scripts/extract_group_paths.tcl on the placed $(LEVEL), then scripts/skew_schedule.py) from constraints/$(LEVEL)_skew_groups.csv; offsets in ps at SS against the mean arrival of the unscheduled registers of each clock"; \
	  tail -n +2 $(BUILD)/skew_schedule.csv; } > constraints/$(LEVEL)_skew_schedule.csv

# the top reads the routed partition's views
abstract: views

all: gds views

image: detail_place
	$(call stage,detail_place.png,$(BUILD)/detail_place.def flow/image.py,python3 flow/image.py $(BUILD)/detail_place.def $(BUILD)/detail_place.png)

check: detail_place
	ODB=$(BUILD)/detail_place.odb $(OPENROAD) scripts/check_floorplan.tcl

ci-lane:
	$(MAKE) LEVEL=saloum_lane BUILD=build/saloum_lane global_place
	LEVEL=saloum_lane ODB=build/saloum_lane/global_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# every level from a clean checkout to GDS, then sign-off and the project's own checks
# the top's floorplan is judged after the clock tree, where the scan port buffers placed at their pins are legal
# a failed check is noted and the rest still run, and the target fails at the end if any did. Once both levels are
# built, the own checks run beside the sign-off runs ('make -j2 signoff'); the top's run follows the partition's, since
# its levels check reads the partition's run in build/signoff and fails while none has judged the partition's GDS
LANE := build/saloum_lane
TOP := build/saloum
FAILURES := build/signoff_failures.txt
SIGNOFF_CORES ?= 4

# a comma inside an argument of $(call) would split it
comma := ,

define check
	@$(2) || echo "$(1)" >> $(FAILURES)
endef

.PHONY: signoff-build signoff-lane signoff-top signoff-own

signoff-build:
	@rm -f $(FAILURES)
	$(MAKE) LEVEL=saloum_lane BUILD=$(LANE) all
	$(MAKE) LEVEL=saloum BUILD=$(TOP) all

signoff-lane: signoff-build
	$(call check,signoff saloum_lane,signoff run signoff/saloum_lane.toml -j $(SIGNOFF_CORES))

signoff-top: signoff-build signoff-lane
	$(call check,signoff saloum,signoff run signoff/saloum.toml -j $(SIGNOFF_CORES))

signoff-own: signoff-build
	$(call check,hold buffers saloum_lane,ODB_FILE=$(LANE)/final.odb LIMIT_PCT=8 $(OPENROAD) scripts/check_hold_buffers.tcl)
	$(call check,hold buffers saloum,ODB_FILE=$(TOP)/final.odb LIMIT_PCT=10 $(OPENROAD) scripts/check_hold_buffers.tcl)
	$(call check,utilization saloum_lane,ODB_FILE=$(LANE)/final.odb KIND=partition $(OPENROAD) scripts/check_utilization.tcl)
	$(call check,utilization saloum,ODB_FILE=$(TOP)/final.odb KIND=top $(OPENROAD) scripts/check_utilization.tcl)
	$(call check,slvt saloum_lane,ODB_FILE=$(LANE)/final.odb $(OPENROAD) scripts/check_vt_share.tcl)
	$(call check,slvt saloum,ODB_FILE=$(TOP)/final.odb $(OPENROAD) scripts/check_vt_share.tcl)
	$(call check,clock tree saloum_lane,ODB_FILE=$(LANE)/final.odb SDC_FILE=constraints/saloum_lane_func.sdc SCOPE=top SPEF=$(LANE)/final.spef SCHEDULE=constraints/saloum_lane_skew_schedule.csv SKEW_LIMIT=80 INSERTION_LIMITS="core_clk=230 lane_clk*=270" $(OPENROAD) scripts/check_clock_tree.tcl)
	$(call check,clock tree saloum,ODB_FILE=$(TOP)/final.odb SDC_FILE=constraints/saloum_func.sdc SCOPE=top SPEF=$(TOP)/final.spef SCHEDULE=constraints/saloum_skew_schedule.csv SKEW_LIMIT=100 INSERTION_LIMITS="core_clk=600 lane_clk*=350" PIN_INSERTION_LIMITS="core_clk=310" PIN_SPREAD_LIMIT=50 $(OPENROAD) scripts/check_clock_tree.tcl)
	python3 scripts/flat_schedule.py constraints/saloum_skew_schedule.csv constraints/saloum_lane_skew_schedule.csv $(foreach lane,0 1 2 3 4 5 6 7,u_lane$(lane)) > $(TOP)/flat_skew_schedule.csv
	$(call check,clock tree flat,NETLISTS="$(TOP)/final.v $(LANE)/final.v" TOP=saloum SDC_FILE=constraints/saloum_func.sdc SCOPE=flat TOP_SPEF=$(TOP)/final.spef PARTITION_SPEF=$(LANE)/final.spef SCHEDULE=$(TOP)/flat_skew_schedule.csv SKEW_LIMIT=100 INSERTION_LIMITS="core_clk=600 lane_clk*=350" sta -exit scripts/check_clock_tree.tcl)
	$(call check,scheduled arrivals saloum_lane,ODB_FILE=$(LANE)/final.odb SDC_FILE=constraints/saloum_lane_func.sdc SCOPE=top SPEF=$(LANE)/final.spef SCHEDULE=constraints/saloum_lane_skew_schedule.csv $(OPENROAD) scripts/check_scheduled_arrivals.tcl)
	$(call check,scheduled arrivals saloum,ODB_FILE=$(TOP)/final.odb SDC_FILE=constraints/saloum_func.sdc SCOPE=top SPEF=$(TOP)/final.spef SCHEDULE=constraints/saloum_skew_schedule.csv $(OPENROAD) scripts/check_scheduled_arrivals.tcl)
	$(call check,sram slack saloum,ODB_FILE=$(TOP)/final.odb SDC_FILE=constraints/saloum_func.sdc SPEF=$(TOP)/final.spef $(OPENROAD) scripts/check_sram_slack.tcl)
	$(call check,pin metal saloum_lane,$${PYTHON_EXE:-python3} scripts/check_pin_metal.py $(LANE)/final.gds saloum_lane)
	$(call check,pin metal saloum,$${PYTHON_EXE:-python3} scripts/check_pin_metal.py $(TOP)/final.gds saloum)
	$(call check,floorplan saloum_lane,BUILD=$(LANE) LEVEL=saloum_lane ODB=$(LANE)/scan.odb $(OPENROAD) scripts/check_floorplan.tcl)
	$(call check,floorplan saloum,BUILD=$(TOP) LEVEL=saloum ODB=$(TOP)/cts.odb $(OPENROAD) scripts/check_floorplan.tcl)
	$(call check,flat timing,KIT=$(TOP)/kit TOP=saloum NETLISTS="$(TOP)/final.v $(LANE)/final.v" MODES="func=constraints/saloum_func.sdc$(comma)constraints/saloum_flat_func.sdc shift=constraints/saloum_shift.sdc" TOP_SPEF_SS=$(TOP)/final.spef TOP_SPEF_FF=$(TOP)/final.spef PARTITION_SPEF_SS=$(LANE)/final.spef PARTITION_SPEF_FF=$(LANE)/final.spef sta -exit scripts/flat_timing.tcl)
	$(call check,scan shift saloum_lane,SCAN_BUILD=$(LANE)/scan_shift scripts/scan_shift_sim.sh $(LANE)/final.v saloum_lane $(LANE)/scan_chains.csv)
	$(call check,scan entry saloum_lane,SCAN_ENTRY_BUILD=$(LANE)/scan_entry scripts/scan_entry_sim.sh $(LANE)/final.v $(LANE)/scan_chains.csv)
	cat $(TOP)/final.v $(LANE)/final.v > $(TOP)/final_with_partitions.v
	{ cat $(TOP)/scan_chains.csv; for lane in 0 1 2 3 4 5 6 7; do awk -F, -v lane=$$lane 'NR > 1 { print lane * 8 + $$1 "," $$2 }' $(LANE)/scan_chains.csv; done; } > $(TOP)/scan_chains_with_partitions.csv
	$(call check,scan shift saloum,SCAN_BUILD=$(TOP)/scan_shift scripts/scan_shift_sim.sh $(TOP)/final_with_partitions.v saloum $(TOP)/scan_chains_with_partitions.csv)
	$(call check,reset x-check,scripts/reset_xcheck.sh)

signoff: signoff-lane signoff-top signoff-own
	@if [ -s $(FAILURES) ]; then echo "failed:"; cat $(FAILURES); exit 1; fi
	@echo "make signoff: every sign-off run and own check passed"

clean:
	rm -rf $(BUILD)
