source [file dirname [info script]]/../flow/settings.tcl

# DATABASES
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$flow_out/floorplan.odb"}]
set place_db [expr {[info exists ::env(CHECK_PLACE_DB)] ? $::env(CHECK_PLACE_DB) : "$flow_out/place.odb"}]

set misses 0
proc result {name ok detail} {
    puts [format "%-5s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::misses
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

foreach path [list $floorplan_db $place_db] {
    if {![file exists $path]} {
        puts "FAIL  database                     $path is missing"
        exit 1
    }
}

proc open_block {path} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    return [[$database getChip] getBlock]
}

# UTILIZATION AT THE FLOORPLAN
set block [open_block $floorplan_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} {
        set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
result utilization [expr {abs($utilization - 0.45) <= 0.01 && $target_util == 0.45}] \
    [format "%.1f%% of the core at the floorplan, setting %.2f" [expr {100.0 * $utilization}] $target_util]

# PLACED DESIGN
set block [open_block $place_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

result die_aspect [expr {abs($die_width / $die_height - 1.5) <= 0.005}] \
    [format "%.1f x %.1f um, %.3f:1" $die_width $die_height [expr {$die_width / $die_height}]]

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result macro_count [expr {[llength $macros] == 7}] "[llength $macros] SRAMs"

set bad_orient {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend bad_orient "[$inst getName] [$inst getOrient]"
    }
}
result macro_orientation [expr {[llength $bad_orient] == 0}] [expr {[llength $bad_orient] ? $bad_orient : "R0, MY, MX or R180 only"}]

# The histogram banks face their port 1 edges inward: R0 bottom left, MY
# bottom right, MX top left, R180 top right of their group.
set banks [lsearch -all -inline -regexp [lmap inst $macros {
    expr {[[$inst getMaster] getName] eq $sram_small ? $inst : ""}
}] {.+}]
set bank_misses {}
if {[llength $banks] == 4} {
    set xs [lmap inst $banks {expr {[[$inst getBBox] xMin] + [[$inst getBBox] xMax]}}]
    set ys [lmap inst $banks {expr {[[$inst getBBox] yMin] + [[$inst getBBox] yMax]}}]
    set x_mid [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set y_mid [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    foreach inst $banks {
        set east [expr {[[$inst getBBox] xMin] + [[$inst getBBox] xMax] > $x_mid}]
        set north [expr {[[$inst getBBox] yMin] + [[$inst getBBox] yMax] > $y_mid}]
        set expected [lindex {R0 MY MX R180} [expr {2 * $north + $east}]]
        if {[$inst getOrient] ne $expected} {
            lappend bank_misses "[$inst getName] [$inst getOrient] for $expected"
        }
    }
} else {
    lappend bank_misses "[llength $banks] banks of $sram_small"
}
result bank_mirroring [expr {[llength $bank_misses] == 0}] [expr {[llength $bank_misses] ? $bank_misses : "port 1 edges face the shared channel"}]

set manufacturing_grid [[[$block getDataBase] getTech] getManufacturingGrid]
set off_grid {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid} {
        lappend off_grid [$inst getName]
    }
}
result macro_grid [expr {[llength $off_grid] == 0}] [expr {[llength $off_grid] ? $off_grid : "on the manufacturing grid"}]

# Every macro keeps 40 um to its neighbours and to the core edge, or abuts the core edge.
set channel_misses {}
set narrowest 1e9
foreach a $macros {
    set box_a [$a getBBox]
    foreach b $macros {
        if {[$a getName] >= [$b getName]} {
            continue
        }
        set box_b [$b getBBox]
        set dx [expr {max([$box_b xMin] - [$box_a xMax], [$box_a xMin] - [$box_b xMax], 0)}]
        set dy [expr {max([$box_b yMin] - [$box_a yMax], [$box_a yMin] - [$box_b yMax], 0)}]
        set gap [um [expr {max($dx, $dy)}]]
        set narrowest [expr {min($narrowest, $gap)}]
        if {$gap < 40.0} {
            lappend channel_misses [format "%s to %s %.1f um" [$a getName] [$b getName] $gap]
        }
    }
    foreach gap [list [expr {[$box_a xMin] - [$core xMin]}] [expr {[$core xMax] - [$box_a xMax]}] \
        [expr {[$box_a yMin] - [$core yMin]}] [expr {[$core yMax] - [$box_a yMax]}]] {
        set gap [um $gap]
        if {$gap != 0.0 && $gap < 40.0} {
            lappend channel_misses [format "%s to the core edge %.1f um" [$a getName] $gap]
        }
    }
}
result macro_channels [expr {[llength $channel_misses] == 0}] \
    [expr {[llength $channel_misses] ? $channel_misses : [format "narrowest %.1f um between macros" $narrowest]}]

# PINS
set core_x0 [um [$core xMin]]
set lane_width [expr {[um [$core dx]] / $lane_count}]
set pin_misses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
        lappend pin_misses "$name unplaced"
        continue
    }
    set box [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y < 1.0} {
        set side south
    } elseif {$y > $die_height - 1.0} {
        set side north
    } elseif {$x < 1.0} {
        set side west
    } elseif {$x > $die_width - 1.0} {
        set side east
    } else {
        set side inside
    }
    if {$layer ni {met2 met3 met4}} {
        lappend pin_misses "$name on $layer"
    }
    if {[regexp {^phy_rd(\d+)_} $name -> device] || [regexp {^phy_wr_data\[(\d+)\]} $name -> bit]} {
        if {![info exists device]} {
            set device [expr {($bit % 80) / 8}]
        }
        set segment_x0 [expr {$core_x0 + $device * $lane_width}]
        if {$side ne "south" || $x < $segment_x0 || $x > $segment_x0 + $lane_width} {
            lappend pin_misses "$name outside the south tenth of device $device"
        }
        if {$name eq "phy_rd${device}_clk" && abs($x - ($segment_x0 + $lane_width / 2.0)) > 5.0} {
            lappend pin_misses "$name off its segment centre"
        }
        unset device
    } elseif {$name in {core_clk phy_wr_en}} {
        if {$side ne "south" || abs($x - $die_width / 2.0) > 0.05 * $die_width} {
            lappend pin_misses "$name not at the south centre"
        }
    } elseif {[string match fe_* $name]} {
        if {$side ne "north" || abs($x - $die_width / 2.0) > $die_width / 6.0 || $layer ni {met2 met4}} {
            lappend pin_misses "$name not in the north centre third on met2 or met4"
        }
    } elseif {[regexp {^(sch_|apb_|scan_|core_rst_n)} $name]} {
        if {$side ne "west" || $layer ne "met3"} {
            lappend pin_misses "$name not on the west edge on met3"
        }
    } else {
        lappend pin_misses "$name has no side"
    }
}
result pin_sides [expr {[llength $pin_misses] == 0}] \
    [expr {[llength $pin_misses] ? [lrange $pin_misses 0 9] : "[llength [$block getBTerms]] pins on their edges"}]

# LANE BAND
# Lane cells lie inside their own fence, and each fence holds at most 60%
# of cells before taps.
set regions [$block getRegions]
result lane_fences [expr {[llength $regions] == $lane_count}] "[llength $regions] fences"
set band_misses {}
set densest 0.0
foreach region $regions {
    if {![regexp {^lane(\d+)$} [$region getName] -> d]} {
        lappend band_misses "region [$region getName]"
        continue
    }
    set box [lindex [$region getBoundaries] 0]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    if {abs($x0 - ($core_x0 + $d * $lane_width)) > 1.0 || abs($x1 - ($core_x0 + ($d + 1) * $lane_width)) > 1.0} {
        lappend band_misses "lane$d fence is not the tenth of the core above device $d"
    }
    if {abs([um [$box getDY]] - $lane_band_height) > 3.0 || $lane_band_height < 140.0 || $lane_band_height > 230.0} {
        lappend band_misses [format "lane%d fence %.1f um tall" $d [um [$box getDY]]]
    }
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $tap_master || [$master isBlock]} {
            continue
        }
        set bbox [$inst getBBox]
        if {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax] && [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax]} {
            set area [expr {$area + [master_area $master]}]
        }
    }
    set density [expr {$area / ([um [$box getDX]] * [um [$box getDY]])}]
    set densest [expr {max($densest, $density)}]
    if {$density > $lane_band_density} {
        lappend band_misses [format "lane%d at %.1f%%" $d [expr {100.0 * $density}]]
    }
}
# Buffers that repair adds on nets leaving a lane carry the lane's prefix
# but may sit outside the band.
set strays {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_lane(\d+)/} $name -> d] && ![regexp {/(place|wire|split|rebuffer|load_slew|max_cap|max_length|clone|clkbuf|clkload|delay|hold)[^/]*$} $name]} {
        set region [$block findRegion lane$d]
        set bbox [$inst getBBox]
        if {$region eq "NULL"} {
            lappend strays $name
            continue
        }
        set box [lindex [$region getBoundaries] 0]
        if {[$bbox xMin] < [$box xMin] || [$bbox xMax] > [$box xMax] || [$bbox yMin] < [$box yMin] || [$bbox yMax] > [$box yMax]} {
            lappend strays $name
        }
    }
}
if {[llength $strays] > 0} {
    lappend band_misses "[llength $strays] lane cells outside their fence: [lrange $strays 0 4]"
}
result lane_band [expr {[llength $band_misses] == 0}] \
    [expr {[llength $band_misses] ? $band_misses : [format "densest lane %.1f%% before taps" [expr {100.0 * $densest}]]}]

# SCAN
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(df|edf)} $master]} {
        lappend plain_flops [$inst getName]
    }
}
result scan_flops [expr {[llength $plain_flops] == 0}] \
    [expr {[llength $plain_flops] ? "[llength $plain_flops] flops without scan, e.g. [lindex $plain_flops 0]" : "every flop is a scan flop"}]
result scan_chains [expr {$scan_chains == 8}] "setting $scan_chains chains"

# ROUTING LAYERS
result signal_layers [expr {$signal_layers eq "met1-met4"}] "signals on $signal_layers"
regexp {^(met\d)-(met\d)$} $clock_layers -> clock_low clock_high
result clock_layers [expr {[info exists clock_high] && $clock_high ne "met5"}] "clocks on $clock_layers"

if {$misses > 0} {
    puts "check_floorplan: $misses checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
