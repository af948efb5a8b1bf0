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

    // BURST TRACKING AND BUBBLE
    reg        bubble_first;                // fe_wr_ready low, slot of half 0
    reg        bubble_second;               // fe_wr_ready low, slot of half 1
    reg        burst_open;                  // half 0 taken, half 1 not yet
    reg        insert_pending;
    reg        ready_enable;                // low in reset and for one edge after it
    reg        insert_busy_reg;
    reg        insert_probe_held;
    reg [25:0] insert_address_held;

    wire taken = fe_wr_valid & fe_wr_ready;
    wire burst_open_next = burst_open ^ taken;
    wire insert_wanted = insert_pending | insert_valid;
    wire bubble_start = insert_wanted & ~burst_open_next & ~bubble_first & ~bubble_second;

    assign fe_wr_ready = ready_enable & ~bubble_first & ~bubble_second;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_enable <= 1'b0;
            burst_open <= 1'b0;
            insert_pending <= 1'b0;
            bubble_first <= 1'b0;
            bubble_second <= 1'b0;
        end else begin
            ready_enable <= 1'b1;
            burst_open <= burst_open_next;
            insert_pending <= insert_wanted & ~bubble_start;
            bubble_first <= bubble_start;
            bubble_second <= bubble_first;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            insert_probe_held <= 1'b0;
            insert_address_held <= 26'b0;
        end else if (insert_valid) begin
            insert_probe_held <= insert_probe;
            insert_address_held <= insert_address;
        end
    end

    // INPUT REGISTER
    wire         input_clk;
    reg          input_valid;
    reg  [255:0] input_data;

    ckd_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (taken),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= taken;
        end
    end

    always @(posedge input_clk) begin
        input_data <= fe_wr_data;
    end

    // ENCODERS
    wire [3:0]   encoded_valid;
    wire [319:0] encoded_symbols;           // beat b, device d in bits 80b+8d+7:80b+8d

    ckd_encoder u_encoder0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .in_valid    (input_valid),
        .in_data     (input_data[63:0]),
        .out_valid   (encoded_valid[0]),
        .out_symbols (encoded_symbols[79:0])
    );

    ckd_encoder u_encoder1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .in_valid    (input_valid),
        .in_data     (input_data[127:64]),
        .out_valid   (encoded_valid[1]),
        .out_symbols (encoded_symbols[159:80])
    );

    ckd_encoder u_encoder2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .in_valid    (input_valid),
        .in_data     (input_data[191:128]),
        .out_valid   (encoded_valid[2]),
        .out_symbols (encoded_symbols[239:160])
    );

    ckd_encoder u_encoder3 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .in_valid    (input_valid),
        .in_data     (input_data[255:192]),
        .out_valid   (encoded_valid[3]),
        .out_symbols (encoded_symbols[319:240])
    );

    // INSERTION SLOTS
    // A bubble cycle at the input reaches the mux two cycles later, the
    // same delay as the input register and the encoder register.
    reg slot_valid_input;
    reg slot_half_input;
    reg slot_valid;
    reg slot_half;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid_input <= 1'b0;
            slot_half_input <= 1'b0;
            slot_valid <= 1'b0;
            slot_half <= 1'b0;
        end else begin
            slot_valid_input <= bubble_first | bubble_second;
            slot_half_input <= bubble_second;
            slot_valid <= slot_valid_input;
            slot_half <= slot_half_input;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            insert_busy_reg <= 1'b0;
        end else if (insert_valid) begin
            insert_busy_reg <= 1'b1;
        end else if (slot_valid & slot_half) begin
            insert_busy_reg <= 1'b0;
        end
    end

    assign insert_busy = insert_busy_reg;

    // REWRITE BUFFER
    wire         rewrite_clk0;
    wire         rewrite_clk1;
    reg  [319:0] rewrite_half0;             // beat-major, as capture_symbols
    reg  [319:0] rewrite_half1;

    ckd_clock_gate u_rewrite_gate0 (
        .clk         (clk),
        .enable      (capture_valid & ~capture_half),
        .test_enable (scan_en),
        .gated_clk   (rewrite_clk0)
    );

    ckd_clock_gate u_rewrite_gate1 (
        .clk         (clk),
        .enable      (capture_valid & capture_half),
        .test_enable (scan_en),
        .gated_clk   (rewrite_clk1)
    );

    always @(posedge rewrite_clk0) begin
        rewrite_half0 <= capture_symbols;
    end

    always @(posedge rewrite_clk1) begin
        rewrite_half1 <= capture_symbols;
    end

    // WRITE MUX, beat-major to lane-major
    wire [319:0] rewrite_symbols = slot_half ? rewrite_half1 : rewrite_half0;
    wire [319:0] write_symbols = slot_valid ? rewrite_symbols : encoded_symbols;

    genvar beat;
    genvar device;
    generate
        for (beat = 0; beat < 4; beat = beat + 1) begin : g_beat
            for (device = 0; device < 10; device = device + 1) begin : g_device
                assign lane_write_data[32*device+8*beat+7:32*device+8*beat] = write_symbols[80*beat+8*device+7:80*beat+8*device];
            end
        end
    endgenerate

    assign lane_write_valid = encoded_valid[0] | slot_valid;
    assign lane_write_probe = slot_valid & insert_probe_held;
    assign lane_write_address = insert_address_held;
    assign lane_write_half = slot_half;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phy_wr_en <= 1'b0;
        end else begin
            phy_wr_en <= lane_write_valid;
        end
    end

endmodule
