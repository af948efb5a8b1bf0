// APB3 slave with a four-phase handshake into the core domain.
module ckd_apb_bridge (
    // BUS SIDE
    input  wire        pclk,
    input  wire        raw_presetn,
    input  wire        scan_mode,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [11:0] paddr,
    input  wire [31:0] pwdata,
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr,

    // CORE SIDE
    input  wire        core_clk,
    input  wire        core_rst_n,
    output wire        req_valid,              // one-cycle pulse
    output wire        req_write,
    output wire [11:0] req_address,
    output wire [31:0] req_wdata,
    input  wire        rsp_valid,              // one-cycle pulse
    input  wire [31:0] rsp_rdata,
    input  wire        rsp_error
);

endmodule
