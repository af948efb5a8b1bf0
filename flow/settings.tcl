# PATHS
set design_name   ckd_top
set flow_out      [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set flow_sdc      [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/ckd_func.sdc"}]
set view_dir      [expr {[info exists ::env(FLOW_PLATFORM)] ? $::env(FLOW_PLATFORM) : "$flow_out/platform"}]
set platform_dir  $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set tech_lef      $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef      $platform_dir/lef/sky130_fd_sc_hd_merged.lef

# MACROS
set sram_small    sky130_sram_1kbyte_1rw1r_32x256_8
set sram_large    sky130_sram_2kbyte_1rw1r_32x512_8
set sram_masters  [list $sram_small $sram_large]

# CORNERS
# The SRAMs have a typical view only, and it stands in at every corner.
set corner_libs [dict create \
    slow $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set timing_corners {slow}

# CELLS
set tap_master    sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master    sky130_fd_sc_hd__conb_1
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
}

# FLOORPLAN
set site_name         unithd
set target_util       0.45
set die_aspect        1.5
set core_margin       20.24      ;# 44 sites, a little over 7 rows
set macro_channel     60.0
set west_channel      120.0      ;# log, scrub and APB logic and the west pins
set macro_halo        10.0
set row_rule_pitch    6.9        ;# routing gcell
set row_rule_offset   0.0        ;# macro top edges on a gcell line
set lane_count        10
set lane_band_height  220.0      ;# at 190 and 200 um the lanes overflowed global routing (66% and 63% with port buffers)
set lane_band_density 0.60
set tap_distance      14

# PINS
set pin_layer_south   met2
set pin_layers_north  {met2 met4}
set pin_layer_west    met3
set pin_pitch_south   2.76
set pin_pitch_north   1.38

# PLACEMENT
set place_density     0.55
set port_buffer_master sky130_fd_sc_hd__buf_4
set max_wire_length   700         ;# um, buf_4 into met1 and met2 at ss_100C_1v60
set scan_chains       8

# ROUTING
set signal_layers     met1-met4
set clock_layers      met3-met4
set route_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# CLOCK TREE
set cts_buffers       {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer   sky130_fd_sc_hd__clkbuf_16
set cts_cluster_size  20
set cts_cluster_diameter 60
set core_latency_limit 3.0
set core_skew_limit   0.6

# Clock wires as sign-off extracted the release 1.2 core tree at ss: met3 and
# met4 resistance by the kit's maximum rules, and the capacitance of the
# routed tree (setRC.tcl's 1.815e-04 pF/um left the tree 0.13 ns short).
set clock_wire_r      2.32e-04     ;# kohm/um
set clock_wire_c      1.93e-04     ;# pF/um

# TIMING
set derate_cell       0.05
set derate_net        0.05
set derate_typical    0.10

proc read_timing_views {} {
    define_corners {*}$::timing_corners
    foreach corner $::timing_corners {
        read_liberty -corner $corner [dict get $::corner_libs $corner]
        foreach master $::sram_masters {
            read_liberty -corner $corner $::view_dir/${master}_TT_1p8V_25C.lib
        }
    }
}

proc read_constraints {} {
    read_sdc $::flow_sdc
    set_timing_derate -early [expr {1.0 - $::derate_cell}] -cell_delay
    set_timing_derate -late  [expr {1.0 + $::derate_cell}] -cell_delay
    set_timing_derate -early [expr {1.0 - $::derate_net}] -net_delay
    set_timing_derate -late  [expr {1.0 + $::derate_net}] -net_delay
    foreach master $::sram_masters {
        set_timing_derate -early [expr {1.0 - $::derate_typical}] -cell_delay [get_lib_cells */$master]
        set_timing_derate -late  [expr {1.0 + $::derate_typical}] -cell_delay [get_lib_cells */$master]
    }
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    foreach pattern $::dont_use_cells {
        set_dont_use [get_lib_cells */$pattern]
    }
}

# Cells that the flow adds (repair and clock buffers) join no region, and the
# legalizer pushes any that sit in a lane fence out of it. A repair buffer
# inside a lane's hierarchy (u_lane3/...) or a clock buffer whose centre lies
# in a lane fence joins that lane. Other cells are left to move out: adopting
# them too made the legalizer pack two lanes toward their fence edges.
# A cell that joins by its centre can still straddle the fence edge, and the
# legalizer then gives up on the whole fence and packs it into its corners
# (lanes 7 and 9 at placement and lane 5 at the tree stage, over 1,100 cells
# each moved more than 20 um). Every fenced cell is therefore moved inside
# its fence before legalization.
proc adopt_lane_cells {} {
    set block [ord::get_db_block]
    set regions {}
    foreach region [$block getRegions] {
        if {[regexp {^lane(\d+)$} [$region getName] -> d]} {
            lappend regions $d [lindex [$region getBoundaries] 0] [lindex [$region getGroups] 0]
        }
    }
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] != "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set clock_buffer [string match sky130_fd_sc_hd__clk*buf* [[$inst getMaster] getName]]
        set bbox [$inst getBBox]
        set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        foreach {d box group} $regions {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                if {$clock_buffer || [string match u_lane$d/* $name] || [string match u_rd${d}_clk_mux/* $name]} {
                    $group addInst $inst
                    incr adopted
                }
                break
            }
        }
    }

    set moved 0
    foreach {d box group} $regions {
        foreach inst [$group getInsts] {
            if {[$inst isFixed]} {
                continue
            }
            set cell_box [$inst getBBox]
            set x [expr {min(max([$cell_box xMin], [$box xMin]), [$box xMax] - [$cell_box getDX])}]
            set y [expr {min(max([$cell_box yMin], [$box yMin]), [$box yMax] - [$cell_box getDY])}]
            if {$x != [$cell_box xMin] || $y != [$cell_box yMin]} {
                $inst setLocation $x $y
                incr moved
            }
        }
    }
    puts "adopt_lane_cells: $adopted cells joined a lane fence, $moved moved inside their fence"
}
