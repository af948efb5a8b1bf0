source [file dirname [info script]]/settings.tcl

read_db $flow_out/place.odb
read_timing_views
read_constraints

set_placement_padding -masters $tie_master -left 1 -right 1
set block [ord::get_db_block]

# CORE CLOCK MUX
# The tree builder drags the port mux to the middle of its sinks, which left
# the port driving an unbuffered wire of 0.9 mm. The mux is held at the south
# centre, just above the lane band, while the tree is built.
set mux_inst [$block findInst u_core_clk_mux/u_cell]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set band_top [[lindex [[$block findRegion lane0] getBoundaries] 0] yMax]
$mux_inst setLocation [$pin_box xMin] $band_top
$mux_inst setPlacementStatus FIRM

# CLOCK TREES
# A stock tree for every clock, rooted where each clock leaves its port mux.
repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels -repair_clock_nets

# ROOT BUFFER
# The mux cannot drive the long wire to the roots that the tree builder puts
# in the middle of the sinks, so a strong buffer beside it takes that wire.
# It goes in after the tree, which finds no clock net behind it before.
set mux_pin [get_pins u_core_clk_mux/u_cell/X]
set mux_box [$mux_inst getBBox]
insert_buffer -buffer_cell $cts_root_buffer -net [get_nets -of_objects $mux_pin] -buffer_name core_clk_root
set root_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $mux_pin] -filter "direction == input"]]
set root_inst [$block findInst [get_full_name $root_buffer]]
$root_inst setLocation [$mux_box xMax] [$mux_box yMin]
$root_inst setPlacementStatus PLACED
$mux_inst setPlacementStatus PLACED

# The SDC takes its port references from the built tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# LEGALIZATION
adopt_lane_cells
detailed_placement
check_placement -verbose
write_db $flow_out/cts_trial.odb

# CORE INSERTION AND SKEW
estimate_parasitics -placement
report_clock_latency -clocks core_clk

# Latency from the core_clk port to every register and SRAM clock pin,
# late arrivals at the slow corner
set sram_cells [get_cells -filter "ref_name =~ sky130_sram_*"]
set flop_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend flop_pins $pin
    }
}
set sinks [dict create flops $flop_pins srams [get_pins -of_objects $sram_cells -filter "name =~ clk*"]]
set all_latencies {}
dict for {kind pins} $sinks {
    set latencies {}
    set slowest ""
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            error "no core_clk arrival at [get_full_name $pin]"
        }
        lappend latencies $arrival
        if {$arrival == [tcl::mathfunc::max {*}$latencies]} {
            set slowest [get_full_name $pin]
        }
    }
    set all_latencies [concat $all_latencies $latencies]
    puts [format "core_clk %-5s %6d sinks, latency %.3f to %.3f ns, slowest %s" $kind [llength $latencies] \
        [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $slowest]
}
set insertion [tcl::mathfunc::max {*}$all_latencies]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_latencies]}]
puts [format "core_clk insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" \
    $insertion $core_latency_limit $skew $core_skew_limit]

# STROBE TREES
for {set d 0} {$d < $lane_count} {incr d} {
    set latencies [lmap pin [all_registers -clock phy_rd${d}_clk -clock_pins] {get_property $pin arrival_max_rise}]
    puts [format "phy_rd%d_clk %5d sinks, latency %.3f to %.3f ns" $d [llength $latencies] \
        [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}

report_tns
report_wns
report_worst_slack -max
