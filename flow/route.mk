HANDOFF_DIR := $(FLOW_OUT)/handoff
FUNC_SDC    := $(CKD_ROOT)/constraints/ckd_func.sdc
SHIFT_SDC   := $(CKD_ROOT)/constraints/ckd_shift.sdc

.PHONY: grt droute route eco_edit eco_droute eco eco2_edit eco2_droute eco2 eco3_edit eco3_droute eco3 eco4_edit eco4_droute eco4 eco5_edit eco5_droute eco5 eco6_edit eco6_droute eco6 eco7_edit eco7_droute eco7 eco8_edit eco8_droute eco8 final handoff final_gds_bad

grt: $(FLOW_OUT)/grt.odb
droute: $(FLOW_OUT)/droute.odb
route: $(FLOW_OUT)/route.odb
eco_edit: $(FLOW_OUT)/eco_edit.odb
eco_droute: $(FLOW_OUT)/eco_droute.odb
eco: $(FLOW_OUT)/eco.odb
eco2_edit: $(FLOW_OUT)/eco2_edit.odb
eco2_droute: $(FLOW_OUT)/eco2_droute.odb
eco2: $(FLOW_OUT)/eco2.odb
eco3_edit: $(FLOW_OUT)/eco3_edit.odb
eco3_droute: $(FLOW_OUT)/eco3_droute.odb
eco3: $(FLOW_OUT)/eco3.odb
eco4_edit: $(FLOW_OUT)/eco4_edit.odb
eco4_droute: $(FLOW_OUT)/eco4_droute.odb
eco4: $(FLOW_OUT)/eco4.odb
eco5_edit: $(FLOW_OUT)/eco5_edit.odb
eco5_droute: $(FLOW_OUT)/eco5_droute.odb
eco5: $(FLOW_OUT)/eco5.odb
eco6_edit: $(FLOW_OUT)/eco6_edit.odb
eco6_droute: $(FLOW_OUT)/eco6_droute.odb
eco6: $(FLOW_OUT)/eco6.odb
eco7_edit: $(FLOW_OUT)/eco7_edit.odb
eco7_droute: $(FLOW_OUT)/eco7_droute.odb
eco7: $(FLOW_OUT)/eco7.odb
eco8_edit: $(FLOW_OUT)/eco8_edit.odb
eco8_droute: $(FLOW_OUT)/eco8_droute.odb
eco8: $(FLOW_OUT)/eco8.odb
final: $(FLOW_OUT)/final.gds
handoff: $(HANDOFF_DIR)/ckd_shift.sdc

$(eval $(call stage_inputs,grt,$(FLOW_OUT)/repair.odb $(FLOW_SDC) $(SETTINGS) $(FLOW_DIR)/grt.tcl $(FLOW_DIR)/antenna.tcl,$(FLOW_OUT)/repair.odb))
$(eval $(call stage_inputs,droute,$(FLOW_OUT)/grt.odb $(FLOW_SDC) $(SETTINGS) $(FLOW_DIR)/route.tcl,$(FLOW_OUT)/grt.odb))
$(eval $(call stage_inputs,route,$(FLOW_OUT)/droute.odb $(FLOW_SDC) $(SETTINGS) $(FLOW_DIR)/route_antenna.tcl $(FLOW_DIR)/antenna.tcl,$(FLOW_OUT)/droute.odb))
$(eval $(call stage_inputs,eco_edit,$(FLOW_OUT)/route.odb $(FLOW_OUT)/floorplan.odb $(FUNC_SDC) $(SHIFT_SDC) $(SETTINGS) $(FLOW_DIR)/eco.tcl,$(FLOW_OUT)/route.odb))
$(eval $(call stage_inputs,eco_droute,$(FLOW_OUT)/eco_edit.odb $(FLOW_SDC) $(SETTINGS) $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/antenna.tcl,$(FLOW_OUT)/eco_edit.odb))
$(eval $(call stage_inputs,eco,$(FLOW_OUT)/eco_droute.odb $(FLOW_SDC) $(SETTINGS) $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/antenna.tcl,$(FLOW_OUT)/eco_droute.odb))
$(eval $(call stage_inputs,eco2_edit,$(FLOW_OUT)/eco.odb $(FLOW_OUT)/floorplan.odb $(FUNC_SDC) $(SHIFT_SDC) $(SETTINGS) $(FLOW_DIR)/eco.tcl,$(FLOW_OUT)/eco.odb))
$(eval $(call stage_inputs,eco2_droute,$(FLOW_OUT)/eco2_edit.odb $(FLOW_SDC) $(SETTINGS) $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/antenna.tcl,$(FLOW_OUT)/eco2_edit.odb))
$(eval $(call stage_inputs,eco2,$(FLOW_OUT)/eco2_droute.odb $(FLOW_SDC) $(SETTINGS) $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/antenna.tcl,$(FLOW_OUT)/eco2_droute.odb))
$(eval $(call stage_inputs,eco3_edit,$(FLOW_OUT)/eco2.odb $(FLOW_OUT)/floorplan.odb $(FUNC_SDC) $(SHIFT_SDC) $(SETTINGS) $(FLOW_DIR)/eco_electrical.tcl $(FLOW_DIR)/eco.tcl,$(FLOW_OUT)/eco2.odb))
$(eval $(call stage_inputs,eco3_droute,$(FLOW_OUT)/eco3_edit.odb $(FLOW_SDC) $(SETTINGS) $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/antenna.tcl,$(FLOW_OUT)/eco3_edit.odb))
$(eval $(call stage_inputs,eco3,$(FLOW_OUT)/eco3_droute.odb $(FLOW_SDC) $(SETTINGS) $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/antenna.tcl,$(FLOW_OUT)/eco3_droute.odb))
$(eval $(call stage_inputs,eco4_edit,$(FLOW_OUT)/eco3.odb $(FLOW_OUT)/floorplan.odb $(FUNC_SDC) $(SHIFT_SDC) $(SETTINGS) $(FLOW_DIR)/eco_electrical.tcl $(FLOW_DIR)/eco.tcl,$(FLOW_OUT)/eco3.odb))
$(eval $(call stage_inputs,eco4_droute,$(FLOW_OUT)/eco4_edit.odb $(FLOW_SDC) $(SETTINGS) $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/antenna.tcl,$(FLOW_OUT)/eco4_edit.odb))
$(eval $(call stage_inputs,eco4,$(FLOW_OUT)/eco4_droute.odb $(FLOW_SDC) $(SETTINGS) $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/antenna.tcl,$(FLOW_OUT)/eco4_droute.odb))
$(eval $(call stage_inputs,eco5_edit,$(FLOW_OUT)/eco4.odb $(FLOW_OUT)/floorplan.odb $(FUNC_SDC) $(SHIFT_SDC) $(SETTINGS) $(FLOW_DIR)/eco_electrical.tcl $(FLOW_DIR)/eco.tcl,$(FLOW_OUT)/eco4.odb))
$(eval $(call stage_inputs,eco5_droute,$(FLOW_OUT)/eco5_edit.odb $(FLOW_SDC) $(SETTINGS) $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/antenna.tcl,$(FLOW_OUT)/eco5_edit.odb))
$(eval $(call stage_inputs,eco5,$(FLOW_OUT)/eco5_droute.odb $(FLOW_SDC) $(SETTINGS) $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/antenna.tcl,$(FLOW_OUT)/eco5_droute.odb))
$(eval $(call stage_inputs,eco6_edit,$(FLOW_OUT)/eco5.odb $(SHIFT_SDC) $(SETTINGS) $(FLOW_DIR)/eco_scan_hold.tcl,$(FLOW_OUT)/eco5.odb))
$(eval $(call stage_inputs,eco6_droute,$(FLOW_OUT)/eco6_edit.odb $(FLOW_SDC) $(SETTINGS) $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/antenna.tcl,$(FLOW_OUT)/eco6_edit.odb))
$(eval $(call stage_inputs,eco6,$(FLOW_OUT)/eco6_droute.odb $(FLOW_SDC) $(SETTINGS) $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/antenna.tcl,$(FLOW_OUT)/eco6_droute.odb))
$(eval $(call stage_inputs,eco7_edit,$(FLOW_OUT)/eco6.odb $(FLOW_OUT)/floorplan.odb $(FUNC_SDC) $(SHIFT_SDC) $(SETTINGS) $(FLOW_DIR)/eco_clock_balance.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_scan_hold.tcl,$(FLOW_OUT)/eco6.odb))
$(eval $(call stage_inputs,eco7_droute,$(FLOW_OUT)/eco7_edit.odb $(FLOW_SDC) $(SETTINGS) $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/antenna.tcl,$(FLOW_OUT)/eco7_edit.odb))
$(eval $(call stage_inputs,eco7,$(FLOW_OUT)/eco7_droute.odb $(FLOW_SDC) $(SETTINGS) $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/antenna.tcl,$(FLOW_OUT)/eco7_droute.odb))
$(eval $(call stage_inputs,eco8_edit,$(FLOW_OUT)/eco7.odb $(FLOW_OUT)/floorplan.odb $(FUNC_SDC) $(SHIFT_SDC) $(SETTINGS) $(FLOW_DIR)/eco.tcl,$(FLOW_OUT)/eco7.odb))
$(eval $(call stage_inputs,eco8_droute,$(FLOW_OUT)/eco8_edit.odb $(FLOW_SDC) $(SETTINGS) $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/antenna.tcl,$(FLOW_OUT)/eco8_edit.odb))
$(eval $(call stage_inputs,eco8,$(FLOW_OUT)/eco8_droute.odb $(FLOW_SDC) $(SETTINGS) $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/antenna.tcl,$(FLOW_OUT)/eco8_droute.odb))
$(eval $(call stage_inputs,final,$(FLOW_OUT)/eco8.odb $(SETTINGS) $(FLOW_DIR)/final.tcl $(FLOW_DIR)/gds.py $(FLOW_DIR)/route_picture.py $(FLOW_OUT)/place.def,$(FLOW_OUT)/eco8.odb))
$(eval $(call stage_inputs,handoff,$(FLOW_OUT)/final.odb $(FUNC_SDC) $(SHIFT_SDC) $(SETTINGS) $(FLOW_DIR)/handoff.tcl $(FLOW_DIR)/handoff_sdc.tcl,$(FLOW_OUT)/final.gds))

# GLOBAL AND DETAILED ROUTING
$(FLOW_OUT)/grt.odb: $(FLOW_OUT)/grt.inputs
	cd $(CKD_ROOT) && $(OPENROAD_RUN) $(FLOW_OUT)/grt.log $(FLOW_DIR)/grt.tcl

$(FLOW_OUT)/droute.odb: $(FLOW_OUT)/droute.inputs
	cd $(CKD_ROOT) && $(OPENROAD_ROUTE) $(FLOW_OUT)/droute.log $(FLOW_DIR)/route.tcl

# ANTENNA ROUNDS AFTER THE DETAILED ROUTE
$(FLOW_OUT)/route.odb: $(FLOW_OUT)/route.inputs
	cd $(CKD_ROOT) && $(OPENROAD_ROUTE) $(FLOW_OUT)/route.log $(FLOW_DIR)/route_antenna.tcl

# ECO ON THE ROUTED DATABASE
# Edits in steps of one mode and one corner each, every step with its
# database (eco_STEP.odb); the last is eco_edit.odb. Then the detailed route
# of the changed nets, and the antenna rounds.
# No step mends clock-net slew at ss: on the closure layout the clones and
# buffers that it put on the branch wires to the clock gates took the mean
# core arrival from 3.51 to 3.07 ns and a port register to 0.62 ns from it
# (sign-off allows 0.5), and left hold misses at some 400 endpoints a mode.
ECO_STEPS := clock_typical func_slow func_typical func_fast shift_slow shift_typical shift_fast

$(FLOW_OUT)/eco_edit.odb: $(FLOW_OUT)/eco_edit.inputs
	@input=$(FLOW_OUT)/route.odb; \
	for step in $(ECO_STEPS); do \
	    (cd $(CKD_ROOT) && ECO_STEP=$$step ECO_INPUT=$$input ECO_OUTPUT=$(FLOW_OUT)/eco_$$step.odb \
	        $(OPENROAD_ROUTE) $(FLOW_OUT)/eco_$$step.log $(FLOW_DIR)/eco.tcl) || exit 1; \
	    input=$(FLOW_OUT)/eco_$$step.odb; \
	done; \
	cp $$input $@

$(FLOW_OUT)/eco_droute.odb: $(FLOW_OUT)/eco_droute.inputs
	cd $(CKD_ROOT) && ECO_ROUTE_STEP=droute $(OPENROAD_ROUTE) $(FLOW_OUT)/eco_droute.log $(FLOW_DIR)/eco_route.tcl

$(FLOW_OUT)/eco.odb: $(FLOW_OUT)/eco.inputs
	cd $(CKD_ROOT) && ECO_ROUTE_STEP=antenna $(OPENROAD_ROUTE) $(FLOW_OUT)/eco_antenna.log $(FLOW_DIR)/eco_route.tcl

# SECOND ECO ROUND
# The same steps on the first round's routed database, whose own detailed
# route and antenna diodes left signal nets over the slew limit at ss (101
# pins, most in the lane tiles, against 35 clock pins after the first round's
# repair) and 0.053 ns of setup at the read return's gate enables.
$(FLOW_OUT)/eco2_edit.odb: $(FLOW_OUT)/eco2_edit.inputs
	@input=$(FLOW_OUT)/eco.odb; \
	for step in $(ECO_STEPS); do \
	    (cd $(CKD_ROOT) && ECO_ROUND=2 ECO_STEP=$$step ECO_INPUT=$$input ECO_OUTPUT=$(FLOW_OUT)/eco2_$$step.odb \
	        $(OPENROAD_ROUTE) $(FLOW_OUT)/eco2_$$step.log $(FLOW_DIR)/eco.tcl) || exit 1; \
	    input=$(FLOW_OUT)/eco2_$$step.odb; \
	done; \
	cp $$input $@

$(FLOW_OUT)/eco2_droute.odb: $(FLOW_OUT)/eco2_droute.inputs
	cd $(CKD_ROOT) && ECO_ROUND=2 ECO_ROUTE_STEP=droute $(OPENROAD_ROUTE) $(FLOW_OUT)/eco2_droute.log $(FLOW_DIR)/eco_route.tcl

$(FLOW_OUT)/eco2.odb: $(FLOW_OUT)/eco2.inputs
	cd $(CKD_ROOT) && ECO_ROUND=2 ECO_ROUTE_STEP=antenna $(OPENROAD_ROUTE) $(FLOW_OUT)/eco2_antenna.log $(FLOW_DIR)/eco_route.tcl

# THIRD ECO ROUND
# Sign-off on the second round's layout left 46 pins over the slew limit at
# ss: clock nets of the trunk and branches whose clkbuf_16 drives a wire of a
# millimetre or more, and nets of lane cells outside their tiles, whose
# upsizing the steps undo. eco_electrical.tcl buffers those long wires first;
# the steps of eco.tcl then repair and mend hold around the new buffers.
ECO3_STEPS := clock_typical func_slow func_typical func_fast shift_slow shift_typical shift_fast

$(FLOW_OUT)/eco3_edit.odb: $(FLOW_OUT)/eco3_edit.inputs
	cd $(CKD_ROOT) && ECO_ROUND=3 ECO_INPUT=$(FLOW_OUT)/eco2.odb ECO_OUTPUT=$(FLOW_OUT)/eco3_electrical.odb \
	    $(OPENROAD_ROUTE) $(FLOW_OUT)/eco3_electrical.log $(FLOW_DIR)/eco_electrical.tcl
	@input=$(FLOW_OUT)/eco3_electrical.odb; \
	for step in $(ECO3_STEPS); do \
	    (cd $(CKD_ROOT) && ECO_ROUND=3 ECO_STEP=$$step ECO_INPUT=$$input ECO_OUTPUT=$(FLOW_OUT)/eco3_$$step.odb \
	        $(OPENROAD_ROUTE) $(FLOW_OUT)/eco3_$$step.log $(FLOW_DIR)/eco.tcl) || exit 1; \
	    input=$(FLOW_OUT)/eco3_$$step.odb; \
	done; \
	cp $$input $@

$(FLOW_OUT)/eco3_droute.odb: $(FLOW_OUT)/eco3_droute.inputs
	cd $(CKD_ROOT) && ECO_ROUND=3 ECO_ROUTE_STEP=droute $(OPENROAD_ROUTE) $(FLOW_OUT)/eco3_droute.log $(FLOW_DIR)/eco_route.tcl

$(FLOW_OUT)/eco3.odb: $(FLOW_OUT)/eco3.inputs
	cd $(CKD_ROOT) && ECO_ROUND=3 ECO_ROUTE_STEP=antenna $(OPENROAD_ROUTE) $(FLOW_OUT)/eco3_antenna.log $(FLOW_DIR)/eco_route.tcl

# FOURTH ECO ROUND
# The same step and steps on the third round's routed result. Sign-off on the
# third round's layout left 15 pins over the slew limit at ss, most on one
# branch driver that kept a part of its loads 935 um away beside three new
# buffers, and hold misses in shift at tt and ff that the third round's hold
# steps read as met.
$(FLOW_OUT)/eco4_edit.odb: $(FLOW_OUT)/eco4_edit.inputs
	cd $(CKD_ROOT) && ECO_ROUND=4 ECO_INPUT=$(FLOW_OUT)/eco3.odb ECO_OUTPUT=$(FLOW_OUT)/eco4_electrical.odb \
	    $(OPENROAD_ROUTE) $(FLOW_OUT)/eco4_electrical.log $(FLOW_DIR)/eco_electrical.tcl
	@input=$(FLOW_OUT)/eco4_electrical.odb; \
	for step in $(ECO3_STEPS); do \
	    (cd $(CKD_ROOT) && ECO_ROUND=4 ECO_STEP=$$step ECO_INPUT=$$input ECO_OUTPUT=$(FLOW_OUT)/eco4_$$step.odb \
	        $(OPENROAD_ROUTE) $(FLOW_OUT)/eco4_$$step.log $(FLOW_DIR)/eco.tcl) || exit 1; \
	    input=$(FLOW_OUT)/eco4_$$step.odb; \
	done; \
	cp $$input $@

$(FLOW_OUT)/eco4_droute.odb: $(FLOW_OUT)/eco4_droute.inputs
	cd $(CKD_ROOT) && ECO_ROUND=4 ECO_ROUTE_STEP=droute $(OPENROAD_ROUTE) $(FLOW_OUT)/eco4_droute.log $(FLOW_DIR)/eco_route.tcl

$(FLOW_OUT)/eco4.odb: $(FLOW_OUT)/eco4.inputs
	cd $(CKD_ROOT) && ECO_ROUND=4 ECO_ROUTE_STEP=antenna $(OPENROAD_ROUTE) $(FLOW_OUT)/eco4_antenna.log $(FLOW_DIR)/eco_route.tcl

# FIFTH ECO ROUND
# The same again on the fourth round's routed result, whose sign-off left
# one hold miss (-0.020 ns in shift at ff, on a scan path) and nothing else
# in slack or electrical.
$(FLOW_OUT)/eco5_edit.odb: $(FLOW_OUT)/eco5_edit.inputs
	cd $(CKD_ROOT) && ECO_ROUND=5 ECO_INPUT=$(FLOW_OUT)/eco4.odb ECO_OUTPUT=$(FLOW_OUT)/eco5_electrical.odb \
	    $(OPENROAD_ROUTE) $(FLOW_OUT)/eco5_electrical.log $(FLOW_DIR)/eco_electrical.tcl
	@input=$(FLOW_OUT)/eco5_electrical.odb; \
	for step in $(ECO3_STEPS); do \
	    (cd $(CKD_ROOT) && ECO_ROUND=5 ECO_STEP=$$step ECO_INPUT=$$input ECO_OUTPUT=$(FLOW_OUT)/eco5_$$step.odb \
	        $(OPENROAD_ROUTE) $(FLOW_OUT)/eco5_$$step.log $(FLOW_DIR)/eco.tcl) || exit 1; \
	    input=$(FLOW_OUT)/eco5_$$step.odb; \
	done; \
	cp $$input $@

$(FLOW_OUT)/eco5_droute.odb: $(FLOW_OUT)/eco5_droute.inputs
	cd $(CKD_ROOT) && ECO_ROUND=5 ECO_ROUTE_STEP=droute $(OPENROAD_ROUTE) $(FLOW_OUT)/eco5_droute.log $(FLOW_DIR)/eco_route.tcl

$(FLOW_OUT)/eco5.odb: $(FLOW_OUT)/eco5.inputs
	cd $(CKD_ROOT) && ECO_ROUND=5 ECO_ROUTE_STEP=antenna $(OPENROAD_ROUTE) $(FLOW_OUT)/eco5_antenna.log $(FLOW_DIR)/eco_route.tcl

# SIXTH ECO ROUND: HOLD AT SCAN INPUTS
# Every round from the third left one scan input's hold miss to the report,
# since its net is kept out of hold repair (flow/eco_scan_hold.tcl). One step
# a corner in shift mode, then the detailed route and antenna rounds.
$(FLOW_OUT)/eco6_edit.odb: $(FLOW_OUT)/eco6_edit.inputs
	@input=$(FLOW_OUT)/eco5.odb; \
	for corner in slow typical fast; do \
	    (cd $(CKD_ROOT) && ECO_ROUND=6 ECO_CORNER=$$corner ECO_INPUT=$$input ECO_OUTPUT=$(FLOW_OUT)/eco6_scan_hold_$$corner.odb \
	        $(OPENROAD_ROUTE) $(FLOW_OUT)/eco6_scan_hold_$$corner.log $(FLOW_DIR)/eco_scan_hold.tcl) || exit 1; \
	    input=$(FLOW_OUT)/eco6_scan_hold_$$corner.odb; \
	done; \
	cp $$input $@

$(FLOW_OUT)/eco6_droute.odb: $(FLOW_OUT)/eco6_droute.inputs
	cd $(CKD_ROOT) && ECO_ROUND=6 ECO_ROUTE_STEP=droute $(OPENROAD_ROUTE) $(FLOW_OUT)/eco6_droute.log $(FLOW_DIR)/eco_route.tcl

$(FLOW_OUT)/eco6.odb: $(FLOW_OUT)/eco6.inputs
	cd $(CKD_ROOT) && ECO_ROUND=6 ECO_ROUTE_STEP=antenna $(OPENROAD_ROUTE) $(FLOW_OUT)/eco6_antenna.log $(FLOW_DIR)/eco_route.tcl

# SEVENTH ECO ROUND: CORE CLOCK BALANCE
# The sixth round's layout met every sign-off check, but its core sinks'
# late arrivals at ss spread over 1.051 ns against 0.6 ns. One step pads the
# early part of the core tree toward the latest sink (flow/eco_clock_balance.tcl),
# the steps of eco.tcl mend hold and setup around the pads in every mode and
# corner, and the scan-input steps of the sixth round follow; then the
# detailed route and antenna rounds.
$(FLOW_OUT)/eco7_edit.odb: $(FLOW_OUT)/eco7_edit.inputs
	cd $(CKD_ROOT) && ECO_ROUND=7 ECO_INPUT=$(FLOW_OUT)/eco6.odb ECO_OUTPUT=$(FLOW_OUT)/eco7_balance.odb \
	    $(OPENROAD_ROUTE) $(FLOW_OUT)/eco7_balance.log $(FLOW_DIR)/eco_clock_balance.tcl
	@input=$(FLOW_OUT)/eco7_balance.odb; \
	for step in $(ECO3_STEPS); do \
	    (cd $(CKD_ROOT) && ECO_ROUND=7 ECO_STEP=$$step ECO_INPUT=$$input ECO_OUTPUT=$(FLOW_OUT)/eco7_$$step.odb \
	        $(OPENROAD_ROUTE) $(FLOW_OUT)/eco7_$$step.log $(FLOW_DIR)/eco.tcl) || exit 1; \
	    input=$(FLOW_OUT)/eco7_$$step.odb; \
	done; \
	for corner in slow typical fast; do \
	    (cd $(CKD_ROOT) && ECO_ROUND=7 ECO_CORNER=$$corner ECO_INPUT=$$input ECO_OUTPUT=$(FLOW_OUT)/eco7_scan_hold_$$corner.odb \
	        $(OPENROAD_ROUTE) $(FLOW_OUT)/eco7_scan_hold_$$corner.log $(FLOW_DIR)/eco_scan_hold.tcl) || exit 1; \
	    input=$(FLOW_OUT)/eco7_scan_hold_$$corner.odb; \
	done; \
	cp $$input $@

$(FLOW_OUT)/eco7_droute.odb: $(FLOW_OUT)/eco7_droute.inputs
	cd $(CKD_ROOT) && ECO_ROUND=7 ECO_ROUTE_STEP=droute $(OPENROAD_ROUTE) $(FLOW_OUT)/eco7_droute.log $(FLOW_DIR)/eco_route.tcl

$(FLOW_OUT)/eco7.odb: $(FLOW_OUT)/eco7.inputs
	cd $(CKD_ROOT) && ECO_ROUND=7 ECO_ROUTE_STEP=antenna $(OPENROAD_ROUTE) $(FLOW_OUT)/eco7_antenna.log $(FLOW_DIR)/eco_route.tcl

# EIGHTH ECO ROUND
# Sign-off on the seventh round's layout passed slack in every mode and
# corner, but found one signal net over the slew limit at ss (0.766 ns at
# five pins of net24546, a placement buffer's 390 um net out of the root's
# corner, whose route the seventh round's clock nets there had moved). The
# steps of eco.tcl run once more on the routed result, where the slow step's
# electrical repair sees that net's routed wire; then the detailed route and
# antenna rounds. eco_electrical.tcl is not run: it would clone or buffer the
# clock nets whose slew lies between its 0.70 ns target and the limit, and so
# move the arrivals that the seventh round balanced.
$(FLOW_OUT)/eco8_edit.odb: $(FLOW_OUT)/eco8_edit.inputs
	@input=$(FLOW_OUT)/eco7.odb; \
	for step in $(ECO3_STEPS); do \
	    (cd $(CKD_ROOT) && ECO_ROUND=8 ECO_STEP=$$step ECO_INPUT=$$input ECO_OUTPUT=$(FLOW_OUT)/eco8_$$step.odb \
	        $(OPENROAD_ROUTE) $(FLOW_OUT)/eco8_$$step.log $(FLOW_DIR)/eco.tcl) || exit 1; \
	    input=$(FLOW_OUT)/eco8_$$step.odb; \
	done; \
	cp $$input $@

$(FLOW_OUT)/eco8_droute.odb: $(FLOW_OUT)/eco8_droute.inputs
	cd $(CKD_ROOT) && ECO_ROUND=8 ECO_ROUTE_STEP=droute $(OPENROAD_ROUTE) $(FLOW_OUT)/eco8_droute.log $(FLOW_DIR)/eco_route.tcl

$(FLOW_OUT)/eco8.odb: $(FLOW_OUT)/eco8.inputs
	cd $(CKD_ROOT) && ECO_ROUND=8 ECO_ROUTE_STEP=antenna $(OPENROAD_ROUTE) $(FLOW_OUT)/eco8_antenna.log $(FLOW_DIR)/eco_route.tcl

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
