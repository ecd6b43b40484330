// X interpolation: a window of blended words per lane, a select stage across lanes, four multipliers and a sum.
// Each lane shifts its own pixel of words w-3..w+3 through the window every cycle, so output word w is selected
// while word w+3 sits in window_q[6]. Tap k of lane L takes column 4w+L+xi-1+k from whichever lane holds it,
// except near the row ends, where the window holds the other row and the select takes this row's edge pixel.
// Each lane runs on its own gated clock, open while a word is anywhere between blend and sum.
module x_interp #(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       active,
  input  logic [LANES-1:0][12:0]     blend,
  input  logic [6:0]                 select_word,
  input  logic [3:0]                 select_xi,
  input  logic                       load_taps,
  input  logic [47:0]                taps_hold,
  output logic [LANES-1:0][26:9]     sum
);

  localparam int WORDS = tdi_pkg::WINDOW_WORDS;
  localparam int PIXELS = tdi_pkg::WORD_PIXELS;

  // Window of every lane, for the cross-lane select
  logic [LANES-1:0][WORDS-1:0][12:0] window;

  for (genvar L = 0; L < LANES; L++) begin : g_lane
    // Word w-3 is read only for its last pixel, which lane 3 holds
    localparam int FIRST = (L == PIXELS - 1) ? 0 : 1;

    logic               ctl_enable_q;
    logic               lane_clk;
    logic [3:0]         ctl_select_q [4];
    logic [12:0]        window_q [FIRST:WORDS-1];
    logic [12:0]        operand_q [4];
    logic signed [11:0] tap_q [4];
    logic signed [24:0] product_q [4];
    logic signed [26:0] total;
    logic signed [26:9] sum_q;

    // Lane clock gate
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ctl_enable_q <= 1'b0;
      end else begin
        ctl_enable_q <= active;
      end
    end

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (ctl_enable_q),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    // Window shift
    always_ff @(posedge lane_clk) begin
      for (int j = FIRST; j < WORDS - 1; j++) begin
        window_q[j] <= window_q[j + 1];
      end
      window_q[WORDS - 1] <= blend[L];
    end

    for (genvar j = 0; j < WORDS; j++) begin : g_window
      if (j >= FIRST) begin : g_held
        assign window[L][j] = window_q[j];
      end else begin : g_unused
        assign window[L][j] = '0;
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_tap
      logic [10:0]        position;
      logic [8:0]         column;
      logic [3:0]         select_next;
      logic [15:0][12:0]  candidate;
      logic signed [13:0] operand_signed;
      logic signed [24:0] product_next;

      // Column of this tap, clamped into the row
      assign position = {2'b00, select_word, 2'b00} + 11'(L + k) - 11'd1 + {{7{select_xi[3]}}, select_xi};

      always_comb begin
        if (position[10]) begin
          column = '0;
        end else if (position[9]) begin
          column = '1;
        end else begin
          column = position[8:0];
        end
      end

      // Candidate i is flat window position L+k+3+i (4 pixels per word), which is column 4w+L+k-9+i.
      // Away from the row ends the select is xi+8 for every lane and tap.
      assign select_next = 4'(column - {select_word, 2'b00} + 9'(9 - L - k));

      for (genvar i = 0; i < 16; i++) begin : g_candidate
        localparam int FLAT = L + k + 3 + i;
        assign candidate[i] = window[FLAT % PIXELS][FLAT / PIXELS];
      end

      always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
          ctl_select_q[k] <= '0;
        end else begin
          ctl_select_q[k] <= select_next;
        end
      end

      // Select stage
      always_ff @(posedge lane_clk) begin
        operand_q[k] <= candidate[ctl_select_q[k]];
      end

      // Lane taps
      always_ff @(posedge lane_clk) begin
        if (load_taps) begin
          tap_q[k] <= taps_hold[12*k +: 12];
        end
      end

      // Multiply
      assign operand_signed = {1'b0, operand_q[k]};
      assign product_next = operand_signed * tap_q[k];

      always_ff @(posedge lane_clk) begin
        product_q[k] <= product_next;
      end
    end

    // Four-way sum, without the bits below 9 that cannot reach the rounded pixel
    assign total = 27'(product_q[0]) + 27'(product_q[1]) + 27'(product_q[2]) + 27'(product_q[3]);

    always_ff @(posedge lane_clk) begin
      sum_q <= 18'(total >>> 9);
    end

    assign sum[L] = sum_q;
  end

endmodule
