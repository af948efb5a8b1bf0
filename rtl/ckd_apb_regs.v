// Register file in the core domain.
module ckd_apb_regs (
    input  wire         clk,
    input  wire         rst_n,

    // ACCESS FROM THE BRIDGE
    input  wire         req_valid,
    input  wire         req_write,
    input  wire [11:0]  req_address,
    input  wire [31:0]  req_wdata,
    output reg          rsp_valid,
    output reg  [31:0]  rsp_rdata,
    output reg          rsp_error,

    // CONFIGURATION
    output wire         freeze,
    output wire         patrol_enable,
    output wire         probe_start,
    output wire         hist_clear,
    output wire         log_clear,
    output wire [19:0]  lane_offset,
    output wire         override_enable,
    output wire [9:0]   override_mask,
    output wire [2:0]   probe_bank,
    output wire [15:0]  probe_first,
    output wire [15:0]  probe_last,
    output wire [6:0]   probe_columns,
    output wire [23:0]  patrol_interval,
    output wire         rejoin_write,
    output wire [9:0]   rejoin_wdata,

    // STATUS
    input  wire         read_drop,
    input  wire         tag_overflow,
    input  wire         no_record,
    input  wire         lane_overflow,
    input  wire [9:0]   mask_in_use,
    input  wire [19:0]  device_state,
    input  wire [9:0]   rejoin_pending,
    input  wire [79:0]  stuck_bits,
    input  wire [3:0]   scrub_status,
    input  wire         hist_clearing,
    input  wire [9:0]   log_count,
    input  wire [31:0]  log_lost,
    input  wire [9:0]   rebuild_count,
    input  wire [31:0]  rebuild_lost,
    input  wire [127:0] hist_lost,             // bank p in bits 32p+31:32p

    // HISTOGRAM ACCESS
    output wire [3:0]   hist_access_valid,
    output wire         hist_access_write,
    output wire [7:0]   hist_access_address,
    output wire [31:0]  hist_access_wdata,
    input  wire [3:0]   hist_access_done,
    input  wire [127:0] hist_access_rdata,

    // ERROR LOG ACCESS
    output wire         log_read_valid,
    output wire [8:0]   log_read_index,
    input  wire         log_read_done,
    input  wire         log_read_error,
    input  wire [63:0]  log_read_data
);

endmodule
