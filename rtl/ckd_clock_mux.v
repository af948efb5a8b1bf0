// Port clock mux that hands every register to the scan clock in shift mode.
module ckd_clock_mux (
    input  wire func_clk,
    input  wire scan_clk,
    input  wire scan_mode,
    output wire clk_out
);

    sky130_fd_sc_hd__mux2_2 u_cell (
        .A0 (func_clk),
        .A1 (scan_clk),
        .S  (scan_mode),
        .X  (clk_out)
    );

endmodule
