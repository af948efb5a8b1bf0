source [file dirname [info script]]/settings.tcl

# ECO STEP: SLEW ON LONG WIRES AT SS, BEFORE THE THIRD ROUND'S REPAIR
# Sign-off on the second round's layout found 46 pins over the SDC's 0.75 ns
# slew limit at ss_100C_1v60, on two kinds of net that the steps of eco.tcl
# leave as they are:
#  - Clock nets of the trunk and branches whose driver is already a clkbuf_16
#    and whose routed wire runs a millimetre or more (0.43 to 0.53 pF and 0.9
#    to 1.6 kohm at ss): the driver's own output slew is 0.67 to 0.85 ns. The
#    loads are grouped into parts within part_radius. A part near the driver
#    stays on it. A far part within clone_reach gets a clone of the driver,
#    beside it and on the same input, so that its sinks keep their number of
#    stages and the driver's load is shared. A part further away gets a clock
#    buffer halfway to it: one clkbuf_16 driving 1.4 mm alone still gave 0.81
#    ns at the far end. Where all the loads are far and the driver is the
#    only load of its input net, the driver itself moves halfway to them.
#    A first try that gave every far part a buffer halfway added a stage
#    under the read return's stage gates and took the core tree's insertion
#    from 4.119 to 4.411 ns and its skew from 0.717 to 1.065 ns at ss. In a
#    second, a clone beside the driver drove four gates 1,007 um away within
#    the limit, but the route of another to one gate 1,157 um away took 3.5
#    kohm and 0.52 pF and gave 1.90 ns at ss; hence clone_reach.
#  - Signal nets of lane cells that stand outside their lane tile, which
#    electrical repair upsizes and eco.tcl then gives back their old master
#    (a resized cell may move, and must not move further from its tile). A
#    buffer with a name outside the lanes goes halfway along each such net.
# The step runs at ss in mode func, in a session of its own; the hold steps of
# eco.tcl follow it in the same round.
set input_db  $::env(ECO_INPUT)
set output_db $::env(ECO_OUTPUT)
set eco_round $::env(ECO_ROUND)
set tag       electrical_r$eco_round
set corner    slow
set flow_sdc  [file join [file dirname $flow_sdc] ckd_func.sdc]
set timing_corners [list $corner]

set clock_buffer    sky130_fd_sc_hd__clkbuf_16
set signal_buffer   sky130_fd_sc_hd__buf_4
set slew_limit      0.75       ;# ns, the SDC's limit on every pin at ss
set slew_target     0.70       ;# ns, nets under it are left as routed
set part_radius     250.0      ;# um, half the diagonal of a part's box at most
set near_distance   300.0      ;# um, a part nearer than this to the driver stays on it
set clone_reach     1100.0     ;# um, a far part nearer than this gets a clone of the driver
set start_time      [clock seconds]

# EXTRACTION, in a session of its own that writes nothing back (see eco.tcl)
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set spef_input $flow_out/eco_${tag}_input.spef
file delete $spef_input
set scratch [join [list \
    [list read_db $input_db] \
    [list define_process_corner -ext_model_index 0 X] \
    [list extract_parasitics -ext_model_file $rcx_rules] \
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
set dbu   [$block getDbUnitsPerMicron]
set original {}
foreach inst [$block getInsts] {
    dict set original [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set net_pins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set net_pins [$net getName] [lsort [concat \
            [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
            [lmap bterm [$net getBTerms] {$bterm getName}]]]
    }
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc iterm_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [iterm_point $iterm] px py
        incr x $px
        incr y $py
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Half the diagonal of the loads' box, in database units
proc radius {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [iterm_point $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {hypot([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 2}]
}

# Loads grouped in the order of the net's pins: each joins the first part
# whose first load lies within the limit, or starts a part of its own
proc compact_parts {loads limit} {
    set parts {}
    foreach load $loads {
        lassign [iterm_point $load] x y
        set placed 0
        for {set i 0} {$i < [llength $parts]} {incr i} {
            lassign [iterm_point [lindex $parts $i 0]] sx sy
            if {hypot($x - $sx, $y - $sy) <= $limit} {
                lset parts $i [concat [lindex $parts $i] [list $load]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend parts [list $load]
        }
    }
    return $parts
}

proc net_loads {net out} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $out && [$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Worst slew at a net's loads, diodes included, as the SDC's limit counts
proc worst_load_slew {net out} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {$iterm eq $out || ![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin ne ""} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

set buffers 0
proc add_buffer {master net loads x y signal_type} {
    incr ::buffers
    set block [ord::get_db_block]
    set name eco_${::tag}_buffer_$::buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType $signal_type
    foreach load $loads {
        $load disconnect
        $load connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# A clone of a clock driver on the same inputs, beside it, driving the loads
set clones 0
proc add_clone {driver loads} {
    incr ::clones
    set block [ord::get_db_block]
    set name eco_${::tag}_clone_$::clones
    set clone [odb::dbInst_create $block [$driver getMaster] $name]
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    [output_iterm $clone] connect $net
    $clone setLocation {*}[$driver getLocation]
    $clone setPlacementStatus PLACED
    return $clone
}

# CLOCK NETS
set clock_nets 0
set moved {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {__(clkbuf|clkinv|dlclkp|sdlclkp)_} $master]} {
        continue
    }
    set out [output_iterm $inst]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        continue
    }
    set net [$out getNet]
    set out_pin [get_pins -quiet [$inst getName]/[[$out getMTerm] getName]]
    if {$out_pin eq "" || ![llength [get_property $out_pin clocks]]} {
        continue
    }
    set worst [worst_load_slew $net $out]
    if {$worst <= $slew_target} {
        continue
    }
    incr clock_nets
    set loads [net_loads $net $out]
    puts [format "clock net %s: %d loads, slew %.3f ns, driver %s %s, output slew %.3f ns" [$net getName] \
        [llength $loads] $worst [$inst getName] $master [get_property $out_pin slew_max]]
    if {$master ne $clock_buffer} {
        puts "  left: the driver is not a $clock_buffer"
        continue
    }
    lassign [iterm_point $out] x0 y0
    set near {}
    set far {}
    foreach part [compact_parts $loads [expr {$part_radius * $dbu}]] {
        lassign [centroid $part] x1 y1
        set distance [expr {hypot($x1 - $x0, $y1 - $y0)}]
        set spread [radius $part]
        if {$distance <= max(2 * $spread, $near_distance * $dbu)} {
            puts [format "  %d loads within %.0f um, %.0f um away: left on the driver" \
                [llength $part] [expr {$spread / $dbu}] [expr {$distance / $dbu}]]
            lappend near $part
        } else {
            lappend far [list $part $distance $spread $x1 $y1]
        }
    }
    set input_net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input_net [$iterm getNet]
        }
    }
    if {![llength $near] && [llength $far] == 1 && $input_net ne "NULL"
            && [llength [net_loads $input_net NULL]] == 1} {
        lassign [lindex $far 0] part distance spread x1 y1
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + ($x1 - $x0) / 2}] [expr {$y + ($y1 - $y0) / 2}]
        lappend moved $inst
        puts [format "  %d loads within %.0f um, %.0f um away: driver moved halfway to them" \
            [llength $part] [expr {$spread / $dbu}] [expr {$distance / $dbu}]]
        continue
    }
    # With no part near it, the driver keeps the nearest part
    if {![llength $near]} {
        set far [lsort -real -index 1 $far]
        lassign [lindex $far 0] part distance spread
        puts [format "  %d loads within %.0f um, %.0f um away: the nearest part, left on the driver" \
            [llength $part] [expr {$spread / $dbu}] [expr {$distance / $dbu}]]
        set far [lrange $far 1 end]
    }
    foreach item $far {
        lassign $item part distance spread x1 y1
        if {$distance <= $clone_reach * $dbu} {
            set clone [add_clone $inst $part]
            puts [format "  %d loads within %.0f um, %.0f um away: %s beside the driver" \
                [llength $part] [expr {$spread / $dbu}] [expr {$distance / $dbu}] [$clone getName]]
        } else {
            set buffer [add_buffer $clock_buffer $net $part [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] CLOCK]
            puts [format "  %d loads within %.0f um, %.0f um away: %s halfway" \
                [llength $part] [expr {$spread / $dbu}] [expr {$distance / $dbu}] [$buffer getName]]
        }
    }
}
puts "clock nets over $slew_target ns at ss: $clock_nets"

# SIGNAL NETS
# Signal nets of lane cells that stand outside their lane tile, over the
# target: electrical repair in eco.tcl upsizes their drivers and then gives
# them their old master back. Any other signal net over the SDC's limit
# itself, which eco.tcl's repair would have mended, is buffered too, so that
# nothing over the limit is left to a later step's estimate. Each gets a
# buffer halfway from the driver to the middle of its loads, named outside
# the lanes.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $flow_out/floorplan.odb
set lane_boxes {}
foreach region [[[$floorplan getChip] getBlock] getRegions] {
    if {[regexp {^lane(\d+)$} [$region getName] -> lane]} {
        set box [lindex [$region getBoundaries] 0]
        dict set lane_boxes $lane [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
odb::dbDatabase_destroy $floorplan
if {[dict size $lane_boxes] != $lane_count} {
    error "floorplan.odb holds [dict size $lane_boxes] lane regions, not $lane_count"
}
proc outside_lane {inst} {
    if {![regexp {^u_lane(\d+)/} [$inst getName] -> lane]} {
        return 0
    }
    lassign [dict get $::lane_boxes $lane] x0 y0 x1 y1
    set box [$inst getBBox]
    return [expr {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1}]
}

set signal_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
        continue
    }
    set out NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set out $iterm
        }
    }
    if {$out eq "NULL" || [[[$out getInst] getMaster] isBlock] || [string match eco_${tag}_* [[$out getInst] getName]]} {
        continue
    }
    set out_pin [get_pins -quiet [[$out getInst] getName]/[[$out getMTerm] getName]]
    if {$out_pin eq "" || [llength [get_property $out_pin clocks]]} {
        continue
    }
    set worst [worst_load_slew $net $out]
    if {$worst <= ([outside_lane [$out getInst]] ? $slew_target : $slew_limit)} {
        continue
    }
    incr signal_nets
    set loads [net_loads $net $out]
    lassign [iterm_point $out] x0 y0
    lassign [centroid $loads] x1 y1
    set buffer [add_buffer $signal_buffer $net $loads [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] SIGNAL]
    puts [format "signal net %s: %d loads, slew %.3f ns, driver %s %s, %.0f um to its loads: %s halfway" \
        [$net getName] [llength $loads] $worst [[$out getInst] getName] [[[$out getInst] getMaster] getName] \
        [expr {hypot($x1 - $x0, $y1 - $y0) / $dbu}] [$buffer getName]]
}
puts "signal nets buffered: $signal_nets"

# LEGALIZATION, with every unchanged cell locked (as in eco.tcl)
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $original [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement -verbose
global_connect

# OLD WIRES of every net whose pins changed
set dirty 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ![dict exists $net_pins $name]} {
        continue
    }
    set pins [lsort [concat \
        [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
        [lmap bterm [$net getBTerms] {$bterm getName}]]]
    set touched [expr {$pins ne [dict get $net_pins $name]}]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] in $moved} {
            set touched 1
        }
    }
    if {$touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dirty
    }
}
puts "buffers added: $buffers, clones: $clones, drivers moved: [llength $moved], nets whose wires were removed: $dirty"
global_route -end_incremental -congestion_report_file $flow_out/eco_${tag}_congestion.rpt
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
write_db $output_db
puts "eco $tag: [expr {[clock seconds] - $start_time}] s"
