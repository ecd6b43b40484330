// One clock edge in every formal step, starting low
module clock_steps (
  input clk
);

  reg last;

  always @($global_clock) begin
    last <= clk;
  end

  always @* begin
    if ($initstate) begin
      assume (!clk);
    end else begin
      assume (clk != last);
    end
  end

endmodule
