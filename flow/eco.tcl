source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/antenna.tcl

# The mode comes from the make target: func repairs slew, capacitance and
# hold on the routed database, shift then repairs hold on the scan paths.
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set input_db  [expr {$mode eq "func" ? "route.odb" : "eco_func.odb"}]
set output_db [expr {$mode eq "func" ? "eco_func.odb" : "eco.odb"}]
set diode_master  sky130_fd_sc_hd__diode_2
set delay_master  sky130_fd_sc_hd__dlygate4sd3_1
set slew_margin   15
set cap_margin    15
set hold_margin   0.04
set setup_margin  0.1
set route_end_iteration 64
set antenna_rounds 3
set start_time    [clock seconds]
set lap_time      $start_time

proc lap {step} {
    set now [clock seconds]
    puts "$step: [expr {$now - $::lap_time}] s"
    set ::lap_time $now
}

# EXTRACTION
# The slow corner takes the kit's maximum OpenRCX rules and the fast corner
# its minimum rules, as sign-off does. extract_parasitics alone does not
# annotate the timer, so every corner goes through a SPEF.
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rcx_rules [dict create \
    slow $rcx_dir/rules.openrcx.sky130A.max.calibre \
    fast $rcx_dir/rules.openrcx.sky130A.min.calibre \
    typical $rcx_dir/rules.openrcx.sky130A.nom.calibre]

# Sign-off also times hold at the typical corner, where the first routed
# layout missed by more than at the fast one in shift mode.
dict set corner_libs typical $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib

proc write_spefs {spef_prefix} {
    define_process_corner -ext_model_index 0 X
    foreach corner $::timing_corners {
        extract_parasitics -ext_model_file [dict get $::rcx_rules $corner]
        write_spef ${spef_prefix}_$corner.spef
    }
}

proc read_spefs {spef_prefix} {
    foreach corner $::timing_corners {
        read_spef -corner $corner ${spef_prefix}_$corner.spef
    }
}

# TIMING FIGURES
proc report_figures {label} {
    foreach corner $::timing_corners {
        set scene [sta::find_scene $corner]
        set slew_report $::flow_out/eco_${::mode}_${label}_${corner}_slew.rpt
        report_check_types -scenes $corner -max_slew -max_capacitance -violators -max_count 100000 > $slew_report
        set stream [open $slew_report]
        set misses [regexp -all {VIOLATED} [read $stream]]
        close $stream
        puts [format "%s %s %s: setup %.3f ns, hold %.3f ns, %d slew and capacitance misses" $::mode $label $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}] $misses]
    }
}

# Detailed routing of an ECO can stop on a pin without an access point
# (DRT-1231) on a net that the ECO never touched, beside a new cell. The nets
# named in the message lose their wires and the route runs once more.
proc route_eco {} {
    if {![catch {detailed_route {*}$::route_args} message]} {
        return
    }
    if {![string match *1231* $message]} {
        error $message
    }
    puts "detailed route stopped: $message"
    set block [ord::get_db_block]
    foreach word [regexp -all -inline {[^\s,;:'\"()]+} $message] {
        set net [$block findNet $word]
        if {$net eq "NULL"} {
            set iterm [$block findITerm $word]
            if {$iterm ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        if {$net ne "NULL" && $net ne "" && [$net getWire] ne "NULL"} {
            puts "wires removed: [$net getName]"
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route {*}$::route_args
}

# SCRATCH EXTRACTION
# Extraction drops the router's patches from the database (9,300 of 10,700
# on the first routed layout), so the input is extracted in a session of its
# own that writes nothing back.
set timing_corners {slow fast typical}
set spef_input $flow_out/eco_${mode}_input
file delete {*}[lmap corner $timing_corners {string cat ${spef_input}_$corner.spef}]
set scratch [join [list \
    [list set timing_corners $timing_corners] \
    [list set rcx_rules $rcx_rules] \
    [list proc write_spefs {spef_prefix} [info body write_spefs]] \
    [list read_db $flow_out/$input_db] \
    [list write_spefs $spef_input]] \n]
exec openroad -no_init -exit -threads [ord::thread_count] << $scratch > $flow_out/eco_${mode}_extract.log 2>@1
lap "scratch extraction"

# DATABASE AND CONSTRAINTS
read_db $flow_out/$input_db
read_timing_views
set ::clock_tree_built 1
set flow_sdc [file join [file dirname $flow_sdc] ckd_$mode.sdc]
read_constraints
set_propagated_clock [all_clocks]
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
remove_fillers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
estimate_parasitics -placement
read_spefs $spef_input
report_figures before
report_check_types -max_slew -max_capacitance -max_fanout
lap "parasitics"

# ELECTRICAL REPAIR
# Repair leaves nets under case analysis alone, so scan_en and scan_mode are
# freed for it: their trees reach every scan cell and clock gate.
set case_value [expr {$mode eq "func" ? 0 : 1}]
if {$mode eq "func"} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    set_case_analysis $case_value [get_ports {scan_en scan_mode}]
    report_figures repair_design
    lap "repair_design"

    # LONG ROUTED WIRES
    # Repair judges a net by its placement estimate, so a net whose route runs
    # far longer than its Steiner tree keeps its miss (0.5 pF behind a buf_16
    # toward an SRAM address pin). Each such signal net gets a buffer halfway
    # from its driver to the middle of its loads.
    set slew_nets {}
    set stream [open $flow_out/eco_func_repair_design_slow_slew.rpt]
    foreach line [split [read $stream] \n] {
        if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin_name]} {
            set pin [get_pins -quiet $pin_name]
            if {$pin ne ""} {
                set net [get_nets -of_objects $pin]
                dict set slew_nets [get_full_name $net] $net
            }
        }
    }
    close $stream
    set repeaters 0
    dict for {net_name net} $slew_nets {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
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
        set dbu [$block getDbUnitsPerMicron]
        lassign [$driver_inst getLocation] x y
        set middle_x [expr {($x + $load_x / [llength $loads]) / 2.0 / $dbu}]
        set middle_y [expr {($y + $load_y / [llength $loads]) / 2.0 / $dbu}]
        incr repeaters
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $net -location [list $middle_x $middle_y] \
            -buffer_name eco_func_repeater_$repeaters -net_name eco_func_repeater_net_$repeaters
    }
    puts "repeaters on long routed wires: $repeaters"
}

# HOLD REPAIR
# A delay on some bits of a Gray pointer spreads the bus at its synchronizer,
# so the nets into the first stages are kept out of hold repair.
set sync_pins [get_pins {u_lane*/u_wptr_sync/stage1*/D u_lane*/u_rptr_sync/stage1*/D}]
set sync_nets [get_nets -of_objects $sync_pins]
puts "synchronizer nets kept out of hold repair: [llength $sync_nets]"
set_dont_touch $sync_nets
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
    incr mended
    insert_buffer -buffer_cell $delay_master -load_pins [list $pin] \
        -buffer_name eco_${mode}_hold_$mended -net_name eco_${mode}_hold_net_$mended
}
puts "hold endpoints mended by hand: $mended"
unset_dont_touch $sync_nets
report_figures repair_timing
lap "repair_timing"

# LANE CELLS OUTSIDE THEIR TILE
# Earlier repair left some lane cells outside their tile (1,424 on the first
# routed layout, most of them buffers toward the classifier). One that is
# resized here must move, and would have to go back into its tile, so it
# gets its old master again. Held as dont_touch instead, such a cell stopped
# repair_design (RSZ-3006) where it was the load of a net to be buffered.
set restored 0
foreach inst $held_outside {
    set master [lindex [dict get $original [$inst getName]] 0]
    if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr restored
    }
}
puts "lane cells outside their tile given their old master again: $restored"
report_figures restored

# LEGALIZATION
# Every unchanged cell is locked, so that only new and resized cells move.
# Those of a lane start lane_insets inside its tile, which keeps the
# legalizer from pushing them across its edge. One that it still pushes out
# starts deeper inside on the next pass.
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
    if {[lindex $before 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } elseif {[regexp {^u_lane\d+/} $name]} {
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
foreach inst $changed {
    if {![regexp {^u_lane(\d+)/} [$inst getName] -> lane]} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $original $name] && [lrange [dict get $original $name] 1 2] eq [$inst getLocation]} {
        continue
    }
    lassign [dict get $lane_boxes $lane] x0 y0 x1 y1
    set box [$inst getBBox]
    if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
        puts "outside lane $lane: $name"
        incr outside
    }
}
puts "new or moved lane cells outside their tile: $outside"
if {$outside > 0} {
    error "$outside new or moved lane cells lie outside their tile"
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
global_route -end_incremental -congestion_report_file $flow_out/eco_${mode}_congestion.rpt
release_cells $locked
lap "global route"

# Every detailed route of the ECO routed the whole design again (56,000
# violations in its first pass), so the functional session leaves its nets
# to the detailed route of the shift session.
if {$mode eq "func"} {
    write_db $flow_out/$output_db
    puts "eco $mode: [expr {[clock seconds] - $start_time}] s"
    exit
}

# DETAILED ROUTE
set route_args [list -droute_end_iter $route_end_iteration -verbose 1 \
    -output_drc $flow_out/eco_${mode}_drc.rpt]
route_eco
puts "detailed route: [drt::detailed_route_num_drvs] violations"
lap "detailed route"

# ANTENNAS
set antenna_nets [check_antennas -report_file $flow_out/eco_${mode}_antennas.rpt]
set round 0
while {$antenna_nets > 0 && $round < $antenna_rounds} {
    incr round
    set held [repair_antennas_in_fences $diode_master -ratio_margin 30]
    check_placement -verbose
    global_connect
    release_cells $held
    route_eco
    puts "antenna round $round: [drt::detailed_route_num_drvs] routing violations"
    set antenna_nets [check_antennas -report_file $flow_out/eco_${mode}_antennas.rpt]
}
puts "antenna violations after routing: $antenna_nets nets"
lap "antennas"

write_db $flow_out/$output_db

# TIMING AFTER THE ECO
# The database is written, so extraction may run in this session.
write_spefs $flow_out/eco_$mode
read_spefs $flow_out/eco_$mode
report_figures after
report_check_types -max_slew -max_capacitance -max_fanout
foreach corner $timing_corners {
    report_checks -scenes $corner -path_delay max -group_path_count 3 -format end
    report_checks -scenes $corner -path_delay min -group_path_count 3 -format end
}
lap "extraction"
puts "eco $mode: [expr {[clock seconds] - $start_time}] s"
