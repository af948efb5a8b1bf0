# CLOCKS
create_clock -name core_clk -period 13.333 [get_ports core_clk]
foreach lane {0 1 2 3 4 5 6 7 8 9} {
    create_clock -name phy_rd${lane}_clk -period 13.333 [get_ports phy_rd${lane}_clk]
}
create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode: the port clock muxes pass their functional clocks, and the
# clock gates and scan cells ignore their test enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their delays carry 10% each way.
set sram_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
set_load 0.020 [all_outputs]

# SLEW
# The SRAM Liberty asks 40 ps on the address and mask pins, which no kit cell
# can drive. Those pins are held to this design limit instead, 0.75 ns.
set_max_transition 0.75 [current_design]

# INNER NAMES
# The layout flow keeps the module levels, joined by a slash, while a flat
# netlist joins them by a dot. These find inner pins and registers either way.
proc inner_pins {instance pin} {
    set found [get_pins -quiet $instance/$pin]
    if {![llength $found]} {
        set found [get_pins -quiet [string map {/ .} $instance]/$pin]
    }
    return $found
}

proc inner_cells {instance} {
    set found [get_cells -quiet $instance]
    if {![llength $found]} {
        set found [get_cells -quiet [string map {/ .} $instance]]
    }
    return $found
}

source /opt/signoff/sdc.tcl

# PHY READ, one strobe clock per device, timed against the strobe edge at the pin
foreach lane {0 1 2 3 4 5 6 7 8 9} {
    set slice [get_ports "phy_rd${lane}_valid phy_rd${lane}_data[*]"]
    set_input_delay -clock phy_rd${lane}_clk -max 6.0 $slice
    set_input_delay -clock phy_rd${lane}_clk -min 1.0 $slice
}

# CORE CLOCK PORTS
set core_outside [at_mean_arrival core_clk]

set phy_write [get_ports {phy_wr_en phy_wr_data[*]}]
set_output_delay {*}$core_outside -max 5.3 $phy_write
set_output_delay {*}$core_outside -min 0.0 $phy_write

set front_in [get_ports {fe_rd_ready fe_wr_valid fe_wr_data[*]}]
set front_out [get_ports {fe_rd_valid fe_rd_data[*] fe_rd_tag[*] fe_rd_status[*] fe_wr_ready}]
set_input_delay {*}$core_outside -max 6.6 $front_in
set_input_delay {*}$core_outside -min 0.0 $front_in
set_output_delay {*}$core_outside -max 6.6 $front_out
set_output_delay {*}$core_outside -min 0.0 $front_out

set scheduler_in [get_ports {sch_issue_valid sch_issue_tag[*] sch_issue_addr[*] sch_scrub_ready}]
set scheduler_out [get_ports {sch_scrub_valid sch_scrub_cmd[*]}]
set_input_delay {*}$core_outside -max 7.3 $scheduler_in
set_input_delay {*}$core_outside -min 0.0 $scheduler_in
set_output_delay {*}$core_outside -max 7.3 $scheduler_out
set_output_delay {*}$core_outside -min 0.0 $scheduler_out

# APB PORTS
set apb_outside [at_mean_arrival apb_pclk]

set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 18.0 $apb_in
set_input_delay {*}$apb_outside -min 0.0 $apb_in
set_output_delay {*}$apb_outside -max 18.0 $apb_out
set_output_delay {*}$apb_outside -min 0.0 $apb_out

# SCAN
# scan_en is 0 in functional mode, so no register takes its scan input and
# nothing samples the scan ports. Once the layout flow has stitched the
# chains, the paths into scan inputs, which run between clock trees, are only
# bounded here, to one core period with no hold check, and fully timed in
# shift mode. The scan ports are bounded alike, as asynchronous pins.
set scan_inputs [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_inputs]} {
    set_max_delay 13.333 -ignore_clock_latency -to $scan_inputs
    set_false_path -hold -to $scan_inputs
    set_max_delay 13.333 -ignore_clock_latency -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]
    set_max_delay 13.333 -ignore_clock_latency -to [get_ports scan_out*]
    set_false_path -hold -to [get_ports scan_out*]
}

# RESETS
# Both resets assert asynchronously and release through a two-flop reset
# synchronizer in every domain, so they are bounded like a crossing. The bound
# keeps the release within half a core cycle across the die.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {core_rst_n apb_presetn}]
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]

# LANE CROSSINGS
foreach lane {0 1 2 3 4 5 6 7 8 9} {
    set strobe phy_rd${lane}_clk

    # Gray write pointer into the core: one bit changes per strobe edge, so
    # the bus is bounded to 6.0 ns per bit and its hold check is cut.
    set_max_delay 6.0 -ignore_clock_latency -from [get_clocks $strobe] -to [inner_pins u_lane${lane}/u_wptr_sync/stage1* D]
    set_false_path -hold -from [get_clocks $strobe] -to [inner_pins u_lane${lane}/u_wptr_sync/stage1* D]

    # Gray read pointer into the strobe domain, bounded as the write pointer.
    set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [inner_pins u_lane${lane}/u_rptr_sync/stage1* D]
    set_false_path -hold -from [get_clocks core_clk] -to [inner_pins u_lane${lane}/u_rptr_sync/stage1* D]

    # Rejoin request and acknowledge are levels through two-flop
    # synchronizers. The same 6.0 ns bound keeps the acknowledge, launched a
    # strobe cycle after the pointer load, behind the loaded pointer.
    set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [inner_pins u_lane${lane}/u_rejoin_sync/stage1* D]
    set_false_path -hold -from [get_clocks core_clk] -to [inner_pins u_lane${lane}/u_rejoin_sync/stage1* D]
    set_max_delay 6.0 -ignore_clock_latency -from [get_clocks $strobe] -to [inner_pins u_lane${lane}/u_ack_sync/stage1* D]
    set_false_path -hold -from [get_clocks $strobe] -to [inner_pins u_lane${lane}/u_ack_sync/stage1* D]

    # A buffer word is read only after the write pointer that covers it has
    # passed the two-flop synchronizer, two core cycles after the write at the
    # earliest. One core period bounds the word with a cycle to spare.
    set_max_delay 13.333 -ignore_clock_latency -from [inner_cells u_lane${lane}/g_entry*word*] -to [get_clocks core_clk]
    set_false_path -hold -from [inner_cells u_lane${lane}/g_entry*word*] -to [get_clocks core_clk]

    # The beat offsets (LANE_OFFSET) are written only while no read is in
    # flight, so they are static in the strobe domain. One strobe period
    # bounds them.
    set_max_delay 13.333 -ignore_clock_latency -from [inner_cells u_apb_regs/lane_offset_reg*] -to [get_clocks $strobe]
    set_false_path -hold -from [inner_cells u_apb_regs/lane_offset_reg*] -to [get_clocks $strobe]
}

# APB CROSSINGS
# Request and acknowledge of the four-phase handshake, and the core reset
# state, are levels through two-flop synchronizers, bounded to 6.0 ns.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks apb_pclk] -to [inner_pins u_apb_bridge/u_req_sync/stage1* D]
set_false_path -hold -from [get_clocks apb_pclk] -to [inner_pins u_apb_bridge/u_req_sync/stage1* D]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [inner_pins u_apb_bridge/u_ack_sync/stage1* D]
set_false_path -hold -from [get_clocks core_clk] -to [inner_pins u_apb_bridge/u_ack_sync/stage1* D]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [inner_pins u_apb_bridge/u_core_reset_sync/stage1* D]
set_false_path -hold -from [get_clocks core_clk] -to [inner_pins u_apb_bridge/u_core_reset_sync/stage1* D]

# The request fields are held from the request edge until the acknowledge,
# and the response fields from the acknowledge edge until the request falls.
# Each side reads them only behind its synchronized handshake bit, at least a
# core cycle later, so one core period bounds them.
set_max_delay 13.333 -ignore_clock_latency -from [inner_cells u_apb_bridge/held_*] -to [get_clocks core_clk]
set_false_path -hold -from [inner_cells u_apb_bridge/held_*] -to [get_clocks core_clk]
set_max_delay 13.333 -ignore_clock_latency -from [inner_cells u_apb_bridge/rsp_*_held*] -to [get_clocks apb_pclk]
set_false_path -hold -from [inner_cells u_apb_bridge/rsp_*_held*] -to [get_clocks apb_pclk]
