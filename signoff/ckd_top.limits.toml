kind = "block"
kit = "sky130hd"
cells = 70000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["phy_rd*_clk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = ["phy_rd*_data", "phy_rd*_valid"]
modes = ["func"]
input_ns = [1.0, 6.0]
against = "pin"

[[timing.port]]
name = ["phy_wr_*"]
modes = ["func"]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_ns = [0.0, 6.6]
output_ns = [0.0, 6.6]

[[timing.port]]
name = ["sch_*"]
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[goal]]
figure = "bench_read_bits_per_cycle"
min = 256

[[goal]]
figure = "bench_write_bits_per_cycle"
min = 256

[[goal]]
figure = "bench_read_latency_cycles"
max = 12

# Outline at the RTL freeze: 45% starting utilization, 1.5:1 (2,718 x 1,812 um)
[[goal]]
figure = "die_area_um2"
max = 4925016
