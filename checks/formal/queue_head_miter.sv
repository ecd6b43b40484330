// Two low-power sequencers on the same inputs, the second with its queue head cleared to 2 while stopped
module queue_head_miter #(
  parameter bit RELATION = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hclk_up,
  input  logic        enc_valid,
  input  logic [9:0]  enc_x,
  input  logic [6:0]  enc_y,
  input  logic        ctrl_req,
  input  logic [1:0]  ctrl_data,
  input  logic        snap_req,
  input  logic        bist_active,
  input  logic        frame_take,
  input  logic        frame_take_buffer,
  input  logic        frame_pass,
  input  logic        frame_pass_sweep,
  input  logic        frame_pass_buffer,
  input  logic        count_dropped,
  input  logic        count_malformed,
  input  logic        count_overrun,
  input  logic        count_bist_dropped,
  input  logic        line_done,
  input  logic        line_partial
);

  localparam logic [1:0] HEAD_OFFSET = 2'd2;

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
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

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
    .line_done          (line_done),
    .line_partial       (line_partial),
    .tok                (original.tok),
    .row_read_en        (original.row_read_en),
    .row_read_addr      (original.row_read_addr),
    .row_read_buffer    (original.row_read_buffer),
    .kernel_read        (original.kernel_read),
    .kernel_phase       (original.kernel_phase)
  );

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
    .line_done          (line_done),
    .line_partial       (line_partial),
    .tok                (mutant.tok),
    .row_read_en        (mutant.row_read_en),
    .row_read_addr      (mutant.row_read_addr),
    .row_read_buffer    (mutant.row_read_buffer),
    .kernel_read        (mutant.kernel_read),
    .kernel_phase       (mutant.kernel_phase)
  );

  // Registers without reset and gate latches
  // The mutant's entry i + 2 holds what the original's entry i holds, and so does its gate latch.
  logic [3:0] entry_gate_equal;
  logic [1:0] sample_gate_equal;
  logic [7:0] slot_gate_equal;
  logic [6:0] counter_gate_equal;
  logic       gate_equal;
  logic       unreset_equal;

  for (genvar i = 0; i < 4; i++) begin : g_entry_gate
    assign entry_gate_equal[i] =
        u_original.g_queue_entry[i].u_entry_gate.u_cell.enable_latched
        == u_mutant.g_queue_entry[2'(i + HEAD_OFFSET)].u_entry_gate.u_cell.enable_latched;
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

  assign gate_equal =
      (&entry_gate_equal) && (&sample_gate_equal) && (&slot_gate_equal) && (&counter_gate_equal)
      && u_original.u_head_gate.u_cell.enable_latched == u_mutant.u_head_gate.u_cell.enable_latched
      && u_original.u_count_gate.u_cell.enable_latched == u_mutant.u_count_gate.u_cell.enable_latched
      && u_original.u_frame_gate.u_cell.enable_latched == u_mutant.u_frame_gate.u_cell.enable_latched
      && u_original.u_last_sample_gate.u_cell.enable_latched
         == u_mutant.u_last_sample_gate.u_cell.enable_latched
      && u_original.u_pass_gate.u_cell.enable_latched == u_mutant.u_pass_gate.u_cell.enable_latched
      && u_original.u_snapshot_gate.u_cell.enable_latched
         == u_mutant.u_snapshot_gate.u_cell.enable_latched;

  assign unreset_equal =
      gate_equal
      && u_original.enc_q == u_mutant.enc_q
      && u_original.enc_d_q == u_mutant.enc_d_q
      && u_original.sample_q == u_mutant.sample_q
      && u_original.snap_data_q == u_mutant.snap_data_q;

  // Handshakes, control copy and running state
  logic control_equal;

  assign control_equal =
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
      && u_original.clk_up_q == u_mutant.clk_up_q;

  // Engine, buffers, slots and counters
  logic engine_equal;

  assign engine_equal =
      u_original.full_q == u_mutant.full_q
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

  // Pass queue
  // Every entry is compared, valid or not, because kernel_phase is loaded each cycle from a start
  // sample chosen by the head entry's buffer bit, even with the queue empty. Between a reset and
  // the first clock edge after it both heads are 0 and every entry still holds its reset value.
  logic [3:0] entry_equal;
  logic       entries_clear;
  logic       head_rotated;
  logic       head_fresh;
  logic       queue_equal;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    localparam logic [1:0] M = 2'(i + HEAD_OFFSET);

    assign entry_equal[i] =
        u_original.queue_sweep_q[i] == u_mutant.queue_sweep_q[M]
        && u_original.queue_buffer_q[i] == u_mutant.queue_buffer_q[M]
        && u_original.queue_frame_q[i] == u_mutant.queue_frame_q[M];
  end

  assign entries_clear =
      u_original.queue_sweep_q == '0 && u_original.queue_buffer_q == '0 && u_original.queue_frame_q == '0;

  assign head_rotated = u_mutant.queue_head_q == u_original.queue_head_q + HEAD_OFFSET;

  assign head_fresh =
      u_original.queue_head_q == '0 && u_mutant.queue_head_q == '0 && !u_original.running_q
      && entries_clear;

  assign queue_equal =
      (&entry_equal)
      && u_original.queue_count_q == u_mutant.queue_count_q
      && u_original.frame_q == u_mutant.frame_q
      && (head_rotated || head_fresh);

  // Start in reset, from any state of the registers without reset that the two copies share
  logic first;

  first_step u_first_step (
    .first (first)
  );

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (unreset_equal);
    end
  end

  // Every output in every step, and with RELATION the state relation that carries it
  always_comb begin
    outputs_equal: assert (original == mutant);
  end

  if (RELATION) begin : g_relation
    always_comb begin
      registers_equal: assert (unreset_equal && control_equal && engine_equal);
      queue_rotated: assert (queue_equal);
    end
  end

endmodule
