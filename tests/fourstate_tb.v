// Four-state check that every control output of ckd_top is known after reset.
`timescale 1ns / 1ps

module ckd_fourstate_tb;

    localparam real CORE_PERIOD = 13.333;
    localparam real APB_PERIOD  = 40.0;
    localparam CORE_RESET_CYCLES = 20;      // the specification asks at least 16
    localparam APB_RESET_CYCLES  = 4;       // the specification asks at least 3
    localparam SETTLE_CYCLES     = 4;
    localparam CHECK_CYCLES      = 48;

    // CLOCKS
    reg       core_clk = 1'b0;
    reg       apb_pclk = 1'b0;
    reg       scan_clk = 1'b0;
    reg [9:0] rd_clk = 10'b0;

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    always #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
    always #(APB_PERIOD / 2.0) scan_clk = ~scan_clk;

    // Strobe clocks at spread phases, since the devices drift apart
    genvar lane;
    generate
        for (lane = 0; lane < 10; lane = lane + 1) begin : g_strobe
            initial begin
                #(1.1 * lane + 0.3);
                forever #(CORE_PERIOD / 2.0) rd_clk[lane] = ~rd_clk[lane];
            end
        end
    endgenerate

    // INPUTS, all driven to known values
    reg          core_rst_n = 1'b0;
    reg          apb_presetn = 1'b0;
    reg          scan_mode = 1'b0;
    reg          scan_en = 1'b0;
    reg  [7:0]   scan_in = 8'b0;
    reg  [9:0]   rd_valid = 10'b0;
    reg  [319:0] rd_data = 320'b0;
    reg          fe_rd_ready = 1'b1;
    reg          fe_wr_valid = 1'b0;
    reg  [255:0] fe_wr_data = 256'b0;
    reg          sch_issue_valid = 1'b0;
    reg  [15:0]  sch_issue_tag = 16'b0;
    reg  [25:0]  sch_issue_addr = 26'b0;
    reg          sch_scrub_ready = 1'b0;
    reg          apb_psel = 1'b0;
    reg          apb_penable = 1'b0;
    reg          apb_pwrite = 1'b0;
    reg  [11:0]  apb_paddr = 12'b0;
    reg  [31:0]  apb_pwdata = 32'b0;

    // OUTPUTS
    wire [7:0]   scan_out;
    wire         phy_wr_en;
    wire [319:0] phy_wr_data;
    wire         fe_rd_valid;
    wire [255:0] fe_rd_data;
    wire [15:0]  fe_rd_tag;
    wire [7:0]   fe_rd_status;
    wire         fe_wr_ready;
    wire         sch_scrub_valid;
    wire [39:0]  sch_scrub_cmd;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;

    ckd_top dut (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .scan_clk        (scan_clk),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .phy_rd0_clk     (rd_clk[0]),
        .phy_rd0_valid   (rd_valid[0]),
        .phy_rd0_data    (rd_data[31:0]),
        .phy_rd1_clk     (rd_clk[1]),
        .phy_rd1_valid   (rd_valid[1]),
        .phy_rd1_data    (rd_data[63:32]),
        .phy_rd2_clk     (rd_clk[2]),
        .phy_rd2_valid   (rd_valid[2]),
        .phy_rd2_data    (rd_data[95:64]),
        .phy_rd3_clk     (rd_clk[3]),
        .phy_rd3_valid   (rd_valid[3]),
        .phy_rd3_data    (rd_data[127:96]),
        .phy_rd4_clk     (rd_clk[4]),
        .phy_rd4_valid   (rd_valid[4]),
        .phy_rd4_data    (rd_data[159:128]),
        .phy_rd5_clk     (rd_clk[5]),
        .phy_rd5_valid   (rd_valid[5]),
        .phy_rd5_data    (rd_data[191:160]),
        .phy_rd6_clk     (rd_clk[6]),
        .phy_rd6_valid   (rd_valid[6]),
        .phy_rd6_data    (rd_data[223:192]),
        .phy_rd7_clk     (rd_clk[7]),
        .phy_rd7_valid   (rd_valid[7]),
        .phy_rd7_data    (rd_data[255:224]),
        .phy_rd8_clk     (rd_clk[8]),
        .phy_rd8_valid   (rd_valid[8]),
        .phy_rd8_data    (rd_data[287:256]),
        .phy_rd9_clk     (rd_clk[9]),
        .phy_rd9_valid   (rd_valid[9]),
        .phy_rd9_data    (rd_data[319:288]),
        .phy_wr_en       (phy_wr_en),
        .phy_wr_data     (phy_wr_data),
        .fe_rd_valid     (fe_rd_valid),
        .fe_rd_ready     (fe_rd_ready),
        .fe_rd_data      (fe_rd_data),
        .fe_rd_tag       (fe_rd_tag),
        .fe_rd_status    (fe_rd_status),
        .fe_wr_valid     (fe_wr_valid),
        .fe_wr_ready     (fe_wr_ready),
        .fe_wr_data      (fe_wr_data),
        .sch_issue_valid (sch_issue_valid),
        .sch_issue_tag   (sch_issue_tag),
        .sch_issue_addr  (sch_issue_addr),
        .sch_scrub_valid (sch_scrub_valid),
        .sch_scrub_ready (sch_scrub_ready),
        .sch_scrub_cmd   (sch_scrub_cmd),
        .apb_pclk        (apb_pclk),
        .apb_presetn     (apb_presetn),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr)
    );

    // CONTROL OUTPUTS
    wire [13:0] control = {fe_rd_valid, fe_wr_ready, sch_scrub_valid, phy_wr_en, apb_pready, apb_pslverr, scan_out};

    integer unknown = 0;
    integer checked = 0;

    task report_unknown;
        begin
            if (unknown < 10) begin
                $display("%0d ns: unknown control output: fe_rd_valid=%b fe_wr_ready=%b sch_scrub_valid=%b phy_wr_en=%b apb_pready=%b apb_pslverr=%b scan_out=%b",
                         $time, fe_rd_valid, fe_wr_ready, sch_scrub_valid, phy_wr_en, apb_pready, apb_pslverr, scan_out);
            end
            unknown = unknown + 1;
        end
    endtask

    // SEQUENCE
    integer cycle;

    initial begin
        repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
        @(negedge apb_pclk);
        apb_presetn = 1'b1;
    end

    initial begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;

        // The core leaves reset two edges after the release
        repeat (2 + SETTLE_CYCLES) @(posedge core_clk);

        for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
            @(negedge core_clk);
            checked = checked + 1;
            if ((^control) === 1'bx) begin
                report_unknown;
            end
        end

        if (unknown != 0) begin
            $display("FOURSTATE FAIL: a control output was X or Z in %0d of %0d checked cycles", unknown, checked);
            $fatal(1);
        end
        $display("FOURSTATE PASS: control outputs known in %0d cycles after reset", checked);
        $finish;
    end

    // Watchdog
    initial begin
        #(CORE_PERIOD * (CORE_RESET_CYCLES + CHECK_CYCLES + 100));
        $display("FOURSTATE FAIL: watchdog expired");
        $fatal(1);
    end

endmodule
