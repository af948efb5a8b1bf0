source [file dirname [info script]]/settings.tcl

# NETLIST
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $view_dir/$master.lef
}
read_timing_views
read_verilog $flow_out/synth.v
link_design $design_name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The core holds the synthesized cells and the macros at the target
# utilization; the die is 1.5:1 with a fixed margin around the core.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set core_target [expr {($cell_area + $macro_area) / $target_util}]
set a [expr {1.0 / $die_aspect}]
set b [expr {-2.0 * $core_margin * (1.0 + 1.0 / $die_aspect)}]
set c [expr {4.0 * $core_margin * $core_margin - $core_target}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set die_height [expr {2.0 * round($die_width / $die_aspect / 2.0)}]
set die_width [expr {$die_height * $die_aspect}]
puts [format "outline: %d cells, %.0f um2 of cells, %.0f um2 of macros, die %.1f x %.1f um" \
    $cell_count $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set band_top [expr {$core_y0 + round($lane_band_height / $row_height) * $row_height}]
puts [format "core: %.2f %.2f %.2f %.2f, lane band up to %.2f" $core_x0 $core_y0 $core_x1 $core_y1 $band_top]

proc snap {value pitch {offset 0.0}} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Lowest macro bottom edge at or above a floor whose top edge keeps the row rule.
proc macro_bottom {floor height} {
    set pitch $::row_rule_pitch
    set top [expr {ceil(($floor + $height - $::row_rule_offset) / $pitch) * $pitch + $::row_rule_offset}]
    return [expr {round(($top - $height) * 200.0) / 200.0}]
}

proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort $found]
}

proc macro_size {master} {
    set cell [[ord::get_db] findMaster $master]
    return [list [expr {double([$cell getWidth]) / $::dbu}] [expr {double([$cell getHeight]) / $::dbu}]]
}

# WEST WING
# Error log low word at the bottom, high word above it, rebuild queue on top.
lassign [macro_size $sram_large] large_width large_height
set west_macros {}
foreach pattern {u_error_log/u_sram_low/* u_error_log/u_sram_high/* u_rebuild_queue/*} {
    set matches [lsearch -all -inline -glob [macros_of $sram_large] $pattern]
    if {[llength $matches] != 1} {
        error "west wing: expected one $sram_large matching $pattern, found [llength $matches]"
    }
    lappend west_macros [lindex $matches 0]
}
set column_height [expr {3 * $large_height + 2 * $macro_channel}]
set free_height [expr {$core_y1 - $band_top - $macro_channel}]
if {$column_height + $macro_channel > $free_height} {
    error "west wing: column of [format %.1f $column_height] um does not fit in [format %.1f $free_height] um"
}
set floor [expr {$band_top + $macro_channel + ($free_height - $column_height - $macro_channel) / 2.0}]
set west_x [snap [expr {$core_x0 + $west_channel}] $site_width $core_x0]
foreach name $west_macros {
    set y [macro_bottom $floor $large_height]
    place_macro -macro_name $name -location [list $west_x $y] -orientation R0 -exact
    set floor [expr {$y + $large_height + $macro_channel}]
}

# EAST WING
# Four banks in a 2 x 2 group, mirrored so that every port 1 edge (top and
# right in R0) faces the shared channel in the middle of the group.
lassign [macro_size $sram_small] small_width small_height
set banks [macros_of $sram_small]
if {[llength $banks] != 4} {
    error "east wing: expected four $sram_small, found [llength $banks]"
}
set bank_channel 150.0
set group_width [expr {2 * $small_width + $bank_channel}]
set group_height [expr {2 * $small_height + $bank_channel}]
set east_x0 [snap [expr {$core_x1 - $macro_channel - $group_width}] $site_width $core_x0]
set east_x1 [snap [expr {$east_x0 + $small_width + $bank_channel}] $site_width $core_x0]
set floor [expr {$band_top + $macro_channel + ($core_y1 - $band_top - 2 * $macro_channel - $group_height) / 2.0}]
set east_y0 [macro_bottom $floor $small_height]
set east_y1 [macro_bottom [expr {$east_y0 + $small_height + $bank_channel}] $small_height]
# u_hist0 top left, u_hist1 top right, u_hist2 bottom left, u_hist3 bottom right
foreach name $banks slot {
    {east_x0 east_y1 MX} {east_x1 east_y1 R180} {east_x0 east_y0 R0} {east_x1 east_y0 MY}
} {
    lassign $slot x_var y_var orient
    place_macro -macro_name $name -location [list [set $x_var] [set $y_var]] -orientation $orient -exact
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macro %-36s %-6s %8.2f %8.2f %8.2f %8.2f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}

# PINS
# place_pin snaps each pin to its track and says so every time
suppress_message PPL 70

# Each pin list runs from west to east (north, south) or north to south (west).
proc bus {name high {low 0}} {
    set bits {}
    for {set i $low} {$i <= $high} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc place_pin_row {pins layers x0 pitch y} {
    set x $x0
    set index 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set track [expr {$layer eq "met4" ? 0.92 : 0.46}]
        set size [expr {$layer eq "met4" ? {0.3 1.6} : {0.28 1.6}}]
        place_pin -pin_name $pin -layer $layer -pin_size $size \
            -location [list [snap $x $track [expr {$track / 2.0}]] $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
        incr index
    }
}

proc place_pin_column {pins layer x y0 pitch} {
    set y $y0
    foreach pin $pins {
        place_pin -pin_name $pin -layer $layer -pin_size {1.6 0.3} \
            -location [list $x [snap $y 0.68 0.34]] -force_to_die_boundary
        set y [expr {$y - $pitch}]
    }
}

# south: lane d in its own tenth, strobe at the centre, read slice beside it,
# write bits of beats 0 and 1 to the west and of beats 2 and 3 to the east
set lane_width [expr {$core_width / $lane_count}]
for {set d 0} {$d < $lane_count} {incr d} {
    set write_low {}
    set write_high {}
    foreach beat {0 1} {
        set write_low [concat $write_low [bus phy_wr_data [expr {80 * $beat + 8 * $d + 7}] [expr {80 * $beat + 8 * $d}]]]
    }
    foreach beat {2 3} {
        set write_high [concat $write_high [bus phy_wr_data [expr {80 * $beat + 8 * $d + 7}] [expr {80 * $beat + 8 * $d}]]]
    }
    set west_side [concat $write_low [bus phy_rd${d}_data 15]]
    set east_side [concat phy_rd${d}_valid [bus phy_rd${d}_data 31 16] $write_high]
    set centre [snap [expr {$core_x0 + ($d + 0.5) * $lane_width}] 0.46 0.23]
    place_pin_row $west_side $pin_layer_south \
        [expr {$centre - [llength $west_side] * $pin_pitch_south}] $pin_pitch_south 0
    place_pin_row phy_rd${d}_clk $pin_layer_south $centre $pin_pitch_south 0
    place_pin_row $east_side $pin_layer_south [expr {$centre + $pin_pitch_south}] $pin_pitch_south 0
}
set die_centre [snap [expr {$die_width / 2.0}] 0.46 0.23]
place_pin_row {core_clk phy_wr_en} $pin_layer_south $die_centre [expr {4 * $pin_pitch_south}] 0

# north: each beat's read and write data side by side, handshakes in the middle
set north_pins {}
foreach beat {0 1} {
    set north_pins [concat $north_pins [bus fe_rd_data [expr {64 * $beat + 63}] [expr {64 * $beat}]] \
        [bus fe_wr_data [expr {64 * $beat + 63}] [expr {64 * $beat}]]]
}
set north_pins [concat $north_pins fe_rd_valid fe_rd_ready [bus fe_rd_tag 15] [bus fe_rd_status 7] \
    fe_wr_valid fe_wr_ready]
foreach beat {2 3} {
    set north_pins [concat $north_pins [bus fe_rd_data [expr {64 * $beat + 63}] [expr {64 * $beat}]] \
        [bus fe_wr_data [expr {64 * $beat + 63}] [expr {64 * $beat}]]]
}
set north_span [expr {[llength $north_pins] * $pin_pitch_north}]
if {$north_span > $die_width / 3.0} {
    error "north: [llength $north_pins] pins need [format %.0f $north_span] um, more than the centre third"
}
place_pin_row $north_pins $pin_layers_north [expr {($die_width - $north_span) / 2.0}] $pin_pitch_north $die_height

# west: scheduler at the top, then APB, then reset and scan. With the issue
# pins at the bottom of the edge, the read return's tag queue followed them
# into the west channel, its nets crossed the SRAM column, and global routing
# no longer converged.
set west_pins [concat sch_issue_valid [bus sch_issue_tag 15] [bus sch_issue_addr 25] \
    sch_scrub_valid sch_scrub_ready [bus sch_scrub_cmd 39] \
    apb_pclk apb_presetn apb_psel apb_penable apb_pwrite [bus apb_paddr 11] [bus apb_pwdata 31] \
    [bus apb_prdata 31] apb_pready apb_pslverr \
    core_rst_n scan_clk scan_mode scan_en [bus scan_in 7] [bus scan_out 7]]
set west_pitch 5.44
place_pin_column $west_pins $pin_layer_west 0 [expr {$core_y1 - $macro_channel}] $west_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "pins without a place: $unplaced"
}

# LANE FENCES
# Lane d and its strobe mux stay in an exclusive fence above its own tenth
# of the south edge.
for {set d 0} {$d < $lane_count} {incr d} {
    set x0 [snap [expr {$core_x0 + $d * $lane_width}] $site_width $core_x0]
    set x1 [snap [expr {$core_x0 + ($d + 1) * $lane_width}] $site_width $core_x0]
    set region [odb::dbRegion_create $block lane$d]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($band_top * $dbu)}]
    set fence($d) [odb::dbGroup_create $region lane$d]
    set fence_area($d) [expr {($x1 - $x0) * ($band_top - $core_y0)}]
    set lane_area($d) 0.0
}
foreach inst [$block getInsts] {
    if {[regexp {^u_(?:lane|rd)(\d+)(?:_clk_mux)?/} [$inst getName] -> d]} {
        $fence($d) addInst $inst
        set master [$inst getMaster]
        set lane_area($d) [expr {$lane_area($d) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
for {set d 0} {$d < $lane_count} {incr d} {
    set density [expr {$lane_area($d) / $fence_area($d)}]
    puts [format "lane%d: %d cells, density %.1f%%" $d [llength [$fence($d) getInsts]] [expr {100.0 * $density}]]
    if {$density > $lane_band_density} {
        error "lane$d: density [format %.2f $density] is above $lane_band_density"
    }
}

# TAPS
tapcell -tapcell_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_distance

# REPORT
set core_area [expr {$core_width * ($core_y1 - $core_y0)}]
puts [format "floorplan: die %.1f x %.1f um, core %.1f x %.1f um, utilization %.1f%%" \
    $die_width $die_height $core_width [expr {$core_y1 - $core_y0}] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_db $flow_out/floorplan.odb
