source [file dirname [info script]]/settings.tcl

set route_end_iteration 64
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

write_db $flow_out/droute.odb
