// One device lane: strobe-domain capture, elastic buffer, probe compare and write output.
module ckd_lane #(
    parameter DEVICE = 0,
    parameter DEPTH  = 16
) (
    // STROBE DOMAIN
    input  wire        rd_clk,
    input  wire        raw_rst_n,         // core_rst_n from the port, synchronized here onto rd_clk
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire        slice_valid,
    input  wire [31:0] slice_data,

    // CORE DOMAIN
    input  wire        core_clk,
    input  wire        core_rst_n,        // synchronized core reset
    input  wire [1:0]  beat_offset,       // quasi-static configuration

    input  wire        pop,               // common pop from ckd_align
    output wire        ready,             // occupancy 1 to DEPTH
    output wire        overflow,          // occupancy DEPTH-2 to DEPTH
    output wire        empty,             // occupancy 0 or behind
    output reg  [31:0] group_data,        // entry popped at the last pop edge, beat b in bits 8b+7:8b

    input  wire        rejoin_request,    // level from the classifier
    output wire        rejoin_ack,        // level, synchronized into the core domain

    input  wire        probe_valid,       // group_data holds a probe read group
    input  wire [25:0] probe_address,
    input  wire        probe_half,
    input  wire        probe_clear,       // start of a probe pass
    output reg  [3:0]  probe_mismatch,    // per beat, one cycle after probe_valid
    output wire [7:0]  toggled,           // bits seen at 0 and at 1 since probe_clear

    input  wire        write_valid,
    input  wire        write_probe,
    input  wire [25:0] write_address,
    input  wire        write_half,
    input  wire [31:0] write_data,        // this device's byte of beats 0 to 3, beat b in bits 8b+7:8b
    output reg  [31:0] phy_write_data     // registered, beat b in bits 8b+7:8b
);

endmodule
