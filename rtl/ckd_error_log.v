// Error log of 512 64-bit entries in two 512x32 SRAMs.
module ckd_error_log (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        entry_valid,
    input  wire [63:0] entry,
    input  wire        clear,

    output reg  [9:0]  count,
    output reg  [31:0] lost,

    input  wire        read_valid,          // level until read_done
    input  wire [8:0]  read_index,
    output reg         read_done,
    output reg         read_error,          // read_index not below count
    output reg  [63:0] read_data
);

endmodule
