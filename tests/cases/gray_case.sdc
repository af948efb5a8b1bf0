create_clock -name core_clk -period 13.333 [get_ports core_clk]
create_clock -name phy_rd0_clk -period 13.333 [get_ports phy_rd0_clk]
set_propagated_clock [all_clocks]

# The two clocks are asynchronous: each Gray bus is bounded, with its hold check cut
set_max_delay 6.0 -ignore_clock_latency -to [get_pins u_lane0.u_wptr_sync.stage1*/D]
set_false_path -hold -to [get_pins u_lane0.u_wptr_sync.stage1*/D]
set_max_delay 6.0 -ignore_clock_latency -to [get_pins u_lane0.u_rptr_sync.stage1*/D]
set_false_path -hold -to [get_pins u_lane0.u_rptr_sync.stage1*/D]
