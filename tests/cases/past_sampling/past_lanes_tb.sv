`timescale 1ns/1ps
module past_lanes_tb;
  logic            clk = 1'b0;
  logic            rst_n = 1'b1;
  logic [1:0]      enable = '0;
  logic            check = 1'b0;
  logic [1:0][7:0] expected = '0;
  logic [1:0][7:0] count;
  logic [1:0][7:0] seen [2];

  past_lanes u_dut (.*);

  always #5 clk = ~clk;

  // Each falling edge sees the value that the next rising edge samples, so $past(x, 2) at that
  // rising edge must give the value seen two falling edges before.
  initial begin
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < 20; cycle++) begin
      @(negedge clk);
`ifdef WRONG_DEPTH
      expected = seen[0];
`else
      expected = seen[1];
`endif
      seen[1] = seen[0];
      seen[0] = count;
      check = cycle >= 2;
      enable = {cycle % 3 != 0, cycle % 4 != 0};
    end
    @(negedge clk);
    $display("PAST CASE END");
    $finish;
  end
endmodule
