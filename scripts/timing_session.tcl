# LIBERTY
set corner [expr {[info exists env(CKD_CORNER)] ? $env(CKD_CORNER) : "slow"}]
switch -- $corner {
    slow    { set cell_corner ss_100C_1v60 }
    fast    { set cell_corner ff_n40C_1v95 }
    typical { set cell_corner tt_025C_1v80 }
    default { error "CKD_CORNER is slow, fast or typical, not '$corner'" }
}
read_liberty $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$cell_corner.lib

# The SRAMs have a typical view only, which serves both corners
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_liberty $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}

# DESIGN, a netlist for sta or a database for openroad
if {![info exists env(CKD_DESIGN)] || ![file exists $env(CKD_DESIGN)]} {
    error "CKD_DESIGN names no file: [expr {[info exists env(CKD_DESIGN)] ? $env(CKD_DESIGN) : {unset}}]"
}
set top [expr {[info exists env(CKD_TOP)] ? $env(CKD_TOP) : "ckd_top"}]
if {[file extension $env(CKD_DESIGN)] eq ".odb"} {
    read_db $env(CKD_DESIGN)
} else {
    read_verilog $env(CKD_DESIGN)
    link_design $top
}
if {[info exists env(CKD_SPEF)] && $env(CKD_SPEF) ne ""} {
    read_spef $env(CKD_SPEF)
}

# CONSTRAINTS, with the clocks propagated through whatever tree the design has
if {![info exists env(CKD_SDC)] || ![file exists $env(CKD_SDC)]} {
    error "CKD_SDC names no file"
}
set ::clock_tree_built 1
source $env(CKD_SDC)
