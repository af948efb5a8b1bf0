# Stages of the clock path from the port to a sink pin, as lines of cell
# output, cell type, late rising arrival and slew in ns. A clock mux is
# followed through its functional input A0, a clock gate through CLK.
proc clock_stages {sink} {
    set stages {}
    set pin $sink
    while {1} {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {![llength $drivers]} {
            break
        }
        set driver [lindex $drivers 0]
        set cell [get_cells -of_objects $driver]
        set type [get_property $cell ref_name]
        lappend stages [format "%-48s %-30s %7.3f %7.3f" [get_full_name $driver] $type \
            [get_property $driver arrival_max_rise] [get_property $driver slew_max_rise]]
        set next ""
        foreach input [get_pins -of_objects $cell -filter "direction==input"] {
            if {[get_property $input lib_pin_name] in {A A0 CLK}} {
                set next $input
                if {[get_property $input lib_pin_name] ne "A"} {
                    break
                }
            }
        }
        if {$next eq ""} {
            break
        }
        set pin $next
    }
    set stages [lreverse $stages]
    lappend stages [format "%-48s %-30s %7.3f %7.3f" [get_full_name $sink] sink \
        [get_property $sink arrival_max_rise] [get_property $sink slew_max_rise]]
    return $stages
}

# Earliest and latest late rising arrival over the core sinks (registers and
# SRAM clock pins, not the clock gates), with the latest sink's pin.
proc core_arrival_range {} {
    set earliest ""
    set latest ""
    set latest_pin ""
    foreach pin [all_registers -rise_clock core_clk -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            continue
        }
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
            set latest_pin $pin
        }
    }
    return [list $earliest $latest $latest_pin]
}
