FLOW_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CKD_ROOT     := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD   ?= build/flow
# Each stage runs at a fixed thread count, since results depend on it:
# four up to global routing, twelve for detailed routing and after.
PLACE_THREADS := 4
ROUTE_THREADS := 12
FLOW_RTL     ?= $(sort $(wildcard $(CKD_ROOT)/rtl/*.v)) $(wildcard $(CKD_ROOT)/rtl/*.vh)
FLOW_SDC     ?= $(CKD_ROOT)/constraints/ckd_func.sdc
SHIFT_SDC    ?= $(CKD_ROOT)/constraints/ckd_shift.sdc
FLOW_HOME    ?= /opt/orfs/flow

FLOW_OUT      := $(abspath $(FLOW_BUILD))
FLOW_PLATFORM := $(FLOW_OUT)/platform
FLOW_ORFS     := $(FLOW_OUT)/orfs/results/sky130hd/ckd_top/base
OPENROAD_RUN   = /usr/bin/time -f '%e s elapsed, %M kB peak' openroad -exit -no_init -threads $(PLACE_THREADS) -log
OPENROAD_ROUTE = /usr/bin/time -f '%e s elapsed, %M kB peak' openroad -exit -no_init -threads $(ROUTE_THREADS) -log

export FLOW_OUT FLOW_SDC FLOW_PLATFORM

.PHONY: synth floorplan place scan cts_trial cts repair floorplan_check floorplan_check_bad FORCE

synth: $(FLOW_OUT)/synth.v
floorplan: $(FLOW_OUT)/pdn.odb
place: $(FLOW_OUT)/place.odb
scan: $(FLOW_OUT)/scan.odb
cts_trial: $(FLOW_OUT)/cts_trial.odb
cts: $(FLOW_OUT)/cts.odb
repair: $(FLOW_OUT)/repair.odb

# A stage reruns when the md5 of one of its inputs changes. The .inputs file
# is rewritten only then, so make's date check follows content alone.
# Paths in the list count from the checkout's root, so that a build folder
# serves a checkout laid anew at another path without rerunning a stage.
define stage_inputs
$(FLOW_OUT)/$(1).inputs: FORCE $(3)
	@mkdir -p $(FLOW_OUT)
	@cd $(CKD_ROOT) && md5sum $(patsubst $(CKD_ROOT)/%,%,$(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

SETTINGS := $(FLOW_DIR)/settings.tcl

$(eval $(call stage_inputs,platform,$(FLOW_DIR)/platform/sram_views.tcl))
$(eval $(call stage_inputs,synth,$(FLOW_RTL) $(FLOW_SDC) $(FLOW_DIR)/config.mk $(FLOW_PLATFORM)/*,$(FLOW_OUT)/platform.done))
$(eval $(call stage_inputs,floorplan,$(FLOW_OUT)/synth.v $(FLOW_SDC) $(SETTINGS) $(FLOW_DIR)/floorplan.tcl,$(FLOW_OUT)/synth.v))
$(eval $(call stage_inputs,pdn,$(FLOW_OUT)/floorplan.odb $(SETTINGS) $(FLOW_DIR)/pdn.tcl,$(FLOW_OUT)/floorplan.odb))
$(eval $(call stage_inputs,place,$(FLOW_OUT)/pdn.odb $(FLOW_SDC) $(SETTINGS) $(FLOW_DIR)/place.tcl,$(FLOW_OUT)/pdn.odb))
$(eval $(call stage_inputs,cts_trial,$(FLOW_OUT)/place.odb $(FLOW_SDC) $(SETTINGS) $(FLOW_DIR)/cts_trial.tcl,$(FLOW_OUT)/place.odb))
$(eval $(call stage_inputs,scan,$(FLOW_OUT)/place.odb $(FLOW_SDC) $(SETTINGS) $(FLOW_DIR)/scan.tcl,$(FLOW_OUT)/place.odb))
$(eval $(call stage_inputs,cts,$(FLOW_OUT)/scan.odb $(FLOW_SDC) $(SETTINGS) $(FLOW_DIR)/cts.tcl,$(FLOW_OUT)/scan.odb))
$(eval $(call stage_inputs,repair_func,$(FLOW_OUT)/cts.odb $(FLOW_SDC) $(SETTINGS) $(FLOW_DIR)/repair.tcl,$(FLOW_OUT)/cts.odb))
$(eval $(call stage_inputs,repair,$(FLOW_OUT)/repair_func.odb $(SHIFT_SDC) $(SETTINGS) $(FLOW_DIR)/repair.tcl,$(FLOW_OUT)/repair_func.odb))

# SRAM VIEWS
$(FLOW_OUT)/platform.done: $(FLOW_OUT)/platform.inputs
	tclsh $(FLOW_DIR)/platform/sram_views.tcl $(FLOW_PLATFORM)
	touch $@

# SYNTHESIS
$(FLOW_OUT)/synth.v: $(FLOW_OUT)/synth.inputs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CKD_ROOT)/flow/config.mk WORK_HOME=$(FLOW_OUT)/orfs \
	    CKD_ROOT=$(CKD_ROOT) CKD_PLATFORM=$(FLOW_PLATFORM) \
	    VERILOG_FILES="$(abspath $(filter %.v,$(FLOW_RTL)))" SDC_FILE=$(abspath $(FLOW_SDC)) clean_synth synth
	cp $(FLOW_ORFS)/1_2_yosys.v $@
	awk '/=== design hierarchy ===/ {hierarchy = 1} hierarchy && $$3 == "ckd_top" {print "synth: " $$1 " cells with the macros, " $$2 " um2"; exit}' \
	    $(FLOW_OUT)/orfs/reports/sky130hd/ckd_top/base/synth_stat.txt

# FLOORPLAN, POWER GRID, PLACEMENT, TRIAL CLOCK TREE
$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/floorplan.inputs
	cd $(CKD_ROOT) && $(OPENROAD_RUN) $(FLOW_OUT)/floorplan.log $(FLOW_DIR)/floorplan.tcl

$(FLOW_OUT)/pdn.odb: $(FLOW_OUT)/pdn.inputs
	cd $(CKD_ROOT) && $(OPENROAD_RUN) $(FLOW_OUT)/pdn.log $(FLOW_DIR)/pdn.tcl

$(FLOW_OUT)/place.odb: $(FLOW_OUT)/place.inputs
	cd $(CKD_ROOT) && $(OPENROAD_RUN) $(FLOW_OUT)/place.log $(FLOW_DIR)/place.tcl

$(FLOW_OUT)/cts_trial.odb: $(FLOW_OUT)/cts_trial.inputs
	cd $(CKD_ROOT) && $(OPENROAD_RUN) $(FLOW_OUT)/cts_trial.log $(FLOW_DIR)/cts_trial.tcl

$(FLOW_OUT)/cts.odb: $(FLOW_OUT)/cts.inputs
	cd $(CKD_ROOT) && $(OPENROAD_RUN) $(FLOW_OUT)/cts.log $(FLOW_DIR)/cts.tcl

# SCAN CHAINS, before the tree so that the lockup latches join it
$(FLOW_OUT)/scan.odb: $(FLOW_OUT)/scan.inputs
	cd $(CKD_ROOT) && $(OPENROAD_RUN) $(FLOW_OUT)/scan.log $(FLOW_DIR)/scan.tcl

# TIMING REPAIR AFTER THE TREE, functional mode then shift mode
$(FLOW_OUT)/repair_func.odb: $(FLOW_OUT)/repair_func.inputs
	cd $(CKD_ROOT) && REPAIR_MODE=func $(OPENROAD_RUN) $(FLOW_OUT)/repair_func.log $(FLOW_DIR)/repair.tcl

$(FLOW_OUT)/repair.odb: $(FLOW_OUT)/repair.inputs
	cd $(CKD_ROOT) && REPAIR_MODE=shift $(OPENROAD_RUN) $(FLOW_OUT)/repair_shift.log $(FLOW_DIR)/repair.tcl

# FLOORPLAN AND SCAN TARGETS ON THE PLACED DESIGN
floorplan_check: $(FLOW_OUT)/place.odb
	cd $(CKD_ROOT) && openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# The check must fail on tests/cases/floorplan_bad.tcl
floorplan_check_bad: $(FLOW_OUT)/place.odb
	mkdir -p $(FLOW_OUT)/check_bad
	cd $(CKD_ROOT) && CHECK_SOURCE_DB=$(FLOW_OUT)/place.odb CHECK_PLACE_DB=$(FLOW_OUT)/check_bad/place.odb \
	    CHECK_SOURCE_FLOORPLAN_DB=$(FLOW_OUT)/floorplan.odb CHECK_FLOORPLAN_DB=$(FLOW_OUT)/check_bad/floorplan.odb \
	    openroad -exit -no_init -threads 1 tests/cases/floorplan_bad.tcl > $(FLOW_OUT)/check_bad/mutate.log
	cd $(CKD_ROOT) && if CHECK_PLACE_DB=$(FLOW_OUT)/check_bad/place.odb CHECK_FLOORPLAN_DB=$(FLOW_OUT)/check_bad/floorplan.odb \
	    openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > $(FLOW_OUT)/check_bad/check.log; then \
	    echo "check_floorplan passed a bad floorplan"; exit 1; fi
	for check in utilization macro_orientation bank_mirroring macro_channels pin_sides; do \
	    grep -q "^FAIL  $$check " $(FLOW_OUT)/check_bad/check.log || { echo "check_floorplan missed $$check"; exit 1; }; \
	    echo "caught: floorplan $$check"; done

# A stage that fails after writing its database leaves none behind
.DELETE_ON_ERROR:

FORCE:

include $(FLOW_DIR)/route.mk
