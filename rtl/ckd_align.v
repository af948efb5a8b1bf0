// Common pop of all active lanes, lane timeout and erasure mask staging.
module ckd_align (
    input  wire       clk,
    input  wire       rst_n,

    input  wire [9:0] lane_ready,
    input  wire [9:0] wedged,
    input  wire [9:0] erase_mask,          // mask wanted by the classifier

    output wire       pop,                 // to every lane
    output wire       pop_half,            // half of the group popped at this edge
    output reg        group_valid,         // the lanes' group_data holds a popped group
    output reg        group_half,
    output reg  [9:0] group_missing,       // active lanes that were not ready at the pop
    output reg  [9:0] group_erased,        // mask in use for this group
    output reg  [9:0] timeout,             // one-cycle pulse per lane that timed out
    output wire [9:0] mask_in_use
);

endmodule
