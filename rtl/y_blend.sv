// Per-lane blend of rows r0 and r1 by the Y fraction
module y_blend #(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       load,
  input  logic [5:0]                 fy,
  input  logic [LANES-1:0][11:0]     fetch_a,
  input  logic [LANES-1:0][11:0]     fetch_b,
  output logic [LANES-1:0][12:0]     blend
);

  for (genvar L = 0; L < LANES; L++) begin : g_lane
    logic [12:0]        blend_q;
    logic signed [12:0] difference;
    logic signed [19:0] step;
    logic signed [19:0] total;

    // A*(64-fy) + B*fy is computed as 64*A + (B-A)*fy, one multiplier per lane
    assign difference = signed'({1'b0, fetch_b[L]}) - signed'({1'b0, fetch_a[L]});
    assign step = difference * signed'({1'b0, fy});
    assign total = signed'({2'b00, fetch_a[L], 6'd0}) + step + 20'sd16;

    always_ff @(posedge clk) begin
      if (load) begin
        blend_q <= 13'(total >>> 5);
      end
    end

    assign blend[L] = blend_q;
  end

endmodule
