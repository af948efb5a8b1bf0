// Stand-in ckd_top whose read-valid flop has no reset, so the output stays X after reset.
module ckd_top (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_clk,
    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,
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
    output wire         phy_wr_en,
    output wire [319:0] phy_wr_data,
    output reg          fe_rd_valid,
    input  wire         fe_rd_ready,
    output wire [255:0] fe_rd_data,
    output wire [15:0]  fe_rd_tag,
    output wire [7:0]   fe_rd_status,
    input  wire         fe_wr_valid,
    output wire         fe_wr_ready,
    input  wire [255:0] fe_wr_data,
    input  wire         sch_issue_valid,
    input  wire [15:0]  sch_issue_tag,
    input  wire [25:0]  sch_issue_addr,
    output wire         sch_scrub_valid,
    input  wire         sch_scrub_ready,
    output wire [39:0]  sch_scrub_cmd,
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

    // Holds its own value, so it never leaves X
    always @(posedge core_clk) begin
        fe_rd_valid <= fe_rd_valid & fe_rd_ready;
    end

    assign scan_out = 8'b0;
    assign phy_wr_en = 1'b0;
    assign phy_wr_data = 320'b0;
    assign fe_rd_data = 256'b0;
    assign fe_rd_tag = 16'b0;
    assign fe_rd_status = 8'b0;
    assign fe_wr_ready = core_rst_n;
    assign sch_scrub_valid = 1'b0;
    assign sch_scrub_cmd = 40'b0;
    assign apb_prdata = 32'b0;
    assign apb_pready = 1'b0;
    assign apb_pslverr = 1'b0;

endmodule
