include = "signoff/ckd_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ckd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ckd_shift.sdc"]

# MACROS
# The flow's run-time LEF copies give every input pin a gate area, so that the
# antenna check sees the gates behind the SRAM pins.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/platform/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/platform/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# SHIFT MODE PORT BUDGETS
[[timing.port]]
name = ["scan_in*", "scan_out*", "phy_rd*_data", "phy_rd*_valid", "phy_wr_*", "fe_*", "sch_*", "apb_p*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# MACRO PINS
[[timing.macro_pin]]
name = ["*u_macro*addr0", "*u_macro*addr1", "*u_macro*wmask0"]
reason = "The SRAM Liberty asks 40 ps on its address and mask pins, below what any kit cell can drive, and its tables end at that slew. The SDC holds these pins to its 0.75 ns design limit."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan cells and chains are inserted by the layout flow. The RTL drives scan_out low and leaves scan_in unread."

# NETLIST STRUCTURE
[[allow]]
what = "constant_output"
names = ["fe_rd_status[5]", "fe_rd_status[6]", "fe_rd_status[7]"]
reason = "Status bits 7 to 5 are reserved and read 0."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from one clock tree to the next. Each holds its bit for the low phase of the launching clock, so that skew between the trees cannot cause a hold miss in shift mode."

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "The bridge starts an access in the setup phase and ends it with pready, so it needs no access phase flag."

# CROSSINGS: LANES
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.w*"]
to = ["u_lane*.u_wptr_sync.stage1"]
reason = "Gray-coded write pointer (wptr_gray) into the core domain, one bit changing per strobe edge. Synthesis may merge its top bit with the binary write pointer's, so the name covers both."

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.r*"]
to = ["u_lane*.u_rptr_sync.stage1"]
reason = "Gray-coded read pointer (rptr_gray) into the strobe domain, one bit changing per pop. Synthesis may merge its top bit with the binary read pointer's, so the name covers both."

[[crossing]]
scheme = "synchroniser"
from = ["u_classifier.*request"]
to = ["u_lane*.u_rejoin_sync.stage1"]
reason = "Rejoin request, a level held until the lane acknowledges."

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.ack_flag"]
to = ["u_lane*.u_ack_sync.stage1"]
reason = "Rejoin acknowledge, a level held until the request falls."

[[crossing]]
scheme = "qualified"
from = ["u_lane*.g_entry*.word"]
to = ["u_lane*.group_data"]
reason = "Buffer words are read only behind the synchronized write pointer, which covers an entry only after it is written."

[[crossing]]
scheme = "static"
from = ["u_apb_regs.lane_offset_reg"]
to = ["u_lane*"]
reason = "The beat offsets are configuration, written only while no read is in flight."

# CROSSINGS: APB
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req"]
to = ["u_apb_bridge.u_req_sync.stage1"]
reason = "Four-phase handshake request, a level."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.ack"]
to = ["u_apb_bridge.u_ack_sync.stage1"]
reason = "Four-phase handshake acknowledge, a level."

[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst_sync.stage2"]
to = ["u_apb_bridge.u_core_reset_sync.stage1"]
reason = "The synchronized core reset, read by the bus side as a level to answer accesses with pslverr."

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_*"]
to = ["u_apb_bridge.req_*_reg"]
reason = "Request fields held on the bus side while the request is high, taken by the core when its synchronized request rises."

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.rsp_*_held"]
to = ["u_apb_bridge.prdata_reg", "u_apb_bridge.pslverr_reg"]
reason = "Response fields held on the core side while the acknowledge is high, taken by the bus side on its synchronized acknowledge."

# CROSSINGS: RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.stage*", "u_lane*.u_rst_sync.stage*"]
modes = ["func"]
reason = "Data path reset, asserted asynchronously and released through a reset synchronizer in the core domain and in each strobe domain."

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_bridge.u_apb_rst_sync.stage*"]
modes = ["func"]
reason = "APB reset, asserted asynchronously and released through the bus side reset synchronizer."
