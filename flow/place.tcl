source [file dirname [info script]]/settings.tcl

read_db $flow_out/pdn.odb
read_timing_views

# SCAN FLOPS
# Chains are stitched after placement, by location.
set_dft_config -max_chains $scan_chains -clock_mixing clock_mix
scan_replace
global_connect

# The constraints are read after the scan flops replace the plain ones, since
# exceptions read before were lost on the replaced flops.
read_constraints

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters $tie_master -left 1 -right 1

# PORT BUFFERS
# Every data port meets a buffer of its own at its pin. buffer_ports skips
# inputs under case analysis, so scan_mode gets its buffer by insert_buffer;
# scan_en and the scan ports get theirs in the scan stage. A buffer at a
# south pin joins the fence of the lane above it, since the exclusive fence
# would otherwise push it out of the band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set old_insts [dict create]
foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] 1
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer_master
set pin_box [[lindex [[$block findBTerm scan_mode] getBPins] 0] getBBox]
insert_buffer -net scan_mode -buffer_cell $port_buffer_master -buffer_name scan_mode_buffer \
    -location [list [expr {double([$pin_box xMax]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu}]]
set lane_boxes {}
foreach region [$block getRegions] {
    if {[regexp {^lane\d+$} [$region getName]]} {
        lappend lane_boxes [lindex [$region getBoundaries] 0] [lindex [$region getGroups] 0]
    }
}
set port_buffers 0
set fenced 0
foreach inst [$block getInsts] {
    if {[dict exists $old_insts [$inst getName]]} {
        continue
    }
    incr port_buffers
    set port_pin ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]]} {
            set port_pin [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        }
    }
    if {$port_pin eq ""} {
        continue
    }
    set x [expr {([$port_pin xMin] + [$port_pin xMax]) / 2}]
    set y [expr {([$port_pin yMin] + [$port_pin yMax]) / 2}]
    foreach {box group} $lane_boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y <= [$box yMax]} {
            $group addInst $inst
            incr fenced
            break
        }
    }
}
puts "port buffers: $port_buffers, $fenced of them in a lane fence"

# CHANNEL KEEP-OUT
# Logic that the placer puts between two stacked SRAMs pulls its nets across
# the next SRAM, where no signal layer is free. Fixed spacers hold each such
# channel and its mouths during global placement and go before legalization,
# so repair and clock buffers can still use the channel. A soft blockage does
# not serve here: the placer counts it inside every lane fence and diverges
# (GPL-0305).
set spacer_master [[ord::get_db] findMaster sky130_fd_sc_hd__fill_8]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set halo [expr {round($macro_halo * $dbu)}]
set channels {}
foreach lower $macros {
    set a [$lower getBBox]
    foreach upper $macros {
        set b [$upper getBBox]
        set gap [expr {double([$b yMin] - [$a yMax]) / $dbu}]
        set x0 [expr {max([$a xMin], [$b xMin])}]
        set x1 [expr {min([$a xMax], [$b xMax])}]
        if {$gap > 0 && $gap < 2 * $macro_channel && $x1 > $x0} {
            lappend channels [list [expr {$x0 - $halo}] [$a yMax] [expr {$x1 + $halo}] [$b yMin]]
        }
    }
}
set spacers {}
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1} {
            continue
        }
        set site [[$row getSite] getWidth]
        set step [$spacer_master getWidth]
        set x [expr {[$row_box xMin] + max(0, ($x0 - [$row_box xMin] + $site - 1) / $site * $site)}]
        while {$x + $step <= min($x1, [$row_box xMax])} {
            set spacer [odb::dbInst_create $block $spacer_master channel_spacer_[llength $spacers]]
            $spacer setLocation $x [$row_box yMin]
            $spacer setPlacementStatus FIRM
            lappend spacers $spacer
            incr x $step
        }
    }
}
puts "channel keep-out: [llength $channels] channels, [llength $spacers] spacers"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
foreach spacer $spacers {
    odb::dbInst_destroy $spacer
}
write_db $flow_out/place_global.odb

# ELECTRICAL REPAIR
# The functional SDC holds scan_en and scan_mode by case analysis, and repair
# leaves constant nets alone. They are freed here so that both get a buffer
# tree; scan_en reaches every clock gate now and every scan flop later.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# DETAILED PLACEMENT
adopt_lane_cells
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $flow_out/place.odb

# TIMING
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3

# CONGESTION
# Global routing here only estimates overflow, and the database is not saved.
# The rip-up rounds are capped, since an unbounded run took over 20 minutes.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The router writes no report when nothing overflows, so an old one is removed
# first. The estimate has stopped with GRT-0228 (an edge usage of 65535 inside
# the rebuild queue SRAM), while the global-route stage on the same design did
# not, so the stop is reported and the stage goes on.
file delete $flow_out/place_congestion.rpt
if {[catch {global_route -verbose -allow_congestion -congestion_iterations 5 \
        -congestion_report_file $flow_out/place_congestion.rpt} message]} {
    puts "congestion estimate failed: $message"
}

# PICTURE
write_def $flow_out/place.def
exec $::env(PYTHON_EXE) [file dirname [info script]]/layout_picture.py $flow_out/place.def $flow_out/place.png \
    $tech_lef $cell_lef {*}[lmap master $sram_masters {string cat $view_dir/$master.lef}] 2>@1
