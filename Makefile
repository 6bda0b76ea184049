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
PARTITION_VIEWS := $(if $(filter saloum,$(LEVEL)),$(addprefix build/saloum_lane/saloum_lane,.lef _ss.lib _ff.lib))
KIT_LIBS := $(filter-out %FAKE.lib,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_*VT_*_nldm_*.lib*))

.PHONY: lane-% top-% kit synth partition floorplan pdn global_place detail_place abstract image check ci-lane clean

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

kit:
	@mkdir -p $(BUILD)/kit
	@for lib in $(KIT_LIBS); do \
		name=$$(basename $$lib .gz); \
		[ -f $(BUILD)/kit/$$name ] || { case $$lib in *.gz) gunzip -c $$lib ;; *) cat $$lib ;; esac > $(BUILD)/kit/$$name; }; \
	done

synth: kit
	$(call stage,synth.v,$(RTL) flow/synth.tcl flow/clock_gate.v $(SETTINGS),$(YOSYS) -c flow/synth.tcl)

partition:
	$(if $(PARTITION_VIEWS),$(MAKE) LEVEL=saloum_lane BUILD=build/saloum_lane abstract)

floorplan: synth partition
	$(call stage,floorplan.odb,$(BUILD)/synth.v flow/floorplan.tcl flow/$(PREFIX)_floorplan.tcl $(SETTINGS) $(SDC) $(PARTITION_VIEWS),$(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn.odb,$(BUILD)/floorplan.odb flow/pdn.tcl flow/$(PREFIX)_pdn.tcl $(SETTINGS),$(OPENROAD) flow/pdn.tcl)

global_place: pdn
	$(call stage,global_place.odb,$(BUILD)/pdn.odb flow/global_place.tcl $(SETTINGS) $(SDC),$(OPENROAD) flow/global_place.tcl)

detail_place: global_place
	$(call stage,detail_place.odb,$(BUILD)/global_place.odb flow/detail_place.tcl $(SETTINGS) $(SDC),$(OPENROAD) flow/detail_place.tcl)

abstract: detail_place
	$(call stage,$(LEVEL)_ss.lib,$(BUILD)/detail_place.odb flow/abstract.tcl $(SETTINGS) $(SDC),CORNER=ss $(OPENROAD) flow/abstract.tcl)
	$(call stage,$(LEVEL)_ff.lib,$(BUILD)/detail_place.odb flow/abstract.tcl $(SETTINGS) $(SDC),CORNER=ff $(OPENROAD) flow/abstract.tcl)
	$(call stage,$(LEVEL)_tt.lib,$(BUILD)/detail_place.odb flow/abstract.tcl $(SETTINGS) $(SDC),CORNER=tt $(OPENROAD) flow/abstract.tcl)

image: detail_place
	$(call stage,detail_place.png,$(BUILD)/detail_place.def flow/image.py,python3 flow/image.py $(BUILD)/detail_place.def $(BUILD)/detail_place.png)

check: detail_place
	ODB=$(BUILD)/detail_place.odb $(OPENROAD) scripts/check_floorplan.tcl

ci-lane:
	$(MAKE) LEVEL=saloum_lane BUILD=build/saloum_lane global_place
	LEVEL=saloum_lane ODB=build/saloum_lane/global_place.odb $(OPENROAD) scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD)
