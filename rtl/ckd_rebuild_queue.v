// Rebuild queue of 512 rows in one 512x32 SRAM, with a last-row filter.
module ckd_rebuild_queue (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        push_valid,
    input  wire [18:0] push_row,            // {bank, row}

    output wire        pop_valid,
    output wire [18:0] pop_row,
    input  wire        pop_take,

    output reg  [9:0]  count,
    output reg  [31:0] lost
);

endmodule
