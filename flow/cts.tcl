source [file dirname [info script]]/settings.tcl

# CORE TREE
# Every core sink sits the same number of stages below the mux: root, branch,
# a tap or a clock gate, then the leaf buffer that drives one cluster of
# registers.
# The stage sizes and lengths come from the slow-corner budget in the
# specification.
set core_mux_master   sky130_fd_sc_hd__mux2_8
set core_gate_master  sky130_fd_sc_hd__sdlclkp_4
set trunk_master      sky130_fd_sc_hd__clkbuf_16
set leaf_master       sky130_fd_sc_hd__clkbuf_16
set pad_master        sky130_fd_sc_hd__clkbuf_4
# Each figure may be set for a trial by the environment variable of its
# name in capitals (tree_knob).
proc tree_knob {name default} {
    set key [string toupper $name]
    return [expr {[info exists ::env($key)] ? $::env($key) : $default}]
}
set leaf_size         [tree_knob leaf_size 20]       ;# registers under one leaf buffer
set leaf_span         [tree_knob leaf_span 250.0]    ;# um, width plus height of a leaf cluster
set gate_fanout       [tree_knob gate_fanout 2]      ;# leaf buffers under one clock gate
set gate_span         [tree_knob gate_span 200.0]
set tap_fanout        [tree_knob tap_fanout 8]       ;# leaf buffers under one tap
set tap_span          [tree_knob tap_span 500.0]
set branch_fanout     [tree_knob branch_fanout 10]   ;# taps and gates under one branch
set branch_span       [tree_knob branch_span 900.0]
set root_fanout       [tree_knob root_fanout 2]      ;# branches under one root
set root_span         [tree_knob root_span 700.0]
set mux_fanout        [tree_knob mux_fanout 20]      ;# roots on the mux
set mux_copy          [tree_knob mux_copy 0]         ;# copies of the mux beside it (see MUX COPIES)
set stage_length      [tree_knob stage_length 1400.0] ;# um of met3 and met4 that one clkbuf_16 drives within the budget
set relay             [tree_knob relay 0]            ;# 1: a far branch sits at its loads, behind relays
set skew_target       [tree_knob skew_target 0.40]   ;# ns at placement, below the 0.6 ns limit to leave room for routing
set pad_margin        [tree_knob pad_margin 0.25]   ;# ns, see PADS
set tap_pad_rounds    3
set pad_rounds        [tree_knob pad_rounds 6]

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
# Cuts a list of pins across the longer side of their box into the fewest
# parts of at most limit pins, each spanning at most span um (width plus
# height), with parts of nearly equal size.
proc split_by_place {iterms limit {span 1e9}} {
    set points [lmap iterm $iterms {list $iterm {*}[centre_of [$iterm getInst]]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set dbu [[ord::get_db_block] getDefUnits]
    set parts [expr {([llength $iterms] + $limit - 1) / $limit}]
    if {$parts == 1 && ($width + $height) > $span * $dbu && [llength $iterms] > 1} {
        set parts 2
    }
    if {$parts <= 1} {
        return [list $iterms]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set cut [expr {[llength $sorted] * ($parts / 2) / $parts}]
    return [concat \
        [split_by_place [lmap point [lrange $sorted 0 [expr {$cut - 1}]] {lindex $point 0}] $limit $span] \
        [split_by_place [lmap point [lrange $sorted $cut end] {lindex $point 0}] $limit $span]]
}


# CORE SINKS
# The mux net holds clock gates, ungated registers and the SRAM clock pins.
# A gate below a gate would add a stage, and none is expected.
proc clock_input {inst} {
    return [$inst findITerm [expr {[gate_output $inst] ne "" ? "CLK" : "A"}]]
}

proc input_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [centre_of [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc move_to {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

proc hang {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

set gates {}
set flops {}
set sram_pins {}
foreach iterm [input_loads $core_net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend sram_pins $iterm
    } elseif {[gate_output $inst] ne ""} {
        lappend gates $inst
    } else {
        lappend flops $iterm
    }
}
foreach gate $gates {
    foreach iterm [input_loads [gate_output $gate]] {
        if {[gate_output [$iterm getInst]] ne ""} {
            error "[[$iterm getInst] getName] sits below [$gate getName]"
        }
    }
}
puts "core sinks: [llength $gates] gates, [llength $flops] ungated registers, [llength $sram_pins] SRAM clock pins"

# LEAF BUFFERS
# Every cluster of registers, gated or not, gets a leaf buffer at its centre,
# and each SRAM clock pin one of its own beside the pin. A gate over nine
# registers in 90 um passed sign-off's clock-pin slew at tt only just, and
# needed 1,109 gates, whose enable and test enable wires overflowed global
# routing beside the tag queue.
proc add_leaves {iterms} {
    set made {}
    foreach cluster [split_by_place $iterms $::leaf_size $::leaf_span] {
        set leaf [add_buffer core_clk_leaf_[expr {[llength $::leaves] + 1}] {*}[centroid $cluster] $::leaf_master]
        hang $cluster [[$leaf findITerm X] getNet]
        lappend ::leaves $leaf
        lappend made $leaf
    }
    return $made
}

set leaves {}
set free_leaves [add_leaves $flops]
foreach iterm $sram_pins {
    set box [$iterm getBBox]
    set leaf [add_buffer core_clk_leaf_[expr {[llength $leaves] + 1}] [$box xMin] [$box yMin] $leaf_master]
    hang [list $iterm] [[$leaf findITerm X] getNet]
    lappend leaves $leaf
    lappend free_leaves $leaf
}

# GATES
# A gate drives at most gate_fanout leaf buffers of its own registers, from
# their centre, level with the taps. A larger group gets a clone of its gate
# for each further cluster of leaves, on the same enable and test enable.
set gate_cells {}
set clone_count 0
foreach gate $gates {
    set own [add_leaves [input_loads [gate_output $gate]]]
    set clusters [split_by_place [lmap leaf $own {$leaf findITerm A}] $gate_fanout $gate_span]
    hang [lindex $clusters 0] [gate_output $gate]
    move_to $gate {*}[centroid [lindex $clusters 0]]
    lappend gate_cells $gate
    set index 0
    foreach cluster [lrange $clusters 1 end] {
        set name [$gate getName]_clone_[incr index]
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {GATE SCE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        hang $cluster $net
        move_to $clone {*}[centroid $cluster]
        lappend gate_cells $clone
        incr clone_count
    }
}
puts "leaf buffers: [llength $leaves], gates: [llength $gates] with $clone_count clones"

# TAPS
# Ungated leaves hang on taps, level with the gates.
set taps {}
foreach cluster [split_by_place [lmap leaf $free_leaves {$leaf findITerm A}] $tap_fanout $tap_span] {
    set tap [add_buffer core_clk_tap_[expr {[llength $taps] + 1}] {*}[centroid $cluster]]
    hang $cluster [[$tap findITerm X] getNet]
    lappend taps $tap
}
set tap_level [concat $gate_cells $taps]
puts "taps: [llength $taps]"

# BRANCHES AND ROOTS
# Each branch sits at the centre of its taps and gates, or stage_length from the mux
# toward it. Neighbouring branches share a root buffer in the bank beside the
# mux, whose wire runs past the nearer branch to the other, since a feed
# stage ahead of one root a branch cost 0.45 ns.
lassign [centre_of $mux_inst] mux_x mux_y
set bank_x [$mux_box xMax]
set bank_y [$mux_box yMin]
set branches {}
set relays {}
set entries {}
foreach cluster [split_by_place [lmap cell $tap_level {clock_input $cell}] $branch_fanout $branch_span] {
    lassign [centroid $cluster] x y
    set reach [expr {(abs($x - $mux_x) + abs($y - $mux_y)) / $dbu}]
    if {$reach > $stage_length && !$relay} {
        set x [expr {$mux_x + ($x - $mux_x) * $stage_length / $reach}]
        set y [expr {$mux_y + ($y - $mux_y) * $stage_length / $reach}]
    }
    set branch [add_buffer core_clk_branch_[expr {[llength $branches] + 1}] $x $y]
    hang $cluster [[$branch findITerm X] getNet]
    lappend branches $branch
    # With relays, a branch beyond stage_length keeps its place at its loads,
    # and relays at equal steps from the bank drive it, so that no trunk wire
    # is longer than stage_length. Off by default: at placement, relays every
    # 1,000 um made the latest sink 0.34 to 0.40 ns later (run trunk-stages),
    # since a stage cost more than the long wire that it shortened.
    set entry $branch
    if {$relay && $reach > $stage_length} {
        set steps [expr {int(ceil($reach / $stage_length))}]
        for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
            set fraction [expr {double($step) / $steps}]
            set relay_inst [add_buffer core_clk_relay_[expr {[llength $relays] + 1}] \
                [expr {$mux_x + ($x - $mux_x) * $fraction}] [expr {$mux_y + ($y - $mux_y) * $fraction}]]
            drive $relay_inst [list $entry]
            lappend relays $relay_inst
            set entry $relay_inst
        }
    }
    lappend entries $entry
}
# Branches share a root only while the root's wire, from the mux to the
# branches' middle and across them, stays within stage_length. Otherwise the
# pair with the longest wire is split first, a root for each branch, for as
# long as the mux keeps at most mux_fanout roots: more would put a feed stage
# ahead of every root. On run trunk-route, core_clk_root_1 drove two branches
# 1,084 um from the bank and about 600 um apart over 2,033 um of routed wire,
# and passed a slew of 0.80 ns into them at ss against the 0.75 ns limit; the
# ECO's clock step then put a repeater on it, a stage more on that subtree,
# which made the latest sink 0.2 ns later.
proc root_wire {cluster} {
    set dbu [[ord::get_db_block] getDefUnits]
    set xs [lmap iterm $cluster {lindex [centre_of [$iterm getInst]] 0}]
    set ys [lmap iterm $cluster {lindex [centre_of [$iterm getInst]] 1}]
    lassign [centroid $cluster] x y
    return [expr {(abs($x - $::mux_x) + abs($y - $::mux_y)
        + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

proc root_clusters {pins} {
    set clusters [split_by_place $pins $::root_fanout $::root_span]
    set long {}
    foreach cluster $clusters {
        if {[llength $cluster] > 1 && [set wire [root_wire $cluster]] > $::stage_length} {
            lappend long [list $wire $cluster]
        }
    }
    set count [llength $clusters]
    foreach entry [lsort -real -decreasing -index 0 $long] {
        lassign $entry wire cluster
        set names [lmap iterm $cluster {[$iterm getInst] getName}]
        if {$count + [llength $cluster] - 1 > $::mux_fanout} {
            puts [format "root wire of %.0f um over %s: kept, the mux has %d roots" $wire $names $count]
            continue
        }
        puts [format "root wire of %.0f um over %s: a root for each" $wire $names]
        set index [lsearch -exact $clusters $cluster]
        set clusters [lreplace $clusters $index $index {*}[lmap iterm $cluster {list $iterm}]]
        incr count [expr {[llength $cluster] - 1}]
    }
    return $clusters
}
set roots {}
foreach cluster [root_clusters [lmap entry $entries {$entry findITerm A}]] {
    set root [add_buffer core_clk_root_[expr {[llength $roots] + 1}] $bank_x $bank_y]
    set bank_x [expr {$bank_x + [[$root getMaster] getWidth]}]
    hang $cluster [[$root findITerm X] getNet]
    lappend roots $root
}
puts "relays: [llength $relays]"

# With more roots than mux_fanout, the mux drives feed buffers in the bank
# instead, each over at most mux_fanout roots, since the mux alone took
# 0.9 ns and a slew of 0.8 ns into 32 roots.
set feeds {}
if {[llength $roots] > $mux_fanout} {
    for {set first 0} {$first < [llength $roots]} {incr first $mux_fanout} {
        set feed [add_buffer core_clk_feed_[expr {[llength $feeds] + 1}] $bank_x [expr {$bank_y + [[$mux_inst getMaster] getHeight]}]]
        set bank_x [expr {$bank_x + [[$feed getMaster] getWidth]}]
        drive $feed [lrange $roots $first [expr {$first + $mux_fanout - 1}]]
        lappend feeds $feed
    }
    drive $mux_inst $feeds
} else {
    drive $mux_inst $roots
}

# MUX COPIES
# A copy of the mux beside it, on the same inputs, can take the roots of the
# east half, since one mux2_8 took 0.59 ns and passed a slew of 0.44 ns into
# 17 roots. None by default: the copy puts a second cell on the core_clk
# port's net, and sign-off requires a buffer or pad at every port (its
# electrical check failed on core_clk, run planned-tree), while the one mux
# alone at the pin passes as release 1.2's did.
set mux_copies {}
if {$mux_copy && ![llength $feeds]} {
    set parts [split_by_place [lmap root $roots {$root findITerm A}] [expr {([llength $roots] + $mux_copy) / ($mux_copy + 1)}]]
    for {set index 1} {$index <= $mux_copy && $index < [llength $parts]} {incr index} {
        set name u_core_clk_mux/u_cell_copy[expr {$index > 1 ? "_$index" : ""}]
        set copy [odb::dbInst_create $block [$mux_inst getMaster] $name]
        foreach pin {A0 A1 S} {
            [$copy findITerm $pin] connect [[$mux_inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block core_clk_copy[expr {$index > 1 ? "_$index" : ""}]_net]
        $net setSigType CLOCK
        [$copy findITerm X] connect $net
        $copy setLocation [expr {[$mux_box xMin] - $index * [[$copy getMaster] getWidth]}] [$mux_box yMin]
        $copy setPlacementStatus PLACED
        hang [lindex $parts end-[expr {$index - 1}]] $net
        lappend mux_copies $copy
    }
}
global_connect
puts "branches: [llength $branches], roots: [llength $roots], feeds: [llength $feeds], mux copies: [llength $mux_copies]"

# The SDC takes its port references from the built tree.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -resistance $clock_wire_r -capacitance $clock_wire_c
set_propagated_clock [all_clocks]
$mux_inst setPlacementStatus PLACED

# LEGALIZATION
adopt_lane_cells
detailed_placement

# TREE LEVELS
# Arrival and slew at each level's outputs, late rising edge at the slow
# corner on placement parasitics
proc level_report {label insts} {
    set arrivals {}
    set slews {}
    foreach inst $insts {
        set pin [get_pins [$inst getName]/[expr {[gate_output $inst] ne "" ? "GCLK" : "X"}]]
        lappend arrivals [get_property $pin arrival_max_rise]
        lappend slews [get_property $pin slew_max_rise]
    }
    puts [format "%-8s %4d cells, arrival %.3f to %.3f ns, slew up to %.3f ns" $label [llength $insts] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::max {*}$slews]]
}
# The report counts from the core_clk pin driven by a clkbuf_16, without
# derates, as the specification gives the insertion, and then restores the
# constraints.
proc tree_report {} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_16 [get_ports core_clk]
    unset_timing_derate
    estimate_parasitics -placement
    level_report mux [concat [list $::mux_inst] $::mux_copies]
    if {[llength $::feeds]} {
        level_report feeds $::feeds
    }
    level_report roots $::roots
    if {[llength $::relays]} {
        level_report relays $::relays
    }
    level_report branches $::branches
    level_report taps $::taps
    level_report gates $::gate_cells
    level_report leaves $::leaves
    set latest_pin ""
    set latest -1.0
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![get_property [get_cells -of_objects $pin] is_clock_gate] && $arrival > $latest} {
            set latest $arrival
            set latest_pin $pin
        }
    }
    puts [format "core_clk latest sink %.3f ns, from the pin driven by a clkbuf_16, no derate" $latest]
    foreach stage [clock_stages $latest_pin] {
        puts "    $stage"
    }
    read_constraints
    set_wire_rc -clock -resistance $::clock_wire_r -capacitance $::clock_wire_c
    set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] .. scripts clock_trace.tcl]
tree_report

# PADS
# A tap or gate whose earliest sink lies more than skew_target before the latest core
# sink gets one delay buffer ahead of it in each round, as long as its own
# latest sink stays a measured pad delay and pad_margin ahead of the latest.
# Later rounds do the same for single leaves. The pad delay is
# measured after each round. On run planned-tree (a margin of 0.05 ns) both
# latest paths after routing ran through a pad: from placement to extraction
# the taps moved by 0.23 to 0.40 ns, not alike, so a pad planned close to the
# latest passed it. The margin is that spread, and the ECO stage's clock
# balance pads the rest on the routed wires (flow/eco_clock_balance.tcl).
proc core_arrivals {} {
    estimate_parasitics -placement
    set arrivals [dict create]
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_clock_gate]} {
            dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
        }
    }
    return $arrivals
}

proc sinks_below {inst} {
    set net [[$inst findITerm [expr {[gate_output $inst] ne "" ? "GCLK" : "X"}]] getNet]
    set pins {}
    foreach iterm [input_loads $net] {
        set load [$iterm getInst]
        if {[gate_output $load] ne "" || [string match sky130_fd_sc_hd__clkbuf_* [[$load getMaster] getName]]} {
            lappend pins {*}[sinks_below $load]
        } else {
            lappend pins [string map {\\ ""} "[$load getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $pins
}

set pad_count 0
set pad_delay 0.5
set padded [dict create]
for {set round 1} {$round <= $pad_rounds} {incr round} {
    set arrivals [core_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    set earliest_pin [lindex [lsort -real -stride 2 -index 1 $arrivals] 0]
    puts [format "pad round %d: latest %.3f ns, earliest %.3f ns at %s, %d pads" $round $latest $earliest $earliest_pin $pad_count]
    if {$latest - $earliest <= $skew_target} {
        break
    }
    set added {}
    set candidates [expr {$round <= $tap_pad_rounds ? $tap_level : $leaves}]
    foreach inst $candidates {
        set below [lmap pin [sinks_below $inst] {expr {[dict exists $arrivals $pin] ? [dict get $arrivals $pin] : [continue]}}]
        if {![llength $below]} {
            continue
        }
        set low [tcl::mathfunc::min {*}$below]
        set high [tcl::mathfunc::max {*}$below]
        if {$latest - $low <= $skew_target || $latest - $high < $pad_delay + $pad_margin} {
            continue
        }
        set input [clock_input $inst]
        set net [$input getNet]
        lassign [centre_of $inst] x y
        set pad [add_buffer core_clk_pad_[incr pad_count] $x $y $pad_master]
        [$pad findITerm A] connect $net
        hang [list $input] [[$pad findITerm X] getNet]
        lappend added $pad $inst $low
    }
    if {![llength $added] && $round < $tap_pad_rounds} {
        set round $tap_pad_rounds
        continue
    }
    if {![llength $added]} {
        break
    }
    global_connect
    adopt_lane_cells
    detailed_placement
    set after [core_arrivals]
    set steps {}
    foreach {pad inst low} $added {
        set below [lmap pin [sinks_below $inst] {expr {[dict exists $after $pin] ? [dict get $after $pin] : [continue]}}]
        lappend steps [expr {[tcl::mathfunc::min {*}$below] - $low}]
    }
    set pad_delay [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
    puts [format "pad round %d: %d pads of %.3f ns on average" $round [expr {[llength $added] / 3}] $pad_delay]
}

# SCAN CLOCK BALANCE
# In shift mode every tree hangs on scan_clk behind its port mux, and the
# trees' latencies differ by up to 2 ns (APB, strobe and core), which shift
# paths between trees would see as skew. Delay buffers on each mux's scan
# input even out the arrivals without touching the functional clocks. The
# first pass assumes a slow stage, and the second adds stages by the measured
# one. The probe clock exists only in this session.
set scan_muxes [dict create core_clk u_core_clk_mux/u_cell apb_pclk u_apb_clk_mux/u_cell]
set mux_copy_names [dict create u_core_clk_mux/u_cell [lmap copy $mux_copies {$copy getName}]]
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
    set copies [expr {[dict exists $::mux_copy_names $mux] ? [dict get $::mux_copy_names $mux] : {}}]
    foreach copy [lmap name $copies {$block findInst $name}] {
        [$copy findITerm A1] disconnect
        [$copy findITerm A1] connect $net
    }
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
tree_report

# CORE INSERTION AND SKEW
# Latency from the core_clk port to every register and SRAM clock pin
set latest_pin ""
set latencies {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        error "no core_clk arrival at [get_full_name $pin]"
    }
    if {![llength $latencies] || $arrival > [tcl::mathfunc::max {*}$latencies]} {
        set latest_pin $pin
    }
    lappend latencies $arrival
}
set insertion [tcl::mathfunc::max {*}$latencies]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$latencies]}]
puts [format "core_clk %d sinks, insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" \
    [llength $latencies] $insertion $core_latency_limit $skew $core_skew_limit]
puts "core_clk stages to the latest sink"
foreach stage [clock_stages $latest_pin] {
    puts "    $stage"
}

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
