module tdi_corrector (clk, hclk, scan_en, din, dout);
  input clk;
  input hclk;
  input scan_en;
  input din;
  output dout;
  wire clknet_0_clk;
  wire clknet_0_hclk;
  wire one;
  wire net1;
  wire w0;
  wire c0;
  wire n2;
  wire net3;
  wire n4;
  wire o1;

  sg13g2_buf_1 clkbuf_0_clk (.A(clk), .X(clknet_0_clk));
  sg13g2_buf_1 clkbuf_0_hclk (.A(hclk), .X(clknet_0_hclk));
  sg13g2_tiehi _1_ (.L_HI(one));
  sg13g2_buf_1 input1 (.A(din), .X(net1));
  sg13g2_sdfrbpq_1 \u_datapath.u_x_interp.g_lane[0].window_q[0]$_DFF_P_  (.CLK(clknet_0_clk), .D(net1),
    .Q(w0), .RESET_B(one), .SCD(one), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_datapath.u_x_interp.g_lane[1].operand_q[0][0]$_DFF_P_  (.CLK(clknet_0_clk), .D(n2),
    .Q(o1), .RESET_B(one), .SCD(w0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_datapath.ctl_word_q[0]$_DFF_P_  (.CLK(clknet_0_hclk), .D(n4), .Q(c0),
    .RESET_B(one), .SCD(o1), .SCE(scan_en));
  sg13g2_nand2_1 _2_ (.A(w0), .B(c0), .Y(n2));
  sg13g2_buf_1 rebuffer3 (.A(c0), .X(net3));
  sg13g2_nand2_1 _4_ (.A(net3), .B(w0), .Y(n4));
  sg13g2_buf_1 output5 (.A(o1), .X(dout));
endmodule
