#!/usr/bin/env tclsh
# Writes run-time copies of the SRAM views into the folder given as the only
# argument. The Liberty copy drops the 0.04 ns max_transition on the macro
# pins, which no standard cell can meet and which stops repair_design at the
# slow corner; the SDC sets the limit instead. The LEF copy gives every input
# pin ANTENNAGATEAREA 0.06, so that the router and repair_antennas see the
# gates behind the pins.

set out_dir [lindex $argv 0]
set macro_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set macros {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
file mkdir $out_dir

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

foreach macro $macros {
    # LIBERTY
    set removed 0
    set lines {}
    foreach line [split [read_file $macro_dir/lib/${macro}_TT_1p8V_25C.lib] "\n"] {
        if {[regexp {^\s+max_transition\s*:\s*0\.04\s*;} $line]} {
            incr removed
            continue
        }
        lappend lines $line
    }
    if {$removed == 0} {
        error "$macro: no pin max_transition found in the Liberty view"
    }
    write_file $out_dir/${macro}_TT_1p8V_25C.lib [join $lines "\n"]

    # LEF
    set added 0
    set lines {}
    foreach line [split [read_file $macro_dir/lef/${macro}.lef] "\n"] {
        lappend lines $line
        if {[regexp {^\s+DIRECTION\s+INPUT\s*;} $line]} {
            lappend lines "      ANTENNAGATEAREA 0.06 ;"
            incr added
        }
    }
    if {$added == 0} {
        error "$macro: no input pin found in the LEF view"
    }
    write_file $out_dir/${macro}.lef [join $lines "\n"]
    puts "$macro: $removed pin limits removed, $added input pins given a gate area"
}
