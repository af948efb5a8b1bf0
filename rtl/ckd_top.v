// Chipkill data path: ten device lanes, RS(10,8) codec, statistics, scrub and APB registers.
module ckd_top (
    // CLOCK, RESET AND TEST
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_clk,
    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    // PHY READ
    input  wire         phy_rd0_clk,
    input  wire         phy_rd0_valid,
    input  wire [31:0]  phy_rd0_data,
    input  wire         phy_rd1_clk,
    input  wire         phy_rd1_valid,
    input  wire [31:0]  phy_rd1_data,
    input  wire         phy_rd2_clk,
    input  wire         phy_rd2_valid,
    input  wire [31:0]  phy_rd2_data,
    input  wire         phy_rd3_clk,
    input  wire         phy_rd3_valid,
    input  wire [31:0]  phy_rd3_data,
    input  wire         phy_rd4_clk,
    input  wire         phy_rd4_valid,
    input  wire [31:0]  phy_rd4_data,
    input  wire         phy_rd5_clk,
    input  wire         phy_rd5_valid,
    input  wire [31:0]  phy_rd5_data,
    input  wire         phy_rd6_clk,
    input  wire         phy_rd6_valid,
    input  wire [31:0]  phy_rd6_data,
    input  wire         phy_rd7_clk,
    input  wire         phy_rd7_valid,
    input  wire [31:0]  phy_rd7_data,
    input  wire         phy_rd8_clk,
    input  wire         phy_rd8_valid,
    input  wire [31:0]  phy_rd8_data,
    input  wire         phy_rd9_clk,
    input  wire         phy_rd9_valid,
    input  wire [31:0]  phy_rd9_data,

    // PHY WRITE
    output wire         phy_wr_en,
    output wire [319:0] phy_wr_data,

    // FRONT END
    output wire         fe_rd_valid,
    input  wire         fe_rd_ready,
    output wire [255:0] fe_rd_data,
    output wire [15:0]  fe_rd_tag,
    output wire [7:0]   fe_rd_status,
    input  wire         fe_wr_valid,
    output wire         fe_wr_ready,
    input  wire [255:0] fe_wr_data,

    // SCHEDULER
    input  wire         sch_issue_valid,
    input  wire [15:0]  sch_issue_tag,
    input  wire [25:0]  sch_issue_addr,
    output wire         sch_scrub_valid,
    input  wire         sch_scrub_ready,
    output wire [39:0]  sch_scrub_cmd,

    // APB
    input  wire         apb_pclk,
    input  wire         apb_presetn,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr
);

    localparam DEPTH = 16;

    // Scan chains are stitched in the layout flow
    assign scan_out = 8'b0;

    // CLOCKS AND RESET
    wire       clk;
    wire       apb_clk;
    wire [9:0] rd_clk;
    wire       rst_n;

    ckd_clock_mux u_core_clk_mux (
        .func_clk  (core_clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (clk)
    );

    ckd_clock_mux u_apb_clk_mux (
        .func_clk  (apb_pclk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (apb_clk)
    );

    ckd_clock_mux u_rd0_clk_mux (
        .func_clk  (phy_rd0_clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (rd_clk[0])
    );

    ckd_clock_mux u_rd1_clk_mux (
        .func_clk  (phy_rd1_clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (rd_clk[1])
    );

    ckd_clock_mux u_rd2_clk_mux (
        .func_clk  (phy_rd2_clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (rd_clk[2])
    );

    ckd_clock_mux u_rd3_clk_mux (
        .func_clk  (phy_rd3_clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (rd_clk[3])
    );

    ckd_clock_mux u_rd4_clk_mux (
        .func_clk  (phy_rd4_clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (rd_clk[4])
    );

    ckd_clock_mux u_rd5_clk_mux (
        .func_clk  (phy_rd5_clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (rd_clk[5])
    );

    ckd_clock_mux u_rd6_clk_mux (
        .func_clk  (phy_rd6_clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (rd_clk[6])
    );

    ckd_clock_mux u_rd7_clk_mux (
        .func_clk  (phy_rd7_clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (rd_clk[7])
    );

    ckd_clock_mux u_rd8_clk_mux (
        .func_clk  (phy_rd8_clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (rd_clk[8])
    );

    ckd_clock_mux u_rd9_clk_mux (
        .func_clk  (phy_rd9_clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (rd_clk[9])
    );

    ckd_reset_sync u_core_rst_sync (
        .clk       (clk),
        .raw_rst_n (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n     (rst_n)
    );

    // CONFIGURATION AND STATUS
    wire         freeze;
    wire         patrol_enable;
    wire         probe_start;
    wire         hist_clear;
    wire         log_clear;
    wire [19:0]  lane_offset;
    wire         override_enable;
    wire [9:0]   override_mask;
    wire [2:0]   probe_bank;
    wire [15:0]  probe_first;
    wire [15:0]  probe_last;
    wire [6:0]   probe_columns;
    wire [23:0]  patrol_interval;
    wire         rejoin_write;
    wire [9:0]   rejoin_wdata;
    wire [9:0]   rejoin_pending;
    wire [3:0]   scrub_status;

    // LANE BUSES
    wire         pop;
    wire         pop_half;
    wire [9:0]   lane_ready;
    wire [9:0]   lane_overflow;
    wire [9:0]   lane_empty;
    wire [319:0] group_data;          // lane d in bits 32d+31:32d
    wire         group_valid;
    wire         group_half;
    wire [9:0]   group_missing;
    wire [9:0]   group_erased;
    wire [9:0]   rejoin_request;
    wire [9:0]   rejoin_ack;
    wire         group_probe;
    wire [25:0]  group_address;
    wire         probe_clear;
    wire [39:0]  probe_mismatch;      // lane d, beat b in bit 4d+b
    wire [79:0]  toggled;
    wire         lane_write_valid;
    wire         lane_write_probe;
    wire [25:0]  lane_write_address;
    wire         lane_write_half;
    wire [319:0] lane_write_data;     // lane d in bits 32d+31:32d
    wire [319:0] lane_phy_data;       // lane d in bits 32d+31:32d

    // LANES
    ckd_lane #(
        .DEVICE (0),
        .DEPTH  (DEPTH)
    ) u_lane0 (
        .rd_clk         (rd_clk[0]),
        .raw_rst_n      (core_rst_n),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .slice_valid    (phy_rd0_valid),
        .slice_data     (phy_rd0_data),
        .core_clk       (clk),
        .core_rst_n     (rst_n),
        .beat_offset    (lane_offset[1:0]),
        .pop            (pop),
        .ready          (lane_ready[0]),
        .overflow       (lane_overflow[0]),
        .empty          (lane_empty[0]),
        .group_data     (group_data[31:0]),
        .rejoin_request (rejoin_request[0]),
        .rejoin_ack     (rejoin_ack[0]),
        .probe_valid    (group_probe),
        .probe_address  (group_address),
        .probe_half     (group_half),
        .probe_clear    (probe_clear),
        .probe_mismatch (probe_mismatch[3:0]),
        .toggled        (toggled[7:0]),
        .write_valid    (lane_write_valid),
        .write_probe    (lane_write_probe),
        .write_address  (lane_write_address),
        .write_half     (lane_write_half),
        .write_data     (lane_write_data[31:0]),
        .phy_write_data (lane_phy_data[31:0])
    );

    ckd_lane #(
        .DEVICE (1),
        .DEPTH  (DEPTH)
    ) u_lane1 (
        .rd_clk         (rd_clk[1]),
        .raw_rst_n      (core_rst_n),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .slice_valid    (phy_rd1_valid),
        .slice_data     (phy_rd1_data),
        .core_clk       (clk),
        .core_rst_n     (rst_n),
        .beat_offset    (lane_offset[3:2]),
        .pop            (pop),
        .ready          (lane_ready[1]),
        .overflow       (lane_overflow[1]),
        .empty          (lane_empty[1]),
        .group_data     (group_data[63:32]),
        .rejoin_request (rejoin_request[1]),
        .rejoin_ack     (rejoin_ack[1]),
        .probe_valid    (group_probe),
        .probe_address  (group_address),
        .probe_half     (group_half),
        .probe_clear    (probe_clear),
        .probe_mismatch (probe_mismatch[7:4]),
        .toggled        (toggled[15:8]),
        .write_valid    (lane_write_valid),
        .write_probe    (lane_write_probe),
        .write_address  (lane_write_address),
        .write_half     (lane_write_half),
        .write_data     (lane_write_data[63:32]),
        .phy_write_data (lane_phy_data[63:32])
    );

    ckd_lane #(
        .DEVICE (2),
        .DEPTH  (DEPTH)
    ) u_lane2 (
        .rd_clk         (rd_clk[2]),
        .raw_rst_n      (core_rst_n),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .slice_valid    (phy_rd2_valid),
        .slice_data     (phy_rd2_data),
        .core_clk       (clk),
        .core_rst_n     (rst_n),
        .beat_offset    (lane_offset[5:4]),
        .pop            (pop),
        .ready          (lane_ready[2]),
        .overflow       (lane_overflow[2]),
        .empty          (lane_empty[2]),
        .group_data     (group_data[95:64]),
        .rejoin_request (rejoin_request[2]),
        .rejoin_ack     (rejoin_ack[2]),
        .probe_valid    (group_probe),
        .probe_address  (group_address),
        .probe_half     (group_half),
        .probe_clear    (probe_clear),
        .probe_mismatch (probe_mismatch[11:8]),
        .toggled        (toggled[23:16]),
        .write_valid    (lane_write_valid),
        .write_probe    (lane_write_probe),
        .write_address  (lane_write_address),
        .write_half     (lane_write_half),
        .write_data     (lane_write_data[95:64]),
        .phy_write_data (lane_phy_data[95:64])
    );

    ckd_lane #(
        .DEVICE (3),
        .DEPTH  (DEPTH)
    ) u_lane3 (
        .rd_clk         (rd_clk[3]),
        .raw_rst_n      (core_rst_n),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .slice_valid    (phy_rd3_valid),
        .slice_data     (phy_rd3_data),
        .core_clk       (clk),
        .core_rst_n     (rst_n),
        .beat_offset    (lane_offset[7:6]),
        .pop            (pop),
        .ready          (lane_ready[3]),
        .overflow       (lane_overflow[3]),
        .empty          (lane_empty[3]),
        .group_data     (group_data[127:96]),
        .rejoin_request (rejoin_request[3]),
        .rejoin_ack     (rejoin_ack[3]),
        .probe_valid    (group_probe),
        .probe_address  (group_address),
        .probe_half     (group_half),
        .probe_clear    (probe_clear),
        .probe_mismatch (probe_mismatch[15:12]),
        .toggled        (toggled[31:24]),
        .write_valid    (lane_write_valid),
        .write_probe    (lane_write_probe),
        .write_address  (lane_write_address),
        .write_half     (lane_write_half),
        .write_data     (lane_write_data[127:96]),
        .phy_write_data (lane_phy_data[127:96])
    );

    ckd_lane #(
        .DEVICE (4),
        .DEPTH  (DEPTH)
    ) u_lane4 (
        .rd_clk         (rd_clk[4]),
        .raw_rst_n      (core_rst_n),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .slice_valid    (phy_rd4_valid),
        .slice_data     (phy_rd4_data),
        .core_clk       (clk),
        .core_rst_n     (rst_n),
        .beat_offset    (lane_offset[9:8]),
        .pop            (pop),
        .ready          (lane_ready[4]),
        .overflow       (lane_overflow[4]),
        .empty          (lane_empty[4]),
        .group_data     (group_data[159:128]),
        .rejoin_request (rejoin_request[4]),
        .rejoin_ack     (rejoin_ack[4]),
        .probe_valid    (group_probe),
        .probe_address  (group_address),
        .probe_half     (group_half),
        .probe_clear    (probe_clear),
        .probe_mismatch (probe_mismatch[19:16]),
        .toggled        (toggled[39:32]),
        .write_valid    (lane_write_valid),
        .write_probe    (lane_write_probe),
        .write_address  (lane_write_address),
        .write_half     (lane_write_half),
        .write_data     (lane_write_data[159:128]),
        .phy_write_data (lane_phy_data[159:128])
    );

    ckd_lane #(
        .DEVICE (5),
        .DEPTH  (DEPTH)
    ) u_lane5 (
        .rd_clk         (rd_clk[5]),
        .raw_rst_n      (core_rst_n),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .slice_valid    (phy_rd5_valid),
        .slice_data     (phy_rd5_data),
        .core_clk       (clk),
        .core_rst_n     (rst_n),
        .beat_offset    (lane_offset[11:10]),
        .pop            (pop),
        .ready          (lane_ready[5]),
        .overflow       (lane_overflow[5]),
        .empty          (lane_empty[5]),
        .group_data     (group_data[191:160]),
        .rejoin_request (rejoin_request[5]),
        .rejoin_ack     (rejoin_ack[5]),
        .probe_valid    (group_probe),
        .probe_address  (group_address),
        .probe_half     (group_half),
        .probe_clear    (probe_clear),
        .probe_mismatch (probe_mismatch[23:20]),
        .toggled        (toggled[47:40]),
        .write_valid    (lane_write_valid),
        .write_probe    (lane_write_probe),
        .write_address  (lane_write_address),
        .write_half     (lane_write_half),
        .write_data     (lane_write_data[191:160]),
        .phy_write_data (lane_phy_data[191:160])
    );

    ckd_lane #(
        .DEVICE (6),
        .DEPTH  (DEPTH)
    ) u_lane6 (
        .rd_clk         (rd_clk[6]),
        .raw_rst_n      (core_rst_n),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .slice_valid    (phy_rd6_valid),
        .slice_data     (phy_rd6_data),
        .core_clk       (clk),
        .core_rst_n     (rst_n),
        .beat_offset    (lane_offset[13:12]),
        .pop            (pop),
        .ready          (lane_ready[6]),
        .overflow       (lane_overflow[6]),
        .empty          (lane_empty[6]),
        .group_data     (group_data[223:192]),
        .rejoin_request (rejoin_request[6]),
        .rejoin_ack     (rejoin_ack[6]),
        .probe_valid    (group_probe),
        .probe_address  (group_address),
        .probe_half     (group_half),
        .probe_clear    (probe_clear),
        .probe_mismatch (probe_mismatch[27:24]),
        .toggled        (toggled[55:48]),
        .write_valid    (lane_write_valid),
        .write_probe    (lane_write_probe),
        .write_address  (lane_write_address),
        .write_half     (lane_write_half),
        .write_data     (lane_write_data[223:192]),
        .phy_write_data (lane_phy_data[223:192])
    );

    ckd_lane #(
        .DEVICE (7),
        .DEPTH  (DEPTH)
    ) u_lane7 (
        .rd_clk         (rd_clk[7]),
        .raw_rst_n      (core_rst_n),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .slice_valid    (phy_rd7_valid),
        .slice_data     (phy_rd7_data),
        .core_clk       (clk),
        .core_rst_n     (rst_n),
        .beat_offset    (lane_offset[15:14]),
        .pop            (pop),
        .ready          (lane_ready[7]),
        .overflow       (lane_overflow[7]),
        .empty          (lane_empty[7]),
        .group_data     (group_data[255:224]),
        .rejoin_request (rejoin_request[7]),
        .rejoin_ack     (rejoin_ack[7]),
        .probe_valid    (group_probe),
        .probe_address  (group_address),
        .probe_half     (group_half),
        .probe_clear    (probe_clear),
        .probe_mismatch (probe_mismatch[31:28]),
        .toggled        (toggled[63:56]),
        .write_valid    (lane_write_valid),
        .write_probe    (lane_write_probe),
        .write_address  (lane_write_address),
        .write_half     (lane_write_half),
        .write_data     (lane_write_data[255:224]),
        .phy_write_data (lane_phy_data[255:224])
    );

    ckd_lane #(
        .DEVICE (8),
        .DEPTH  (DEPTH)
    ) u_lane8 (
        .rd_clk         (rd_clk[8]),
        .raw_rst_n      (core_rst_n),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .slice_valid    (phy_rd8_valid),
        .slice_data     (phy_rd8_data),
        .core_clk       (clk),
        .core_rst_n     (rst_n),
        .beat_offset    (lane_offset[17:16]),
        .pop            (pop),
        .ready          (lane_ready[8]),
        .overflow       (lane_overflow[8]),
        .empty          (lane_empty[8]),
        .group_data     (group_data[287:256]),
        .rejoin_request (rejoin_request[8]),
        .rejoin_ack     (rejoin_ack[8]),
        .probe_valid    (group_probe),
        .probe_address  (group_address),
        .probe_half     (group_half),
        .probe_clear    (probe_clear),
        .probe_mismatch (probe_mismatch[35:32]),
        .toggled        (toggled[71:64]),
        .write_valid    (lane_write_valid),
        .write_probe    (lane_write_probe),
        .write_address  (lane_write_address),
        .write_half     (lane_write_half),
        .write_data     (lane_write_data[287:256]),
        .phy_write_data (lane_phy_data[287:256])
    );

    ckd_lane #(
        .DEVICE (9),
        .DEPTH  (DEPTH)
    ) u_lane9 (
        .rd_clk         (rd_clk[9]),
        .raw_rst_n      (core_rst_n),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .slice_valid    (phy_rd9_valid),
        .slice_data     (phy_rd9_data),
        .core_clk       (clk),
        .core_rst_n     (rst_n),
        .beat_offset    (lane_offset[19:18]),
        .pop            (pop),
        .ready          (lane_ready[9]),
        .overflow       (lane_overflow[9]),
        .empty          (lane_empty[9]),
        .group_data     (group_data[319:288]),
        .rejoin_request (rejoin_request[9]),
        .rejoin_ack     (rejoin_ack[9]),
        .probe_valid    (group_probe),
        .probe_address  (group_address),
        .probe_half     (group_half),
        .probe_clear    (probe_clear),
        .probe_mismatch (probe_mismatch[39:36]),
        .toggled        (toggled[79:72]),
        .write_valid    (lane_write_valid),
        .write_probe    (lane_write_probe),
        .write_address  (lane_write_address),
        .write_half     (lane_write_half),
        .write_data     (lane_write_data[319:288]),
        .phy_write_data (lane_phy_data[319:288])
    );

    // PHY WRITE DATA, from lane-major to beat-major
    genvar beat;
    genvar device;
    generate
        for (beat = 0; beat < 4; beat = beat + 1) begin : g_write_beat
            for (device = 0; device < 10; device = device + 1) begin : g_write_device
                assign phy_wr_data[80*beat+8*device+7:80*beat+8*device] = lane_phy_data[32*device+8*beat+7:32*device+8*beat];
            end
        end
    endgenerate

    // POP AND ERASURES
    wire [9:0] wedged;
    wire [9:0] erase_mask;
    wire [9:0] timeout;
    wire [9:0] mask_in_use;

    ckd_align u_align (
        .clk           (clk),
        .rst_n         (rst_n),
        .lane_ready    (lane_ready),
        .wedged        (wedged),
        .erase_mask    (erase_mask),
        .pop           (pop),
        .pop_half      (pop_half),
        .group_valid   (group_valid),
        .group_half    (group_half),
        .group_missing (group_missing),
        .group_erased  (group_erased),
        .timeout       (timeout),
        .mask_in_use   (mask_in_use)
    );

    // DECODERS, one beat each
    wire [319:0] group_symbols;       // beat b, device d in bits 80b+8d+7:80b+8d
    wire [3:0]   decoded_valid;
    wire [319:0] decoded_symbols;
    wire [63:0]  decoded_syndrome;
    wire [3:0]   decoded_error;
    wire [3:0]   decoded_filled;
    wire [3:0]   decoded_uncorrectable;
    wire [15:0]  decoded_device;

    generate
        for (beat = 0; beat < 4; beat = beat + 1) begin : g_read_beat
            for (device = 0; device < 10; device = device + 1) begin : g_read_device
                assign group_symbols[80*beat+8*device+7:80*beat+8*device] = group_data[32*device+8*beat+7:32*device+8*beat];
            end
        end
    endgenerate

    ckd_decoder u_decoder0 (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .in_valid          (group_valid),
        .in_symbols        (group_symbols[79:0]),
        .in_erased         (group_erased | group_missing),
        .out_valid         (decoded_valid[0]),
        .out_symbols       (decoded_symbols[79:0]),
        .out_syndrome      (decoded_syndrome[15:0]),
        .out_error         (decoded_error[0]),
        .out_filled        (decoded_filled[0]),
        .out_uncorrectable (decoded_uncorrectable[0]),
        .out_device        (decoded_device[3:0])
    );

    ckd_decoder u_decoder1 (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .in_valid          (group_valid),
        .in_symbols        (group_symbols[159:80]),
        .in_erased         (group_erased | group_missing),
        .out_valid         (decoded_valid[1]),
        .out_symbols       (decoded_symbols[159:80]),
        .out_syndrome      (decoded_syndrome[31:16]),
        .out_error         (decoded_error[1]),
        .out_filled        (decoded_filled[1]),
        .out_uncorrectable (decoded_uncorrectable[1]),
        .out_device        (decoded_device[7:4])
    );

    ckd_decoder u_decoder2 (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .in_valid          (group_valid),
        .in_symbols        (group_symbols[239:160]),
        .in_erased         (group_erased | group_missing),
        .out_valid         (decoded_valid[2]),
        .out_symbols       (decoded_symbols[239:160]),
        .out_syndrome      (decoded_syndrome[47:32]),
        .out_error         (decoded_error[2]),
        .out_filled        (decoded_filled[2]),
        .out_uncorrectable (decoded_uncorrectable[2]),
        .out_device        (decoded_device[11:8])
    );

    ckd_decoder u_decoder3 (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .in_valid          (group_valid),
        .in_symbols        (group_symbols[319:240]),
        .in_erased         (group_erased | group_missing),
        .out_valid         (decoded_valid[3]),
        .out_symbols       (decoded_symbols[319:240]),
        .out_syndrome      (decoded_syndrome[63:48]),
        .out_error         (decoded_error[3]),
        .out_filled        (decoded_filled[3]),
        .out_uncorrectable (decoded_uncorrectable[3]),
        .out_device        (decoded_device[15:12])
    );

    // READ RETURN
    wire        outstanding_empty;
    wire        result_valid;
    wire        result_own;
    wire [1:0]  result_op;
    wire [11:0] result_id;
    wire [25:0] result_address;
    wire        result_half;
    wire [9:0]  result_missing;
    wire [9:0]  result_erased;
    wire        read_drop;
    wire        tag_overflow;
    wire        no_record;

    ckd_read_return u_read_return (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .issue_valid           (sch_issue_valid),
        .issue_tag             (sch_issue_tag),
        .issue_address         (sch_issue_addr),
        .outstanding_empty     (outstanding_empty),
        .pop                   (pop),
        .pop_half              (pop_half),
        .group_valid           (group_valid),
        .group_half            (group_half),
        .group_missing         (group_missing),
        .group_erased          (group_erased),
        .group_probe           (group_probe),
        .group_address         (group_address),
        .decoded_valid         (decoded_valid[0]),
        .decoded_symbols       (decoded_symbols),
        .decoded_error         (decoded_error),
        .decoded_filled        (decoded_filled),
        .decoded_uncorrectable (decoded_uncorrectable),
        .result_valid          (result_valid),
        .result_own            (result_own),
        .result_op             (result_op),
        .result_id             (result_id),
        .result_address        (result_address),
        .result_half           (result_half),
        .result_missing        (result_missing),
        .result_erased         (result_erased),
        .fe_rd_valid           (fe_rd_valid),
        .fe_rd_ready           (fe_rd_ready),
        .fe_rd_data            (fe_rd_data),
        .fe_rd_tag             (fe_rd_tag),
        .fe_rd_status          (fe_rd_status),
        .read_drop             (read_drop),
        .tag_overflow          (tag_overflow),
        .no_record             (no_record)
    );

    // WRITE PATH
    wire        insert_valid;
    wire        insert_probe;
    wire [25:0] insert_address;
    wire        insert_busy;

    ckd_write_path u_write_path (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .fe_wr_valid        (fe_wr_valid),
        .fe_wr_ready        (fe_wr_ready),
        .fe_wr_data         (fe_wr_data),
        .insert_valid       (insert_valid),
        .insert_probe       (insert_probe),
        .insert_address     (insert_address),
        .insert_busy        (insert_busy),
        .capture_valid      (result_valid & result_own & (result_op == 2'd0)),
        .capture_half       (result_half),
        .capture_symbols    (decoded_symbols),
        .lane_write_valid   (lane_write_valid),
        .lane_write_probe   (lane_write_probe),
        .lane_write_address (lane_write_address),
        .lane_write_half    (lane_write_half),
        .lane_write_data    (lane_write_data),
        .phy_wr_en          (phy_wr_en)
    );

    // EVENTS
    wire [3:0]  hist_valid;
    wire [31:0] hist_address;
    wire        log_valid;
    wire [63:0] log_entry;
    wire        rebuild_push;
    wire [18:0] rebuild_push_row;
    wire        probe_group_valid;
    wire [39:0] probe_group_mismatch;

    ckd_event_select u_event_select (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .freeze                (freeze),
        .result_valid          (result_valid),
        .result_own            (result_own),
        .result_op             (result_op),
        .result_id             (result_id),
        .result_address        (result_address),
        .result_half           (result_half),
        .result_missing        (result_missing),
        .decoded_syndrome      (decoded_syndrome),
        .decoded_error         (decoded_error),
        .decoded_filled        (decoded_filled),
        .decoded_uncorrectable (decoded_uncorrectable),
        .decoded_device        (decoded_device),
        .probe_mismatch        (probe_mismatch),
        .hist_valid            (hist_valid),
        .hist_address          (hist_address),
        .log_valid             (log_valid),
        .log_entry             (log_entry),
        .rebuild_valid         (rebuild_push),
        .rebuild_row           (rebuild_push_row),
        .probe_group_valid     (probe_group_valid),
        .probe_group_mismatch  (probe_group_mismatch)
    );

    // HISTOGRAM BANKS
    wire [3:0]   hist_clearing;
    wire [3:0]   hist_access_valid;
    wire         hist_access_write;
    wire [7:0]   hist_access_address;
    wire [31:0]  hist_access_wdata;
    wire [3:0]   hist_access_done;
    wire [127:0] hist_access_rdata;
    wire [127:0] hist_lost;

    ckd_histogram_bank u_hist0 (
        .clk            (clk),
        .rst_n          (rst_n),
        .event_valid    (hist_valid[0]),
        .event_address  (hist_address[7:0]),
        .clear_start    (hist_clear),
        .clearing       (hist_clearing[0]),
        .access_valid   (hist_access_valid[0]),
        .access_write   (hist_access_write),
        .access_address (hist_access_address),
        .access_wdata   (hist_access_wdata),
        .access_done    (hist_access_done[0]),
        .access_rdata   (hist_access_rdata[31:0]),
        .lost_count     (hist_lost[31:0])
    );

    ckd_histogram_bank u_hist1 (
        .clk            (clk),
        .rst_n          (rst_n),
        .event_valid    (hist_valid[1]),
        .event_address  (hist_address[15:8]),
        .clear_start    (hist_clear),
        .clearing       (hist_clearing[1]),
        .access_valid   (hist_access_valid[1]),
        .access_write   (hist_access_write),
        .access_address (hist_access_address),
        .access_wdata   (hist_access_wdata),
        .access_done    (hist_access_done[1]),
        .access_rdata   (hist_access_rdata[63:32]),
        .lost_count     (hist_lost[63:32])
    );

    ckd_histogram_bank u_hist2 (
        .clk            (clk),
        .rst_n          (rst_n),
        .event_valid    (hist_valid[2]),
        .event_address  (hist_address[23:16]),
        .clear_start    (hist_clear),
        .clearing       (hist_clearing[2]),
        .access_valid   (hist_access_valid[2]),
        .access_write   (hist_access_write),
        .access_address (hist_access_address),
        .access_wdata   (hist_access_wdata),
        .access_done    (hist_access_done[2]),
        .access_rdata   (hist_access_rdata[95:64]),
        .lost_count     (hist_lost[95:64])
    );

    ckd_histogram_bank u_hist3 (
        .clk            (clk),
        .rst_n          (rst_n),
        .event_valid    (hist_valid[3]),
        .event_address  (hist_address[31:24]),
        .clear_start    (hist_clear),
        .clearing       (hist_clearing[3]),
        .access_valid   (hist_access_valid[3]),
        .access_write   (hist_access_write),
        .access_address (hist_access_address),
        .access_wdata   (hist_access_wdata),
        .access_done    (hist_access_done[3]),
        .access_rdata   (hist_access_rdata[127:96]),
        .lost_count     (hist_lost[127:96])
    );

    // ERROR LOG
    wire [9:0]  log_count;
    wire [31:0] log_lost;
    wire        log_read_valid;
    wire [8:0]  log_read_index;
    wire        log_read_done;
    wire        log_read_error;
    wire [63:0] log_read_data;

    ckd_error_log u_error_log (
        .clk         (clk),
        .rst_n       (rst_n),
        .entry_valid (log_valid),
        .entry       (log_entry),
        .clear       (log_clear),
        .count       (log_count),
        .lost        (log_lost),
        .read_valid  (log_read_valid),
        .read_index  (log_read_index),
        .read_done   (log_read_done),
        .read_error  (log_read_error),
        .read_data   (log_read_data)
    );

    // REBUILD QUEUE AND SCRUB
    wire        rebuild_valid;
    wire [18:0] rebuild_row;
    wire        rebuild_take;
    wire [9:0]  rebuild_count;
    wire [31:0] rebuild_lost;
    wire        pass_done;

    ckd_rebuild_queue u_rebuild_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .push_valid (rebuild_push),
        .push_row   (rebuild_push_row),
        .pop_valid  (rebuild_valid),
        .pop_row    (rebuild_row),
        .pop_take   (rebuild_take),
        .count      (rebuild_count),
        .lost       (rebuild_lost)
    );

    ckd_scrub_sequencer u_scrub_sequencer (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .sch_scrub_valid       (sch_scrub_valid),
        .sch_scrub_ready       (sch_scrub_ready),
        .sch_scrub_cmd         (sch_scrub_cmd),
        .patrol_enable         (patrol_enable),
        .patrol_interval       (patrol_interval),
        .probe_bank            (probe_bank),
        .probe_first           (probe_first),
        .probe_last            (probe_last),
        .probe_columns         (probe_columns),
        .probe_start           (probe_start),
        .rebuild_valid         (rebuild_valid),
        .rebuild_row           (rebuild_row),
        .rebuild_take          (rebuild_take),
        .result_valid          (result_valid),
        .result_own            (result_own),
        .result_op             (result_op),
        .result_id             (result_id),
        .result_missing        (result_missing),
        .decoded_uncorrectable (decoded_uncorrectable),
        .insert_valid          (insert_valid),
        .insert_probe          (insert_probe),
        .insert_address        (insert_address),
        .insert_busy           (insert_busy),
        .probe_clear           (probe_clear),
        .pass_done             (pass_done),
        .status                (scrub_status)
    );

    // CLASSIFIER
    wire [19:0] device_state;
    wire [79:0] stuck_bits;
    wire        idle = outstanding_empty & (&(lane_empty | wedged | mask_in_use));

    ckd_classifier u_classifier (
        .clk                  (clk),
        .rst_n                (rst_n),
        .timeout              (timeout),
        .lane_overflow        (lane_overflow),
        .probe_clear          (probe_clear),
        .probe_group_valid    (probe_group_valid),
        .probe_group_mismatch (probe_group_mismatch),
        .pass_done            (pass_done),
        .toggled              (toggled),
        .override_enable      (override_enable),
        .override_mask        (override_mask),
        .rejoin_write         (rejoin_write),
        .rejoin_wdata         (rejoin_wdata),
        .rejoin_pending       (rejoin_pending),
        .idle                 (idle),
        .rejoin_request       (rejoin_request),
        .rejoin_ack           (rejoin_ack),
        .wedged               (wedged),
        .erase_mask           (erase_mask),
        .device_state         (device_state),
        .stuck_bits           (stuck_bits)
    );

    // APB
    wire        req_valid;
    wire        req_write;
    wire [11:0] req_address;
    wire [31:0] req_wdata;
    wire        rsp_valid;
    wire [31:0] rsp_rdata;
    wire        rsp_error;

    ckd_apb_bridge u_apb_bridge (
        .pclk        (apb_clk),
        .raw_presetn (apb_presetn),
        .scan_mode   (scan_mode),
        .psel        (apb_psel),
        .penable     (apb_penable),
        .pwrite      (apb_pwrite),
        .paddr       (apb_paddr),
        .pwdata      (apb_pwdata),
        .prdata      (apb_prdata),
        .pready      (apb_pready),
        .pslverr     (apb_pslverr),
        .core_clk    (clk),
        .core_rst_n  (rst_n),
        .req_valid   (req_valid),
        .req_write   (req_write),
        .req_address (req_address),
        .req_wdata   (req_wdata),
        .rsp_valid   (rsp_valid),
        .rsp_rdata   (rsp_rdata),
        .rsp_error   (rsp_error)
    );

    ckd_apb_regs u_apb_regs (
        .clk                 (clk),
        .rst_n               (rst_n),
        .req_valid           (req_valid),
        .req_write           (req_write),
        .req_address         (req_address),
        .req_wdata           (req_wdata),
        .rsp_valid           (rsp_valid),
        .rsp_rdata           (rsp_rdata),
        .rsp_error           (rsp_error),
        .freeze              (freeze),
        .patrol_enable       (patrol_enable),
        .probe_start         (probe_start),
        .hist_clear          (hist_clear),
        .log_clear           (log_clear),
        .lane_offset         (lane_offset),
        .override_enable     (override_enable),
        .override_mask       (override_mask),
        .probe_bank          (probe_bank),
        .probe_first         (probe_first),
        .probe_last          (probe_last),
        .probe_columns       (probe_columns),
        .patrol_interval     (patrol_interval),
        .rejoin_write        (rejoin_write),
        .rejoin_wdata        (rejoin_wdata),
        .read_drop           (read_drop),
        .tag_overflow        (tag_overflow),
        .no_record           (no_record),
        .lane_overflow       (|(lane_overflow & ~wedged)),
        .mask_in_use         (mask_in_use),
        .device_state        (device_state),
        .rejoin_pending      (rejoin_pending),
        .stuck_bits          (stuck_bits),
        .scrub_status        (scrub_status),
        .hist_clearing       (|hist_clearing),
        .log_count           (log_count),
        .log_lost            (log_lost),
        .rebuild_count       (rebuild_count),
        .rebuild_lost        (rebuild_lost),
        .hist_lost           (hist_lost),
        .hist_access_valid   (hist_access_valid),
        .hist_access_write   (hist_access_write),
        .hist_access_address (hist_access_address),
        .hist_access_wdata   (hist_access_wdata),
        .hist_access_done    (hist_access_done),
        .hist_access_rdata   (hist_access_rdata),
        .log_read_valid      (log_read_valid),
        .log_read_index      (log_read_index),
        .log_read_done       (log_read_done),
        .log_read_error      (log_read_error),
        .log_read_data       (log_read_data)
    );

endmodule
