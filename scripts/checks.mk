CHECK_DESIGN    ?= build/flow/final.odb
CHECK_SPEF_slow ?= build/signoff/ckd_top/parasitics/ss_100C_1v60.spef
CHECK_SPEF_fast ?= build/signoff/ckd_top/parasitics/ff_n40C_1v95.spef
CHECK_SPEF_typical ?= build/signoff/ckd_top/parasitics/tt_025C_1v80.spef
CHECK_THREADS   ?= 2
CHECK_OUT       ?= build/checks

# Databases are read in openroad, netlists in sta
check_timer = $(if $(filter %.odb,$(1)),openroad,sta) -threads $(CHECK_THREADS) -no_splash -exit
netlist_timer = $(call check_timer,netlist.v)

.PHONY: gray-report clock-report fourstate check-cases

# GRAY POINTER BUSES, both corners
gray-report:
	@mkdir -p $(CHECK_OUT)
	@status=0; for pair in "slow $(CHECK_SPEF_slow)" "fast $(CHECK_SPEF_fast)"; do set -- $$pair; \
	    CKD_DESIGN=$(CHECK_DESIGN) CKD_SPEF=$${2:-} CKD_CORNER=$$1 CKD_SDC=constraints/ckd_func.sdc \
	        $(call check_timer,$(CHECK_DESIGN)) scripts/gray_bus_report.tcl > $(CHECK_OUT)/gray_$$1.log 2>&1 || status=1; \
	    grep -v '^Warning' $(CHECK_OUT)/gray_$$1.log; \
	done; exit $$status

# CLOCK TREES, every mode at every corner
clock-report:
	@mkdir -p $(CHECK_OUT)
	@status=0; for mode in func shift; do for pair in "slow $(CHECK_SPEF_slow)" "fast $(CHECK_SPEF_fast)" "typical $(CHECK_SPEF_typical)"; do set -- $$pair; \
	    CKD_DESIGN=$(CHECK_DESIGN) CKD_SPEF=$${2:-} CKD_CORNER=$$1 CKD_MODE=$$mode CKD_SDC=constraints/ckd_$$mode.sdc \
	        $(call check_timer,$(CHECK_DESIGN)) scripts/clock_report.tcl > $(CHECK_OUT)/clock_$${mode}_$$1.log 2>&1 || status=1; \
	    grep -v '^Warning' $(CHECK_OUT)/clock_$${mode}_$$1.log; \
	done; done; exit $$status

# FOUR-STATE SIMULATION OF THE RTL
fourstate:
	scripts/fourstate_sim

# SCAN SHIFT SIMULATION, every chain of the database or netlist
.PHONY: scan-shift

scan-shift:
	SCAN_DESIGN=$(CHECK_DESIGN) SCAN_OUT=$(CHECK_OUT)/scan_shift scripts/scan_shift_sim

# MUTANT EQUIVALENCE PROOFS, each with its planted break that must fail
.PHONY: mutant-proofs

mutant-proofs:
	scripts/mutant_proofs

# BAD INPUTS
# Each must fail its check with the expected words, since a crash is no catch.
# Arguments are the case name, command, expected words and log.
define expect_failure
	@if $(2) > $(4) 2>&1; then echo "MISSED: $(1) passed"; exit 1; \
	elif grep -q '$(3)' $(4); then echo "caught: $(1): $(3)"; \
	else echo "ERROR: $(1) failed without '$(3)', see $(4)"; exit 1; fi
endef

gray_case = CKD_TOP=gray_case CKD_DESIGN=tests/cases/gray_slow_bus.v CKD_SDC=tests/cases/gray_case.sdc
clock_case = CKD_TOP=clock_case CKD_DESIGN=tests/cases/clock_late_tree.v CKD_SDC=tests/cases/clock_case.sdc CKD_MODE=case

check-cases:
	@mkdir -p $(CHECK_OUT)/cases
	$(call expect_failure,gray bus over 6.0 ns at the slow corner,$(gray_case) CKD_CORNER=slow CKD_LANES=0 $(netlist_timer) scripts/gray_bus_report.tcl,datapath over 6.0 ns,$(CHECK_OUT)/cases/gray_slow.log)
	$(call expect_failure,gray bus spread at the fast corner,$(gray_case) CKD_CORNER=fast CKD_LANES=0 $(netlist_timer) scripts/gray_bus_report.tcl,spread over 1.5 ns,$(CHECK_OUT)/cases/gray_fast.log)
	$(call expect_failure,gray bus missing,$(gray_case) CKD_CORNER=fast CKD_LANES=5 $(netlist_timer) scripts/gray_bus_report.tcl,no first-stage flops found,$(CHECK_OUT)/cases/gray_missing.log)
	$(call expect_failure,core clock insertion,$(clock_case) CKD_CORNER=slow $(netlist_timer) scripts/clock_report.tcl,insertion over 3.0 ns,$(CHECK_OUT)/cases/clock_insertion.log)
	$(call expect_failure,core clock skew,$(clock_case) CKD_CORNER=fast $(netlist_timer) scripts/clock_report.tcl,skew over 0.6 ns,$(CHECK_OUT)/cases/clock_skew.log)
	$(call expect_failure,clock-path slew,$(clock_case) CKD_CORNER=slow $(netlist_timer) scripts/clock_report.tcl,slew over the SDC,$(CHECK_OUT)/cases/clock_slew.log)
	$(call expect_failure,unknown control output,FOURSTATE_OUT=$(CHECK_OUT)/cases/fourstate FOURSTATE_RTL=tests/cases/fourstate_unknown_output.v scripts/fourstate_sim,FOURSTATE FAIL: a control output was X or Z,$(CHECK_OUT)/cases/fourstate.log)
	$(call expect_failure,scan enable tied low,SCAN_DESIGN=tests/cases/scan_enable_low.v SCAN_OUT=$(CHECK_OUT)/cases/scan_enable scripts/scan_shift_sim,SCAN SHIFT FAIL: scan_out\[5\] differs,$(CHECK_OUT)/cases/scan_enable.log)
	$(call expect_failure,scan flop on no chain,SCAN_DESIGN=tests/cases/scan_flop_off_chain.v SCAN_OUT=$(CHECK_OUT)/cases/scan_off_chain scripts/scan_shift_sim,SCAN SHIFT FAIL: 1 flops or latches are on no chain,$(CHECK_OUT)/cases/scan_off_chain.log)
