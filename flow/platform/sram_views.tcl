#!/usr/bin/env tclsh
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
    # The 0.04 ns max_transition on the address and mask pins is met by no
    # kit cell and stops repair_design at the slow corner; the SDC sets the
    # limit for those pins instead.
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
    # The kit's LEF has no antenna values, so the router and repair_antennas
    # would see no gate behind the SRAM inputs.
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
