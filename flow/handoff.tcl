source [file dirname [info script]]/settings.tcl

set corner      [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set handoff_dir $flow_out/handoff
file mkdir $handoff_dir

# The typical corner serves only the hand-off views, so its Liberty is added
# here and not in the settings that every stage reads.
dict set corner_libs typical $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib

# One corner a session, since a second corner loaded beside it leaks its
# clock-to-output times into the first one's model.
set timing_corners [list $corner]
read_db $flow_out/final.odb
read_timing_views
set ::clock_tree_built 1

# ABSTRACT AND NETLISTS
# The bloated abstract blocks only the box that the layout occupies, which
# ends 19.5 um short of the east edge, where there are no pins, and so leaves
# met1 to met4 open there. Every blocked layer is widened to the whole die.
# Met5 keeps only the supply straps, so that the level above can route
# between them.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_name.lef
    set lef_file [open $handoff_dir/$design_name.lef]
    set lines [split [read $lef_file] \n]
    close $lef_file
    set die_rect "RECT [join [ord::get_die_area] { }] ;"
    set kept {}
    set in_obstruction 0
    set layer ""
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {[regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
            set layer ""
        } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            if {$layer ne "met5"} {
                lappend kept $line "     $die_rect"
            }
            continue
        }
        if {$in_obstruction && ($layer eq "met5" || [regexp {^\s*RECT\s} $line])} {
            continue
        }
        lappend kept $line
    }
    set lef_file [open $handoff_dir/$design_name.lef w]
    puts -nonewline $lef_file [join $kept \n]
    close $lef_file

    file copy -force $flow_out/final.v $handoff_dir/$design_name.v
    file copy -force $flow_out/final_pg.v $handoff_dir/${design_name}_pg.v
    file copy -force $flow_out/final.gds $handoff_dir/$design_name.gds
}

# PARASITICS
# The kit's rules for each corner, as sign-off extracts them. Extraction
# alone leaves the timer without parasitics, so the SPEF is read back. It
# also drops the router's patches from the database in memory, so this
# session must never write the database.
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rcx_rules [dict create \
    slow    $rcx_dir/rules.openrcx.sky130A.max.calibre \
    typical $rcx_dir/rules.openrcx.sky130A.nom.calibre \
    fast    $rcx_dir/rules.openrcx.sky130A.min.calibre]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file [dict get $rcx_rules $corner]
write_spef $handoff_dir/${design_name}_$corner.spef
read_spef $handoff_dir/${design_name}_$corner.spef
report_parasitic_annotation

# TIMING MODEL
# The model is written without the SDC's input driving cells, whose delay it
# would add to every input arc, and without derates and uncertainty, which
# the level above applies to the model's arcs itself.
set sdc_file [open $flow_sdc]
set sdc_lines [split [read $sdc_file] \n]
close $sdc_file
set model_sdc $flow_out/handoff_model.sdc
set sdc_file [open $model_sdc w]
puts $sdc_file [join [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell\s}] \n]
close $sdc_file
set flow_sdc $model_sdc
read_constraints
unset_timing_derate
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $handoff_dir/${design_name}_$corner.lib
report_worst_slack -max
report_worst_slack -min
