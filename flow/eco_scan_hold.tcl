source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_parasitics.tcl

# ECO STEP: HOLD AT SCAN INPUTS, IN SHIFT MODE, ONE CORNER
# The hold steps of eco.tcl keep some nets out of hold repair: the Gray
# pointers' synchronizer inputs, nets near a setup miss at ss, and the nets
# of crossing paths. A scan chain can pass through such a net: after the
# fifth round, u_lane7/probe_mismatch[3]'s scan input hung on the core reset
# synchronizer's output net, which also carries the reset crossing to the
# APB domain, and missed hold by 0.020 ns in shift at ff while every round
# left it to the report. This step gives each scan input (SCD) that misses
# hold, or comes within hold_margin of it, a delay cell in front of that pin
# alone, on a net of its own. A scan input is read only in shift mode, so
# the cell changes no functional path and no other load of the net.
set input_db  $::env(ECO_INPUT)
set output_db $::env(ECO_OUTPUT)
set eco_round $::env(ECO_ROUND)
set corner    $::env(ECO_CORNER)
set tag       scan_hold_${corner}_r$eco_round
set flow_sdc  [file join [file dirname $flow_sdc] ckd_shift.sdc]
set timing_corners [list $corner]
set delay_master sky130_fd_sc_hd__dlygate4sd3_1
# A scan input's delay cell changes no functional path, so its margin is
# wider than the other steps': in run root-split's trial round, scan inputs
# that this step read at more than 0.08 ns at ff missed by 0.005 ns once the
# round was routed (u_read_return/stage2_address[3]/SCD).
set hold_margin  0.15      ;# ns
set start_time   [clock seconds]
if {$corner ni {slow typical fast}} {
    error "ECO_CORNER is slow, typical or fast, not '$corner'"
}
dict set corner_libs typical $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib

# EXTRACTION, in a session of its own that writes nothing back (see eco.tcl)
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rcx_rules [dict create \
    slow $rcx_dir/rules.openrcx.sky130A.max.calibre \
    fast $rcx_dir/rules.openrcx.sky130A.min.calibre \
    typical $rcx_dir/rules.openrcx.sky130A.nom.calibre]
set spef_input $flow_out/eco_${tag}_input.spef
file delete $spef_input
set scratch [join [list \
    [list read_db $input_db] \
    [list define_process_corner -ext_model_index 0 X] \
    [list extract_parasitics -ext_model_file [dict get $rcx_rules $corner]] \
    [list write_spef $spef_input]] \n]
exec openroad -no_init -exit -threads [ord::thread_count] << $scratch > $flow_out/eco_${tag}_extract.log 2>@1

read_db $input_db
read_timing_views
set_placement_padding -masters $tie_master -left 1 -right 1
remove_fillers
raise_signal_estimate
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
read_routed_parasitics $spef_input $flow_out/eco_${tag}_estimate.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
raise_signal_estimate
puts [format "%s before: hold %.3f ns" $tag [expr {[sta::worst_slack_cmd min] * 1e9}]]

set block [ord::get_db_block]
set original {}
foreach inst [$block getInsts] {
    dict set original [$inst getName] 1
}

# SCAN INPUTS WITHIN THE MARGIN
set pins {}
foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max [expr {$hold_margin * 1e-9}]] {
    set pin [$path_end pin]
    if {![$pin is_top_level_port] && [get_property $pin lib_pin_name] eq "SCD"} {
        dict set pins [get_full_name $pin] $pin
        puts [format "scan input %s: hold %.3f ns" [get_full_name $pin] [expr {[$path_end slack] * 1e9}]]
    }
}
set mended 0
set dirty {}
dict for {name pin} $pins {
    incr mended
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set dirty [$net getName] $net
    insert_buffer -buffer_cell $delay_master -load_pins [list $pin] \
        -buffer_name eco_${tag}_$mended -net_name eco_${tag}_net_$mended
}
puts "scan inputs given a delay cell: $mended"

# LEGALIZATION, with every unchanged cell locked, and the old wires of the
# nets that lost a pin
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $original [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {$mended} {
    detailed_placement
}
check_placement -verbose
global_connect
dict for {name net} $dirty {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
# Only the changed nets are routed, as in flow/eco.tcl.
global_route -allow_congestion -end_incremental -congestion_report_file $flow_out/eco_${tag}_congestion.rpt
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts [format "%s after: hold %.3f ns (new cells on placement estimates)" $tag [expr {[sta::worst_slack_cmd min] * 1e9}]]
write_db $output_db
puts "eco $tag: [expr {[clock seconds] - $start_time}] s"
