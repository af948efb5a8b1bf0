source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/antenna.tcl

set diode_master  sky130_fd_sc_hd__diode_2
set route_end_iteration 64
set antenna_rounds 3
set start_time    [clock seconds]

read_db $flow_out/grt.odb
read_timing_views
set ::clock_tree_built 1
read_constraints

set_placement_padding -masters $tie_master -left 1 -right 1

# DETAILED ROUTE
# Layers come from set_routing_layers in read_constraints, met1 to met4.
set route_args [list -droute_end_iter $route_end_iteration -verbose 1 \
    -output_drc $flow_out/route_drc.rpt -output_maze $flow_out/route_maze.log]
detailed_route {*}$route_args
puts "detailed route: [drt::detailed_route_num_drvs] violations, [expr {[clock seconds] - $start_time}] s"

# ANTENNAS
# Wires that the detailed router bends away from their guides can break a
# ratio that global routing met. A round of diodes and routing follows any
# violation, and up to antenna_rounds of them, since each round reroutes
# nets beside the new diodes. The first round left 3 of 79 nets.
set antenna_nets [check_antennas -report_file $flow_out/route_antennas.rpt]
set round 0
while {$antenna_nets > 0 && $round < $antenna_rounds} {
    incr round
    set held [repair_antennas_in_fences $diode_master -ratio_margin 30]
    check_placement -verbose
    global_connect
    release_cells $held
    detailed_route {*}$route_args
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
puts "route: [expr {[clock seconds] - $start_time}] s"
