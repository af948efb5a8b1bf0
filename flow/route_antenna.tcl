source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/antenna.tcl

set diode_master  sky130_fd_sc_hd__diode_2
set route_end_iteration 64
set antenna_rounds 3
set antenna_margin 10
set start_time    [clock seconds]

read_db [route_input $flow_out/droute.odb]
read_timing_views
set ::clock_tree_built 1
read_constraints

set_placement_padding -masters $tie_master -left 1 -right 1
set route_args [list -droute_end_iter $route_end_iteration -verbose 1 \
    -output_drc $flow_out/route_drc.rpt -output_maze $flow_out/route_maze.log]

# ANTENNAS
# Global routing repairs antennas with a small margin only, so the detailed
# routes are checked and mended here. A round of diodes and routing follows
# any violation, and up to antenna_rounds of them, since each round reroutes
# nets beside the new diodes. In the first routed run the first round left
# 8 of 121 nets and the second none.
# A resumed session routes its round's diodes first (flow/route_session.sh).
set round [route_state]
if {[route_resumed]} {
    route_retrying_access $round
    puts "antenna round $round: [drt::detailed_route_num_drvs] routing violations"
}
set antenna_nets [check_antennas -report_file $flow_out/route_antennas.rpt]
while {$antenna_nets > 0 && $round < $antenna_rounds} {
    incr round
    set held [repair_antennas_in_fences $diode_master -ratio_margin $antenna_margin]
    check_placement -verbose
    global_connect
    release_cells $held
    route_retrying_access $round
    puts "antenna round $round: [drt::detailed_route_num_drvs] routing violations"
    set antenna_nets [check_antennas -report_file $flow_out/route_antennas.rpt]
}
puts "antenna violations after routing: $antenna_nets nets"

write_db $flow_out/route.odb

# TIMING
# Extraction drops the router's patches, so it runs only after the database
# is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
puts "antenna: [expr {[clock seconds] - $start_time}] s"
