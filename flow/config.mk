# ORFS synthesis of ckd_top; every later stage is flow/*.tcl

export DESIGN_NAME     = ckd_top
export DESIGN_NICKNAME = ckd_top
export PLATFORM        = sky130hd

export VERILOG_FILES        ?= $(sort $(wildcard $(CKD_ROOT)/rtl/*.v))
export VERILOG_INCLUDE_DIRS ?= $(CKD_ROOT)/rtl
export SDC_FILE             ?= $(CKD_ROOT)/constraints/ckd_func.sdc

# SRAM views, run-time copies made by flow/platform/sram_views.tcl
export ADDITIONAL_LEFS = $(CKD_PLATFORM)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                         $(CKD_PLATFORM)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(CKD_PLATFORM)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
                         $(CKD_PLATFORM)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Modules stay apart until the netlist is written, so that every cell keeps
# its instance path (u_lane3/...) for the lane fences after flattening.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The speed script gave 27% fewer cells and less area than the area script
# on this design, which it maps largely to nand2 trees.
export ABC_AREA = 0

# The platform maps adders onto ripple chains of kit half and full adders, and
# a 32-bit saturating counter then took 15 ns at placement. Without the map,
# Yosys builds Brent-Kung carry logic that ABC maps for delay.
export ADDER_MAP_FILE :=

export SYNTH_REPEATABLE_BUILD = 1
export SKIP_REPORT_METRICS    = 1
export NUM_CORES             ?= 6
