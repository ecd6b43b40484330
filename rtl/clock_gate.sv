// Clock gate around the library's latch-based gating cell
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .GATE (enable),
    .CLK  (clk),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule
