source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/antenna.tcl

set diode_master  sky130_fd_sc_hd__diode_2
set ndr_min_span  400.0     ;# um, pin box half perimeter of a clock net that keeps its rule
set start_time    [clock seconds]

read_db $flow_out/repair.odb

# NET NAMES
# The trunk buffers of the core tree and their output nets share names
# (core_clk_east and the like). A SPEF reader takes the net's inner nodes
# (core_clk_east:36) for pins of the instance and drops them, with the
# trunk's wires, so each such net gets a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "nets renamed: $renamed"

read_timing_views
set ::clock_tree_built 1
read_constraints

set_placement_padding -masters $tie_master -left 1 -right 1

# CLOCK NET RULES
# The tree builder gave the root net of every tree double spacing on met3
# and met4, close to 500 nets. Most are short gated nets in the lane band,
# and with them the router cleared its overflow only by sending 468 nets on
# detours of up to 13 times their length (6 mm for a 0.5 mm net). Clock nets
# shorter than ndr_min_span go back to the default rule.
set dbu [$block getDbUnitsPerMicron]
set kept_rules 0
set dropped_rules 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < $ndr_min_span * $dbu} {
        $net setNonDefaultRule NULL
        incr dropped_rules
    } else {
        incr kept_rules
    }
}
puts "clock net rules: $kept_rules kept, $dropped_rules dropped"

# LANE FENCES
# The fences have done their work once the tree and its repair are legal.
# Kept, they filled up with antenna diodes, and legalization after the
# repair then found no room for a lane's own flops (DPL-0017).
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete $flow_out/grt_congestion.rpt
global_route -verbose -congestion_report_file $flow_out/grt_congestion.rpt

# REPAIR ON THE GLOBAL ROUTES
# Placement estimates every wire on one layer's resistance. On the global
# routes 6,350 pins were over the slew limit, so electrical repair and timing
# repair run again on the routed estimate, and the moved nets are routed
# again incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $flow_out/grt_congestion_repair.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout
puts "violations after repair: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance"
global_route -start_incremental
repair_timing -setup -setup_margin 0.1 -verbose
repair_timing -hold -hold_margin 0.05 -setup_margin 0.1 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $flow_out/grt_congestion_timing.rpt

# ANTENNAS
set held [repair_antennas_in_fences $diode_master -iterations 5 -ratio_margin 30]

check_placement -verbose
global_connect
release_cells $held

write_db $flow_out/grt.odb

# REPORTS
check_antennas -report_file $flow_out/grt_antennas.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
puts "violations: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance, [sta::max_fanout_violation_count] fanout"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
puts "grt: [expr {[clock seconds] - $start_time}] s"
