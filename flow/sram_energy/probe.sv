// Counts a macro's clock edges by the state of its enables at the edge, for the own costing of
// SRAM access energy (sram_energy.py). Bound into every macro of the workload's run.
module sram_energy_probe #(
  parameter string CELL = ""
) (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren,
  input logic bist_clk,
  input logic bist_men,
  input logic bist_wen,
  input logic bist_ren
);

  // Edges by {men, wen, ren}, and those with an unknown enable
  longint unsigned edges [8];
  longint unsigned bist_edges [8];
  longint unsigned unknown = 0;
  longint unsigned bist_unknown = 0;

  initial begin
    for (int state = 0; state < 8; state++) begin
      edges[state] = 0;
      bist_edges[state] = 0;
    end
  end

  always @(posedge clk) begin
    if ($isunknown({men, wen, ren})) unknown++;
    else edges[{men, wen, ren}]++;
  end

  always @(posedge bist_clk) begin
    if ($isunknown({bist_men, bist_wen, bist_ren})) bist_unknown++;
    else bist_edges[{bist_men, bist_wen, bist_ren}]++;
  end

  final begin
    $display("SRAM_EDGES %m %s A_CLK %0d %0d %0d %0d %0d %0d %0d %0d unknown %0d",
             CELL, edges[0], edges[1], edges[2], edges[3], edges[4], edges[5], edges[6], edges[7], unknown);
    $display("SRAM_EDGES %m %s A_BIST_CLK %0d %0d %0d %0d %0d %0d %0d %0d unknown %0d",
             CELL, bist_edges[0], bist_edges[1], bist_edges[2], bist_edges[3], bist_edges[4], bist_edges[5],
             bist_edges[6], bist_edges[7], bist_unknown);
    $display("SRAM_TIME_NS %0.3f", $realtime);
  end

endmodule
