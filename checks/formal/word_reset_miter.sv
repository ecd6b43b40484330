// Two datapaths on the same inputs, one built without the reset of its token word pipeline
module word_reset_miter (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  tdi_pkg::token_t       tok,
  input  logic [3:0][63:0]      row_rdata,
  input  logic [47:0]           taps_hold,
  input  logic [1:0][63:0]      acc_rdata
);

  localparam int LANES = tdi_pkg::WORD_PIXELS;
  localparam int WORDS = tdi_pkg::WINDOW_WORDS;

  typedef struct packed {
    logic [1:0]       acc_men;
    logic [1:0]       acc_wen;
    logic [1:0]       acc_ren;
    logic [1:0][8:0]  acc_addr;
    logic [1:0][63:0] acc_din;
    logic             line_valid;
    logic             line_sol;
    logic             line_eol;
    logic             line_partial;
    logic [63:0]      line_data;
    logic             line_done;
    logic             busy;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  tdi_datapath #(
    .LANES (LANES)
  ) u_original (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .tok          (tok),
    .row_rdata    (row_rdata),
    .taps_hold    (taps_hold),
    .acc_men      (original.acc_men),
    .acc_wen      (original.acc_wen),
    .acc_ren      (original.acc_ren),
    .acc_addr     (original.acc_addr),
    .acc_din      (original.acc_din),
    .acc_rdata    (acc_rdata),
    .line_valid   (original.line_valid),
    .line_sol     (original.line_sol),
    .line_eol     (original.line_eol),
    .line_partial (original.line_partial),
    .line_data    (original.line_data),
    .line_done    (original.line_done),
    .busy         (original.busy)
  );

  tdi_datapath_mutant #(
    .LANES (LANES)
  ) u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .tok          (tok),
    .row_rdata    (row_rdata),
    .taps_hold    (taps_hold),
    .acc_men      (mutant.acc_men),
    .acc_wen      (mutant.acc_wen),
    .acc_ren      (mutant.acc_ren),
    .acc_addr     (mutant.acc_addr),
    .acc_din      (mutant.acc_din),
    .acc_rdata    (acc_rdata),
    .line_valid   (mutant.line_valid),
    .line_sol     (mutant.line_sol),
    .line_eol     (mutant.line_eol),
    .line_partial (mutant.line_partial),
    .line_data    (mutant.line_data),
    .line_done    (mutant.line_done),
    .busy         (mutant.busy)
  );

  // Token fields other than the word
  logic control_equal;

  assign control_equal =
      u_original.ctl_valid_q == u_mutant.ctl_valid_q
      && u_original.ctl_sweep_q == u_mutant.ctl_sweep_q
      && u_original.ctl_first_q == u_mutant.ctl_first_q
      && u_original.ctl_buffer_q == u_mutant.ctl_buffer_q
      && u_original.ctl_a_odd_q == u_mutant.ctl_a_odd_q
      && u_original.ctl_same_q == u_mutant.ctl_same_q
      && u_original.ctl_fy_q == u_mutant.ctl_fy_q
      && u_original.ctl_xi_q == u_mutant.ctl_xi_q
      && u_original.ctl_acc_read_q == u_mutant.ctl_acc_read_q
      && u_original.ctl_acc_write_q == u_mutant.ctl_acc_write_q
      && u_original.ctl_out_q == u_mutant.ctl_out_q
      && u_original.ctl_partial_q == u_mutant.ctl_partial_q
      && u_original.ctl_slot_q == u_mutant.ctl_slot_q
      && u_original.ctl_busy_q == u_mutant.ctl_busy_q;

  // Words of valid stages
  logic [13:1] valid;
  logic [13:1] word_equal;

  assign valid = u_original.ctl_valid_q;

  for (genvar i = 1; i <= 13; i++) begin : g_stage
    assign word_equal[i] = !valid[i] || u_original.ctl_word_q[i] == u_mutant.ctl_word_q[i];
  end

  // Line accumulation registers
  logic accum_equal;

  assign accum_equal =
      u_original.u_line_accum.ctl_acc_men_q == u_mutant.u_line_accum.ctl_acc_men_q
      && u_original.u_line_accum.ctl_acc_wen_q == u_mutant.u_line_accum.ctl_acc_wen_q
      && u_original.u_line_accum.ctl_acc_ren_q == u_mutant.u_line_accum.ctl_acc_ren_q
      && u_original.u_line_accum.ctl_acc_addr_q == u_mutant.u_line_accum.ctl_acc_addr_q
      && u_original.u_line_accum.line_valid_q == u_mutant.u_line_accum.line_valid_q
      && u_original.u_line_accum.line_sol_q == u_mutant.u_line_accum.line_sol_q
      && u_original.u_line_accum.line_eol_q == u_mutant.u_line_accum.line_eol_q
      && u_original.u_line_accum.line_partial_q == u_mutant.u_line_accum.line_partial_q
      && u_original.u_line_accum.line_done_q == u_mutant.u_line_accum.line_done_q
      && u_original.u_line_accum.line_data_q == u_mutant.u_line_accum.line_data_q;

  // Lane registers: fetch, blend, rounding and accumulation are loaded only from equal
  // state, while the X select and its products may differ outside the stage that uses them.
  logic [LANES-1:0] lane_equal;

  for (genvar L = 0; L < LANES; L++) begin : g_lane
    localparam int FIRST = (L == LANES - 1) ? 0 : 1;

    logic [WORDS-1:FIRST] window_equal;
    logic [3:0]           tap_equal;
    logic                 data_equal;
    logic                 interp_equal;
    logic                 enable_follows;

    assign data_equal =
        u_original.u_row_fetch.g_lane[L].fetch_a_q == u_mutant.u_row_fetch.g_lane[L].fetch_a_q
        && u_original.u_row_fetch.g_lane[L].fetch_b_q == u_mutant.u_row_fetch.g_lane[L].fetch_b_q
        && u_original.u_y_blend.g_lane[L].blend_q == u_mutant.u_y_blend.g_lane[L].blend_q
        && u_original.u_pixel_round.g_lane[L].pixel_q == u_mutant.u_pixel_round.g_lane[L].pixel_q
        && u_original.u_line_accum.g_lane[L].acc_read_q == u_mutant.u_line_accum.g_lane[L].acc_read_q
        && u_original.u_line_accum.g_lane[L].acc_sum_q == u_mutant.u_line_accum.g_lane[L].acc_sum_q
        && u_original.u_line_accum.g_lane[L].acc_wdata_q == u_mutant.u_line_accum.g_lane[L].acc_wdata_q;

    for (genvar j = FIRST; j < WORDS; j++) begin : g_window
      assign window_equal[j] =
          u_original.u_x_interp.g_lane[L].window_q[j] == u_mutant.u_x_interp.g_lane[L].window_q[j];
    end

    for (genvar k = 0; k < 4; k++) begin : g_tap
      assign tap_equal[k] =
          u_original.u_x_interp.g_lane[L].tap_q[k] == u_mutant.u_x_interp.g_lane[L].tap_q[k]
          && (!valid[8]
              || u_original.u_x_interp.g_lane[L].ctl_select_q[k] == u_mutant.u_x_interp.g_lane[L].ctl_select_q[k])
          && (!valid[9]
              || u_original.u_x_interp.g_lane[L].operand_q[k] == u_mutant.u_x_interp.g_lane[L].operand_q[k])
          && (!valid[10]
              || u_original.u_x_interp.g_lane[L].product_q[k] == u_mutant.u_x_interp.g_lane[L].product_q[k]);
    end

    assign interp_equal =
        u_original.u_x_interp.g_lane[L].ctl_enable_q == u_mutant.u_x_interp.g_lane[L].ctl_enable_q
        && u_original.u_x_interp.g_lane[L].u_clock_gate.u_cell.enable_latched
           == u_mutant.u_x_interp.g_lane[L].u_clock_gate.u_cell.enable_latched
        && (!valid[11] || u_original.u_x_interp.g_lane[L].sum_q == u_mutant.u_x_interp.g_lane[L].sum_q)
        && (&window_equal)
        && (&tap_equal);

    // The lane clock runs for a word between stages 4 and 10
    assign enable_follows = u_original.u_x_interp.g_lane[L].ctl_enable_q == (|valid[10:4]);

    assign lane_equal[L] = data_equal && interp_equal && enable_follows;
  end

  logic state_equal;

  assign state_equal = control_equal && (&word_equal) && accum_equal && (&lane_equal);

  // Start in reset, from any state that the two datapaths share
  logic first;

  first_step u_first_step (
    .first (first)
  );

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (state_equal);
    end
  end

  // Every output in every step, and the state relation that carries it
  always_comb begin
    assert (original == mutant);
    assert (state_equal);
  end

endmodule
