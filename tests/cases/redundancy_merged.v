// hand-written netlist in which synthesis has merged triplicated registers
module ssr_chip (clk, rst_n);
  input clk;
  input rst_n;
  wire \u_rst_sync0.release_first ;
  wire \u_rst_sync0.release_second ;
  wire \u_rst_sync2.release_first ;
  wire \u_rst_sync2.release_second ;
  wire \u_restore.sel_copy0[0] ;
  wire \u_restore.sel_copy1[0] ;
  wire \u_tables.rsp_valid_copy0 ;
  wire \u_tables.rsp_valid_copy1 ;
  wire \u_tables.rsp_valid_copy2 ;
  wire voted;
  sg13g2_dfrbpq_1 \u_rst_sync0.release_first$_DFF_PN0_  (.CLK(clk), .D(1'b1), .RESET_B(rst_n), .Q(\u_rst_sync0.release_first ));
  sg13g2_dfrbpq_1 \u_rst_sync0.release_second$_DFF_PN0_  (.CLK(clk), .D(\u_rst_sync0.release_first ), .RESET_B(rst_n), .Q(\u_rst_sync0.release_second ));
  sg13g2_dfrbpq_1 \u_rst_sync2.release_first$_DFF_PN0_  (.CLK(clk), .D(1'b1), .RESET_B(rst_n), .Q(\u_rst_sync2.release_first ));
  sg13g2_dfrbpq_1 \u_rst_sync2.release_second$_DFF_PN0_  (.CLK(clk), .D(\u_rst_sync2.release_first ), .RESET_B(rst_n), .Q(\u_rst_sync2.release_second ));
  sg13g2_dfrbpq_1 \u_restore.sel_copy0[0]$_DFF_PN0_  (.CLK(clk), .D(voted), .RESET_B(rst_n), .Q(\u_restore.sel_copy0[0] ));
  sg13g2_dfrbpq_1 \u_restore.sel_copy1[0]$_DFF_PN0_  (.CLK(clk), .D(voted), .RESET_B(rst_n), .Q(\u_restore.sel_copy1[0] ));
  sg13g2_dfrbpq_1 \u_tables.rsp_valid_copy0$_DFF_PN0_  (.CLK(clk), .D(voted), .RESET_B(rst_n), .Q(\u_tables.rsp_valid_copy0 ));
  sg13g2_dfrbpq_1 \u_tables.rsp_valid_copy1$_DFF_PN0_  (.CLK(clk), .D(voted), .RESET_B(rst_n), .Q(\u_tables.rsp_valid_copy1 ));
  sg13g2_dfrbpq_1 \u_tables.rsp_valid_copy2$_DFF_PN0_  (.CLK(clk), .D(voted), .RESET_B(rst_n), .Q(\u_tables.rsp_valid_copy2 ));
  sg13g2_a21o_1 u_vote (.A1(\u_rst_sync0.release_second ), .A2(\u_rst_sync2.release_second ), .B1(\u_restore.sel_copy0[0] ), .X(voted));
  sg13g2_nand3_1 u_read (.A(\u_restore.sel_copy1[0] ), .B(\u_tables.rsp_valid_copy0 ), .C(\u_tables.rsp_valid_copy1 ), .Y());
  ftl_ctrl u_ftl0 (.clk(clk));
  ftl_ctrl u_ftl2 (.clk(clk));
endmodule
