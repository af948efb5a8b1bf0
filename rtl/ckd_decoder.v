// RS(10,8) decoder for one beat that corrects one error or fills up to two erasures.
module ckd_decoder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [79:0] in_symbols,
    input  wire [9:0]  in_erased,
    output wire        out_valid,
    output wire [79:0] out_symbols,
    output wire [15:0] out_syndrome,
    output wire        out_error,
    output wire        out_filled,
    output wire        out_uncorrectable,
    output wire [3:0]  out_device
);

`include "ckd_gf.vh"

    // STAGE 1
    // Syndromes of the input with erased symbols forced to zero
    reg [7:0] zeroed_symbol;
    reg [7:0] syndrome0;
    reg [7:0] syndrome1;
    integer   d;

    always @* begin
        syndrome0 = 8'h00;
        syndrome1 = 8'h00;
        for (d = 0; d < 10; d = d + 1) begin
            zeroed_symbol = in_symbols[8*d +: 8] & {8{~in_erased[d]}};
            syndrome0 = syndrome0 ^ zeroed_symbol;
            syndrome1 = syndrome1 ^ gf_mul(zeroed_symbol, gf_pow(d));
        end
    end

    // Erasure count, 3 for more than two
    reg [3:0] erased_count;
    integer   e;

    always @* begin
        erased_count = 4'd0;
        for (e = 0; e < 10; e = e + 1) begin
            erased_count = erased_count + {3'd0, in_erased[e]};
        end
    end

    wire [1:0] erased_class = (erased_count > 4'd2) ? 2'd3 : erased_count[1:0];

    // Pair factors f = 1 / (a^i + a^j) and g = a^i * f, zero unless exactly two are erased
    wire [359:0] pair_f_terms;
    wire [359:0] pair_g_terms;

    genvar first;
    genvar second;

    generate
        for (first = 0; first < 9; first = first + 1) begin : pair_first
            for (second = first + 1; second < 10; second = second + 1) begin : pair_second
                localparam integer INDEX = first * (19 - first) / 2 + second - first - 1;
                localparam [7:0] FACTOR_F = gf_inv(gf_pow(first) ^ gf_pow(second));
                localparam [7:0] FACTOR_G = gf_mul(gf_pow(first), FACTOR_F);

                wire hit = (in_erased == ((10'd1 << first) | (10'd1 << second)));

                assign pair_f_terms[8*INDEX +: 8] = FACTOR_F & {8{hit}};
                assign pair_g_terms[8*INDEX +: 8] = FACTOR_G & {8{hit}};
            end
        end
    endgenerate

    reg [7:0] factor_f;
    reg [7:0] factor_g;
    integer   p;

    always @* begin
        factor_f = 8'h00;
        factor_g = 8'h00;
        for (p = 0; p < 45; p = p + 1) begin
            factor_f = factor_f | pair_f_terms[8*p +: 8];
            factor_g = factor_g | pair_g_terms[8*p +: 8];
        end
    end

    // Stage 1 registers
    wire stage1_clk;

    ckd_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    reg        stage1_valid;
    reg [79:0] stage1_symbols;   // as received
    reg [9:0]  stage1_erased;
    reg [1:0]  stage1_class;
    reg [7:0]  stage1_s0;
    reg [7:0]  stage1_s1;
    reg [7:0]  stage1_f;
    reg [7:0]  stage1_g;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= in_valid;
        end
    end

    always @(posedge stage1_clk) begin
        stage1_symbols <= in_symbols;
        stage1_erased <= in_erased;
        stage1_class <= erased_class;
        stage1_s0 <= syndrome0;
        stage1_s1 <= syndrome1;
        stage1_f <= factor_f;
        stage1_g <= factor_g;
    end

    // STAGE 2
    wire s0_zero = (stage1_s0 == 8'h00);
    wire clean = s0_zero & (stage1_s1 == 8'h00);
    wire erase_none = (stage1_class == 2'd0);
    wire erase_one = (stage1_class == 2'd1);
    wire erase_two = (stage1_class == 2'd2);
    wire erase_many = (stage1_class == 2'd3);

    // Devices whose locator explains the syndromes, S1 = S0 * a^d
    reg [9:0] locator_match;
    integer   m;

    always @* begin
        for (m = 0; m < 10; m = m + 1) begin
            locator_match[m] = (stage1_s1 == gf_mul(stage1_s0, gf_pow(m)));
        end
    end

    // First and second erased devices
    reg [9:0] first_erased;
    reg       lower_erased;
    integer   n;

    always @* begin
        lower_erased = 1'b0;
        for (n = 0; n < 10; n = n + 1) begin
            first_erased[n] = stage1_erased[n] & ~lower_erased;
            lower_erased = lower_erased | stage1_erased[n];
        end
    end

    wire [9:0] second_erased = stage1_erased & ~first_erased;

    // Erasure values e_j = f * S1 + g * S0 and e_i = S0 + e_j
    wire [7:0] second_value = gf_mul(stage1_f, stage1_s1) ^ gf_mul(stage1_g, stage1_s0);
    wire [7:0] first_value = stage1_s0 ^ second_value;

    // Outcome
    wire [9:0] error_device = locator_match & {10{erase_none & ~s0_zero}};
    wire       error_found = |error_device;
    wire [9:0] fill_device = locator_match & stage1_erased & {10{erase_one & ~s0_zero}};
    wire       fill_one = |fill_device;
    wire       fill_two = erase_two & ~clean;
    wire       no_error_rule = erase_none & ~error_found;
    wire       no_fill_rule = erase_one & ~fill_one;
    wire       uncorrectable = erase_many | (~clean & (no_error_rule | no_fill_rule));

    // With two erasures e_i is zero exactly when S1 = S0 * a^j, and then only j is reported
    wire       second_alone = |(locator_match & second_erased);
    wire [9:0] pair_report = second_alone ? second_erased : first_erased;
    wire [9:0] report_device = error_device | fill_device | (pair_report & {10{fill_two}});

    reg [3:0] device_code;
    integer   r;

    always @* begin
        device_code = {4{~|report_device}};
        for (r = 0; r < 10; r = r + 1) begin
            device_code = device_code | (r[3:0] & {4{report_device[r]}});
        end
    end

    // Corrected symbols, or as received when uncorrectable
    // Each device's select uses only its own locator match, which keeps the uncorrectable flag and its fanout off this path.
    // With one erasure the word is correctable exactly when S1 = S0 * a^i, and the fill is then S0.
    wire [9:0] keep_raw = ~stage1_erased | {10{erase_many}} | (~locator_match & {10{erase_one}});
    wire [9:0] take_s0 = error_device | (stage1_erased & locator_match & {10{erase_one}});
    wire [9:0] take_first = first_erased & {10{erase_two}};
    wire [9:0] take_second = second_erased & {10{erase_two}};

    reg [79:0] corrected;
    integer    s;

    always @* begin
        for (s = 0; s < 10; s = s + 1) begin
            corrected[8*s +: 8] = (stage1_symbols[8*s +: 8] & {8{keep_raw[s]}})
                                ^ (stage1_s0 & {8{take_s0[s]}})
                                ^ (first_value & {8{take_first[s]}})
                                ^ (second_value & {8{take_second[s]}});
        end
    end

    // Stage 2 registers
    wire stage2_clk;

    ckd_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_valid),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    reg        stage2_valid;
    reg [79:0] stage2_symbols;
    reg [15:0] stage2_syndrome;
    reg        stage2_error;
    reg        stage2_filled;
    reg        stage2_uncorrectable;
    reg [3:0]  stage2_device;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    always @(posedge stage2_clk) begin
        stage2_symbols <= corrected;
        stage2_syndrome <= {stage1_s1, stage1_s0};
        stage2_error <= error_found;
        stage2_filled <= fill_one | fill_two;
        stage2_uncorrectable <= uncorrectable;
        stage2_device <= device_code;
    end

    assign out_valid = stage2_valid;
    assign out_symbols = stage2_symbols;
    assign out_syndrome = stage2_syndrome;
    assign out_error = stage2_error;
    assign out_filled = stage2_filled;
    assign out_uncorrectable = stage2_uncorrectable;
    assign out_device = stage2_device;

endmodule
