// Front-end write input, encoders, burst insertion and rewrite buffer.
module ckd_write_path (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // FRONT END
    input  wire         fe_wr_valid,
    output wire         fe_wr_ready,
    input  wire [255:0] fe_wr_data,

    // INSERTION, the cycle the scheduler took a rewrite or probe write
    input  wire         insert_valid,
    input  wire         insert_probe,
    input  wire [25:0]  insert_address,
    output wire         insert_busy,        // an insertion is pending or in progress

    // REWRITE BUFFER CAPTURE, scrub read groups beside the decoder output
    input  wire         capture_valid,
    input  wire         capture_half,
    input  wire [319:0] capture_symbols,

    // TO THE LANES AND THE PHY
    output wire         lane_write_valid,
    output wire         lane_write_probe,
    output wire [25:0]  lane_write_address,
    output wire         lane_write_half,
    output wire [319:0] lane_write_data,    // lane d in bits 32d+31:32d, beat b in byte b
    output reg          phy_wr_en           // registered beside the lanes' write output registers
);

endmodule
