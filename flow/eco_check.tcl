source [file dirname [info script]]/settings.tcl

# ECO CHECK: ONE MODE, ONE CORNER
# Reads the routed database as sign-off does: parasitics extracted with the
# kit's rules of the corner, then the mode's constraints. Prints one line of
# figures, which the ECO stage reads to decide on another round.
set input_db $::env(ECO_INPUT)
set mode     $::env(ECO_MODE)
set corner   $::env(ECO_CORNER)
set spef     $::env(ECO_SPEF)
set clock_pin_slew_limit 0.150   ;# ns at tt_025C_1v80, sign-off's
if {$corner ni {slow typical fast} || $mode ni {func shift}} {
    error "unknown view $mode $corner"
}
dict set corner_libs typical $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set timing_corners [list $corner]

# EXTRACTION, once a corner
if {![file exists $spef]} {
    set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    set rules [dict get [dict create slow max typical nom fast min] $corner]
    read_db $input_db
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $spef.partial
    file rename $spef.partial $spef
    exit
}

read_db $input_db
read_timing_views
read_spef $spef
set ::clock_tree_built 1
set flow_sdc [file join [file dirname $flow_sdc] ckd_$mode.sdc]
read_constraints
set_propagated_clock [all_clocks]

# FIGURES
set report [file rootname $spef]_${mode}_check.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 100000 > $report
set stream [open $report]
set misses [regexp -all {VIOLATED} [read $stream]]
close $stream
set clock_slew 0.0
if {$corner eq "typical"} {
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max_rise]
        if {[string is double -strict $slew] && $slew < 1e6} {
            set clock_slew [expr {max($clock_slew, $slew)}]
        }
    }
}
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set clean [expr {$setup >= 0 && $hold >= 0 && $misses == 0 && $clock_slew <= $clock_pin_slew_limit}]
puts [format "eco check %s %s: setup %.3f ns, hold %.3f ns, %d electrical misses, clock-pin slew %.0f ps, %s" \
    $mode $corner $setup $hold $misses [expr {$clock_slew * 1000}] [expr {$clean ? "clean" : "not clean"}]]
