// Sequencer with free inputs and the counter rules of release 1.1
module counter_hold_check (
  input  logic        clk,
  input  logic        rst_n,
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

  localparam int CNT_FRAMES    = 0;
  localparam int CNT_DROPPED   = 1;
  localparam int CNT_MALFORMED = 2;
  localparam int CNT_OVERRUN   = 3;
  localparam int CNT_ENC_REUSE = 4;
  localparam int CNT_LINES     = 5;
  localparam int CNT_PARTIAL   = 6;

  // Counter behind each EVENTS bit
  localparam int EVENT_COUNTER [5] = '{CNT_DROPPED, CNT_MALFORMED, CNT_OVERRUN, CNT_ENC_REUSE, CNT_PARTIAL};

  logic [4:0] events;

  sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .hclk_up            (hclk_up),
    .enc_valid          (enc_valid),
    .enc_x              (enc_x),
    .enc_y              (enc_y),
    .ctrl_req           (ctrl_req),
    .ctrl_data          (ctrl_data),
    .ctrl_ack           (),
    .snap_req           (snap_req),
    .snap_ack           (),
    .snap_data          (),
    .events             (events),
    .clk_up             (),
    .hclk_alive         (),
    .bist_active        (bist_active),
    .running            (),
    .buffer_full        (),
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
    .tok                (),
    .row_read_en        (),
    .row_read_addr      (),
    .row_read_buffer    (),
    .kernel_read        (),
    .kernel_phase       ()
  );

  logic [6:0][15:0] counter;
  logic [6:0]       increment;

  assign counter = u_sequencer.counter_q;
  assign increment = u_sequencer.count_inc;

  // Values before the last clock edge
  // The first step has no edge before it, and its counters are free, so that a counterexample
  // can start next to 65,535 instead of 65,535 frames after reset.
  logic             edge_live_q = 1'b0;
  logic [6:0][15:0] counter_q;
  logic [6:0]       increment_q;

  always_ff @(posedge clk) begin
    edge_live_q <= rst_n;
    counter_q <= counter;
    increment_q <= increment;
  end

  // Counters
  for (genvar i = 0; i < 7; i++) begin : g_counter
    localparam bit HOLDS = i inside {CNT_DROPPED, CNT_MALFORMED, CNT_OVERRUN, CNT_ENC_REUSE, CNT_PARTIAL};

    logic [15:0] expected;

    always_comb begin
      if (!increment_q[i]) begin
        expected = counter_q[i];
      end else if (HOLDS && counter_q[i] == 16'hFFFF) begin
        expected = 16'hFFFF;
      end else begin
        expected = counter_q[i] + 16'd1;
      end
    end

    always_comb begin
      if (!rst_n) begin
        cleared: assert (counter[i] == 16'd0);
      end
      if (rst_n && edge_live_q) begin
        counted: assert (counter[i] == expected);
      end
    end
  end

  // Events, set whatever the value of their counter
  for (genvar j = 0; j < 5; j++) begin : g_event
    always_comb begin
      if (rst_n && edge_live_q && increment_q[EVENT_COUNTER[j]]) begin
        set: assert (events[j]);
      end
    end
  end

endmodule
