// Clock gate with a scan test enable, on the kit's latch-based gate cell.
module ckd_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    sky130_fd_sc_hd__sdlclkp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gated_clk)
    );

endmodule
