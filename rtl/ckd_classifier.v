// Device state, erasure mask and lane rejoin.
module ckd_classifier (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [9:0]  timeout,
    input  wire [9:0]  lane_overflow,
    input  wire        probe_clear,
    input  wire        probe_group_valid,
    input  wire [39:0] probe_group_mismatch,   // lane d, beat b in bit 4d+b
    input  wire        pass_done,
    input  wire [79:0] toggled,                // lane d in bits 8d+7:8d

    input  wire        override_enable,
    input  wire [9:0]  override_mask,

    input  wire        rejoin_write,           // APB write of LANE_REJOIN
    input  wire [9:0]  rejoin_wdata,
    output wire [9:0]  rejoin_pending,
    input  wire        idle,                   // no read outstanding and every active lane empty
    output wire [9:0]  rejoin_request,
    input  wire [9:0]  rejoin_ack,

    output wire [9:0]  wedged,
    output wire [9:0]  erase_mask,
    output wire [19:0] device_state,           // device d in bits 2d+1:2d
    output wire [79:0] stuck_bits
);

endmodule
