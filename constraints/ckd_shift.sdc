# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Scan shift: every port clock mux selects scan_clk, the internal resets are
# held inactive, and every scan cell and clock gate takes its test input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

source /opt/signoff/sdc.tcl

# SCAN PORTS
set tester [at_mean_arrival scan_clk]

set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set_input_delay {*}$tester -max 16.0 $scan_in
set_input_delay {*}$tester -min 0.0 $scan_in
set_output_delay {*}$tester -max 16.0 $scan_out
set_output_delay {*}$tester -min 0.0 $scan_out

# FUNCTIONAL PORTS
# The tester holds the functional inputs still while it shifts, and ignores
# the functional outputs. They get the scan port budget so that the register
# inputs and ports that they reach are timed in this mode too.
set functional_in [get_ports {phy_rd*_valid phy_rd*_data[*] fe_rd_ready fe_wr_valid fe_wr_data[*]
    sch_issue_valid sch_issue_tag[*] sch_issue_addr[*] sch_scrub_ready
    apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set functional_out [get_ports {phy_wr_en phy_wr_data[*] fe_rd_valid fe_rd_data[*] fe_rd_tag[*] fe_rd_status[*] fe_wr_ready
    sch_scrub_valid sch_scrub_cmd[*] apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$tester -max 16.0 $functional_in
set_input_delay {*}$tester -min 0.0 $functional_in
set_output_delay {*}$tester -max 16.0 $functional_out
set_output_delay {*}$tester -min 0.0 $functional_out

# GRAY POINTER BUSES
proc inner_pins {instance pin} {
    set found [get_pins -quiet $instance/$pin]
    if {![llength $found]} {
        set found [get_pins -quiet [string map {/ .} $instance]/$pin]
    }
    return $found
}

for {set lane 0} {$lane < 10} {incr lane} {
    # A scan cell captures SCD while scan_en is high, so in this mode no first
    # synchronizer stage captures its D pin. The hold check on those D pins is
    # cut for the Gray pointer bits, so that shift-mode hold repair pads no bit
    # of a bus and the functional arrivals keep their spread. The scan shift
    # simulation, which checks each flop's capture from SCD along every chain,
    # covers this.
    set_false_path -hold -to [inner_pins u_lane${lane}/u_wptr_sync/stage1* D]
    set_false_path -hold -to [inner_pins u_lane${lane}/u_rptr_sync/stage1* D]
}
