// Datapath of the sweep: fetch, Y blend, X interpolation, rounding and line accumulation.
// The token of each issued word travels down a control pipeline beside the data, and every unit takes the
// fields it needs at its own stage. Stage n of the pipeline holds the word issued n cycles earlier.
module tdi_datapath #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  tdi_pkg::token_t       tok,
  input  logic [3:0][63:0]      row_rdata,
  input  logic [47:0]           taps_hold,
  output logic [1:0]            acc_men,
  output logic [1:0]            acc_wen,
  output logic [1:0]            acc_ren,
  output logic [1:0][8:0]       acc_addr,
  output logic [1:0][63:0]      acc_din,
  input  logic [1:0][63:0]      acc_rdata,
  output logic                  line_valid,
  output logic                  line_sol,
  output logic                  line_eol,
  output logic                  line_partial,
  output logic [63:0]           line_data,
  output logic                  line_done,
  output logic                  busy
);

  // The window and the line word hold one pixel of a row word per lane
  initial begin
    assert (LANES == tdi_pkg::WORD_PIXELS);
  end

  // Token pipeline, each field kept up to the last stage that reads it
  logic [13:1]      ctl_valid_q;
  logic [11:1]      ctl_sweep_q;
  logic [8:1]       ctl_first_q;
  logic [13:1][6:0] ctl_word_q;
  logic [2:1]       ctl_buffer_q;
  logic [2:1]       ctl_a_odd_q;
  logic [2:1]       ctl_same_q;
  logic [3:1][5:0]  ctl_fy_q;
  logic [7:1][3:0]  ctl_xi_q;
  logic [11:1]      ctl_acc_read_q;
  logic [13:1]      ctl_acc_write_q;
  logic [13:1]      ctl_out_q;
  logic [13:1]      ctl_partial_q;
  logic [13:1][2:0] ctl_slot_q;
  logic             ctl_busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_valid_q <= '0;
      ctl_sweep_q <= '0;
      ctl_first_q <= '0;
      ctl_word_q <= '0;
      ctl_buffer_q <= '0;
      ctl_a_odd_q <= '0;
      ctl_same_q <= '0;
      ctl_fy_q <= '0;
      ctl_xi_q <= '0;
      ctl_acc_read_q <= '0;
      ctl_acc_write_q <= '0;
      ctl_out_q <= '0;
      ctl_partial_q <= '0;
      ctl_slot_q <= '0;
      ctl_busy_q <= 1'b0;
    end else begin
      ctl_valid_q <= {ctl_valid_q[12:1], tok.valid};
      ctl_sweep_q <= {ctl_sweep_q[10:1], tok.sweep};
      ctl_first_q <= {ctl_first_q[7:1], tok.first};
      ctl_word_q <= {ctl_word_q[12:1], tok.word};
      ctl_buffer_q <= {ctl_buffer_q[1], tok.buffer};
      ctl_a_odd_q <= {ctl_a_odd_q[1], tok.a_odd};
      ctl_same_q <= {ctl_same_q[1], tok.same};
      ctl_fy_q <= {ctl_fy_q[2:1], tok.fy};
      ctl_xi_q <= {ctl_xi_q[6:1], tok.xi};
      ctl_acc_read_q <= {ctl_acc_read_q[10:1], tok.acc_read};
      ctl_acc_write_q <= {ctl_acc_write_q[12:1], tok.acc_write};
      ctl_out_q <= {ctl_out_q[12:1], tok.out};
      ctl_partial_q <= {ctl_partial_q[12:1], tok.partial};
      ctl_slot_q <= {ctl_slot_q[12:1], tok.slot};
      ctl_busy_q <= tok.valid || (|ctl_valid_q);
    end
  end

  assign busy = ctl_busy_q;

  logic [LANES-1:0][11:0] fetch_a;
  logic [LANES-1:0][11:0] fetch_b;
  logic [LANES-1:0][12:0] blend;
  logic [LANES-1:0][26:9] sum;
  logic [LANES-1:0][12:0] pixel;

  // Stage 2: fetch from the row-memory read data
  row_fetch #(
    .LANES (LANES)
  ) u_row_fetch (
    .clk       (clk),
    .load      (ctl_valid_q[2] && ctl_sweep_q[2]),
    .buffer    (ctl_buffer_q[2]),
    .a_odd     (ctl_a_odd_q[2]),
    .same      (ctl_same_q[2]),
    .row_rdata (row_rdata),
    .fetch_a   (fetch_a),
    .fetch_b   (fetch_b)
  );

  // Stage 3: Y blend
  y_blend #(
    .LANES (LANES)
  ) u_y_blend (
    .clk     (clk),
    .load    (ctl_valid_q[3] && ctl_sweep_q[3]),
    .fy      (ctl_fy_q[3]),
    .fetch_a (fetch_a),
    .fetch_b (fetch_b),
    .blend   (blend)
  );

  // Stages 4 to 10: window, select, multiply and sum
  x_interp #(
    .LANES (LANES)
  ) u_x_interp (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .active      (|ctl_valid_q[9:3]),
    .blend       (blend),
    .select_word (ctl_word_q[7]),
    .select_xi   (ctl_xi_q[7]),
    .load_taps   (ctl_valid_q[8] && ctl_first_q[8]),
    .taps_hold   (taps_hold),
    .sum         (sum)
  );

  // Stage 11: round and clamp
  pixel_round #(
    .LANES (LANES)
  ) u_pixel_round (
    .clk   (clk),
    .load  (ctl_valid_q[11]),
    .sweep (ctl_sweep_q[11]),
    .sum   (sum),
    .pixel (pixel)
  );

  // Stages 8 to 13: slot read, sum, write back and line output
  line_accum #(
    .LANES (LANES)
  ) u_line_accum (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_request  (ctl_valid_q[8] && ctl_acc_read_q[8]),
    .read_word     (ctl_word_q[8]),
    .read_slot     (ctl_slot_q[8]),
    .lane_load     (ctl_valid_q[11]),
    .lane_read     (ctl_acc_read_q[11]),
    .lane_bank     (ctl_word_q[11][0]),
    .sum_load      (ctl_valid_q[12]),
    .pixel         (pixel),
    .write_request (ctl_valid_q[13] && ctl_acc_write_q[13]),
    .store_word    (ctl_word_q[13]),
    .store_slot    (ctl_slot_q[13]),
    .out_request   (ctl_valid_q[13] && ctl_out_q[13]),
    .out_partial   (ctl_partial_q[13]),
    .acc_rdata     (acc_rdata),
    .acc_men       (acc_men),
    .acc_wen       (acc_wen),
    .acc_ren       (acc_ren),
    .acc_addr      (acc_addr),
    .acc_din       (acc_din),
    .line_valid    (line_valid),
    .line_sol      (line_sol),
    .line_eol      (line_eol),
    .line_partial  (line_partial),
    .line_data     (line_data),
    .line_done     (line_done)
  );

endmodule
