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

    reg       half;
    reg [1:0] wait_count;                  // consecutive cycles with some active lanes ready
    reg [9:0] mask_register;

    // MASK FOR THE NEXT GROUP
    // The first group of a burst already uses the classifier's mask, so a lane that leaves
    // the mask there is waited for, and a lane that enters it is not.
    wire [9:0] group_mask = half ? mask_register : erase_mask;

    // POP DECISION
    wire [9:0] active = ~wedged & ~group_mask;
    wire [9:0] active_ready = active & lane_ready;
    wire       every_ready = (active_ready == active);
    wire       some_ready = |active_ready;
    wire       partial = some_ready & ~every_ready;
    wire       forced = partial & (wait_count == 2'd2);
    wire [9:0] late = active & ~lane_ready & {10{forced}};

    assign pop = (some_ready & every_ready) | forced;
    assign pop_half = half;
    assign mask_in_use = mask_register;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_count <= 2'd0;
        end else if (partial & ~forced) begin
            wait_count <= wait_count + 2'd1;
        end else begin
            wait_count <= 2'd0;
        end
    end

    // GROUP STAGE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_valid <= 1'b0;
            timeout <= 10'b0;
        end else begin
            group_valid <= pop;
            timeout <= late;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half <= 1'b0;
            mask_register <= 10'b0;
            group_half <= 1'b0;
            group_missing <= 10'b0;
            group_erased <= 10'b0;
        end else if (pop) begin
            half <= ~half;
            mask_register <= group_mask;
            group_half <= half;
            group_missing <= late | (wedged & ~group_mask);
            group_erased <= group_mask;
        end
    end

endmodule
