// Functional model of the library's latch-based clock gate, for formal runs
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic CLK,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
