`timescale 1ns/1ps
// Two lanes, each with a counter on its own gated clock and $past checks on the free clock
module past_lanes (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      enable,
  input  logic            check,
  input  logic [1:0][7:0] expected,
  output logic [1:0][7:0] count
);

  for (genvar L = 0; L < 2; L++) begin : g_lane
    logic       enable_q;
    logic       lane_clk;
    logic [7:0] count_q;
    logic [7:0] local_past;
    logic [7:0] indexed_past;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
      end else begin
        enable_q <= enable[L];
      end
    end

    sg13g2_slgcp_1 u_gate (
      .GATE (enable_q),
      .CLK  (clk),
      .SCE  (1'b0),
      .GCLK (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= 8'(100 * L);
      end else begin
        count_q <= count_q + 8'(L + 1);
      end
    end

    assign count[L] = count_q;

    // The same history by the lane's own name and through the vector that every lane drives
    always @(posedge clk) begin
      local_past = $past(count_q, 2);
      indexed_past = $past(count[L], 2);
      if (check) begin
        $write("lane %0d at %0d ns: expected %0d, $past(count_q, 2) %0d, $past(count[L], 2) %0d", L, $time,
          expected[L], local_past, indexed_past);
        if (local_past == expected[L] && indexed_past == expected[L]) begin
          $display("");
        end else begin
          $display("  FAIL");
        end
      end
    end

    a_local: assert property (@(posedge clk) disable iff (!rst_n) check |-> $past(count_q, 2) == expected[L])
      else $display("FAIL a_local lane %0d at %0d ns", L, $time);
    a_indexed: assert property (@(posedge clk) disable iff (!rst_n) check |-> $past(count[L], 2) == expected[L])
      else $display("FAIL a_indexed lane %0d at %0d ns", L, $time);
  end

endmodule
