source [file dirname [info script]]/settings.tcl

set handoff_dir $flow_out/handoff
set mode        [file rootname [file tail $flow_sdc]]

# The SDC sets its port budgets from the clock arrivals of this layout, so
# it is read on the slow corner's extracted parasitics and written out with
# the budgets resolved.
set timing_corners slow
read_db $flow_out/final.odb
read_timing_views
read_spef $handoff_dir/${design_name}_slow.spef
set ::clock_tree_built 1
read_constraints
write_sdc -no_timestamp $handoff_dir/$mode.sdc
