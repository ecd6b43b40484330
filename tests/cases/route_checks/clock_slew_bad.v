// One weak buffer drives eight register clock pins, far over the clock slew limit of clock_slew_bad.sdc
module clock_slew_bad (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input [7:0] d;
  output [7:0] q;
  wire clk_leaf;
  sg13g2_buf_1 u_clock_buffer (.A(clk), .X(clk_leaf));
  sg13g2_dfrbpq_1 u_flop_0 (.CLK(clk_leaf), .RESET_B(rst_n), .D(d[0]), .Q(q[0]));
  sg13g2_dfrbpq_1 u_flop_1 (.CLK(clk_leaf), .RESET_B(rst_n), .D(d[1]), .Q(q[1]));
  sg13g2_dfrbpq_1 u_flop_2 (.CLK(clk_leaf), .RESET_B(rst_n), .D(d[2]), .Q(q[2]));
  sg13g2_dfrbpq_1 u_flop_3 (.CLK(clk_leaf), .RESET_B(rst_n), .D(d[3]), .Q(q[3]));
  sg13g2_dfrbpq_1 u_flop_4 (.CLK(clk_leaf), .RESET_B(rst_n), .D(d[4]), .Q(q[4]));
  sg13g2_dfrbpq_1 u_flop_5 (.CLK(clk_leaf), .RESET_B(rst_n), .D(d[5]), .Q(q[5]));
  sg13g2_dfrbpq_1 u_flop_6 (.CLK(clk_leaf), .RESET_B(rst_n), .D(d[6]), .Q(q[6]));
  sg13g2_dfrbpq_1 u_flop_7 (.CLK(clk_leaf), .RESET_B(rst_n), .D(d[7]), .Q(q[7]));
endmodule
