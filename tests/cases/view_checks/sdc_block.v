module sdc_block (clk, d, q);
  input clk;
  input d;
  output q;
  sg13g2_dfrbpq_1 data_q (.CLK(clk), .D(d), .RESET_B(1'b1), .Q(q));
endmodule
