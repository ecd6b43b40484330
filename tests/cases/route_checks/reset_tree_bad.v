// The reset buffer drives nine reset pins, and u_flop_9 takes rst_n around the synchronizer
module reset_tree_bad (clk, rst_n, scan_mode, d, q);
  input clk;
  input rst_n;
  input scan_mode;
  input [9:0] d;
  output [9:0] q;
  wire stage_0;
  wire stage_1;
  wire rst_sync;
  wire rst_leaf;
  sg13g2_dfrbpq_1 \u_reset_sync.stage_q[0]$_DFF_PN0_  (.CLK(clk), .RESET_B(rst_n), .D(1'b1), .Q(stage_0));
  sg13g2_dfrbpq_1 \u_reset_sync.stage_q[1]$_DFF_PN0_  (.CLK(clk), .RESET_B(rst_n), .D(stage_0), .Q(stage_1));
  sg13g2_mux2_1 u_bypass (.A0(stage_1), .A1(rst_n), .S(scan_mode), .X(rst_sync));
  sg13g2_buf_4 u_reset_buffer (.A(rst_sync), .X(rst_leaf));
  sg13g2_dfrbpq_1 u_flop_0 (.CLK(clk), .RESET_B(rst_leaf), .D(d[0]), .Q(q[0]));
  sg13g2_dfrbpq_1 u_flop_1 (.CLK(clk), .RESET_B(rst_leaf), .D(d[1]), .Q(q[1]));
  sg13g2_dfrbpq_1 u_flop_2 (.CLK(clk), .RESET_B(rst_leaf), .D(d[2]), .Q(q[2]));
  sg13g2_dfrbpq_1 u_flop_3 (.CLK(clk), .RESET_B(rst_leaf), .D(d[3]), .Q(q[3]));
  sg13g2_dfrbpq_1 u_flop_4 (.CLK(clk), .RESET_B(rst_leaf), .D(d[4]), .Q(q[4]));
  sg13g2_dfrbpq_1 u_flop_5 (.CLK(clk), .RESET_B(rst_leaf), .D(d[5]), .Q(q[5]));
  sg13g2_dfrbpq_1 u_flop_6 (.CLK(clk), .RESET_B(rst_leaf), .D(d[6]), .Q(q[6]));
  sg13g2_dfrbpq_1 u_flop_7 (.CLK(clk), .RESET_B(rst_leaf), .D(d[7]), .Q(q[7]));
  sg13g2_dfrbpq_1 u_flop_8 (.CLK(clk), .RESET_B(rst_leaf), .D(d[8]), .Q(q[8]));
  sg13g2_dfrbpq_1 u_flop_9 (.CLK(clk), .RESET_B(rst_n), .D(d[9]), .Q(q[9]));
endmodule
