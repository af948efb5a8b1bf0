// Reset synchronizer with asynchronous assertion and synchronous release.
module ckd_reset_sync (
    input  wire clk,
    input  wire raw_rst_n,
    input  wire scan_mode,
    output wire rst_n
);

    // Shift mode holds the reset inactive so that every register shifts
    wire clear_n = raw_rst_n | scan_mode;

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign rst_n = stage2 | scan_mode;

endmodule
