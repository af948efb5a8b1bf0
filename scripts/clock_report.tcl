source [file join [file dirname [info script]] timing_session.tcl]
source [file join [file dirname [info script]] clock_trace.tcl]

set mode [expr {[info exists env(CKD_MODE)] ? $env(CKD_MODE) : [regsub {^ckd_} [file rootname [file tail $env(CKD_SDC)]] ""]}]
set core_insertion_limit 3.0                 ;# ns, core_clk pin to its latest sink, as the block gives it
set core_skew_limit 0.6                      ;# ns, core_clk spread of the latest sink arrivals
set core_pin_driver sky130_fd_sc_hd__clkbuf_16  ;# the top's buffer at core_clk, as the integration notes require

# Worst arrival or slew of either edge at a pin in ns, or empty where there is none
proc worst {pin property side {edges {rise fall}}} {
    set values {}
    foreach edge $edges {
        set value [get_property $pin ${property}_${side}_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        return ""
    }
    return [tcl::mathfunc::[expr {$side eq "max" ? "max" : "min"}] {*}$values]
}

# Earliest early, earliest late and latest late rising arrival over a list
# of sink pins, and the latest pin
proc arrival_span {sinks} {
    set early_least ""
    set late_least ""
    set late_most ""
    set latest_pin ""
    foreach pin $sinks {
        set early [worst $pin arrival min rise]
        set late [worst $pin arrival max rise]
        if {$early eq "" || $late eq ""} {
            continue
        }
        set early_least [expr {$early_least eq "" ? $early : min($early_least, $early)}]
        set late_least [expr {$late_least eq "" ? $late : min($late_least, $late)}]
        if {$late_most eq "" || $late > $late_most} {
            set latest_pin $pin
        }
        set late_most [expr {$late_most eq "" ? $late : max($late_most, $late)}]
    }
    return [list $early_least $late_least $late_most $latest_pin]
}

# CLOCK-PATH SLEW LIMITS, as the timer holds them after reading the SDC
set slew_limits {}
set written [file join [expr {[info exists env(TMPDIR)] ? $env(TMPDIR) : "/tmp"}] clock_report_[pid].sdc]
write_sdc -no_timestamp $written
set channel [open $written r]
foreach text [split [read $channel] "\n"] {
    if {[regexp {^set_max_transition\s.*-clock_path\s+(?:-\S+\s+)*([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $text -> limit names]} {
        foreach name $names {
            if {![dict exists $slew_limits $name] || $limit < [dict get $slew_limits $name]} {
                dict set slew_limits $name $limit
            }
        }
    }
}
close $channel
file delete $written

# TABLE
# Sinks are register and SRAM clock pins. Latency is the arrival of the rising
# clock edge, since every tree here is non-inverting. Skew is the spread of the
# late latencies. Slew is the largest at any pin of the tree, sinks included.
set failures {}
set line [string repeat - 112]
puts "Clock trees in mode $mode at the $corner corner"
puts $line
puts [format "%-12s %6s %6s %9s %9s %8s %9s %-34s %s" clock sinks pins "min/ns" "max/ns" "skew/ns" "slew/ns" "worst slew pin" result]
puts $line
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if {![llength $sources]} {
        continue
    }

    set sinks {}
    foreach pin [all_registers -clock $name -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_clock_gate]} {
            lappend sinks $pin
        }
    }

    # Registers on the falling edge would need the other edge's latency. The
    # scan lockup latches open on the falling edge by design and sit on the
    # launching flop's own leaf, so they are counted apart.
    set rising [all_registers -rise_clock $name -clock_pins]
    set falling 0
    set lockups 0
    foreach pin [all_registers -fall_clock $name -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {$pin in $rising || [get_property $cell is_memory]} {
            continue
        }
        if {[string match scan_lockup_* [get_full_name $cell]]} {
            incr lockups
        } else {
            incr falling
        }
    }
    if {$lockups} {
        puts "$name: $lockups scan lockup latches, not counted as sinks"
    }
    set tree [get_fanout -from $sources -flat]

    lassign [arrival_span $sinks] early_least late_least late_most latest_pin
    if {$name eq "core_clk" && $latest_pin ne ""} {
        set core_trace [clock_stages $latest_pin]
    }

    set slew_most ""
    set slew_pin ""
    foreach pin $tree {
        set slew [worst $pin slew max]
        if {$slew ne "" && ($slew_most eq "" || $slew > $slew_most)} {
            set slew_most $slew
            set slew_pin [get_full_name $pin]
        }
    }

    set faults {}
    if {$falling} {
        lappend faults "$falling falling-edge registers, whose latency this report does not measure"
    }
    if {$late_most eq ""} {
        lappend faults "the clock reaches no sink"
        set skew ""
    } else {
        set skew [expr {$late_most - $late_least}]
    }
    if {$name eq "core_clk"} {
        set core_sinks $sinks
        set core_view [list $early_least $late_most]
    }
    if {$name eq "core_clk" && $skew ne "" && $skew > $core_skew_limit} {
        lappend faults "skew over $core_skew_limit ns"
    }
    if {[dict exists $slew_limits $name] && $slew_most ne "" && $slew_most > [dict get $slew_limits $name]} {
        lappend faults "slew over the SDC's [dict get $slew_limits $name] ns"
    }
    foreach fault $faults {
        lappend failures "$name: $fault"
    }

    set cells {}
    foreach value [list $early_least $late_most $skew $slew_most] {
        lappend cells [expr {$value eq "" ? "-" : [format %.3f $value]}]
    }
    puts [format "%-12s %6d %6d %9s %9s %8s %9s %-34s %s" $name [llength $sinks] [llength $tree] {*}$cells \
        $slew_pin [expr {[llength $faults] ? "FAIL: [join $faults {; }]" : "ok"}]]
}
puts $line

# CORE INSERTION
# The table is the sign-off view, with the port's buf_2 and the 5% derates of
# the constraints. The insertion that the block gives the top counts from the
# core_clk pin driven by the top's clock buffer, without derates, since the top
# applies its own to the whole path.
if {[info exists core_sinks]} {
    unset_timing_derate
    set_driving_cell -lib_cell $core_pin_driver [get_ports core_clk]
    lassign [arrival_span $core_sinks] early_least late_least late_most
    if {$late_most eq ""} {
        lappend failures "core_clk: no insertion measured"
    } else {
        set verdict ok
        if {$late_most > $core_insertion_limit} {
            set verdict "FAIL: insertion over $core_insertion_limit ns"
            lappend failures "core_clk: insertion over $core_insertion_limit ns"
        }
        puts [format "core_clk insertion from the pin driven by %s, no derate: %.3f ns earliest, %.3f ns latest, %s" \
            $core_pin_driver $early_least $late_most $verdict]
        if {"" ni $core_view} {
            puts [format "core_clk in the sign-off view (buf_2 at the pin, 5%% derates): %.3f ns earliest, %.3f ns latest" \
                {*}$core_view]
        }
    }
}

# STAGES TO THE LATEST CORE SINK
if {[info exists core_trace]} {
    puts "core_clk stages to its latest sink (output pin, cell, arrival/ns, slew/ns)"
    foreach stage $core_trace {
        puts "    $stage"
    }
}

if {[llength $failures]} {
    puts "CLOCK REPORT FAIL in mode $mode at the $corner corner: [join $failures {, }]"
    exit 1
}
puts "CLOCK REPORT PASS in mode $mode at the $corner corner"
exit 0
