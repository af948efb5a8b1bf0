source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_parasitics.tcl

# ECO ON THE ROUTED DATABASE: ONE STEP, ONE CORNER
# Each step is a session with one corner loaded, as sign-off times one mode
# and corner a session. The port budgets hang on the register nearest the
# mean clock arrival, and with three corners loaded that is another register
# than sign-off's (0.18 ns apart on the closure layout, where the ECO read
# +0.058 ns of setup at ss and sign-off -0.121 ns).
#
#   clock_typical  clock pins over sign-off's clock-pin slew at tt_025C_1v80
#   clock_slow     clock nets over the slew limit at ss_100C_1v60 (each
#                  round, after the clock balance)
#   func_slow      electrical repair, long routed wires, setup, hold
#   func_typical, func_fast, shift_slow, shift_typical, shift_fast   hold
#
# The step, its input and its output come from the make target. A step
# edits cells and global routes and leaves the detailed route to eco_route.tcl.
set step      $::env(ECO_STEP)
set input_db  $::env(ECO_INPUT)
set output_db $::env(ECO_OUTPUT)
# A later round runs the same steps on the routed result of the one before.
# Files and new cells carry the round in their names (func_slow_r2).
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set tag       ${step}_r$eco_round
lassign [split $step _] mode corner
if {$mode eq "clock"} {
    set mode func
    set task clock
} elseif {$step eq "func_slow"} {
    set task repair
} else {
    set task hold
}
if {$mode ni {func shift} || $corner ni {slow fast typical}} {
    error "unknown ECO step $step"
}

set delay_master  sky130_fd_sc_hd__dlygate4sd3_1
set repeater_master sky130_fd_sc_hd__buf_8
set clock_buffer  sky130_fd_sc_hd__clkbuf_16
# Routed nets near the limit lose some of their room to the round's new
# wires beside them: in run root-split's trial round, unchanged nets at 0.685
# to 0.736 ns at ss came back at 0.76 to 0.84 ns once the round was routed
# (u_decoder2/place25988/A, 0.694 to 0.84 ns). Repair therefore aims 10%
# under the limits; 175 routed nets lay between that and the limit.
set slew_margin   10
set cap_margin    10
# Hold mended to 0.04 ns left -0.05 ns at tt and ff once the edits were
# routed, and setup repaired to 0.05 ns at ss lost 0.13 ns to the new routes
# and antenna diodes (release 1.1), hence the margins.
set hold_margin   0.08
set setup_margin  0.15
set start_time    [clock seconds]
set lap_time      $start_time

# Clock slew targets, below the limits: the SDC's 0.75 ns at ss_100C_1v60
# on every pin, and sign-off's 150 ps at tt_025C_1v80 on clock pins. A
# split net is timed again only in the next step. At ss the margin is
# narrow: a repeater on a trunk net adds a stage, which repays itself only
# where the slew it cures slows the next cell. With 0.60 ns, eight root and
# branch nets of the planned tree took a repeater, four of them at 0.61 to
# 0.65 ns (run planned-tree, second ECO round).
set clock_slew_target [dict create slow 0.70 typical 0.125]
set clock_split_most  4

proc lap {step} {
    set now [clock seconds]
    puts "$step: [expr {$now - $::lap_time}] s"
    set ::lap_time $now
}

# EXTRACTION
# The slow corner takes the kit's maximum OpenRCX rules, the fast corner its
# minimum rules and the typical corner its nominal rules, as sign-off does.
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rcx_rules [dict create \
    slow $rcx_dir/rules.openrcx.sky130A.max.calibre \
    fast $rcx_dir/rules.openrcx.sky130A.min.calibre \
    typical $rcx_dir/rules.openrcx.sky130A.nom.calibre]
dict set corner_libs typical $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set timing_corners [list $corner]

# Extraction drops the router's patches from the database (9,300 of 10,700
# on the first routed layout), so the input is extracted in a session of its
# own that writes nothing back. Nets whose wires an earlier step removed are
# missing from the SPEF and keep their placement estimate.
set spef_input $flow_out/eco_${tag}_input.spef
file delete $spef_input
set scratch [join [list \
    [list read_db $input_db] \
    [list define_process_corner -ext_model_index 0 X] \
    [list extract_parasitics -ext_model_file [dict get $rcx_rules $corner]] \
    [list write_spef $spef_input]] \n]
exec openroad -no_init -exit -threads [ord::thread_count] << $scratch > $flow_out/eco_${tag}_extract.log 2>@1
lap "scratch extraction"

# TIMING FIGURES
proc report_figures {label} {
    set slew_report $::flow_out/eco_${::tag}_${label}_slew.rpt
    report_check_types -max_slew -max_capacitance -violators -max_count 100000 > $slew_report
    set stream [open $slew_report]
    set misses [regexp -all {VIOLATED} [read $stream]]
    close $stream
    puts [format "%s %s: setup %.3f ns, hold %.3f ns, %d slew and capacitance misses" $::tag $label \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] $misses]
}

# DATABASE
read_db $input_db
read_timing_views
set_placement_padding -masters $tie_master -left 1 -right 1

# LANE TILES
# The lane fences were removed at global routing, so the boxes come from the
# floorplan database.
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

# STARTING STATE
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set original {}
set held_outside {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set original $name [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[regexp {^u_lane(\d+)/} $name -> lane]} {
        lassign [dict get $lane_boxes $lane] x0 y0 x1 y1
        set box [$inst getBBox]
        if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
            lappend held_outside $inst
        }
    }
}
puts "lane cells outside their tile: [llength $held_outside]"
set net_pins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set net_pins [$net getName] [lsort [concat \
            [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
            [lmap bterm [$net getBTerms] {$bterm getName}]]]
    }
}
lap "read"

# PARASITICS
# Repair estimates the nets that it changes from placement, and the SPEF
# replaces the estimate on every routed net. Estimates from the incremental
# global routes stopped repair_design (RSZ-0074), since those routes miss
# pins on nets that the router had not touched.
#
# The SDC hangs each port budget on the register nearest the mean clock
# arrival, which it measures when it is read, so it is read after the
# parasitics, as sign-off reads it. Read before them, it took a register
# 0.24 ns early and read +0.113 ns of setup where sign-off read -0.121 ns.
remove_fillers
raise_signal_estimate
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
read_routed_parasitics $spef_input $flow_out/eco_${tag}_estimate.spef
set ::clock_tree_built 1
set flow_sdc [file join [file dirname $flow_sdc] ckd_$mode.sdc]
read_constraints
set_propagated_clock [all_clocks]
raise_signal_estimate
report_figures before
lap "parasitics"

# CLOCK NETS
# A clock net is the output of a clock buffer, a clock gate or a clock mux.
# Where a load's slew is over the target, the driver takes the largest cell
# of its kind. Where it already has it, the fix must keep the sinks' latency,
# which sets the tree's skew: moving a branch driver of the read return's
# gates to its loads on the closure layout took 1.4 ns off their latency and
# left hold misses at 320 endpoints.
#  - Loads that sit together far from the driver (a trunk): at ss, where the
#    wire is a branch of the trunk, a clock buffer halfway from the driver to
#    their middle drives them all, and its own delay stands for the time that
#    the slow edge cost. At tt, where the net is a leaf of the tree builder,
#    the driver moves halfway to its loads and the stages stay as they were:
#    buffers there added a stage under the read return's gates and left hold
#    misses at some 300 endpoints in each mode.
#  - Loads spread around the driver (a leaf): the driver is cloned, the clone
#    takes the same inputs, so each sink keeps its number of stages, and
#    drives the loads of one part of the net, cut at the median across the
#    longer side of their box. The driver stays in place.
# At ss every load counts, as for the SDC's limit; at tt only the registers'
# and macros' clock pins, as for sign-off's clock-pin slew.
proc clock_drivers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {__(clkbuf|clkinv|dlclkp|sdlclkp)_} $master]
                || [regexp {_clk_mux/u_cell$} [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc largest_of_kind {master} {
    if {[regexp {^(sky130_fd_sc_hd__(?:clkbuf|clkinv))_\d+$} $master -> family]} {
        return ${family}_16
    }
    if {[regexp {^(sky130_fd_sc_hd__s?dlclkp)_\d+$} $master -> family]} {
        return ${family}_4
    }
    return $master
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

# Loads split into parts by halving across the longer side of their box.
proc split_loads {loads parts} {
    if {$parts <= 1 || [llength $loads] < 2} {
        return [list $loads]
    }
    set points [lmap iterm $loads {list $iterm {*}[iterm_point $iterm]}]
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    set first [lmap p [lrange $sorted 0 [expr {$half - 1}]] {lindex $p 0}]
    set second [lmap p [lrange $sorted $half end] {lindex $p 0}]
    set parts [expr {$parts / 2}]
    return [concat [split_loads $first $parts] [split_loads $second $parts]]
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

proc clone_driver {driver loads index} {
    set block [ord::get_db_block]
    set name [$driver getName]_${::tag}_clone_$index
    set clone [odb::dbInst_create $block [$driver getMaster] $name]
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [output_iterm $clone] connect $net
    lassign [centroid $loads] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    return $clone
}

# A clock buffer halfway from the driver to the middle of the loads, made in
# the database: insert_buffer stopped here on the mixed SPEF and estimated
# parasitics (EST-0104).
proc add_repeater {driver net loads index} {
    set block [ord::get_db_block]
    lassign [iterm_point [output_iterm $driver]] x0 y0
    lassign [centroid $loads] x1 y1
    set name eco_${::tag}_repeater_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_buffer] $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    $buffer setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $buffer setPlacementStatus PLACED
}

# Half the diagonal of the loads' box, and the distance from the driver to
# their middle, in database units.
proc load_spread {driver loads} {
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [iterm_point $load] x y
        lappend xs $x
        lappend ys $y
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lassign [iterm_point [output_iterm $driver]] x0 y0
    lassign [centroid $loads] x1 y1
    return [list [expr {hypot($dx, $dy) / 2}] [expr {hypot($x1 - $x0, $y1 - $y0)}]]
}

proc fix_clock_slews {target sinks_only} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set upsized 0
    set cloned 0
    set repeated 0
    set moved 0
    foreach driver [clock_drivers] {
        set out [output_iterm $driver]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
            continue
        }
        set net [$out getNet]
        set out_pin [get_pins -quiet [$driver getName]/[[$out getMTerm] getName]]
        if {$out_pin eq "" || ![llength [get_property $out_pin clocks]]} {
            continue
        }
        set loads {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {$iterm eq $out || ![$iterm isInputSignal]} {
                continue
            }
            lappend loads $iterm
            if {$sinks_only && [regexp {__(clkbuf|clkinv|dlclkp|sdlclkp|diode)_} [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin ne ""} {
                set worst [expr {max($worst, [get_property $pin slew_max])}]   ;# ns
            }
        }
        if {$worst <= $target || [llength $loads] == 0} {
            continue
        }
        set master [[$driver getMaster] getName]
        set larger [largest_of_kind $master]
        puts [format "clock net %s: %d loads, slew %.3f ns, driver %s" [$net getName] [llength $loads] $worst $master]
        if {$larger ne $master} {
            $driver swapMaster [[ord::get_db] findMaster $larger]
            incr upsized
        } else {
            lassign [load_spread $driver $loads] radius distance
            if {$distance > 2 * $radius && $sinks_only} {
                lassign [iterm_point $out] x0 y0
                lassign [centroid $loads] x1 y1
                lassign [$driver getLocation] x y
                $driver setLocation [expr {$x + ($x1 - $x0) / 2}] [expr {$y + ($y1 - $y0) / 2}]
                incr moved
                puts [format "  driver moved halfway: loads within %.0f um, %.0f um away" \
                    [expr {$radius / $dbu}] [expr {$distance / $dbu}]]
            } elseif {$distance > 2 * $radius} {
                incr repeated
                add_repeater $driver $net $loads $repeated
                puts [format "  clock buffer halfway: loads within %.0f um, %.0f um away" \
                    [expr {$radius / $dbu}] [expr {$distance / $dbu}]]
            } elseif {[regexp {_clk_mux/u_cell$} [$driver getName]]} {
                puts "  left: a clock mux is not cloned"
            } else {
                set parts [expr {$worst > 2 * $target ? $::clock_split_most : 2}]
                set groups [split_loads $loads $parts]
                # The driver keeps the part nearest to it
                lassign [iterm_point $out] x0 y0
                set nearest 0
                set best -1
                foreach group $groups index [lsearch -all $groups *] {
                    lassign [centroid $group] x y
                    set d [expr {hypot($x - $x0, $y - $y0)}]
                    if {$best < 0 || $d < $best} {
                        set best $d
                        set nearest $index
                    }
                }
                set index 0
                foreach group [lreplace $groups $nearest $nearest] {
                    incr index
                    clone_driver $driver $group $index
                    incr cloned
                }
                puts "  cloned into [llength $groups] parts"
            }
        }
    }
    puts "clock drivers upsized: $upsized, clones: $cloned, repeaters: $repeated, moved: $moved"
}

if {$task eq "clock"} {
    fix_clock_slews [dict get $clock_slew_target $corner] [expr {$corner eq "typical"}]
    lap "clock slew"
}

# DETOURED NETS
# A net whose global route runs far around its pins keeps its slew miss
# through repair, which estimates the net from its pins' places. On run
# trunk-route, u_lane1/net20218 joined two buffers 550 um apart over 3,874 um
# of route, around the histogram SRAMs, with 3.98 ns of slew at ss; repair
# mended it on its estimate, and the round routed it the same way again. Such
# a net, with one driver and one load and a slew or capacitance miss on its
# route, gets repeaters along its route's path through its guides, one for
# each detour_step of it, so that each part is short wherever it is routed.
set detour_step   1000.0   ;# um of route a repeater drives
set detour_ratio  2.0      ;# route length over the pins' half-perimeter

# The index of the point nearest to a point
proc nearest {points point} {
    set best 0
    set best_distance -1
    set index 0
    foreach p $points {
        set d [expr {abs([lindex $p 0] - [lindex $point 0]) + abs([lindex $p 1] - [lindex $point 1])}]
        if {$best_distance < 0 || $d < $best_distance} {
            set best $index
            set best_distance $d
        }
        incr index
    }
    return $best
}

proc guide_path {net from to} {
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getRoutingLevel]]
    }
    set count [llength $boxes]
    if {$count == 0} {
        return {}
    }
    set centres [lmap box $boxes {list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]}]
    set source [nearest $centres $from]
    set target [nearest $centres $to]
    # Shortest path over touching guides on the same or neighbouring layers
    set distance [lrepeat $count -1]
    set previous [lrepeat $count -1]
    set done [lrepeat $count 0]
    lset distance $source 0
    while 1 {
        set current -1
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $done $i] && [lindex $distance $i] >= 0
                    && ($current < 0 || [lindex $distance $i] < [lindex $distance $current])} {
                set current $i
            }
        }
        if {$current < 0 || $current == $target} {
            break
        }
        lset done $current 1
        lassign [lindex $boxes $current] ax0 ay0 ax1 ay1 al
        lassign [lindex $centres $current] acx acy
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $done $i]} {
                continue
            }
            lassign [lindex $boxes $i] bx0 by0 bx1 by1 bl
            if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1 && abs($al - $bl) <= 1} {
                lassign [lindex $centres $i] bcx bcy
                set d [expr {[lindex $distance $current] + abs($acx - $bcx) + abs($acy - $bcy)}]
                if {[lindex $distance $i] < 0 || $d < [lindex $distance $i]} {
                    lset distance $i $d
                    lset previous $i $current
                }
            }
        }
    }
    if {[lindex $distance $target] < 0} {
        return {}
    }
    set path [list $to]
    for {set i $target} {$i >= 0} {set i [lindex $previous $i]} {
        set path [linsert $path 0 [lindex $centres $i]]
    }
    return [linsert $path 0 $from]
}

# The point at a given length along a path of points
proc point_along {path length} {
    set walked 0.0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        set step [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
        if {$step > 0 && $walked + $step >= $length} {
            set f [expr {($length - $walked) / double($step)}]
            return [list [expr {[lindex $a 0] + $f * ([lindex $b 0] - [lindex $a 0])}] \
                [expr {[lindex $a 1] + $f * ([lindex $b 1] - [lindex $a 1])}]]
        }
        set walked [expr {$walked + $step}]
    }
    return [lindex $path end]
}

proc path_length {path} {
    set total 0.0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        set total [expr {$total + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    return $total
}

# The nets of the pins and ports that a slew and capacitance report lists
proc violating_nets {report} {
    set block [ord::get_db_block]
    set nets {}
    set stream [open $report]
    foreach line [split [read $stream] \n] {
        if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin_name]} {
            set pin [get_pins -quiet $pin_name]
            if {$pin ne ""} {
                set net [get_nets -of_objects $pin]
                dict set nets [get_full_name $net] $net
            } elseif {[set bterm [$block findBTerm $pin_name]] ne "NULL"} {
                set net [get_nets [[$bterm getNet] getName]]
                dict set nets [get_full_name $net] $net
            }
        }
    }
    close $stream
    return $nets
}

proc repeat_detoured_nets {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets [violating_nets $report]
    set chained 0
    set repeaters 0
    dict for {name net} $nets {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        if {[llength $driver] != 1 || [llength $loads] != 1 || [llength [get_property [lindex $loads 0] clocks]]} {
            continue
        }
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL"} {
            continue
        }
        set from [iterm_point [sta::sta_to_db_pin [lindex $driver 0]]]
        set to [iterm_point [sta::sta_to_db_pin [lindex $loads 0]]]
        set half_perimeter [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        set path [guide_path $db_net $from $to]
        if {![llength $path]} {
            continue
        }
        set route [path_length $path]
        if {$route <= $::detour_ratio * $half_perimeter || $route <= $::detour_step * $dbu} {
            continue
        }
        set parts [expr {int(ceil($route / ($::detour_step * $dbu)))}]
        incr chained
        puts [format "detoured net %s: route %.0f um through its guides, pins %.0f um apart, %d repeaters" \
            $name [expr {$route / $dbu}] [expr {$half_perimeter / $dbu}] [expr {$parts - 1}]]
        # insert_buffer puts the buffer after the driver, on a new net, and
        # the buffer drives the old net, so the chain is built from the load
        # back to the driver. The buffer takes the driver's hierarchy and a
        # number; it is renamed, since a lane cell that moves is kept in its
        # tile and this one must stay on the route.
        set driver_pin [lindex $driver 0]
        for {set part [expr {$parts - 1}]} {$part >= 1} {incr part -1} {
            lassign [point_along $path [expr {$route * $part / $parts}]] x y
            incr repeaters
            set before [get_full_name [get_nets -of_objects $driver_pin]]
            insert_buffer -buffer_cell $::repeater_master -net [get_nets -of_objects $driver_pin] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name eco_${::tag}_detour_$repeaters -net_name eco_${::tag}_detour_net_$repeaters
            set buffer [lindex [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $driver_pin] -filter "direction==input"]] 0]
            if {[get_full_name [get_nets -of_objects $driver_pin]] eq $before || $buffer eq ""} {
                error "no repeater went onto $before"
            }
            [sta::sta_to_db_inst $buffer] rename eco_${::tag}_detour_$repeaters
        }
    }
    puts "detoured nets given repeaters along their route: $chained, repeaters: $repeaters"
}

# ELECTRICAL REPAIR
# Repair leaves nets under case analysis alone, so scan_en and scan_mode are
# freed for it: their trees reach every scan cell and clock gate.
set case_value [expr {$mode eq "func" ? 0 : 1}]
# Delay cells from hold repair are held: repair takes a delay cell for a
# buffer and swapped 80 of them for fast buffers (hold -0.49 ns at ss on the
# closure layout), where a buffer after the delay cell mends the slew.
set delay_cells [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__dly*"]
if {$task eq "repair"} {
    repeat_detoured_nets $flow_out/eco_${tag}_before_slew.rpt
    # Repair cannot put a buffer ahead of a held cell, and stopped there
    # (RSZ-3006 on phy_rd3_data[6], whose load is a hold delay cell, once
    # the estimates were raised), so the nets into the delay cells are held
    # too. A miss on one of them is left to the long-wire step below.
    set delay_nets [get_nets -quiet -of_objects [get_pins -quiet -of_objects $delay_cells -filter "direction==input"]]
    puts "delay cells held in electrical repair: [llength $delay_cells], with the [llength $delay_nets] nets into them"
    set_dont_touch $delay_cells
    set_dont_touch $delay_nets
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    set_case_analysis $case_value [get_ports {scan_en scan_mode}]
    unset_dont_touch $delay_nets
    unset_dont_touch $delay_cells
    report_figures repair_design
    lap "repair_design"

    # LONG ROUTED WIRES
    # Repair judges a net by its placement estimate, so a net whose route runs
    # far longer than its Steiner tree keeps its miss (0.5 pF behind a buf_16
    # toward an SRAM address pin). Each such signal net gets a buffer halfway
    # from its driver to the middle of its loads.
    set slew_nets [violating_nets $flow_out/eco_${tag}_repair_design_slew.rpt]
    set repeaters 0
    set port_buffers 0
    dict for {net_name net} $slew_nets {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        set port [get_ports -quiet -of_objects $net -filter "direction==input"]
        # An input port's net: the wire from the pin to the first cell is the
        # load of the SDC's driving cell (phy_rd5_data[18], 240 um to a hold
        # delay cell). A buffer goes in beside the pin.
        if {[llength $driver] == 0 && [llength $port] == 1 && [llength $loads] > 0} {
            set bterm [$block findBTerm [get_full_name $port]]
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set core [$block getCoreArea]
            set x [expr {min(max($x, [$core xMin] / double($dbu) + 5), [$core xMax] / double($dbu) - 5)}]
            set y [expr {min(max($y, [$core yMin] / double($dbu) + 5), [$core yMax] / double($dbu) - 5)}]
            incr port_buffers
            insert_buffer -buffer_cell $port_buffer_master -net $net -location [list $x $y] \
                -buffer_name eco_${tag}_port_buffer_$port_buffers -net_name eco_${tag}_port_buffer_net_$port_buffers
            continue
        }
        if {[llength $driver] != 1 || [llength $loads] == 0} {
            continue
        }
        # Clock nets belong to the tree and are never given a plain buffer
        if {[llength [get_property [lindex $loads 0] clocks]]} {
            continue
        }
        set driver_inst [sta::sta_to_db_inst [[lindex $driver 0] instance]]
        if {[[$driver_inst getMaster] isBlock]} {
            continue
        }
        set load_x 0.0
        set load_y 0.0
        foreach load $loads {
            lassign [[sta::sta_to_db_inst [$load instance]] getLocation] x y
            set load_x [expr {$load_x + $x}]
            set load_y [expr {$load_y + $y}]
        }
        lassign [$driver_inst getLocation] x y
        set middle_x [expr {($x + $load_x / [llength $loads]) / 2.0 / $dbu}]
        set middle_y [expr {($y + $load_y / [llength $loads]) / 2.0 / $dbu}]
        incr repeaters
        insert_buffer -buffer_cell $repeater_master -net $net -location [list $middle_x $middle_y] \
            -buffer_name eco_${tag}_repeater_$repeaters -net_name eco_${tag}_repeater_net_$repeaters
    }
    puts "repeaters on long routed wires: $repeaters, buffers beside input pins: $port_buffers"

    # SETUP
    # Repair may take out a hold delay on a path that misses setup: hold
    # repair follows at once, in this session and the later ones. The hold
    # delay on fe_rd_ready (1.37 ns at ss) sat on the shared net toward the
    # read return's clock-gate enables, whose gates take the clock 2.4 ns
    # before the registers.
    repair_timing -setup -setup_margin $setup_margin -verbose
    report_figures repair_timing
    lap "repair_timing"
}

# HOLD REPAIR
# A delay on some bits of a Gray pointer spreads the bus at its synchronizer,
# so the nets into the first stages are kept out of hold repair.
#
# Steps at other corners cannot see setup at ss, so the nets of paths within
# setup_guard of missing setup at ss are listed by func_slow and kept out of
# their hold repair too. The guard is the delay of a delay cell at ss, with a
# margin. In release 1.2's third round, a delay cell that hold repair at tt
# put on the core reset synchronizer's output cost 1.25 ns at ss on the
# crossing to the APB domain, which then missed by 0.94 ns. On run
# trunk-route, the shift-mode step at ff put a dlygate4sd3_1 (1.26 ns at ss)
# on fe_rd_ready's net, ahead of the read return's gate clones. Their path
# had 0.201 ns at ss, just outside the guard of 0.2 ns that other paths had
# then. Routed, it missed setup by 1.073 ns. With 1.5 ns the steps kept 334
# nets out, and each step still closed hold on its own reading.
# Nets of more than guard_fanout loads (resets, enables) are left free, since
# hold repair mends their far loads with buffers of their own.
set setup_guard 1.5
set guard_fanout 8
# A delay cell that hold repair adds and whose net spans more
# than hold_reach (the half-perimeter of its pins' box) gets a buffer beside
# it that drives the net. A delay cell drives like the smallest buffer: in the
# third round one ahead of four registers some 0.4 mm apart had 138 fF and
# 2.04 ns of slew at ss, where the limits are 100.7 fF and 0.75 ns.
set hold_reach 100.0
set hold_drive_master sky130_fd_sc_hd__buf_4
set guard_file $flow_out/eco_setup_guard_r$eco_round.txt
if {$task in {repair hold}} {
    set sync_pins [get_pins {u_lane*/u_wptr_sync/stage1*/D u_lane*/u_rptr_sync/stage1*/D}]
    set sync_nets [get_nets -of_objects $sync_pins]
    puts "synchronizer nets kept out of hold repair: [llength $sync_nets]"
    set_dont_touch $sync_nets
    set guard_nets {}
    if {$task eq "hold"} {
        if {![file exists $guard_file]} {
            error "$guard_file is missing: func_slow writes it"
        }
        set stream [open $guard_file]
        foreach name [split [string trim [read $stream]] \n] {
            set net [get_nets -quiet $name]
            if {$net ne ""} {
                lappend guard_nets $net
            }
        }
        close $stream
        puts "nets near a setup miss at ss kept out of hold repair: [llength $guard_nets]"
        if {[llength $guard_nets]} {
            set_dont_touch $guard_nets
        }
    }
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

    # Hold repair can stop with a few endpoints left (RSZ-0064). Each gets a
    # delay cell in front of its pin.
    set mended 0
    foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
        set pin [$path_end pin]
        if {[$pin is_top_level_port]} {
            puts "hold miss at port [get_full_name $pin] left to the report"
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [sta::sta_to_db_net $net] ne "NULL" && [[sta::sta_to_db_net $net] isDoNotTouch]} {
            puts "hold miss at [get_full_name $pin] left to the report: its net is held"
            continue
        }
        incr mended
        insert_buffer -buffer_cell $delay_master -load_pins [list $pin] \
            -buffer_name eco_${tag}_hold_$mended -net_name eco_${tag}_hold_net_$mended
    }
    puts "hold endpoints mended by hand: $mended"

    # DELAY CELLS ON LONG NETS
    set driven 0
    foreach inst [$block getInsts] {
        if {[dict exists $original [$inst getName]]
                || ![string match sky130_fd_sc_hd__dly* [[$inst getMaster] getName]]} {
            continue
        }
        set out [output_iterm $inst]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [[$out getNet] getITerms] {
            lassign [iterm_point $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {$span <= $hold_reach} {
            continue
        }
        lassign [$inst getLocation] x y
        incr driven
        insert_buffer -buffer_cell $hold_drive_master -net [get_nets [[$out getNet] getName]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_${tag}_hold_drive_$driven -net_name eco_${tag}_hold_drive_net_$driven
        puts [format "delay cell %s drives a net of %.0f um: eco_%s_hold_drive_%d beside it" \
            [$inst getName] $span $tag $driven]
    }
    puts "delay cells given a buffer for a long net: $driven"
    unset_dont_touch $sync_nets
    if {[llength $guard_nets]} {
        unset_dont_touch $guard_nets
    }
    if {$task eq "repair"} {
        set names {}
        foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 10000 \
                -endpoint_path_count 10 -slack_max $setup_guard] {
            foreach pin [[$path_end path] pins] {
                if {![$pin is_top_level_port]} {
                    set net [get_nets -quiet -of_objects $pin]
                    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] <= $guard_fanout} {
                        dict set names [get_full_name $net] 1
                    }
                }
            }
        }
        puts "nets on paths within $setup_guard ns of a setup miss at ss: [dict size $names]"
        set stream [open $guard_file w]
        puts $stream [join [dict keys $names] \n]
        close $stream
    }
    report_figures repair_timing
    lap "repair_timing"
}

# LANE CELLS OUTSIDE THEIR TILE
# Earlier repair left some lane cells outside their tile (1,146 in the clean
# build of run trunk-route, most of them buffers toward the classifier and
# the write path). One that is resized here keeps its new master and is
# legalized where it stands, outside its tile as before; only lane cells
# that were inside their tile are kept inside it. Giving such cells their
# old master again, as the stage did before, undid the repair of their nets:
# on run trunk-route, 7 of them in the functional step at ss, whose nets then
# missed the slew limit once routed (u_lane4/place20252, 0.81 ns).
set kept_outside [dict create]
foreach inst $held_outside {
    dict set kept_outside [$inst getName] 1
}
set resized_outside 0
foreach inst $held_outside {
    if {[[$inst getMaster] getName] ne [lindex [dict get $original [$inst getName]] 0]} {
        incr resized_outside
    }
}
puts "lane cells outside their tile resized where they stand: $resized_outside"

# LEGALIZATION
# Every unchanged cell is locked, so that only new and resized cells move.
# Resized or moved cells of a lane start lane_insets inside its tile, which
# keeps the legalizer from pushing them across its edge. One that it still
# pushes out starts deeper inside on the next pass. A new cell (a repair
# buffer, a delay cell, a repeater) takes the lane prefix of its net but is
# no part of the lane's logic, and it is legalized where the step put it:
# kept in the tile, u_lane7/wire31242, which repair put on a net from the
# write path to lane 7, went 1,084 um from its driver, which then passed
# 2.2 ns of slew at ss once routed (run root-split, first round).
proc clamp_lane_cells {cells margin inset} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set margin [expr {round($margin * $dbu)}]
    set inset [expr {round($inset * $dbu)}]
    set moved 0
    foreach inst $cells {
        regexp {^u_lane(\d+)/} [$inst getName] -> lane
        lassign [dict get $::lane_boxes $lane] x0 y0 x1 y1
        set box [$inst getBBox]
        if {[$box xMin] >= $x0 + $margin && [$box yMin] >= $y0 + $margin
                && [$box xMax] <= $x1 - $margin && [$box yMax] <= $y1 - $margin} {
            continue
        }
        lassign [$inst getLocation] x y
        set x [expr {min(max($x, $x0 + $inset), $x1 - $inset - [$box getDX])}]
        set y [expr {min(max($y, $y0 + $inset), $y1 - $inset - [$box getDY])}]
        $inst setLocation $x $y
        incr moved
    }
    return $moved
}

set locked {}
set free_lane_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set before [expr {[dict exists $original $name] ? [dict get $original $name] : {}}]
    if {[lindex $before 0] eq [[$inst getMaster] getName] && [lrange $before 1 2] eq [$inst getLocation]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } elseif {[regexp {^u_lane\d+/} $name] && [dict exists $original $name] && ![dict exists $kept_outside $name]} {
        lappend free_lane_cells $inst
    }
}
set lane_insets {10 30 90}
foreach margin [list [lindex $lane_insets 0] 0 0] inset $lane_insets {
    set moved_in [clamp_lane_cells $free_lane_cells $margin $inset]
    puts "lane cells moved $inset um into their tile: $moved_in"
    if {$moved_in == 0 && $margin == 0} {
        break
    }
    detailed_placement
}
check_placement -verbose
global_connect
lap "legalization"

# CHANGED CELLS
set new_cells {}
set resized 0
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original $name]} {
        lappend new_cells [[$inst getMaster] getName]
        lappend changed $inst
        continue
    }
    lassign [dict get $original $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
        lappend changed $inst
    } elseif {[list $x $y] ne [$inst getLocation]} {
        lappend changed $inst
    }
}
set delay_cells [llength [lsearch -all $new_cells sky130_fd_sc_hd__dlygate*]]
puts "cells added: [llength $new_cells] ($delay_cells delay cells), resized: $resized, changed in all: [llength $changed]"

# LANE CHECK
set outside 0
set moved_outside 0.0
foreach inst $changed {
    if {![regexp {^u_lane(\d+)/} [$inst getName] -> lane]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $original $name]} {
        continue
    }
    if {[lrange [dict get $original $name] 1 2] eq [$inst getLocation]} {
        continue
    }
    if {[dict exists $kept_outside $name]} {
        lassign [dict get $original $name] master x y
        lassign [$inst getLocation] new_x new_y
        set moved_outside [expr {max($moved_outside, (abs($new_x - $x) + abs($new_y - $y)) / double($dbu))}]
        continue
    }
    lassign [dict get $lane_boxes $lane] x0 y0 x1 y1
    set box [$inst getBBox]
    if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
        puts "outside lane $lane: $name"
        incr outside
    }
}
puts "moved lane cells outside their tile: $outside"
puts [format "lane cells already outside their tile moved by legalization: up to %.1f um" $moved_outside]
if {$outside > 0} {
    error "$outside moved lane cells lie outside their tile"
}

# OLD WIRES
set dirty {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set dirty [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $dirty $name] || ![dict exists $net_pins $name]} {
        continue
    }
    set pins [lsort [concat \
        [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
        [lmap bterm [$net getBTerms] {$bterm getName}]]]
    if {$pins ne [dict get $net_pins $name]} {
        dict set dirty $name $net
    }
}
set rewired 0
dict for {name net} $dirty {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
puts "nets with changed pins: [dict size $dirty], wires removed: $rewired"

# The locked cells are released only after the incremental route, since the
# router takes every released cell for a moved one and routes the whole
# design again.
# The incremental route routes the nets whose pins changed and leaves every
# other net's route alone (-allow_congestion). Without it, on run
# lane-change-build's first ECO round, this step at ss found overflow after
# routing its 622 changed nets, routed 1,884 more nets again, most of them
# in the south centre, and removed the wires of 1,826 of them. The round's
# detailed route then stood at 38,277 violations after its first iteration
# and still at 573 after fifteen, over two hours in. With congestion
# allowed, the same step routed the 622 nets alone, removed no other wire
# and left 271 overflow in the global router's own model, for the detailed
# route to fit among the routed wires.
proc nets_without_wires {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr count
        }
    }
    return $count
}
set unwired_before [nets_without_wires]
global_route -allow_congestion -end_incremental -congestion_report_file $flow_out/eco_${tag}_congestion.rpt
puts "nets whose wires the incremental route removed: [expr {[nets_without_wires] - $unwired_before}]"
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
lap "global route"

write_db $output_db
puts "eco $tag: [expr {[clock seconds] - $start_time}] s"
