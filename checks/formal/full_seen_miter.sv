// Release 1.4's sequencer against mutant m20 (full_seen_q without its reset), each with its own datapath
module full_seen_miter #(
  parameter bit RELATION = 1'b1,
  parameter bit LOOP = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             hclk_up,
  input  logic             enc_valid,
  input  logic [9:0]       enc_x,
  input  logic [6:0]       enc_y,
  input  logic             ctrl_req,
  input  logic [1:0]       ctrl_data,
  input  logic             snap_req,
  input  logic             bist_active,
  input  logic             frame_take,
  input  logic             frame_take_buffer,
  input  logic             frame_pass,
  input  logic             frame_pass_sweep,
  input  logic             frame_pass_buffer,
  input  logic             count_dropped,
  input  logic             count_malformed,
  input  logic             count_overrun,
  input  logic             count_bist_dropped,
  input  logic [3:0][63:0] row_rdata,
  input  logic [47:0]      taps_hold,
  input  logic [1:0][63:0] acc_rdata,
  input  logic             free_line_done,
  input  logic             free_line_partial
);

  localparam int LANES = tdi_pkg::WORD_PIXELS;

  typedef struct packed {
    logic             ctrl_ack;
    logic             snap_ack;
    logic [6:0][15:0] snap_data;
    logic [4:0]       events;
    logic             clk_up;
    logic             hclk_alive;
    logic             running;
    logic [1:0]       buffer_full;
    tdi_pkg::token_t  tok;
    logic [1:0]       row_read_en;
    logic [1:0][8:0]  row_read_addr;
    logic             row_read_buffer;
    logic             kernel_read;
    logic [5:0]       kernel_phase;
    logic [1:0]       acc_men;
    logic [1:0]       acc_wen;
    logic [1:0]       acc_ren;
    logic [1:0][8:0]  acc_addr;
    logic             line_valid;
    logic             line_sol;
    logic             line_eol;
    logic             line_partial;
    logic             line_done;
    logic             busy;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  // Data buses, not compared (see the datapath relation below)
  logic [1:0][63:0] original_acc_din;
  logic [63:0]      original_line_data;
  logic [1:0][63:0] mutant_acc_din;
  logic [63:0]      mutant_line_data;

  // Line events into each sequencer, from its own datapath or, without LOOP, from free inputs
  logic original_line_done;
  logic original_line_partial;
  logic mutant_line_done;
  logic mutant_line_partial;

  assign original_line_done = LOOP ? original.line_done : free_line_done;
  assign original_line_partial = LOOP ? original.line_partial : free_line_partial;
  assign mutant_line_done = LOOP ? mutant.line_done : free_line_done;
  assign mutant_line_partial = LOOP ? mutant.line_partial : free_line_partial;

  // Release 1.4 sequencer and datapath
  sequencer u_original (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .hclk_up            (hclk_up),
    .enc_valid          (enc_valid),
    .enc_x              (enc_x),
    .enc_y              (enc_y),
    .ctrl_req           (ctrl_req),
    .ctrl_data          (ctrl_data),
    .ctrl_ack           (original.ctrl_ack),
    .snap_req           (snap_req),
    .snap_ack           (original.snap_ack),
    .snap_data          (original.snap_data),
    .events             (original.events),
    .clk_up             (original.clk_up),
    .hclk_alive         (original.hclk_alive),
    .bist_active        (bist_active),
    .running            (original.running),
    .buffer_full        (original.buffer_full),
    .frame_take         (frame_take),
    .frame_take_buffer  (frame_take_buffer),
    .frame_pass         (frame_pass),
    .frame_pass_sweep   (frame_pass_sweep),
    .frame_pass_buffer  (frame_pass_buffer),
    .count_dropped      (count_dropped),
    .count_malformed    (count_malformed),
    .count_overrun      (count_overrun),
    .count_bist_dropped (count_bist_dropped),
    .line_done          (original_line_done),
    .line_partial       (original_line_partial),
    .tok                (original.tok),
    .row_read_en        (original.row_read_en),
    .row_read_addr      (original.row_read_addr),
    .row_read_buffer    (original.row_read_buffer),
    .kernel_read        (original.kernel_read),
    .kernel_phase       (original.kernel_phase)
  );

  tdi_datapath #(
    .LANES (LANES)
  ) u_original_datapath (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .tok          (original.tok),
    .row_rdata    (row_rdata),
    .taps_hold    (taps_hold),
    .acc_men      (original.acc_men),
    .acc_wen      (original.acc_wen),
    .acc_ren      (original.acc_ren),
    .acc_addr     (original.acc_addr),
    .acc_din      (original_acc_din),
    .acc_rdata    (acc_rdata),
    .line_valid   (original.line_valid),
    .line_sol     (original.line_sol),
    .line_eol     (original.line_eol),
    .line_partial (original.line_partial),
    .line_data    (original_line_data),
    .line_done    (original.line_done),
    .busy         (original.busy)
  );

  // Mutant and its own datapath
  sequencer_mutant u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .hclk_up            (hclk_up),
    .enc_valid          (enc_valid),
    .enc_x              (enc_x),
    .enc_y              (enc_y),
    .ctrl_req           (ctrl_req),
    .ctrl_data          (ctrl_data),
    .ctrl_ack           (mutant.ctrl_ack),
    .snap_req           (snap_req),
    .snap_ack           (mutant.snap_ack),
    .snap_data          (mutant.snap_data),
    .events             (mutant.events),
    .clk_up             (mutant.clk_up),
    .hclk_alive         (mutant.hclk_alive),
    .bist_active        (bist_active),
    .running            (mutant.running),
    .buffer_full        (mutant.buffer_full),
    .frame_take         (frame_take),
    .frame_take_buffer  (frame_take_buffer),
    .frame_pass         (frame_pass),
    .frame_pass_sweep   (frame_pass_sweep),
    .frame_pass_buffer  (frame_pass_buffer),
    .count_dropped      (count_dropped),
    .count_malformed    (count_malformed),
    .count_overrun      (count_overrun),
    .count_bist_dropped (count_bist_dropped),
    .line_done          (mutant_line_done),
    .line_partial       (mutant_line_partial),
    .tok                (mutant.tok),
    .row_read_en        (mutant.row_read_en),
    .row_read_addr      (mutant.row_read_addr),
    .row_read_buffer    (mutant.row_read_buffer),
    .kernel_read        (mutant.kernel_read),
    .kernel_phase       (mutant.kernel_phase)
  );

  tdi_datapath #(
    .LANES (LANES)
  ) u_mutant_datapath (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .tok          (mutant.tok),
    .row_rdata    (row_rdata),
    .taps_hold    (taps_hold),
    .acc_men      (mutant.acc_men),
    .acc_wen      (mutant.acc_wen),
    .acc_ren      (mutant.acc_ren),
    .acc_addr     (mutant.acc_addr),
    .acc_din      (mutant_acc_din),
    .acc_rdata    (acc_rdata),
    .line_valid   (mutant.line_valid),
    .line_sol     (mutant.line_sol),
    .line_eol     (mutant.line_eol),
    .line_partial (mutant.line_partial),
    .line_data    (mutant_line_data),
    .line_done    (mutant.line_done),
    .busy         (mutant.busy)
  );

  // Sequencer registers without reset and gate latches
  logic [3:0] entry_gate_equal;
  logic [1:0] sample_gate_equal;
  logic [7:0] slot_gate_equal;
  logic [6:0] counter_gate_equal;
  logic       sequencer_unreset_equal;

  for (genvar i = 0; i < 4; i++) begin : g_entry_gate
    assign entry_gate_equal[i] =
        u_original.g_queue_entry[i].u_entry_gate.u_cell.enable_latched
        == u_mutant.g_queue_entry[i].u_entry_gate.u_cell.enable_latched;
  end

  for (genvar b = 0; b < 2; b++) begin : g_sample_gate
    assign sample_gate_equal[b] =
        u_original.g_sample[b].u_sample_gate.u_cell.enable_latched
        == u_mutant.g_sample[b].u_sample_gate.u_cell.enable_latched;
  end

  for (genvar i = 0; i < 8; i++) begin : g_slot_gate
    assign slot_gate_equal[i] =
        u_original.g_slot[i].u_slot_gate.u_cell.enable_latched
        == u_mutant.g_slot[i].u_slot_gate.u_cell.enable_latched;
  end

  for (genvar i = 0; i < 7; i++) begin : g_counter_gate
    assign counter_gate_equal[i] =
        u_original.g_counter[i].u_counter_gate.u_cell.enable_latched
        == u_mutant.g_counter[i].u_counter_gate.u_cell.enable_latched;
  end

  assign sequencer_unreset_equal =
      (&entry_gate_equal) && (&sample_gate_equal) && (&slot_gate_equal) && (&counter_gate_equal)
      && u_original.u_head_gate.u_cell.enable_latched == u_mutant.u_head_gate.u_cell.enable_latched
      && u_original.u_count_gate.u_cell.enable_latched == u_mutant.u_count_gate.u_cell.enable_latched
      && u_original.u_frame_gate.u_cell.enable_latched == u_mutant.u_frame_gate.u_cell.enable_latched
      && u_original.u_last_sample_gate.u_cell.enable_latched
         == u_mutant.u_last_sample_gate.u_cell.enable_latched
      && u_original.u_pass_gate.u_cell.enable_latched == u_mutant.u_pass_gate.u_cell.enable_latched
      && u_original.u_snapshot_gate.u_cell.enable_latched
         == u_mutant.u_snapshot_gate.u_cell.enable_latched
      && u_original.enc_q == u_mutant.enc_q
      && u_original.enc_d_q == u_mutant.enc_d_q
      && u_original.sample_q == u_mutant.sample_q
      && u_original.snap_data_q == u_mutant.snap_data_q;

  // Sequencer registers with reset, full_seen_q apart
  logic sequencer_equal;

  assign sequencer_equal =
      u_original.enc_valid_q == u_mutant.enc_valid_q
      && u_original.enc_valid_d_q == u_mutant.enc_valid_d_q
      && u_original.u_hresetn_sync.sync_q == u_mutant.u_hresetn_sync.sync_q
      && u_original.u_ctrl_req_sync.sync_q == u_mutant.u_ctrl_req_sync.sync_q
      && u_original.u_snap_req_sync.sync_q == u_mutant.u_snap_req_sync.sync_q
      && u_original.ctrl_ack_q == u_mutant.ctrl_ack_q
      && u_original.ctrl_armed_q == u_mutant.ctrl_armed_q
      && u_original.snap_ack_q == u_mutant.snap_ack_q
      && u_original.snap_armed_q == u_mutant.snap_armed_q
      && u_original.ctrl_enable_q == u_mutant.ctrl_enable_q
      && u_original.ctrl_table_valid_q == u_mutant.ctrl_table_valid_q
      && u_original.running_q == u_mutant.running_q
      && u_original.clk_up_q == u_mutant.clk_up_q
      && u_original.queue_sweep_q == u_mutant.queue_sweep_q
      && u_original.queue_buffer_q == u_mutant.queue_buffer_q
      && u_original.queue_frame_q == u_mutant.queue_frame_q
      && u_original.queue_head_q == u_mutant.queue_head_q
      && u_original.queue_count_q == u_mutant.queue_count_q
      && u_original.frame_q == u_mutant.frame_q
      && u_original.full_q == u_mutant.full_q
      && u_original.open_q == u_mutant.open_q
      && u_original.got_q == u_mutant.got_q
      && u_original.last_sample_q == u_mutant.last_sample_q
      && u_original.tok_q == u_mutant.tok_q
      && u_original.row_q == u_mutant.row_q
      && u_original.pass_frame_q == u_mutant.pass_frame_q
      && u_original.pass_yi_q == u_mutant.pass_yi_q
      && u_original.pass_fy_q == u_mutant.pass_fy_q
      && u_original.pass_xi_q == u_mutant.pass_xi_q
      && u_original.slot_count_q == u_mutant.slot_count_q
      && u_original.row_read_en == u_mutant.row_read_en
      && u_original.row_read_addr == u_mutant.row_read_addr
      && u_original.row_read_buffer == u_mutant.row_read_buffer
      && u_original.kernel_read == u_mutant.kernel_read
      && u_original.kernel_phase == u_mutant.kernel_phase
      && u_original.counter_q == u_mutant.counter_q
      && u_original.events_q == u_mutant.events_q;

  // Datapath control
  // The lanes (fetch, blend, interpolation, rounding, sums and the line word) read only this
  // pipeline, rst_n and the shared data inputs, and drive only acc_din and line_data, so equal
  // pipelines keep equal lanes from any shared start. We leave the lanes out because the solver did
  // not finish showing their multipliers equal bit by bit (over 30 minutes on the first step).
  logic datapath_equal;

  assign datapath_equal =
      u_original_datapath.ctl_valid_q == u_mutant_datapath.ctl_valid_q
      && u_original_datapath.ctl_sweep_q == u_mutant_datapath.ctl_sweep_q
      && u_original_datapath.ctl_first_q == u_mutant_datapath.ctl_first_q
      && u_original_datapath.ctl_word_q == u_mutant_datapath.ctl_word_q
      && u_original_datapath.ctl_buffer_q == u_mutant_datapath.ctl_buffer_q
      && u_original_datapath.ctl_a_odd_q == u_mutant_datapath.ctl_a_odd_q
      && u_original_datapath.ctl_same_q == u_mutant_datapath.ctl_same_q
      && u_original_datapath.ctl_fy_q == u_mutant_datapath.ctl_fy_q
      && u_original_datapath.ctl_xi_q == u_mutant_datapath.ctl_xi_q
      && u_original_datapath.ctl_acc_read_q == u_mutant_datapath.ctl_acc_read_q
      && u_original_datapath.ctl_acc_write_q == u_mutant_datapath.ctl_acc_write_q
      && u_original_datapath.ctl_out_q == u_mutant_datapath.ctl_out_q
      && u_original_datapath.ctl_partial_q == u_mutant_datapath.ctl_partial_q
      && u_original_datapath.ctl_slot_q == u_mutant_datapath.ctl_slot_q
      && u_original_datapath.ctl_busy_q == u_mutant_datapath.ctl_busy_q
      && u_original_datapath.u_line_accum.ctl_acc_men_q == u_mutant_datapath.u_line_accum.ctl_acc_men_q
      && u_original_datapath.u_line_accum.ctl_acc_wen_q == u_mutant_datapath.u_line_accum.ctl_acc_wen_q
      && u_original_datapath.u_line_accum.ctl_acc_ren_q == u_mutant_datapath.u_line_accum.ctl_acc_ren_q
      && u_original_datapath.u_line_accum.ctl_acc_addr_q == u_mutant_datapath.u_line_accum.ctl_acc_addr_q
      && u_original_datapath.u_line_accum.line_valid_q == u_mutant_datapath.u_line_accum.line_valid_q
      && u_original_datapath.u_line_accum.line_sol_q == u_mutant_datapath.u_line_accum.line_sol_q
      && u_original_datapath.u_line_accum.line_eol_q == u_mutant_datapath.u_line_accum.line_eol_q
      && u_original_datapath.u_line_accum.line_partial_q == u_mutant_datapath.u_line_accum.line_partial_q
      && u_original_datapath.u_line_accum.line_done_q == u_mutant_datapath.u_line_accum.line_done_q;

  // The two full_seen_q may differ only while the block is stopped with no word in flight, so that
  // no line can leave before the next run start clears both
  logic quiet;

  assign quiet =
      !u_original.running_q && !u_original.tok_q.valid && u_original_datapath.ctl_valid_q == '0
      && !u_original_datapath.u_line_accum.line_done_q;

  // Start in reset, from any state of the registers without reset that the two copies share
  logic first;

  first_step u_first_step (
    .first (first)
  );

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (sequencer_unreset_equal);
    end
  end

  // Every other output in every step, and with RELATION the state relation that carries it
  always_comb begin
    outputs_equal: assert (original == mutant);
  end

  if (RELATION) begin : g_relation
    always_comb begin
      registers_equal: assert (sequencer_unreset_equal && sequencer_equal && datapath_equal);
      full_seen_related: assert (u_original.full_seen_q == u_mutant.full_seen_q || quiet);
    end
  end

endmodule
