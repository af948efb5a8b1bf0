source [file dirname [info script]]/settings.tcl

read_db $flow_out/place.odb
read_timing_views
read_constraints

set_placement_padding -masters $tie_master -left 1 -right 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lockup_master sky130_fd_sc_hd__dlxtn_1
set port_buffer_master sky130_fd_sc_hd__buf_4

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# CLOCK TREES
# A flop belongs to the tree of the port clock mux that its clock pin traces
# back to, through buffers, inverters and clock gates.
proc clock_root {iterm} {
    set inversions 0
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            error "clock of [[$iterm getInst] getName] reaches no clock mux"
        }
        set inst [[$net getFirstOutput] getInst]
        if {[string match u_*_clk_mux/u_cell [$inst getName]]} {
            return [list [$inst getName] $inversions]
        }
        switch -glob -- [[$inst getMaster] getName] {
            *dlclkp* {set iterm [$inst findITerm CLK]}
            *inv*    {incr inversions; set iterm [$inst findITerm A]}
            *buf*    {set iterm [$inst findITerm A]}
            default  {error "clock of [[$iterm getInst] getName] passes through [$inst getName]"}
        }
    }
}

# Every flop must be a scan flop clocked on the rising edge. The chains are
# ordered for rising-edge capture only, so a falling-edge flop stops the stage
# rather than be stitched where a bit would pass it and its neighbour in one
# cycle.
set tree_flops [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *dlclkp* [$master getName]]} {
        continue
    }
    set clock_pins [lmap pin {CLK CLK_N GATE GATE_N} {expr {[$master findMTerm $pin] eq "NULL" ? [continue] : $pin}}]
    if {![llength $clock_pins]} {
        continue
    }
    if {[$master findMTerm SCD] eq "NULL"} {
        error "[$inst getName] ([$master getName]) has no scan input"
    }
    lassign [clock_root [$inst findITerm CLK]] root inversions
    if {$clock_pins ne "CLK" || $inversions % 2} {
        error "[$inst getName] captures on the falling edge"
    }
    if {[[$inst findITerm SCD] getNet] ne "NULL" || [[$inst findITerm SCE] getNet] ne "NULL"} {
        error "[$inst getName] is stitched already"
    }
    dict lappend tree_flops $root $inst
    incr flop_count
}
dict for {root flops} $tree_flops {
    puts [format "%-24s %5d scan flops" $root [llength $flops]]
}

# ORDER
# Flops of one tree follow a Hilbert curve over the die, which starts at the
# south-west corner and ends at the south-east one. The core tree comes after
# the APB tree, which lies by the scan ports, and ends beside lane 9, so the
# strobe trees follow from lane 9 west to lane 0.
set curve_order 10
set die [$block getDieArea]
set curve_cell [expr {max([$die dx], [$die dy]) / double(1 << $curve_order)}]

proc curve_index {x y} {
    set side [expr {1 << $::curve_order}]
    set index 0
    for {set s [expr {$side / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

set tree_order {u_apb_clk_mux/u_cell u_core_clk_mux/u_cell}
for {set d [expr {$lane_count - 1}]} {$d >= 0} {incr d -1} {
    lappend tree_order u_rd${d}_clk_mux/u_cell
}
if {[lsort [dict keys $tree_flops]] ne [lsort $tree_order]} {
    error "clock trees [lsort [dict keys $tree_flops]], expected [lsort $tree_order]"
}

# The curve order still crosses itself here and there. Two links that a
# shorter pair can replace are swapped by reversing the flops between them,
# looking at most untangle_window links ahead.
set untangle_window 24

proc untangle {flops} {
    set points [lmap inst $flops {centre_of $inst}]
    set count [llength $flops]
    for {set pass 0} {$pass < 4} {incr pass} {
        set swaps 0
        for {set i 0} {$i < $count - 3} {incr i} {
            lassign [lindex $points $i] ax ay
            lassign [lindex $points $i+1] bx by
            set last [expr {min($count - 2, $i + $::untangle_window)}]
            for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
                lassign [lindex $points $j] cx cy
                lassign [lindex $points $j+1] dx dy
                if {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy) <
                    abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)} {
                    set points [lreplace $points $i+1 $j {*}[lreverse [lrange $points $i+1 $j]]]
                    set flops [lreplace $flops $i+1 $j {*}[lreverse [lrange $flops $i+1 $j]]]
                    lassign [lindex $points $i+1] bx by
                    incr swaps
                }
            }
        }
        if {!$swaps} {
            break
        }
    }
    return $flops
}

proc link_length {flops} {
    set length 0
    foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
        lassign [centre_of $a] ax ay
        lassign [centre_of $b] bx by
        incr length [expr {abs($ax - $bx) + abs($ay - $by)}]
    }
    return $length
}

proc first_stage {inst} {
    regexp {(^|/)u_[^/]*sync/stage1} [$inst getName]
}

set sequence {}
foreach root $tree_order {
    set keyed {}
    foreach inst [dict get $tree_flops $root] {
        lassign [centre_of $inst] x y
        lappend keyed [list [curve_index [expr {int($x / $curve_cell)}] [expr {int($y / $curve_cell)}]] $inst]
    }
    set flops [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set curve_length [link_length $flops]
    set flops [untangle $flops]

    # A tree's last flop drives the lockup latch where a chain passes on to
    # the next tree, and a synchronizer's first stage may feed nothing but
    # its second stage, so the nearest flop before it that is no first stage
    # takes the last place.
    set i [expr {[llength $flops] - 1}]
    while {$i > 0 && [first_stage [lindex $flops $i]]} {
        incr i -1
    }
    if {$i < [llength $flops] - 1} {
        set moved [lindex $flops $i]
        set flops [concat [lreplace $flops $i $i] [list $moved]]
        puts "$root: [$moved getName] moved to the end of the tree"
    }
    puts [format "%-24s links %.0f um on the curve, %.0f um untangled" $root \
        [expr {double($curve_length) / $dbu}] [expr {double([link_length $flops]) / $dbu}]]
    foreach inst $flops {
        lappend sequence [list $inst $root]
    }
}

# CHAINS
# The sequence is cut into equal lengths, the first chains taking one flop
# more where the count does not divide.
set chains {}
set first 0
for {set c 0} {$c < $scan_chains} {incr c} {
    set length [expr {$flop_count / $scan_chains + ($c < $flop_count % $scan_chains)}]
    lappend chains [lrange $sequence $first [expr {$first + $length - 1}]]
    incr first $length
}

# A synchronizer's first stage must not drive a scan output, since its
# metastable settling would then reach the port. Such a last flop trades
# places with the nearest flop of its tree before it that is no first stage.

set chain_index 0
foreach chain $chains {
    lassign [lindex $chain end] last root
    set i [expr {[llength $chain] - 1}]
    while {[first_stage [lindex $chain $i 0]]} {
        incr i -1
        if {[lindex $chain $i 1] ne $root} {
            error "chain $chain_index ends on first stages through its last tree"
        }
    }
    if {$i < [llength $chain] - 1} {
        set moved [lindex $chain $i]
        lset chains $chain_index [concat [lreplace $chain $i $i] [list $moved]]
        puts "chain $chain_index: [[lindex $moved 0] getName] moved to the end, behind [$last getName]"
    }
    incr chain_index
}

# STITCHING
# Each chain enters through a buffer beside its scan_in port and leaves
# through the buffer that drove its scan_out port low. A chain that passes
# from one tree to another gets a lockup latch on the launching flop's clock
# net, so the bit moves half a cycle later and the skew between the trees
# cannot cause a hold miss.
set core_box [$block getCoreArea]
set lockups {}
set tie_nets {}
set listing {}
set summary {}
set chain_index 0
foreach chain $chains {
    set in_port [$block findBTerm scan_in\[$chain_index\]]
    set pin_box [[lindex [$in_port getBPins] 0] getBBox]
    set in_buffer [add_cell $port_buffer_master scan_in_buffer_$chain_index [$core_box xMin] [$pin_box yMin]]
    [$in_buffer findITerm A] connect [$in_port getNet]
    set link [output_net [$in_buffer findITerm X] scan_in_buffered_$chain_index]

    set order 0
    set previous ""
    set trees {}
    set chain_lockups 0
    foreach item $chain {
        lassign $item inst root
        set tree [lindex [split $root /] 0]
        if {$previous ne "" && $tree ne [lindex $trees end]} {
            set name scan_lockup_[llength $lockups]
            lassign [centre_of $previous] x y
            set lockup [add_cell $lockup_master $name $x $y]
            if {[$previous getGroup] ne "NULL"} {
                [$previous getGroup] addInst $lockup
            }
            [$lockup findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$lockup findITerm D] connect $link
            set link [output_net [$lockup findITerm Q] ${name}_q]
            lappend lockups $lockup
            incr chain_lockups
            lappend listing [list $chain_index [incr order] $name D [lindex $trees end]]
        }
        if {$tree ne [lindex $trees end]} {
            lappend trees $tree
        }
        [$inst findITerm SCD] connect $link
        set link [output_net [$inst findITerm Q] scan_q_[$inst getId]]
        lappend listing [list $chain_index [incr order] [$inst getName] SCD $tree]
        set previous $inst
    }
    lappend summary [list $chain_index [llength $chain] $chain_lockups [join $trees ,] \
        [[lindex $chain 0 0] getName] [$previous getName]]

    set out_net [[$block findBTerm scan_out\[$chain_index\]] getNet]
    set out_buffer [[$out_net getFirstOutput] getInst]
    if {![string match sky130_fd_sc_hd__buf_* [[$out_buffer getMaster] getName]]} {
        error "scan_out\[$chain_index\] is driven by [$out_buffer getName], not a buffer"
    }
    set buffer_input [$out_buffer findITerm A]
    lappend tie_nets [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $link
    incr chain_index
}

# The ties that held the scan outputs low are left without loads.
foreach net [lsort -unique $tie_nets] {
    if {[llength [$net getITerms]] == 1} {
        set tie [[$net getFirstOutput] getInst]
        puts "removed [$tie getName] ([[$tie getMaster] getName]) and net [$net getName]"
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

# SCAN ENABLE
# The enable reaches the flops through a tree of its own, built from the port
# buffer down in groups of neighbours along the chains. Each buffer sits at the
# centre of its loads and joins the lane fence there, if any. The clock gates
# keep the tree that placement built.
set enable_fanout 24
set enable_masters {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8}

proc lane_at {x y} {
    foreach region [[ord::get_db_block] getRegions] {
        set box [lindex [$region getBoundaries] 0]
        if {[string match lane* [$region getName]] &&
            $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return [lindex [$region getGroups] 0]
        }
    }
    return ""
}

proc buffer_groups {loads master prefix} {
    set inputs {}
    for {set first 0} {$first < [llength $loads]} {incr first $::enable_fanout} {
        set group [lrange $loads $first [expr {$first + $::enable_fanout - 1}]]
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [centre_of [$iterm getInst]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        set name ${prefix}_[llength $inputs]
        set buffer [add_cell $master $name $x $y]
        set lane [lane_at $x $y]
        if {$lane ne ""} {
            $lane addInst $buffer
        }
        set net [output_net [$buffer findITerm X] ${name}_out]
        foreach iterm $group {
            $iterm connect $net
        }
        lappend inputs [$buffer findITerm A]
    }
    return $inputs
}

set enable_loads {}
foreach chain $chains {
    foreach item $chain {
        lappend enable_loads [[lindex $item 0] findITerm SCE]
    }
}
foreach master $enable_masters level {leaf branch} {
    set enable_loads [buffer_groups $enable_loads $master scan_en_$level]
}
set scan_en_port [$block findBTerm scan_en]
set pin_box [[lindex [$scan_en_port getBPins] 0] getBBox]
set scan_en_buffer [add_cell $port_buffer_master scan_en_buffer [$core_box xMin] [$pin_box yMin]]
[$scan_en_buffer findITerm A] connect [$scan_en_port getNet]
set scan_en_flops [output_net [$scan_en_buffer findITerm X] scan_en_flops]
foreach iterm $enable_loads {
    $iterm connect $scan_en_flops
}
puts "scan enable: [llength $enable_loads] branch buffers on the port buffer"

global_connect

# ELECTRICAL REPAIR
# As in placement, the scan controls are freed from case analysis, so that
# repair sees the enable tree. Repair works to 90% of the slew limit, because
# legalization and mirroring afterwards left a port net that gained a scan
# load 1 ps over it.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# DETAILED PLACEMENT
adopt_lane_cells
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $flow_out/scan.odb

# CHAIN LIST
set file [open $flow_out/scan_chains.txt w]
puts $file "chain order instance pin tree"
foreach row $listing {
    puts $file [join $row " "]
}
close $file

puts "chain length lockups first and last flop, trees"
foreach row $summary {
    lassign $row chain_index length chain_lockups trees first last
    puts [format "%5d %6d %7d  %s ... %s, %s" $chain_index $length $chain_lockups $first $last $trees]
}
set lengths [lmap row $summary {lindex $row 1}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan: %d flops in %d chains of %d to %d (%.2f%% apart), %d lockup latches" $flop_count \
    [llength $summary] $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] [llength $lockups]]

# TIMING
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CONGESTION
# An estimate only, as after placement, with the same capped rip-up rounds.
# Once it stopped with GRT-0228 (an edge usage of 65535 beside the rebuild
# queue SRAM) where the placement estimate had passed. The database is
# written by then, so the stop is reported and the stage goes on.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete $flow_out/scan_congestion.rpt
if {[catch {global_route -verbose -allow_congestion -congestion_iterations 5 \
        -congestion_report_file $flow_out/scan_congestion.rpt} message]} {
    puts "congestion estimate failed: $message"
}
