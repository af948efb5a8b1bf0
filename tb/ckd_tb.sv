`timescale 1ns/1ps

module ckd_tb;
  import ckd_model_pkg::*;

  // SETTINGS
  real    period_ns = 13.333;
  real    apb_period_ns = 40.0;
  string  test_name = "workload";
  int     seed = 1;
  real    watchdog_us = 300.0;     // a test may extend it before a long step
  bit     verbose = 1'b0;

  // REGISTER MAP
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CTRL            = 12'h004;
  localparam logic [11:0] REG_COMMAND         = 12'h008;
  localparam logic [11:0] REG_ERROR           = 12'h00C;
  localparam logic [11:0] REG_LANE_OFFSET     = 12'h010;
  localparam logic [11:0] REG_ERASE_OVERRIDE  = 12'h014;
  localparam logic [11:0] REG_ERASE_MASK      = 12'h018;
  localparam logic [11:0] REG_DEVICE_STATE    = 12'h01C;
  localparam logic [11:0] REG_LANE_REJOIN     = 12'h020;
  localparam logic [11:0] REG_STUCK_LOW       = 12'h024;
  localparam logic [11:0] REG_STUCK_MID       = 12'h028;
  localparam logic [11:0] REG_STUCK_HIGH      = 12'h02C;
  localparam logic [11:0] REG_PROBE_FIRST     = 12'h030;
  localparam logic [11:0] REG_PROBE_LAST      = 12'h034;
  localparam logic [11:0] REG_PROBE_COLUMNS   = 12'h038;
  localparam logic [11:0] REG_PATROL_INTERVAL = 12'h03C;
  localparam logic [11:0] REG_SCRUB_STATUS    = 12'h040;
  localparam logic [11:0] REG_LOG_COUNT       = 12'h044;
  localparam logic [11:0] REG_LOG_LOST        = 12'h048;
  localparam logic [11:0] REG_LOG_INDEX       = 12'h04C;
  localparam logic [11:0] REG_LOG_DATA_LOW    = 12'h050;
  localparam logic [11:0] REG_LOG_DATA_HIGH   = 12'h054;
  localparam logic [11:0] REG_REBUILD_COUNT   = 12'h058;
  localparam logic [11:0] REG_REBUILD_LOST    = 12'h05C;
  localparam logic [11:0] REG_HIST_INDEX      = 12'h060;
  localparam logic [11:0] REG_HIST_DATA       = 12'h064;
  localparam logic [11:0] REG_HIST_LOST0      = 12'h070;

  localparam logic [31:0] ID_VALUE = 32'h434B4401;

  // PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  wire  [7:0]   scan_out;
  logic         strobe [10] = '{default: 1'b0};
  logic         slice_valid [10] = '{default: 1'b0};
  logic [31:0]  slice_data [10] = '{default: 32'h0};
  wire          phy_wr_en;
  wire  [319:0] phy_wr_data;
  wire          fe_rd_valid;
  logic         fe_rd_ready = 1'b0;
  wire  [255:0] fe_rd_data;
  wire  [15:0]  fe_rd_tag;
  wire  [7:0]   fe_rd_status;
  logic         fe_wr_valid = 1'b0;
  wire          fe_wr_ready;
  logic [255:0] fe_wr_data = '0;
  logic         sch_issue_valid = 1'b0;
  logic [15:0]  sch_issue_tag = '0;
  logic [25:0]  sch_issue_addr = '0;
  wire          sch_scrub_valid;
  logic         sch_scrub_ready = 1'b0;
  wire  [39:0]  sch_scrub_cmd;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  ckd_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .phy_rd0_clk     (strobe[0]),
    .phy_rd0_valid   (slice_valid[0]),
    .phy_rd0_data    (slice_data[0]),
    .phy_rd1_clk     (strobe[1]),
    .phy_rd1_valid   (slice_valid[1]),
    .phy_rd1_data    (slice_data[1]),
    .phy_rd2_clk     (strobe[2]),
    .phy_rd2_valid   (slice_valid[2]),
    .phy_rd2_data    (slice_data[2]),
    .phy_rd3_clk     (strobe[3]),
    .phy_rd3_valid   (slice_valid[3]),
    .phy_rd3_data    (slice_data[3]),
    .phy_rd4_clk     (strobe[4]),
    .phy_rd4_valid   (slice_valid[4]),
    .phy_rd4_data    (slice_data[4]),
    .phy_rd5_clk     (strobe[5]),
    .phy_rd5_valid   (slice_valid[5]),
    .phy_rd5_data    (slice_data[5]),
    .phy_rd6_clk     (strobe[6]),
    .phy_rd6_valid   (slice_valid[6]),
    .phy_rd6_data    (slice_data[6]),
    .phy_rd7_clk     (strobe[7]),
    .phy_rd7_valid   (slice_valid[7]),
    .phy_rd7_data    (slice_data[7]),
    .phy_rd8_clk     (strobe[8]),
    .phy_rd8_valid   (slice_valid[8]),
    .phy_rd8_data    (slice_data[8]),
    .phy_rd9_clk     (strobe[9]),
    .phy_rd9_valid   (slice_valid[9]),
    .phy_rd9_data    (slice_data[9]),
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

  // FAILURES
  int    fail_count = 0;
  string first_failure = "";
  bit    finishing = 1'b0;
  longint cycle = 0;

  function automatic void fail(string reason);
    fail_count++;
    if (fail_count == 1)
      first_failure = reason;
    if (fail_count <= 6)
      $display("BENCH FAIL %s (cycle %0d, %0.1f ns)", reason, cycle, $realtime);
  endfunction

  function automatic void note(string text);
    $display("note: %s", text);
  endfunction

  // CORE CLOCK
  // Outputs are sampled 0.1 ns ahead of each rising edge and inputs change 1 ns after it,
  // so neither depends on the order of events at the edge.
  event   core_pre;
  real    core_edge_time = 0.0;
  bit     core_quiet = 1'b1;       // bench models idle: core in reset or up to the third edge after release
  bit     models_on = 1'b0;        // set at the first reset assertion
  int     edges_since_release = 0;
  longint release_cycle = 0;
  longint hist_clear_end = 0;
  real    core_rst_fall_time = 0.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    if (test_name == "reset_core") begin
      core_rst_n = 1'b1;
      apb_presetn = 1'b1;
    end
    #5.0;
    forever begin
      cycle++;
      core_edge_time = $realtime;
      if (models_on && core_rst_n && core_quiet) begin
        edges_since_release++;
        if (edges_since_release == 3) begin
          core_quiet = 1'b0;
          release_cycle = cycle;
          hist_clear_end = cycle + 262;
        end
      end
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0 - 0.1);
      -> core_pre;
      #0.1;
    end
  end

  // APB CLOCK
  event apb_pre;

  initial begin
    #(7.0 + 30.0 * $urandom_range(0, 1000) / 1000.0);
    forever begin
      apb_pclk = 1'b1;
      #(apb_period_ns / 2.0);
      apb_pclk = 1'b0;
      #(apb_period_ns / 2.0 - 0.1);
      -> apb_pre;
      #0.1;
    end
  end

  `include "ckd_tb_phy.svh"
  `include "ckd_tb_core.svh"
  `include "ckd_tb_apb.svh"
  `include "ckd_tb_tests.svh"

  // WATCHDOG
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    while ($realtime < watchdog_us * 1000.0)
      #1000.0;
    fail("watchdog: run did not finish");
    finish_bench();
  end

  initial begin
    #1.0;
    forever begin
      #200.0;
      if (fail_count >= 6)
        finish_bench();
    end
  end

  task automatic finish_bench();
    if (finishing)
      return;
    finishing = 1'b1;
    print_figures();
    print_summary();
    $display("FIGURE cycles %0d", cycle);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_failure);
    $finish;
  endtask

  // MAIN
  // Each test runs in its own process, which keeps the generated code of one test apart from the others
  int test_number = -1;
  bit test_done = 1'b0;

  initial begin wait (test_number == 0);  test_workload();     test_done = 1'b1; end
  initial begin wait (test_number == 1);  test_erasures();     test_done = 1'b1; end
  initial begin wait (test_number == 2);  test_probe();        test_done = 1'b1; end
  initial begin wait (test_number == 3);  test_histogram();    test_done = 1'b1; end
  initial begin wait (test_number == 4);  test_log();          test_done = 1'b1; end
  initial begin wait (test_number == 5);  test_scrub();        test_done = 1'b1; end
  initial begin wait (test_number == 6);  test_backpressure(); test_done = 1'b1; end
  initial begin wait (test_number == 7);  test_lanes(); test_lane_skew(); test_done = 1'b1; end
  initial begin wait (test_number == 8);  test_apb();          test_done = 1'b1; end
  initial begin wait (test_number == 9);  test_reset_core();   test_done = 1'b1; end
  initial begin wait (test_number == 10); test_resets();       test_done = 1'b1; end
  initial begin wait (test_number == 11); test_rejoin();       test_done = 1'b1; end

  initial begin
    int model_errors;
    string names [12];
    names = '{"workload", "erasures", "probe", "histogram", "log", "scrub", "backpressure", "lanes", "apb",
              "reset_core", "resets", "rejoin"};
    #1.0;
    model_errors = self_check(4);
    if (model_errors != 0)
      fail($sformatf("reference model disagrees with itself in %0d cases", model_errors));
    if (test_name != "model") begin
      foreach (names[i])
        if (names[i] == test_name)
          test_number = i;
      if (test_number < 0)
        fail($sformatf("unknown test %s", test_name));
      else
        wait (test_done);
    end
    finish_bench();
  end

endmodule
