source [file dirname [info script]]/settings.tcl

# The mode comes from the make target: func repairs setup and hold on the
# functional clocks, shift repairs hold on the scan paths between trees.
set mode [expr {[info exists ::env(REPAIR_MODE)] ? $::env(REPAIR_MODE) : "func"}]
set input_db  [expr {$mode eq "func" ? "cts.odb" : "repair_func.odb"}]
set setup_margin 0.3
set hold_margin  0.1

set timing_corners {slow fast}
read_db $flow_out/$input_db
read_timing_views

set ::clock_tree_built 1
set flow_sdc [file join [file dirname $flow_sdc] ckd_$mode.sdc]
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -resistance $clock_wire_r -capacitance $clock_wire_c
set_placement_padding -masters $tie_master -left 1 -right 1

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# Setup is repaired in the functional mode only. Shift runs at 40 ns, so its
# paths need hold repair alone.
# Repair leaves nets under case analysis alone, so scan_en and scan_mode are
# freed for each electrical repair: their trees reach every scan cell and
# clock gate.
proc repair_electrical {} {
    set held [expr {$::mode eq "func" ? 0 : 1}]
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -max_wire_length $::max_wire_length -slew_margin 10 -cap_margin 10
    set_case_analysis $held [get_ports {scan_en scan_mode}]
}

if {$mode eq "func"} {
    repair_electrical
    repair_timing -setup -setup_margin $setup_margin -verbose
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
repair_electrical

# LEGALIZATION
adopt_lane_cells
detailed_placement
check_placement -verbose
global_connect
write_db $flow_out/[expr {$mode eq "func" ? "repair_func.odb" : "repair.odb"}]

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner $timing_corners {
    puts "corner $corner"
    report_checks -corner $corner -path_delay max -group_path_count 3 -format end
    report_checks -corner $corner -path_delay min -group_path_count 3 -format end
}
