// Round half up and clamp of the interpolated sum
module pixel_round #(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       load,
  input  logic                       sweep,
  input  logic [LANES-1:0][26:9]     sum,
  output logic [LANES-1:0][12:0]     pixel
);

  for (genvar L = 0; L < LANES; L++) begin : g_lane
    logic [12:0]        pixel_q;
    logic signed [17:0] rounded;
    logic [16:0]        whole;
    logic [12:0]        clamped;

    // Half an output LSB is bit 9 of the sum, which cannot overflow here
    assign rounded = signed'(sum[L]) + 18'sd1;
    assign whole = 17'(rounded >>> 1);

    always_comb begin
      if (whole[16]) begin
        clamped = '0;
      end else if (|whole[15:13]) begin
        clamped = '1;
      end else begin
        clamped = whole[12:0];
      end
    end

    // Accumulator-only words add nothing
    always_ff @(posedge clk) begin
      if (load) begin
        pixel_q <= sweep ? clamped : '0;
      end
    end

    assign pixel[L] = pixel_q;
  end

endmodule
