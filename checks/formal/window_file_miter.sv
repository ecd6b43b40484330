// The shift-register window of release 1.1 against the window file, on shared inputs
module window_file_miter #(
  parameter bit RESET_TASK = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             free_active,
  input  logic [6:0]       free_select_word,
  input  logic [3:0]       free_select_xi,
  input  logic             free_load_taps,
  input  logic [3:0][12:0] blend,
  input  logic [47:0]      taps_hold,
  input  logic             tok_valid,
  input  logic             tok_first,
  input  logic [6:0]       tok_word,
  input  logic [3:0]       tok_xi,
  input  logic [3:0][3:0][24:0] free_product,
  input  logic [3:0][3:0][24:0] other_product,
  input  logic [3:0][26:0] free_total,
  input  logic [3:0][26:0] other_total
);

  localparam int LANES = tdi_pkg::WORD_PIXELS;
  localparam int WORDS = tdi_pkg::WINDOW_WORDS;

  // Entry of the window file that holds window word j, for a write pointer p counted from the lane's
  // first entry: the newest word (j = 6) is in the entry before the one that p names
  function automatic logic [2:0] entry_of(input logic [2:0] pointer, input logic [2:0] word,
      input logic first_entry);
    logic [3:0] sum;
    sum = 4'(pointer) + 4'(word);
    return 3'((sum >= 4'(WORDS)) ? sum + 4'(first_entry) - 4'(WORDS) : sum);
  endfunction

  // Select code of the shift-register design, as the specification gives it
  function automatic logic [3:0] code_of(input int lane, input int tap, input logic [6:0] word,
      input logic [3:0] xi);
    logic [10:0] position;
    logic [8:0]  column;
    position = {2'b00, word, 2'b00} + 11'(lane + tap) - 11'd1 + {{7{xi[3]}}, xi};
    if (position[10]) begin
      column = '0;
    end else if (position[9]) begin
      column = '1;
    end else begin
      column = position[8:0];
    end
    return 4'(column - {word, 2'b00} + 9'(9 - lane - tap));
  endfunction

  logic first;

  first_step u_first_step (
    .first (first)
  );

  clock_steps u_clock_steps (
    .clk (clk)
  );

  // Token pipeline of the datapath, for the reset task
  // A valid word other than word 0 follows the word before it in the cycle before, as the
  // sequencer issues a pass, and every stage clears on rst_n.
  logic [11:1]      valid_q;
  logic [11:1][6:0] word_q;
  logic [8:1][3:0]  xi_q;
  logic [8:1]       first_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      word_q <= '0;
      xi_q <= '0;
      first_q <= '0;
    end else begin
      valid_q <= {valid_q[10:1], tok_valid};
      word_q <= {word_q[10:1], tok_word};
      xi_q <= {xi_q[7:1], tok_xi};
      first_q <= {first_q[7:1], tok_first};
    end
  end

  logic             active;
  logic [6:0]       select_word;
  logic [3:0]       select_xi;
  logic             load_taps;

  assign active = RESET_TASK ? |valid_q[9:3] : free_active;
  assign select_word = RESET_TASK ? word_q[7] : free_select_word;
  assign select_xi = RESET_TASK ? xi_q[7] : free_select_xi;
  assign load_taps = RESET_TASK ? valid_q[8] && first_q[8] : free_load_taps;

  // The two designs
  logic [LANES-1:0][26:9] shift_sum;
  logic [LANES-1:0][26:9] file_sum;

  x_interp_shift #(
    .LANES (LANES)
  ) u_shift (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .active      (active),
    .blend       (blend),
    .select_word (select_word),
    .select_xi   (select_xi),
    .load_taps   (load_taps),
    .taps_hold   (taps_hold),
    .sum         (shift_sum)
  );

  x_interp #(
    .LANES (LANES)
  ) u_file (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .active      (active),
    .blend       (blend),
    .select_word (select_word),
    .select_xi   (select_xi),
    .load_taps   (load_taps),
    .taps_hold   (taps_hold),
    .sum         (file_sum)
  );

  // State relation, lane by lane
  logic [LANES-1:0][WORDS-1:0] written;
  logic [LANES-1:0] control_match;
  logic [LANES-1:0] taps_match;
  logic [LANES-1:0] window_match;
  logic [LANES-1:0] data_match;
  logic [LANES-1:0] stream_match;
  logic [LANES-1:0] written_selected;

  for (genvar L = 0; L < LANES; L++) begin : g_lane
    localparam int FIRST = (L == LANES - 1) ? 0 : 1;

    // Window words written since the last reset, in the shift register's order
    logic [WORDS-1:FIRST] written_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        written_q <= '0;
      end else if (u_shift.g_lane[L].ctl_enable_q) begin
        written_q <= {1'b1, written_q[WORDS-1:FIRST+1]};
      end
    end

    if (FIRST == 0) begin : g_full
      assign written[L] = written_q;
    end else begin : g_short
      assign written[L] = {written_q, 1'b0};
    end

    // Window word j of the shift register is in entry entry_of(pointer, j) of the file. Every lane
    // keeps the pointers of both lane sizes, which agree across lanes.
    localparam int OWN = (FIRST == 0) ? 1 : 0;

    logic [WORDS-1:FIRST] word_match;
    logic                 pointer_range;

    assign pointer_range =
        u_file.g_lane[L].pointer_q[0] <= 3'(WORDS - 2) && u_file.g_lane[L].pointer_q[1] <= 3'(WORDS - 1)
        && u_file.g_lane[L].pointer_q[0] == u_file.g_lane[0].pointer_q[0]
        && u_file.g_lane[L].pointer_q[1] == u_file.g_lane[0].pointer_q[1];

    for (genvar j = FIRST; j < WORDS; j++) begin : g_word
      assign word_match[j] = u_shift.g_lane[L].window_q[j]
          == u_file.g_lane[L].window_q[entry_of(u_file.g_lane[L].pointer_q[OWN], 3'(j), 1'(FIRST))];
    end

    // Select codes and their entries, operands and products
    logic [3:0] entry_match;
    logic [3:0] operand_match;
    logic [3:0] product_match;
    logic [3:0] tap_match;
    logic [3:0] code_follows;
    logic [3:0] code_written;

    for (genvar k = 0; k < 4; k++) begin : g_tap
      // Candidate of select code s: flat window position L+k+3+s, 4 pixels per word
      logic [4:0] flat;
      logic [1:0] source;
      logic [2:0] word;
      logic       long_lane;

      assign flat = 5'(L + k + 3) + 5'(u_shift.g_lane[L].ctl_select_q[k]);
      assign source = flat[1:0];
      assign word = flat[4:2];
      assign long_lane = source == 2'(LANES - 1);

      assign entry_match[k] =
          u_file.g_lane[L].ctl_entry_q[k]
          == {source, entry_of(u_file.g_lane[L].pointer_q[long_lane], word, !long_lane)};

      assign operand_match[k] = u_shift.g_lane[L].operand_q[k] == u_file.g_lane[L].operand_q[k];
      assign product_match[k] = u_shift.g_lane[L].product_q[k] == u_file.g_lane[L].product_q[k];
      assign tap_match[k] = u_shift.g_lane[L].tap_q[k] == u_file.g_lane[L].tap_q[k];

      // Reset task: the code of a valid word at the select stage, and the word it picks
      assign code_follows[k] = !valid_q[8] || u_shift.g_lane[L].ctl_select_q[k] == code_of(L, k, word_q[8], xi_q[8]);

      assign code_written[k] = !valid_q[8] || written[source][word];
    end

    // Both lane gates, and every lane, open together
    assign taps_match[L] = &tap_match;

    assign control_match[L] =
        pointer_range
        && u_shift.g_lane[L].ctl_enable_q == u_file.g_lane[L].ctl_enable_q
        && u_shift.g_lane[L].ctl_enable_q == u_shift.g_lane[0].ctl_enable_q
        && u_shift.g_lane[L].u_clock_gate.u_cell.enable_latched
           == u_file.g_lane[L].u_clock_gate.u_cell.enable_latched
        && u_shift.g_lane[L].u_clock_gate.u_cell.enable_latched
           == u_shift.g_lane[0].u_clock_gate.u_cell.enable_latched
        && (&entry_match)
        && (&tap_match);

    // Proof task: every word corresponds. Reset task: the words written since the reset do.
    logic [WORDS-1:FIRST] written_match;

    assign written_match = word_match | ~written_q;
    assign window_match[L] = RESET_TASK ? &written_match : &word_match;

    // Proof task: every operand, product and sum. Reset task: those of valid words.
    assign data_match[L] =
        (&operand_match || (RESET_TASK && !valid_q[9]))
        && (&product_match || (RESET_TASK && !valid_q[10]))
        && (u_shift.g_lane[L].sum_q == u_file.g_lane[L].sum_q || (RESET_TASK && !valid_q[11]));

    // Reset task: the lane gate follows the stream, a valid word in stage s (5 to 11) finds
    // window words 11-s and newer written since the reset, and the select code follows the word
    logic [11:5] stage_written;

    for (genvar s = 5; s <= 11; s++) begin : g_stage
      localparam int OLDEST = (11 - s < FIRST) ? FIRST : 11 - s;
      assign stage_written[s] = !valid_q[s] || (&written_q[WORDS-1:OLDEST]);
    end

    assign stream_match[L] =
        u_shift.g_lane[L].ctl_enable_q == (|valid_q[10:4])
        && (&stage_written)
        && (&code_follows);

    assign written_selected[L] = &code_written;
  end

  // Reset task: the pass in stage s+1 is the word before the one in stage s
  logic [10:1] stream_order;

  for (genvar s = 1; s <= 10; s++) begin : g_order
    assign stream_order[s] = !valid_q[s] || word_q[s] == 7'd0
        || (valid_q[s + 1] && word_q[s + 1] == word_q[s] - 7'd1);
  end

  logic state_match;

  assign state_match = (&control_match) && (&window_match) && (&data_match);

  // Inputs
  always_comb begin
    // Reset task: the taps, which no reset clears, are the one register that starts equal
    if (RESET_TASK) begin
      if (first) begin
        assume (!rst_n);
        assume (&taps_match);
      end
      if (tok_valid && tok_word != 7'd0) begin
        assume (valid_q[1] && word_q[1] == tok_word - 7'd1);
      end
    end else begin
      assume (rst_n);
      if (first) begin
        assume (state_match);
      end
    end
  end

  // The outputs, the state relation that carries them, and for the reset task the stream
  // relation and the written window word behind every select of a valid word
  always_comb begin
    if (!RESET_TASK) begin
      assert (shift_sum == file_sum);
    end
    assert (&control_match);
    assert (&window_match);
    assert (&data_match);
    if (RESET_TASK) begin
      assert (&stream_order);
      assert (&stream_match);
      assert (&written_selected);
    end
  end

endmodule
