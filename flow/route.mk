HANDOFF_DIR := $(FLOW_OUT)/handoff
FUNC_SDC    := $(CKD_ROOT)/constraints/ckd_func.sdc
SHIFT_SDC   := $(CKD_ROOT)/constraints/ckd_shift.sdc

.PHONY: grt droute route eco final handoff final_gds_bad

grt: $(FLOW_OUT)/grt.odb
droute: $(FLOW_OUT)/droute.odb
route: $(FLOW_OUT)/route.odb
eco: $(FLOW_OUT)/eco.odb
final: $(FLOW_OUT)/final.gds
handoff: $(HANDOFF_DIR)/ckd_shift.sdc

$(eval $(call stage_inputs,grt,$(FLOW_OUT)/repair.odb $(FLOW_SDC) $(SETTINGS) $(FLOW_DIR)/grt.tcl $(FLOW_DIR)/antenna.tcl $(FLOW_DIR)/trunk_route.tcl,$(FLOW_OUT)/repair.odb))
$(eval $(call stage_inputs,droute,$(FLOW_OUT)/grt.odb $(FLOW_SDC) $(SETTINGS) $(FLOW_DIR)/route.tcl,$(FLOW_OUT)/grt.odb))
$(eval $(call stage_inputs,route,$(FLOW_OUT)/droute.odb $(FLOW_SDC) $(SETTINGS) $(FLOW_DIR)/route_antenna.tcl $(FLOW_DIR)/antenna.tcl $(FLOW_DIR)/route_session.sh,$(FLOW_OUT)/droute.odb))
$(eval $(call stage_inputs,eco,$(FLOW_OUT)/route.odb $(FLOW_OUT)/floorplan.odb $(FUNC_SDC) $(SHIFT_SDC) $(SETTINGS) $(FLOW_DIR)/eco_stage.sh $(FLOW_DIR)/eco_clock_balance.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_parasitics.tcl $(FLOW_DIR)/eco_scan_hold.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/trunk_route.tcl $(FLOW_DIR)/eco_check.tcl $(FLOW_DIR)/open_nets.py $(FLOW_DIR)/antenna.tcl $(FLOW_DIR)/route_session.sh,$(FLOW_OUT)/route.odb))
$(eval $(call stage_inputs,final,$(FLOW_OUT)/eco.odb $(SETTINGS) $(FLOW_DIR)/final.tcl $(FLOW_DIR)/gds.py $(FLOW_DIR)/route_picture.py $(FLOW_OUT)/place.def,$(FLOW_OUT)/eco.odb))
$(eval $(call stage_inputs,handoff,$(FLOW_OUT)/final.odb $(FUNC_SDC) $(SHIFT_SDC) $(SETTINGS) $(FLOW_DIR)/handoff.tcl $(FLOW_DIR)/handoff_sdc.tcl,$(FLOW_OUT)/final.gds))

# GLOBAL AND DETAILED ROUTING
$(FLOW_OUT)/grt.odb: $(FLOW_OUT)/grt.inputs
	cd $(CKD_ROOT) && $(OPENROAD_RUN) $(FLOW_OUT)/grt.log $(FLOW_DIR)/grt.tcl

$(FLOW_OUT)/droute.odb: $(FLOW_OUT)/droute.inputs
	cd $(CKD_ROOT) && $(OPENROAD_ROUTE) $(FLOW_OUT)/droute.log $(FLOW_DIR)/route.tcl

# ANTENNA ROUNDS AFTER THE DETAILED ROUTE
$(FLOW_OUT)/route.odb: $(FLOW_OUT)/route.inputs
	cd $(CKD_ROOT) && ROUTE_THREADS=$(ROUTE_THREADS) $(FLOW_DIR)/route_session.sh $(FLOW_OUT)/route.log $(FLOW_DIR)/route_antenna.tcl

# ECO ON THE ROUTED DATABASE
# Rounds of the ECO steps: the core clock balance on the routed wires
# (flow/eco_clock_balance.tcl), then each step a session of one mode and one
# corner (flow/eco.tcl), then a delay cell at each scan input that misses hold in
# shift mode (flow/eco_scan_hold.tcl), the detailed route of the changed
# nets and the antenna rounds (flow/eco_route.tcl), the nets that the route
# left open (flow/open_nets.py) routed again, and a check of every mode
# and corner on parasitics extracted as sign-off extracts them
# (flow/eco_check.tcl). The stage stops after the first round that checks
# clean, or after three.
$(FLOW_OUT)/eco.odb: $(FLOW_OUT)/eco.inputs
	cd $(CKD_ROOT) && FLOW_OUT=$(FLOW_OUT) ROUTE_THREADS=$(ROUTE_THREADS) $(FLOW_DIR)/eco_stage.sh

# FILL, DATABASE, NETLISTS AND GDS
# The GDS is written last, so it stands for the whole stage.
$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.inputs
	cd $(CKD_ROOT) && $(OPENROAD_ROUTE) $(FLOW_OUT)/final.log $(FLOW_DIR)/final.tcl

# HAND-OFF VIEWS
# One session for each corner's views, then one for each mode's SDC. The
# shift SDC is written last.
$(HANDOFF_DIR)/ckd_shift.sdc: $(FLOW_OUT)/handoff.inputs
	cd $(CKD_ROOT) && FLOW_CORNER=slow FLOW_SDC=$(FUNC_SDC) $(OPENROAD_ROUTE) $(FLOW_OUT)/handoff_slow.log $(FLOW_DIR)/handoff.tcl
	cd $(CKD_ROOT) && FLOW_CORNER=typical FLOW_SDC=$(FUNC_SDC) $(OPENROAD_ROUTE) $(FLOW_OUT)/handoff_typical.log $(FLOW_DIR)/handoff.tcl
	cd $(CKD_ROOT) && FLOW_CORNER=fast FLOW_SDC=$(FUNC_SDC) $(OPENROAD_ROUTE) $(FLOW_OUT)/handoff_fast.log $(FLOW_DIR)/handoff.tcl
	cd $(CKD_ROOT) && FLOW_SDC=$(FUNC_SDC) $(OPENROAD_ROUTE) $(FLOW_OUT)/handoff_func.log $(FLOW_DIR)/handoff_sdc.tcl
	cd $(CKD_ROOT) && FLOW_SDC=$(SHIFT_SDC) $(OPENROAD_ROUTE) $(FLOW_OUT)/handoff_shift.log $(FLOW_DIR)/handoff_sdc.tcl

# The via check must fail on a GDS streamed without the technology LEF,
# which holds the router's via definitions.
final_gds_bad: $(FLOW_OUT)/final.gds
	mkdir -p $(FLOW_OUT)/check_bad
	if $(PYTHON_EXE) $(FLOW_DIR)/gds.py $(FLOW_OUT)/final.def $(FLOW_OUT)/check_bad/final.gds \
	    $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt ckd_top \
	    --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(wildcard $(FLOW_PLATFORM)/*.lef) \
	    --gds $(wildcard $(FLOW_HOME)/platforms/sky130hd/gds/*.gds) \
	    $(foreach lef,$(wildcard $(FLOW_PLATFORM)/*.lef),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(basename $(notdir $(lef))).gds) \
	    > $(FLOW_OUT)/check_bad/gds.log; then \
	    echo "gds.py passed a GDS without the technology LEF"; exit 1; fi
