source [file dirname [info script]]/settings.tcl

# CORE TREE
set trunk_master      sky130_fd_sc_hd__clkbuf_16
set leaf_master       sky130_fd_sc_hd__clkbuf_8
set clone_size        160
set gates_per_branch  10
set group_size        600
set root_count        2
set core_mux_master   sky130_fd_sc_hd__mux2_8
set core_gate_master  sky130_fd_sc_hd__sdlclkp_4
set west_wing_edge    880.0
set east_wing_edge    1500.0
set north_edge        1000.0
set trunk_repeat_length 2200.0
set pad_stage_delay   0.2       ;# clkbuf_16 into one buffer input, measured at the slow corner

read_db $flow_out/scan.odb
read_timing_views
read_constraints

set_placement_padding -masters $tie_master -left 1 -right 1
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CLOCK WIRES
set_wire_rc -clock -resistance $clock_wire_r -capacitance $clock_wire_c

# CORE CLOCK MUX
set mux_inst [$block findInst u_core_clk_mux/u_cell]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set band_top [[lindex [[$block findRegion lane0] getBoundaries] 0] yMax]
$mux_inst setLocation [$pin_box xMin] $band_top
$mux_inst setPlacementStatus FIRM
set mux_box [$mux_inst getBBox]
set core_net [[$mux_inst findITerm X] getNet]

# STRONGER ROOT CELLS
# The mux drives the branch bank itself, and every core clock gate drives its
# subtree's first level, so both take the largest drive of their function.
# swapMaster loses the connections of pins whose order differs between the
# two masters (mux2_2 and mux2_8), so they are made again by pin name.
proc resize {inst master_name} {
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    if {![$inst swapMaster [[ord::get_db] findMaster $master_name]]} {
        error "[$inst getName] could not take $master_name"
    }
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $net} {
            $iterm connect $net
        }
    }
}

resize $mux_inst $core_mux_master
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_1"} {
        resize $inst $core_gate_master
    }
}

proc gate_output {inst} {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} {
        return ""
    }
    return [[$inst findITerm GCLK] getNet]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc flops_below {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__clkbuf_* $master]} {
            set output [[$inst findITerm X] getNet]
        } else {
            set output [gate_output $inst]
        }
        if {$output ne ""} {
            if {$output ne "NULL"} {
                lappend flops {*}[flops_below $output]
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend flops "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $flops
}

# A net that shares its driver's name loses its inner nodes to a SPEF reader,
# which takes them for the instance's pins, so each output net is named apart.
proc add_buffer {name x y {master ""}} {
    set block [ord::get_db_block]
    if {$master eq ""} {
        set master $::trunk_master
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

proc drive {driver loads} {
    set net [[$driver findITerm X] getNet]
    foreach load $loads {
        [$load findITerm A] connect $net
    }
}

# STROBE AND APB TREES
# These are stock. The core mux output is cut while they are built, so that
# the stock run leaves core_clk to the trunk below.
set core_output [$mux_inst findITerm X]
$core_output disconnect
repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets
$core_output connect $core_net

# SPLITS BY PLACE
# Halves a list of pins across the longer side of their box until no part
# holds more than limit pins.
proc split_by_place {iterms limit} {
    if {[llength $iterms] <= $limit} {
        return [list $iterms]
    }
    set points [lmap iterm $iterms {list $iterm {*}[centre_of [$iterm getInst]]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat \
        [split_by_place [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}] $limit] \
        [split_by_place [lmap point [lrange $sorted $half end] {lindex $point 0}] $limit]]
}

# GATE CLONES
# The tree builder put four levels of 0.4 to 0.5 ns below a gate over a
# thousand registers. Each gate with more than clone_size registers is
# cloned, one clone for each placed cluster of at most clone_size, so that
# the trees below are two or three levels deep.
set gates {}
foreach iterm [$core_net getITerms] {
    if {[$iterm isInputSignal] && [gate_output [$iterm getInst]] ni {"" NULL}} {
        lappend gates [$iterm getInst]
    }
}
set clone_count 0
foreach gate $gates {
    set gclk [gate_output $gate]
    set sinks [lmap load [$gclk getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    set nested [lmap load $sinks {expr {[gate_output [$load getInst]] ne "" ? $load : [continue]}}]
    if {[llength $sinks] <= $clone_size || [llength $nested]} {
        continue
    }
    set clusters [split_by_place $sinks $clone_size]
    set index 0
    foreach cluster [lrange $clusters 1 end] {
        set name [$gate getName]_clone_[incr index]
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        set sum_x 0.0
        set sum_y 0.0
        foreach load $cluster {
            lassign [centre_of [$load getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            $load disconnect
            $load connect $net
        }
        $clone setLocation [expr {round($sum_x / [llength $cluster])}] [expr {round($sum_y / [llength $cluster])}]
        $clone setPlacementStatus PLACED
        incr clone_count
    }
    puts [format "%s: %d sinks in %d clusters" [$gate getName] [llength $sinks] [llength $clusters]]
}
global_connect
puts "gate clones: $clone_count"

# SINK GROUPS
# Flops, clock gates and SRAM clock pins on the mux net are sorted by where
# they sit. The west wing spans the full height and is split at north_edge,
# which keeps its trees one level shallower. The gates south of north_edge
# are split at the centre line, because one branch over all of them had a
# slew of 1 ns.
set groups [dict create]
set sram_pins {}
foreach iterm [$core_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend sram_pins $iterm
        continue
    }
    lassign [centre_of $inst] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set half [expr {$y > $north_edge ? "north" : "south"}]
    set side [expr {$x * $dbu < [$pin_box xMin] ? "west" : "east"}]
    if {[gate_output $inst] ne ""} {
        if {$x < $west_wing_edge} {
            set group gates_west
        } elseif {$half eq "north"} {
            set group gates_north
        } else {
            set group gates_south_$side
        }
    } elseif {$y < $band_top / $dbu} {
        set group lane_$side
    } elseif {$x < $west_wing_edge} {
        set group west_$half
    } elseif {$x < $east_wing_edge} {
        set group centre
    } else {
        set group east
    }
    dict lappend groups $group $iterm
}

# A branch wire to 15 gates reached a slew of 0.8 ns at the slow corner, so
# no branch takes more than gates_per_branch gates. The tree builder puts
# four levels below the root of a group as wide as the centre's, so no
# register group holds more than group_size sinks.
foreach group [dict keys $groups] {
    set members [dict get $groups $group]
    set limit [expr {[string match gates_* $group] ? $gates_per_branch : $group_size}]
    if {[llength $members] <= $limit} {
        continue
    }
    dict unset groups $group
    set index 0
    foreach part [split_by_place $members $limit] {
        dict set groups ${group}_[incr index] $part
    }
}

# SRAM clock pins leave the mux net now and join a register leaf after the
# tree is built.
foreach iterm $sram_pins {
    $iterm disconnect
}

# ROOT AND TRUNK
# The mux drives root_count root buffers, which share a bank of branch buffers
# beside it. With 25 branches on the mux alone its output took 1.12 ns, and
# on one root 0.5 ns in the root. Each branch drives
# one trunk wire: up the centre column to the root of a register tree, along
# the lane band to a lane tree, or straight to a group of clock gates. No tap
# buffer stands at the end of a trunk wire, since the tree builder puts its
# own root there and a tap before it cost a stage. Gates hang on the trunk
# wire too, so that the gate delay takes the place of the tree builder's
# first level. A trunk wire
# longer than trunk_repeat_length gets a repeater halfway along its route up
# the column, since the 2.5 mm wire to the west gates reached a slew of 0.9 ns.
set bank_x [$mux_box xMax]
set bank_y [$mux_box yMin]
set taps [dict create]
set branches [dict create]
set tap_homes [dict create]
set roots {}
for {set index 0} {$index < $root_count} {incr index} {
    set root [add_buffer core_clk_root_$index $bank_x $bank_y]
    set bank_x [expr {$bank_x + [[$root getMaster] getWidth]}]
    drive $mux_inst [list $root]
    lappend roots $root
}
set branch_count 0
dict for {group iterms} $groups {
    set branch [add_buffer core_clk_branch_${group} $bank_x $bank_y]
    dict set branches $group $branch
    set bank_x [expr {$bank_x + [[$branch getMaster] getWidth]}]
    drive [lindex $roots [expr {[incr branch_count] % $root_count}]] [list $branch]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [centre_of [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    set tap_x [expr {$sum_x / $count}]
    set tap_y [expr {$sum_y / $count}]
    set driver $branch
    set rise [expr {$tap_y - $bank_y}]
    set span [expr {(abs($tap_x - $bank_x) + abs($rise)) / $dbu}]
    if {$span > $trunk_repeat_length} {
        set half [expr {$span / 2 * $dbu}]
        set repeater_y [expr {$bank_y + min($half, abs($rise)) * ($rise < 0 ? -1 : 1)}]
        set repeater_x [expr {$bank_x + max(0, $half - abs($rise)) * ($tap_x < $bank_x ? -1 : 1)}]
        set repeater [add_buffer core_clk_repeat_${group} $repeater_x $repeater_y]
        drive $branch [list $repeater]
        set driver $repeater
    }
    set tap $driver
    dict set tap_homes $group [$tap getLocation]
    set tap_net [[$tap findITerm X] getNet]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $tap_net
    }
    dict set taps $group $tap
    puts [format "tap %-12s %5d sinks at %.0f %.0f" $group $count \
        [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}
global_connect

# CLOCK TREES
# Every net below a tap, gated ones included, is listed: a gated net left off
# the list gets no tree.
proc nets_below {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set gated [gate_output [$iterm getInst]]
            if {$gated ne "" && $gated ne $net} {
                lappend nets {*}[nets_below $gated]
            }
        }
    }
    return $nets
}

set core_nets {}
dict for {group tap} $taps {
    set nets [nets_below [[$tap findITerm X] getNet]]
    if {[string match gates_* $group]} {
        set nets [lrange $nets 1 end]
    }
    lappend core_nets {*}$nets
}

# A second tree run in one session stops with CTS-0065 unless the wire
# segment unit is reset, and crashed while writing dummy loads, so the core
# run goes without them. Net names go in as one string: a Tcl list braces the
# escaped brackets of names such as g_queue\[9\].slot_clk, and the tree
# builder then misses them.
cts::reset_wire_segment_distance_unit
clock_tree_synthesis -clk_nets [join [lmap net $core_nets {$net getName}]] \
    -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets -dont_use_dummy_load

# The tree builder moves the driver of each net that it is given to the
# centre of its sinks. The branches go back to the bank, so that each one
# drives its trunk wire to the builder's root buffer.
dict for {group tap} $taps {
    lassign [dict get $tap_homes $group] x y
    $tap setLocation $x $y
}

# LEAF LEVELS
# The tree builder hangs some flops on a branch net beside the buffers of the
# next level, and those flops arrive a stage early (0.5 to 0.7 ns). On every
# core net that drives both, the flops move behind a buffer of their own.
set level_count 0
set pending [lmap tap [dict values $taps] {[$tap findITerm X] getNet}]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set early {}
    set next {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__clkbuf_* $master]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
                lappend next $output
            }
        } elseif {[gate_output $inst] ne ""} {
            lappend pending [gate_output $inst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend early $iterm
        }
    }
    lappend pending {*}$next
    if {![llength $next] || ![llength $early]} {
        continue
    }
    # One buffer for all the early flops of a net ran 650 um of met1 and met2
    # on the routed layout and took 0.74 ns, so they are split by the leaf
    # cluster square, at most a leaf cluster to a buffer.
    set cells [dict create]
    set pitch [expr {$cts_cluster_diameter * $dbu}]
    foreach iterm $early {
        lassign [centre_of [$iterm getInst]] x y
        dict lappend cells [expr {int($x / $pitch)}],[expr {int($y / $pitch)}] $iterm
    }
    dict for {cell members} $cells {
        for {set first 0} {$first < [llength $members]} {incr first $cts_cluster_size} {
            set cluster [lrange $members $first [expr {$first + $cts_cluster_size - 1}]]
            set sum_x 0.0
            set sum_y 0.0
            foreach iterm $cluster {
                lassign [centre_of [$iterm getInst]] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set leaf [add_buffer core_clk_level_[incr level_count] \
                [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}] $leaf_master]
            [$leaf findITerm A] connect $net
            foreach iterm $cluster {
                $iterm disconnect
                $iterm connect [[$leaf findITerm X] getNet]
            }
        }
    }
}
global_connect
puts "leaf levels: $level_count buffers added"

# SRAM CLOCK PINS
# Each SRAM clock pin joins the leaf net of the nearest ungated flop on the
# built tree, so that it arrives with the flops instead of on a macro tree
# that the tree builder would balance with delay buffers.
set leaf_flops {}
dict for {group iterms} $groups {
    if {[string match gates_* $group]} {
        continue
    }
    foreach iterm $iterms {
        lappend leaf_flops [$iterm getInst] {*}[centre_of [$iterm getInst]]
    }
}
foreach iterm $sram_pins {
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set best 1e12
    foreach {flop flop_x flop_y} $leaf_flops {
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $flop
        }
    }
    set leaf_net [[$nearest findITerm CLK] getNet]
    $iterm connect $leaf_net
    puts [format "%s/%s on %s, %.0f um from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$leaf_net getName] [expr {$best / $dbu}] [$nearest getName]]
}

# The SDC takes its port references from the built tree.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -resistance $clock_wire_r -capacitance $clock_wire_c
set_propagated_clock [all_clocks]
$mux_inst setPlacementStatus PLACED

# LEGALIZATION
adopt_lane_cells
detailed_placement

# BRANCH DELAYS
# The tree builder balances no gated tree against the rest, and a gated tree
# of two levels (the encoder and decoder stages) arrives up to 0.7 ns before
# the deepest one. Each gated tree or tap whose earliest sink lies more than
# the skew limit below the latest gets buffers after its gate or branch, one
# per pad_stage_delay short. Arrivals are read on the legalized tree.
estimate_parasitics -placement
set core_pins [all_registers -clock core_clk -clock_pins]
set latest [tcl::mathfunc::max {*}[lmap pin $core_pins {get_property $pin arrival_max_rise}]]
set floor [expr {$latest - $core_skew_limit}]
set pad_count 0
set pad_nets {}
dict for {group tap} $taps {
    foreach iterm [[[$tap findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [gate_output [$iterm getInst]] ne ""} {
            lappend pad_nets [gate_output [$iterm getInst]]
        }
    }
    if {![string match gates_* $group]} {
        lappend pad_nets [[$tap findITerm X] getNet]
    }
}
puts [format "latest sink %.3f ns, floor %.3f ns" $latest $floor]
foreach pad_net $pad_nets {
    set earliest [tcl::mathfunc::min {*}[lmap pin [flops_below $pad_net] {get_property [get_pins $pin] arrival_max_rise}]]
    set stages [expr {int(ceil(($floor - $earliest) / $pad_stage_delay))}]
    if {$stages <= 0} {
        continue
    }
    set loads [lmap iterm [$pad_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set driver [[$pad_net getFirstOutput] getInst]
    lassign [centre_of $driver] x y
    set driver_net $pad_net
    for {set stage 0} {$stage < $stages} {incr stage} {
        set pad [add_buffer core_clk_pad_[incr pad_count] $x $y]
        [$pad findITerm A] connect $driver_net
        set driver_net [[$pad findITerm X] getNet]
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $driver_net
    }
    puts [format "%s: earliest %.3f ns, %d pad stages" [$pad_net getName] $earliest $stages]
}
global_connect

# SCAN CLOCK BALANCE
# In shift mode every tree hangs on scan_clk behind its port mux, and the
# trees' latencies differ by up to 2 ns (APB, strobe and core), which shift
# paths between trees would see as skew. Delay buffers on each mux's scan
# input even out the arrivals without touching the functional clocks. The
# first pass assumes a slow stage, and the second adds stages by the measured
# one. The probe clock exists only in this session.
set scan_muxes [dict create core_clk u_core_clk_mux/u_cell apb_pclk u_apb_clk_mux/u_cell]
for {set d 0} {$d < $lane_count} {incr d} {
    dict set scan_muxes phy_rd${d}_clk u_rd${d}_clk_mux/u_cell
}
create_clock -name scan_probe -period 40.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]

proc shift_arrivals {} {
    estimate_parasitics -placement
    set arrivals [dict create]
    dict for {clock mux} $::scan_muxes {
        set sinks {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
                lappend sinks $arrival
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
        set functional_in [get_property [get_pins $mux/A0] arrival_max_rise]
        set scan_in [get_property [get_pins $mux/A1] arrival_max_rise]
        dict set arrivals $clock [expr {$scan_in + $mean - $functional_in}]
    }
    return $arrivals
}

proc add_scan_delay {mux stages} {
    set block [ord::get_db_block]
    set inst [$block findInst $mux]
    lassign [$inst getLocation] x y
    set input [$inst findITerm A1]
    set net [$input getNet]
    $input disconnect
    for {set stage 0} {$stage < $stages} {incr stage} {
        set name scan_clk_delay_[incr ::scan_delay_count]
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_delay_master] $name]
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        [$delay findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$delay findITerm X] connect $net
    }
    $input connect $net
}

# Each pass pads the early trees toward the latest with one delay cell,
# coarse then fine. A pass under-pads with a slow guess for its cell, adds
# the rest by the delay that it measured, and leaves the remainder to the
# next, finer cell.
proc balance_pass {master guess} {
    set ::scan_delay_master $master
    set before [shift_arrivals]
    set target [tcl::mathfunc::max {*}[dict values $before]]
    set first [dict create]
    dict for {clock arrival} $before {
        set stages [expr {int(floor(($target - $arrival) / $guess))}]
        dict set first $clock $stages
        if {$stages > 0} {
            add_scan_delay [dict get $::scan_muxes $clock] $stages
        }
    }
    set middle [shift_arrivals]
    set added 0.0
    set counted 0
    dict for {clock stages} $first {
        if {$stages > 0} {
            set added [expr {$added + ([dict get $middle $clock] - [dict get $before $clock]) / $stages}]
            incr counted
        }
    }
    set stage_delay [expr {$counted ? $added / $counted : $guess}]
    set target [tcl::mathfunc::max {*}[dict values $middle]]
    dict for {clock arrival} $middle {
        set stages [expr {int(round(($target - $arrival) / $stage_delay))}]
        if {$stages > 0} {
            add_scan_delay [dict get $::scan_muxes $clock] $stages
        }
    }
    puts [format "scan clock balance: %s, %.3f ns a stage" $master $stage_delay]
}

set scan_delay_count 0
set before [shift_arrivals]
balance_pass sky130_fd_sc_hd__clkdlybuf4s50_2 1.2
balance_pass sky130_fd_sc_hd__clkbuf_2 0.3
set after [shift_arrivals]
puts "scan clock balance: $scan_delay_count delay buffers"
dict for {clock arrival} $before {
    puts [format "  %-12s shift arrival %.3f -> %.3f ns" $clock $arrival [dict get $after $clock]]
}
global_connect

adopt_lane_cells
detailed_placement
check_placement -verbose
write_db $flow_out/cts.odb

# TREE LEVELS
estimate_parasitics -placement
report_clock_latency -clock core_clk
foreach inst [concat [list $mux_inst] [dict values $branches] [dict values $taps]] {
    set pin [get_pins [$inst getName]/X]
    puts [format "%-32s arrival %.3f ns, slew %.3f ns" [$inst getName] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}

# Flops below each tap, through buffers and gates
dict for {group tap} $taps {
    set latencies [lmap pin [flops_below [[$tap findITerm X] getNet]] {get_property [get_pins $pin] arrival_max_rise}]
    puts [format "%-13s %5d flops, latency %.3f to %.3f ns" $group [llength $latencies] \
        [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}

# Stages from the mux to the latest and earliest sink of each tap
proc trace_up {pin_name} {
    set iterm [[ord::get_db_block] findITerm $pin_name]
    set stages {}
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set output [get_pins [$inst getName]/[[$driver getMTerm] getName]]
        lappend stages [format "%s %s %.3f" [$inst getName] [[$inst getMaster] getName] [get_property $output arrival_max_rise]]
        if {[$inst getName] eq "u_core_clk_mux/u_cell"} {
            break
        }
        set iterm [expr {[gate_output $inst] ne "" ? [$inst findITerm CLK] : [$inst findITerm A]}]
    }
    return [lreverse $stages]
}

dict for {group tap} $taps {
    set latest ""
    set earliest ""
    set worst 0.0
    set best 1e9
    foreach pin [flops_below [[$tap findITerm X] getNet]] {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {$arrival > $worst} {
            set worst $arrival
            set latest $pin
        }
        if {$arrival < $best} {
            set best $arrival
            set earliest $pin
        }
    }
    foreach {label pin arrival} [list latest $latest $worst earliest $earliest $best] {
        puts [format "%s %s %s %.3f ns" $group $label $pin $arrival]
        foreach stage [trace_up $pin] {
            puts "    $stage"
        }
    }
}

# CORE INSERTION AND SKEW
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

# STROBE AND APB LATENCIES
set other_ports apb_pclk
for {set d 0} {$d < $lane_count} {incr d} {
    lappend other_ports phy_rd${d}_clk
}
foreach clock $other_ports {
    set latencies [lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin arrival_max_rise}]
    puts [format "%-11s %5d sinks, latency %.3f to %.3f ns" $clock [llength $latencies] \
        [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_wns
report_worst_slack -max
