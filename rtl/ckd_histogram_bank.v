// One histogram bank: saturating read-modify-write with forwarding around a 256x32 SRAM.
module ckd_histogram_bank (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        event_valid,
    input  wire [7:0]  event_address,

    input  wire        clear_start,         // pulse; a clear also runs after reset
    output wire        clearing,

    input  wire        access_valid,        // level until access_done
    input  wire        access_write,
    input  wire [7:0]  access_address,
    input  wire [31:0] access_wdata,
    output reg         access_done,         // one-cycle pulse
    output reg  [31:0] access_rdata,

    output reg  [31:0] lost_count
);

endmodule
