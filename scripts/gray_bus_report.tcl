source [file join [file dirname [info script]] timing_session.tcl]

set delay_limit 6.0                          ;# ns, launch clock pin to first-stage D
set spread_limit 1.5                         ;# ns, latest late minus earliest early arrival
set lanes {0 1 2 3 4 5 6 7 8 9}
if {[info exists env(CKD_LANES)]} {
    set lanes $env(CKD_LANES)
}

# Worst arrival of either edge at a pin in ns, or empty where nothing arrives
proc arrival {pin side {edges {rise fall}}} {
    set times {}
    foreach edge $edges {
        set time [get_property $pin arrival_${side}_$edge]
        if {[string is double -strict $time] && abs($time) < 1e6} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [tcl::mathfunc::[expr {$side eq "max" ? "max" : "min"}] {*}$times]
}

# Measures one bus from the D pins of its synchronizer's first stage.
# Returns {bits worst_delay worst_bit spread problems}.
proc measure_bus {sync} {
    # Module levels are joined by a slash in the layout and by a dot in a flat netlist
    set pins [get_pins -quiet $sync/stage1*/D]
    if {![llength $pins]} {
        set pins [get_pins -quiet [string map {/ .} $sync/stage1*]/D]
    }
    set stages {}
    foreach pin $pins {
        if {[regexp {stage1\\?\[(\d+)\\?\]} [get_full_name $pin] -> bit]} {
            lappend stages [list $bit $pin]
        }
    }
    if {[llength $stages] < 2} {
        return [list 0 "" "" "" [list "no first-stage flops found"]]
    }

    set problems {}
    set worst_delay ""
    set worst_bit ""
    set latest ""
    set earliest ""
    foreach stage [lsort -integer -index 0 $stages] {
        lassign $stage bit pin
        set launch {}
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            if {[get_property $start is_register_clock]} {
                lappend launch $start
            }
        }
        if {[llength $launch] != 1} {
            lappend problems "bit $bit has [llength $launch] launch registers"
            continue
        }
        set late [arrival $pin max]
        set early [arrival $pin min]
        set clock_late [arrival [lindex $launch 0] max rise]
        if {$late eq "" || $early eq "" || $clock_late eq ""} {
            lappend problems "bit $bit has no arrival"
            continue
        }
        set delay [expr {$late - $clock_late}]
        if {$worst_delay eq "" || $delay > $worst_delay} {
            set worst_delay $delay
            set worst_bit $bit
        }
        set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
        set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
    }
    set spread [expr {$latest eq "" ? "" : $latest - $earliest}]
    return [list [llength $stages] $worst_delay $worst_bit $spread $problems]
}

# TABLE
set failures 0
set line [string repeat - 86]
puts "Gray pointer buses at the $corner corner (limits $delay_limit ns datapath, $spread_limit ns spread)"
puts $line
puts [format "%-26s %4s %12s %4s %12s  %s" "synchronizer" "bits" "datapath/ns" "bit" "spread/ns" "result"]
puts $line
foreach lane $lanes {
    foreach sync [list u_lane$lane/u_wptr_sync u_lane$lane/u_rptr_sync] {
        lassign [measure_bus $sync] bits delay bit spread problems
        set faults $problems
        if {$delay ne "" && $delay < 0} {
            lappend faults "negative datapath, so the delay tables were read outside their range"
        }
        if {$delay ne "" && $delay > $delay_limit} {
            lappend faults "datapath over $delay_limit ns"
        }
        if {$spread ne "" && $spread > $spread_limit} {
            lappend faults "spread over $spread_limit ns"
        }
        if {$delay eq "" && ![llength $faults]} {
            lappend faults "not measured"
        }
        set result [expr {[llength $faults] ? "FAIL: [join $faults {; }]" : "ok"}]
        incr failures [expr {[llength $faults] > 0}]
        set delay_text [expr {$delay eq "" ? "-" : [format %.3f $delay]}]
        set spread_text [expr {$spread eq "" ? "-" : [format %.3f $spread]}]
        puts [format "%-26s %4d %12s %4s %12s  %s" $sync $bits $delay_text $bit $spread_text $result]
    }
}
puts $line

if {$failures} {
    puts "GRAY BUS REPORT FAIL: $failures of [expr {2 * [llength $lanes]}] buses at the $corner corner"
    exit 1
}
puts "GRAY BUS REPORT PASS: [expr {2 * [llength $lanes]}] buses at the $corner corner"
exit 0
