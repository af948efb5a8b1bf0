// RS(10,8) encoder that appends two check symbols to one beat.
module ckd_encoder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [63:0] in_data,
    output wire        out_valid,
    output wire [79:0] out_symbols
);

`include "ckd_gf.vh"

    localparam [7:0] CHECK_SCALE = gf_inv(gf_pow(8) ^ gf_pow(9));

    // Weight of data byte d in p9, (a^d + a^8) / (a^8 + a^9)
    function automatic [7:0] check9_weight;
        input integer position;
        begin
            check9_weight = gf_mul(gf_pow(position) ^ gf_pow(8), CHECK_SCALE);
        end
    endfunction

    // CHECK SYMBOLS
    // p8 + p9 must cancel the data sum in S0, so each p8 weight is the p9 weight plus one
    reg [7:0] check8;
    reg [7:0] check9;
    integer   d;

    always @* begin
        check8 = 8'h00;
        check9 = 8'h00;
        for (d = 0; d < 8; d = d + 1) begin
            check8 = check8 ^ gf_mul(in_data[8*d +: 8], check9_weight(d) ^ 8'h01);
            check9 = check9 ^ gf_mul(in_data[8*d +: 8], check9_weight(d));
        end
    end

    // OUTPUT REGISTER
    wire stage_clk;

    ckd_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    reg        stage_valid;
    reg [79:0] stage_symbols;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= in_valid;
        end
    end

    always @(posedge stage_clk) begin
        stage_symbols <= {check9, check8, in_data};
    end

    assign out_valid = stage_valid;
    assign out_symbols = stage_symbols;

endmodule
