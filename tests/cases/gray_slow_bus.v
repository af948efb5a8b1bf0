// Gray pointer buses of one lane, with write pointer bit 1 behind a chain of delay cells.
module gray_case (core_clk, phy_rd0_clk);
  input core_clk;
  input phy_rd0_clk;

  wire \u_lane0.wptr_gray[0] ;
  wire \u_lane0.u_wptr_sync.stage1[0] ;
  wire \u_lane0.wptr_gray[1] ;
  wire \u_lane0.delay0 ;
  wire \u_lane0.delay1 ;
  wire \u_lane0.delay2 ;
  wire \u_lane0.delay3 ;
  wire \u_lane0.delay4 ;
  wire \u_lane0.delay5 ;
  wire \u_lane0.delay6 ;
  wire \u_lane0.delay7 ;
  wire \u_lane0.u_wptr_sync.stage1[1] ;
  wire \u_lane0.rptr_gray[0] ;
  wire \u_lane0.u_rptr_sync.stage1[0] ;
  wire \u_lane0.rptr_gray[1] ;
  wire \u_lane0.u_rptr_sync.stage1[1] ;

  sky130_fd_sc_hd__dfxtp_1 \u_lane0.wptr_gray[0]$_DFF_P_  (.CLK(phy_rd0_clk), .D(\u_lane0.wptr_gray[0] ), .Q(\u_lane0.wptr_gray[0] ));
  sky130_fd_sc_hd__dfxtp_1 \u_lane0.u_wptr_sync.stage1[0]$_DFF_P_  (.CLK(core_clk), .D(\u_lane0.wptr_gray[0] ), .Q(\u_lane0.u_wptr_sync.stage1[0] ));
  sky130_fd_sc_hd__dfxtp_1 \u_lane0.wptr_gray[1]$_DFF_P_  (.CLK(phy_rd0_clk), .D(\u_lane0.wptr_gray[1] ), .Q(\u_lane0.wptr_gray[1] ));
  sky130_fd_sc_hd__dlygate4sd3_1 \u_lane0.delay0_cell  (.A(\u_lane0.wptr_gray[1] ), .X(\u_lane0.delay0 ));
  sky130_fd_sc_hd__dlygate4sd3_1 \u_lane0.delay1_cell  (.A(\u_lane0.delay0 ), .X(\u_lane0.delay1 ));
  sky130_fd_sc_hd__dlygate4sd3_1 \u_lane0.delay2_cell  (.A(\u_lane0.delay1 ), .X(\u_lane0.delay2 ));
  sky130_fd_sc_hd__dlygate4sd3_1 \u_lane0.delay3_cell  (.A(\u_lane0.delay2 ), .X(\u_lane0.delay3 ));
  sky130_fd_sc_hd__dlygate4sd3_1 \u_lane0.delay4_cell  (.A(\u_lane0.delay3 ), .X(\u_lane0.delay4 ));
  sky130_fd_sc_hd__dlygate4sd3_1 \u_lane0.delay5_cell  (.A(\u_lane0.delay4 ), .X(\u_lane0.delay5 ));
  sky130_fd_sc_hd__dlygate4sd3_1 \u_lane0.delay6_cell  (.A(\u_lane0.delay5 ), .X(\u_lane0.delay6 ));
  sky130_fd_sc_hd__dlygate4sd3_1 \u_lane0.delay7_cell  (.A(\u_lane0.delay6 ), .X(\u_lane0.delay7 ));
  sky130_fd_sc_hd__dfxtp_1 \u_lane0.u_wptr_sync.stage1[1]$_DFF_P_  (.CLK(core_clk), .D(\u_lane0.delay7 ), .Q(\u_lane0.u_wptr_sync.stage1[1] ));
  sky130_fd_sc_hd__dfxtp_1 \u_lane0.rptr_gray[0]$_DFF_P_  (.CLK(core_clk), .D(\u_lane0.rptr_gray[0] ), .Q(\u_lane0.rptr_gray[0] ));
  sky130_fd_sc_hd__dfxtp_1 \u_lane0.u_rptr_sync.stage1[0]$_DFF_P_  (.CLK(phy_rd0_clk), .D(\u_lane0.rptr_gray[0] ), .Q(\u_lane0.u_rptr_sync.stage1[0] ));
  sky130_fd_sc_hd__dfxtp_1 \u_lane0.rptr_gray[1]$_DFF_P_  (.CLK(core_clk), .D(\u_lane0.rptr_gray[1] ), .Q(\u_lane0.rptr_gray[1] ));
  sky130_fd_sc_hd__dfxtp_1 \u_lane0.u_rptr_sync.stage1[1]$_DFF_P_  (.CLK(phy_rd0_clk), .D(\u_lane0.rptr_gray[1] ), .Q(\u_lane0.u_rptr_sync.stage1[1] ));

endmodule
