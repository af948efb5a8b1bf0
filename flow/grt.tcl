source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/antenna.tcl
source [file dirname [info script]]/trunk_route.tcl

set diode_master  sky130_fd_sc_hd__diode_2
set antenna_margin 10
set start_time    [clock seconds]

read_db $flow_out/repair.odb

# NET NAMES
# A SPEF reader takes a net that shares an instance's name for pins of that
# instance and drops its wires.
set block [ord::get_db_block]
set shared [lmap net [$block getNets] {expr {[$block findInst [$net getName]] ne "NULL" ? [$net getName] : [continue]}}]
if {[llength $shared]} {
    error "nets named like an instance: [lrange $shared 0 9]"
}

read_timing_views
set ::clock_tree_built 1
read_constraints

set_placement_padding -masters $tie_master -left 1 -right 1

# CLOCK NET RULES
# The tree builder gave the root net of every tree double spacing on met3
# and met4, about 500 nets. With the rule on the 33 of them over 400 um, the
# router kept overflowing and took it off one net at a time (GRT-0273), and
# with all of them it sent 468 nets on detours of up to 13 times their
# length. The rule stays on the trunk wires from the branch bank, the
# longest clock nets, and the others go back to the default rule.
set kept_rules 0
set dropped_rules 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    if {[string match core_clk_* [$net getName]]} {
        incr kept_rules
    } else {
        $net setNonDefaultRule NULL
        incr dropped_rules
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
repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10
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
# A margin of 30% put in 14,700 diodes, a fifth of the placed cells. The
# detailed route gets its own rounds, so the margin here is small.
set held [repair_antennas_in_fences $diode_master -iterations 5 -ratio_margin $antenna_margin]
check_placement -verbose
global_connect
release_cells $held

# REPAIR AFTER THE DIODES
# The diodes load the nets that they protect, and the slew misses rose from
# 12 to 2,365 after them in the first routed run. Cells are released before
# the incremental route starts, so that only the repaired nets are routed
# again.
estimate_parasitics -global_routing
puts "violations with the diodes: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance"
global_route -start_incremental
repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $flow_out/grt_congestion_diodes.rpt
set held [repair_antennas_in_fences $diode_master -iterations 2 -ratio_margin $antenna_margin]
check_placement -verbose
global_connect
release_cells $held

# REPORTS
# These read the routes of the pass above, before the core trunk's own
# route below.
check_antennas -report_file $flow_out/grt_antennas.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
puts "violations: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance, [sta::max_fanout_violation_count] fanout"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# CORE CLOCK ON THE GLOBAL ROUTES
# First as the flow times it, then as the specification gives the insertion:
# from the pin driven by a clkbuf_16, without derates.
source [file join [file dirname [info script]] .. scripts clock_trace.tcl]
lassign [core_arrival_range] earliest latest latest_pin
puts [format "core_clk on global routes: insertion %.3f ns, skew %.3f ns" $latest [expr {$latest - $earliest}]]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_16 [get_ports core_clk]
unset_timing_derate
lassign [core_arrival_range] earliest latest latest_pin
puts [format "core_clk on global routes, from the pin driven by a clkbuf_16 without derates: %.3f to %.3f ns" $earliest $latest]
foreach stage [clock_stages $latest_pin] {
    puts "    $stage"
}

# CORE TRUNK ON THE CLOCK LAYERS
# The router keeps a clock net on met3 and met4 only where those layers have
# room. The lane band's top rows and the centre column are full on both, and
# the trunk nets leave the mux there, so the router sent them down to met1 and
# met2: in the clean build of commit 32e9d0f one root's net had 1,594 um of
# met1 guides, whose detailed route put 51% of its 2,690 um on met1, and the
# latest sink read 4.025 ns (run trunk-route). Routed alone, with every other
# net set aside, the trunk nets take met3 and met4 only, on their shortest
# paths (that root's net 2,230 um in all). Those guides replace the trunk's,
# and the detailed router makes room for them among the signal wires, whose
# guides are kept.
route_alone [lmap net [$block getNets] {expr {[core_trunk_net $net] ? $net : [continue]}}] "core trunk"

write_db $flow_out/grt.odb
puts "grt: [expr {[clock seconds] - $start_time}] s"
