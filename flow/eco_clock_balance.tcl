source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../scripts/clock_trace.tcl

# ECO STEP: CORE CLOCK BALANCE AT SS, ON THE ROUTED DATABASE
# The tree stage pads early taps and leaves on placement parasitics, and on
# the routed wires those pads no longer fit: on run planned-tree, both of the
# latest paths after routing ran through a pad, and the core sinks' late
# arrivals spread by 0.681 ns in the sign-off view, against the
# specification's 0.6 ns. This step pads the early part of the tree up toward
# the latest sink on the routed database's own extraction, without moving the
# latest: a clock cell in front of the clock input of the highest tree cell
# (branch, relay, tap, clock gate, leaf, or a sink itself) whose whole subtree
# is early and can take the delay. It plans at ss only, where the spread and
# the insertion are largest; tt and ff are judged by the checks after the
# round and by sign-off, which times every corner (on release 1.2 this step
# alone, at ss, met the skew limit at all three).
#
# Each pad sits beside the cell that it feeds, on a net of its own; the
# cell's old input net now ends at the pad's input, where its pin was. A pad
# is a single cell chosen from clkbuf_1 to clkbuf_16 and clkdlybuf4s* by the
# delay that the timer reads across it with each in place (the arrival at the
# fed cell's clock input less that at the pad's input); where one is not
# enough, another goes in front of it, up to pad_stages_most. The net that
# lost a pin also lost its extracted parasitics in the timer, so the step's
# extraction of its input (the kit's maximum rules, which sign-off takes at
# ss) is read again after each pass, before the spread is measured and the
# next pass planned; the pads' own pins are not in it and read as on their
# net's driver.
#
# A pad point must lie within pad_reach of its input net's driver, so that
# the net's extracted wire still describes it; beyond that, its children are
# padded instead. Sinks on a long net are padded at the sink.
set input_db  $::env(ECO_INPUT)
set output_db $::env(ECO_OUTPUT)
set eco_round $::env(ECO_ROUND)
set corner    slow
set tag       clock_balance_r$eco_round
set timing_corners [list $corner]
set clock_name core_clk
set skew_target 0.52      ;# ns at ss, against the specification's 0.6
set latest_margin 0.02    ;# ns that a padded subtree keeps below the latest sink
set pad_reach   150.0     ;# um from the input net's driver to a pad point
set pad_masters {
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_1
    sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
}
set pad_stages_most 3
set pad_least   0.20      ;# ns of room that a pad point needs, above the least pad's delay
set start_time [clock seconds]

# EXTRACTION, in a session of its own that writes nothing back (see eco.tcl)
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set spef_input $flow_out/eco_${tag}_input.spef
file delete $spef_input
set scratch [join [list \
    [list read_db $input_db] \
    [list define_process_corner -ext_model_index 0 X] \
    [list extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.max.calibre] \
    [list write_spef $spef_input]] \n]
exec openroad -no_init -exit -threads [ord::thread_count] << $scratch > $flow_out/eco_${tag}_extract.log 2>@1

read_db $input_db
read_timing_views
set_placement_padding -masters $tie_master -left 1 -right 1
remove_fillers
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
estimate_parasitics -placement
read_spef $spef_input
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set original {}
foreach inst [$block getInsts] {
    dict set original [$inst getName] 1
}

# CLOCK TREE
# Each sink (register or SRAM clock pin, clock gates not counted, as in the
# clock report) is followed up to the clock mux. A node is a sink pin or the
# instance of a tree cell, whose clock input is A of a buffer or CLK of a
# gate.
proc late {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) >= 1e6} {
        error "no late arrival at [get_full_name $pin]"
    }
    return $value
}
proc clock_input {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin lib_pin_name] in {A CLK}} {
            return $pin
        }
    }
    error "no clock input on [get_full_name $cell]"
}
proc sink_pins {} {
    set sinks {}
    foreach pin [all_registers -clock $::clock_name -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_clock_gate]} {
            lappend sinks $pin
        }
    }
    return $sinks
}
proc build_tree {} {
    set ::parent [dict create]
    set ::members [dict create]
    set ::node_pin [dict create]
    foreach pin [sink_pins] {
        set arrival [late $pin]
        set node [get_full_name $pin]
        dict set ::node_pin $node $pin
        dict lappend ::members $node $arrival
        set input $pin
        while {1} {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"]
            if {![llength $driver]} {
                break
            }
            set cell [get_cells -of_objects $driver]
            set up [get_full_name $cell]
            if {[get_property $cell ref_name] eq "sky130_fd_sc_hd__mux2_8" || [string match *clk_mux* $up]} {
                dict set ::parent $node ""
                break
            }
            if {![dict exists $::parent $node]} {
                dict set ::parent $node $up
            }
            dict lappend ::members $up $arrival
            set node $up
            set input [clock_input $cell]
            dict set ::node_pin $node $input
        }
    }
    set ::children [dict create]
    dict for {node up} $::parent {
        if {$up ne ""} {
            dict lappend ::children $up $node
        }
    }
}
proc spread {} {
    set arrivals {}
    set ::latest_pin ""
    foreach pin [sink_pins] {
        set arrival [late $pin]
        if {$::latest_pin eq "" || $arrival > $latest} {
            set ::latest_pin $pin
            set latest $arrival
        }
        lappend arrivals $arrival
    }
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}
proc show_latest {} {
    puts "stages to the latest sink (output pin, cell, arrival/ns, slew/ns):"
    foreach stage [clock_stages $::latest_pin] {
        puts "    $stage"
    }
}
proc node_input {node} {
    return [dict get $::node_pin $node]
}
# A pin's place: the middle of its shapes, or of its cell where it has none
proc pin_point {iterm} {
    set point [$iterm getAvgXY]
    if {[llength $point] == 3 && [lindex $point 0]} {
        return [lrange $point 1 2]
    }
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Distance in um from the driver of a node's clock input to that input
proc reach {node} {
    set iterm [sta::sta_to_db_pin [node_input $node]]
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            lassign [pin_point $other] x0 y0
            lassign [pin_point $iterm] x1 y1
            return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
        }
    }
    return 0.0
}

# PLAN AND PADS
# From the top: a node whose subtree is all at or above the low bound is
# left alone; one whose latest sink can take the pad that its earliest needs
# is padded; any other, or one where no pad fits, is passed to its children.
proc balance {low high} {
    set ::padded 0
    foreach {node up} $::parent {
        if {$up eq ""} {
            balance_node $node $low $high
        }
    }
    return $::padded
}
proc balance_node {node low high} {
    set arrivals [dict get $::members $node]
    set least [tcl::mathfunc::min {*}$arrivals]
    set most [tcl::mathfunc::max {*}$arrivals]
    if {$least >= $low} {
        return
    }
    set need [expr {$low - $least}]
    set room [expr {$high - $most}]
    set leaf [expr {![dict exists $::children $node]}]
    if {$need <= $room && $room >= $::pad_least && ($leaf || [reach $node] <= $::pad_reach)} {
        set added [pad_node $node $need $room]
        if {[llength $added]} {
            incr ::padded
            puts [format "  %-60s %5d sinks, needs %.3f ns, room %.3f ns: %s" $node [llength $arrivals] $need $room $added]
            return
        }
    }
    if {$leaf} {
        puts [format "cannot pad %s: needs %.3f ns, room %.3f ns" $node $need $room]
        incr ::unpadded
        return
    }
    foreach child [dict get $::children $node] {
        balance_node $child $low $high
    }
}

# PADS
set pad_count 0
proc add_pad {node master} {
    set block [ord::get_db_block]
    set iterm [sta::sta_to_db_pin [node_input $node]]
    set net [$iterm getNet]
    set name eco_${::tag}_pad_[incr ::pad_count]
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set pad_net [odb::dbNet_create $block ${name}_net]
    $pad_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $pad_net
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $pad_net
    lassign [pin_point $iterm] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    dict set ::dirty [$net getName] $net
    return $pad
}
# Take a pad out again, its load back on the pad's input net
proc remove_pad {pad} {
    set input_net [[$pad findITerm A] getNet]
    set pad_net [[$pad findITerm X] getNet]
    set loads {}
    foreach iterm [$pad_net getITerms] {
        if {[$iterm getInst] ne $pad} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $pad
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbNet_destroy $pad_net
    incr ::pad_count -1
}
# Pad a node by a delay within need..room. A pad's delay is read as the
# arrival at the node's clock input less that at the pad's input: the net
# that now feeds the pad lost its extracted parasitics with the pin that
# moved, so arrivals above the pad read early until the extraction is read
# again at the end of the pass.
proc pad_node {node need room} {
    set input [node_input $node]
    set goal [expr {$need + 0.3 * ($room - $need)}]
    set added {}
    for {set stage 0} {$stage < $::pad_stages_most} {incr stage} {
        set pad [add_pad $node [lindex $::pad_masters 0]]
        set pad_input [get_pins [$pad getName]/A]
        set best ""
        set best_gap ""
        foreach master $::pad_masters {
            $pad swapMaster [[ord::get_db] findMaster $master]
            set shift [expr {[late $input] - [late $pad_input]}]
            if {$shift > $room} {
                continue
            }
            set gap [expr {abs($shift - $goal)}]
            if {$best eq "" || $gap < $best_gap} {
                set best $master
                set best_gap $gap
                set best_shift $shift
            }
        }
        if {$best eq ""} {
            remove_pad $pad
            return $added
        }
        $pad swapMaster [[ord::get_db] findMaster $best]
        lappend added [list [$pad getName] $best [format %.3f $best_shift]]
        if {$best_shift >= $need} {
            return $added
        }
        # The next pad goes in front of this one
        set node [$pad getName]
        set input $pad_input
        dict set ::node_pin $node $input
        set need [expr {$need - $best_shift}]
        set room [expr {$room - $best_shift}]
        set goal [expr {$need + 0.3 * ($room - $need)}]
    }
    puts "$::pad_stages_most pads are not enough in front of $node"
    incr ::short
    return $added
}

set dirty [dict create]
set unpadded 0
set short 0
lassign [spread] least most count
puts [format "%s before: %d sinks, late arrivals %.3f to %.3f ns, skew %.3f ns" $tag $count $least $most [expr {$most - $least}]]
set passes 2
show_latest
for {set pass 1} {$pass <= $passes} {incr pass} {
    build_tree
    lassign [spread] least most count
    set high [expr {$most - $latest_margin}]
    set low [expr {$most - $skew_target}]
    puts [format "pass %d: bound %.3f to %.3f ns" $pass $low $high]
    puts "pass $pass: [balance $low $high] points padded"
    # The extraction again, for the nets that lost theirs with a moved pin;
    # a pad's pins are not in it and read as on the driver.
    read_spef $spef_input
    lassign [spread] least most count
    puts [format "%s after pass %d: late arrivals %.3f to %.3f ns, skew %.3f ns" $tag $pass $least $most [expr {$most - $least}]]
    show_latest
}
puts "pads: $pad_count; sinks that no pad could reach: $unpadded; points short of their pad: $short"

# LEGALIZATION, with every unchanged cell locked, and the old wires of the
# nets that lost a pin
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $original [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {$pad_count} {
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
lassign [spread] least most count
puts [format "%s legalized: late arrivals %.3f to %.3f ns, skew %.3f ns (pads on placement estimates)" $tag $least $most [expr {$most - $least}]]
write_db $output_db
puts "eco $tag: [expr {[clock seconds] - $start_time}] s"
