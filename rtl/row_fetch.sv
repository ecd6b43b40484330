// Lane fetch registers for the two stage rows of a word
module row_fetch #(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       load,
  input  logic                       buffer,
  input  logic                       a_odd,
  input  logic                       same,
  input  logic [3:0][63:0]           row_rdata,
  output logic [LANES-1:0][11:0]     fetch_a,
  output logic [LANES-1:0][11:0]     fetch_b
);

  logic [1:0] a_index;
  logic [1:0] b_index;

  // Row r1 sits in the other bank unless both rows are the same
  assign a_index = {buffer, a_odd};
  assign b_index = {buffer, a_odd ^ ~same};

  for (genvar L = 0; L < LANES; L++) begin : g_lane
    logic [11:0] fetch_a_q;
    logic [11:0] fetch_b_q;

    always_ff @(posedge clk) begin
      if (load) begin
        fetch_a_q <= row_rdata[a_index][12*L +: 12];
        fetch_b_q <= row_rdata[b_index][12*L +: 12];
      end
    end

    assign fetch_a[L] = fetch_a_q;
    assign fetch_b[L] = fetch_b_q;
  end

endmodule
