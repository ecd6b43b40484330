// Sequencer: decides when the block runs, keeps the pass queue and the line slots, and issues one
// token and one row-memory read per cycle for every pass.
// Every frame that the writer resolves while running takes the next frame count and enters the
// four-entry queue. The engine takes the head as soon as the previous pass has issued its last
// word: a sweep of 8 x 128 words, or a single accumulator-only row that sends a line out. The
// encoder sample and the kernel read of a sweep are fixed in the cycle before its first word.
module sequencer (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk_up,
  input  logic                   enc_valid,
  input  logic [9:0]             enc_x,
  input  logic [6:0]             enc_y,
  input  logic                   ctrl_req,
  input  logic [1:0]             ctrl_data,
  output logic                   ctrl_ack,
  input  logic                   snap_req,
  output logic                   snap_ack,
  output logic [6:0][15:0]       snap_data,
  output logic [4:0]             events,
  output logic                   clk_up,
  output logic                   hclk_alive,
  input  logic                   bist_active,
  output logic                   running,
  output logic [1:0]             buffer_full,
  input  logic                   frame_take,
  input  logic                   frame_take_buffer,
  input  logic                   frame_pass,
  input  logic                   frame_pass_sweep,
  input  logic                   frame_pass_buffer,
  input  logic                   count_dropped,
  input  logic                   count_malformed,
  input  logic                   count_overrun,
  input  logic                   count_bist_dropped,
  input  logic                   line_done,
  input  logic                   line_partial,
  output tdi_pkg::token_t        tok,
  output logic [1:0]             row_read_en,
  output logic [1:0][8:0]        row_read_addr,
  output logic                   row_read_buffer,
  output logic                   kernel_read,
  output logic [5:0]             kernel_phase
);

  localparam int SAMPLE_BITS = 17;

  // Encoder port registers
  logic                   enc_valid_q;
  logic [SAMPLE_BITS-1:0] enc_q;
  logic                   enc_valid_d_q;
  logic [SAMPLE_BITS-1:0] enc_d_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enc_valid_q <= 1'b0;
      enc_valid_d_q <= 1'b0;
    end else begin
      enc_valid_q <= enc_valid;
      enc_valid_d_q <= enc_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    enc_q <= {enc_x, enc_y};
    enc_d_q <= enc_q;
  end

  // Handshake receivers
  // A request is served only while the own acknowledge is low, after it has been seen low once
  // since reset, and while the hclk domain is out of reset.
  logic ctrl_req_sync;
  logic snap_req_sync;
  logic ctrl_ack_q;
  logic ctrl_armed_q;
  logic snap_ack_q;
  logic snap_armed_q;
  logic ctrl_act;
  logic snap_act;

  sync_bit #(.RESET_VALUE(1'b0)) u_hresetn_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hclk_up),
    .q     (hclk_alive)
  );

  sync_bit #(.RESET_VALUE(1'b0)) u_ctrl_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctrl_req),
    .q     (ctrl_req_sync)
  );

  sync_bit #(.RESET_VALUE(1'b0)) u_snap_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_req),
    .q     (snap_req_sync)
  );

  assign ctrl_act = ctrl_req_sync & ~ctrl_ack_q & ctrl_armed_q & hclk_alive;
  assign snap_act = snap_req_sync & ~snap_ack_q & snap_armed_q & hclk_alive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_ack_q <= 1'b0;
      ctrl_armed_q <= 1'b0;
      snap_ack_q <= 1'b0;
      snap_armed_q <= 1'b0;
    end else begin
      ctrl_armed_q <= ctrl_armed_q | ~ctrl_req_sync;
      snap_armed_q <= snap_armed_q | ~snap_req_sync;
      if (ctrl_act) begin
        ctrl_ack_q <= 1'b1;
      end else if (!ctrl_req_sync) begin
        ctrl_ack_q <= 1'b0;
      end
      if (snap_act) begin
        snap_ack_q <= 1'b1;
      end else if (!snap_req_sync) begin
        snap_ack_q <= 1'b0;
      end
    end
  end

  // Control copy and running state
  logic ctrl_enable_q;
  logic ctrl_table_valid_q;
  logic run_ok;
  logic running_q;
  logic clk_up_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable_q <= 1'b0;
      ctrl_table_valid_q <= 1'b0;
    end else if (!hclk_alive) begin
      ctrl_enable_q <= 1'b0;
      ctrl_table_valid_q <= 1'b0;
    end else if (ctrl_act) begin
      ctrl_enable_q <= ctrl_data[0];
      ctrl_table_valid_q <= ctrl_data[1] & ~bist_active;
    end else if (bist_active) begin
      ctrl_table_valid_q <= 1'b0;
    end
  end

  assign run_ok = ctrl_enable_q & ctrl_table_valid_q & ~bist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      clk_up_q <= 1'b0;
    end else begin
      running_q <= run_ok;
      clk_up_q <= 1'b1;
    end
  end

  // Pass queue
  logic [3:0]       queue_sweep_q;
  logic [3:0]       queue_buffer_q;
  logic [3:0][2:0]  queue_frame_q;
  logic [1:0]       queue_head_q;
  logic [2:0]       queue_count_q;
  logic [2:0]       frame_q;
  logic [1:0]       full_q;
  logic             queue_full;
  logic             enqueue;
  logic             pass_start;
  logic [1:0]       queue_tail;

  assign queue_full = queue_count_q[2];
  assign enqueue = running_q & frame_pass & ~queue_full;
  assign queue_tail = queue_head_q + queue_count_q[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_sweep_q <= '0;
      queue_buffer_q <= '0;
      queue_frame_q <= '0;
    end else if (enqueue) begin
      queue_sweep_q[queue_tail] <= frame_pass_sweep;
      queue_buffer_q[queue_tail] <= frame_pass_buffer;
      queue_frame_q[queue_tail] <= frame_q;
    end
  end

  // Engine state
  tdi_pkg::token_t  tok_q;
  logic [2:0]       row_q;
  logic [2:0]       pass_frame_q;
  logic             pass_yi_q;
  logic [5:0]       pass_fy_q;
  logic [3:0]       pass_xi_q;
  logic             last_word;

  assign last_word = tok_q.valid & (tok_q.word == 7'd127) & (~tok_q.sweep | (row_q == 3'd7));
  assign pass_start = run_ok & running_q & (queue_count_q != 3'd0) & (~tok_q.valid | last_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head_q <= '0;
      queue_count_q <= '0;
      frame_q <= '0;
    end else if (!running_q) begin
      queue_head_q <= '0;
      queue_count_q <= '0;
      frame_q <= '0;
    end else begin
      if (pass_start) begin
        queue_head_q <= queue_head_q + 2'd1;
      end
      if (enqueue) begin
        frame_q <= frame_q + 3'd1;
      end
      if (enqueue && !pass_start) begin
        queue_count_q <= queue_count_q + 3'd1;
      end
      if (pass_start && !enqueue) begin
        queue_count_q <= queue_count_q - 3'd1;
      end
    end
  end

  // Buffer states and encoder samples
  // Samples reach the buffer registers one cycle late to line up with the writer's take event, so
  // the start of a sweep also looks at the two newest port samples.
  logic [1:0]                  open_q;
  logic [1:0]                  got_q;
  logic [1:0][SAMPLE_BITS-1:0] sample_q;
  logic [SAMPLE_BITS-1:0]      last_sample_q;
  logic                        head_sweep;
  logic                        head_buffer;
  logic [2:0]                  head_frame;
  logic [SAMPLE_BITS-1:0]      start_sample;
  logic                        start_reuse;
  logic                        sweep_start;

  assign head_sweep = queue_sweep_q[queue_head_q];
  assign head_buffer = queue_buffer_q[queue_head_q];
  assign head_frame = queue_frame_q[queue_head_q];
  assign sweep_start = pass_start & head_sweep;

  always_comb begin
    start_reuse = 1'b0;
    if (enc_valid_q) begin
      start_sample = enc_q;
    end else if (enc_valid_d_q) begin
      start_sample = enc_d_q;
    end else if (got_q[head_buffer]) begin
      start_sample = sample_q[head_buffer];
    end else begin
      start_sample = last_sample_q;
      start_reuse = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_q <= 2'b00;
      open_q <= 2'b00;
      got_q <= 2'b00;
      last_sample_q <= '0;
    end else if (!running_q) begin
      full_q <= 2'b00;
      open_q <= 2'b00;
      got_q <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (frame_take && (frame_take_buffer == 1'(b))) begin
          open_q[b] <= 1'b1;
          got_q[b] <= enc_valid_d_q;
        end else if (open_q[b] && enc_valid_d_q) begin
          got_q[b] <= 1'b1;
        end
        if (sweep_start && (head_buffer == 1'(b))) begin
          open_q[b] <= 1'b0;
        end
        if (enqueue && frame_pass_sweep && (frame_pass_buffer == 1'(b))) begin
          full_q[b] <= 1'b1;
        end
        if (last_word && tok_q.sweep && (tok_q.buffer == 1'(b))) begin
          full_q[b] <= 1'b0;
        end
      end
      if (sweep_start) begin
        last_sample_q <= start_sample;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if ((frame_take && (frame_take_buffer == 1'(b))) || open_q[b]) begin
        if (enc_valid_d_q) begin
          sample_q[b] <= enc_d_q;
        end
      end
    end
  end

  // Next word
  logic             next_valid;
  logic             next_sweep;
  logic             next_first;
  logic [6:0]       next_word;
  logic [2:0]       next_row;
  logic             next_buffer;
  logic [2:0]       next_frame;
  logic             next_yi;
  logic [5:0]       next_fy;
  logic [3:0]       next_xi;

  always_comb begin
    next_valid = 1'b0;
    next_sweep = tok_q.sweep;
    next_first = 1'b0;
    next_word = tok_q.word + 7'd1;
    next_row = row_q;
    next_buffer = tok_q.buffer;
    next_frame = pass_frame_q;
    next_yi = pass_yi_q;
    next_fy = pass_fy_q;
    next_xi = pass_xi_q;
    if (pass_start) begin
      next_valid = 1'b1;
      next_sweep = head_sweep;
      next_first = head_sweep;
      next_word = 7'd0;
      next_row = 3'd0;
      next_buffer = head_buffer;
      next_frame = head_frame;
      next_yi = start_sample[6];
      next_fy = start_sample[5:0];
      next_xi = start_sample[16:13];
    end else if (run_ok && tok_q.valid && !last_word) begin
      next_valid = 1'b1;
      if (tok_q.word == 7'd127) begin
        next_row = row_q + 3'd1;
      end
    end
  end

  // Row selection
  // yi = -1 reads rows s-1 and s, yi = 0 rows s and s+1, clamped into 0..7.
  logic [2:0] row_a;
  logic [2:0] row_b;
  logic [2:1] pair_even;
  logic [2:1] pair_odd;
  logic       next_same;
  logic       next_a_odd;

  always_comb begin
    if (next_yi) begin
      row_a = (next_row == 3'd0) ? 3'd0 : next_row - 3'd1;
      row_b = next_row;
    end else begin
      row_a = next_row;
      row_b = (next_row == 3'd7) ? 3'd7 : next_row + 3'd1;
    end
  end

  assign next_same = row_a == row_b;
  assign next_a_odd = row_a[0];
  assign pair_even = row_a[0] ? row_b[2:1] : row_a[2:1];
  assign pair_odd = row_a[0] ? row_a[2:1] : row_b[2:1];

  // Line slots
  // The row ending in this cycle may update the same slot that the next row reads, so its new count
  // is forwarded.
  logic [7:0][2:0] slot_count_q;
  logic [2:0]      next_slot;
  logic            next_out;
  logic            slot_forward;
  logic [2:0]      slot_count;
  logic            row_end;

  assign next_out = ~next_sweep | (next_row == 3'd7);
  assign next_slot = next_sweep ? next_frame - next_row : next_frame + 3'd1;
  assign row_end = tok_q.valid & (tok_q.word == 7'd127);
  assign slot_forward = row_end & (tok_q.slot == next_slot);

  always_comb begin
    if (slot_forward) begin
      slot_count = tok_q.out ? 3'd0 : slot_count_q[next_slot] + 3'd1;
    end else begin
      slot_count = slot_count_q[next_slot];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count_q <= '0;
    end else if (!running_q) begin
      slot_count_q <= '0;
    end else if (row_end) begin
      if (tok_q.out) begin
        slot_count_q[tok_q.slot] <= 3'd0;
      end else begin
        slot_count_q[tok_q.slot] <= slot_count_q[tok_q.slot] + 3'd1;
      end
    end
  end

  // Token and row-memory read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tok_q <= '0;
      row_q <= '0;
      pass_frame_q <= '0;
      pass_yi_q <= 1'b0;
      pass_fy_q <= '0;
      pass_xi_q <= '0;
      row_read_en <= 2'b00;
      row_read_addr <= '0;
      row_read_buffer <= 1'b0;
      kernel_read <= 1'b0;
      kernel_phase <= '0;
    end else begin
      tok_q.valid <= next_valid;
      tok_q.sweep <= next_sweep;
      tok_q.first <= next_first;
      tok_q.word <= next_word;
      tok_q.buffer <= next_buffer;
      tok_q.a_odd <= next_a_odd & next_sweep;
      tok_q.same <= next_same & next_sweep;
      tok_q.fy <= next_sweep ? next_fy : 6'd0;
      tok_q.xi <= next_sweep ? next_xi : 4'd0;
      tok_q.acc_read <= slot_count != 3'd0;
      tok_q.acc_write <= ~next_out;
      tok_q.out <= next_out;
      tok_q.partial <= next_out & (~next_sweep | (slot_count != 3'd7));
      tok_q.slot <= next_slot;
      row_q <= next_row;
      pass_frame_q <= next_frame;
      pass_yi_q <= next_yi;
      pass_fy_q <= next_fy;
      pass_xi_q <= next_xi;
      row_read_en[0] <= next_valid & next_sweep & (~next_same | ~next_a_odd);
      row_read_en[1] <= next_valid & next_sweep & (~next_same | next_a_odd);
      row_read_addr[0] <= {pair_even, next_word};
      row_read_addr[1] <= {pair_odd, next_word};
      row_read_buffer <= next_buffer;
      kernel_read <= sweep_start;
      kernel_phase <= start_sample[12:7];
    end
  end

  assign tok = tok_q;

  // Counters and events
  logic [6:0]       count_inc;
  logic [6:0][15:0] counter_q;
  logic [4:0]       events_q;
  logic [6:0][15:0] snap_data_q;
  logic             dropped;

  assign dropped = (running_q & (count_dropped | (frame_pass & queue_full))) | count_bist_dropped;
  assign count_inc[0] = enqueue;
  assign count_inc[1] = dropped;
  assign count_inc[2] = running_q & count_malformed;
  assign count_inc[3] = running_q & count_overrun;
  assign count_inc[4] = sweep_start & start_reuse;
  assign count_inc[5] = line_done;
  assign count_inc[6] = line_done & line_partial;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_q <= '0;
    end else begin
      for (int i = 0; i < 7; i++) begin
        if (count_inc[i]) begin
          counter_q[i] <= counter_q[i] + 16'd1;
        end
      end
    end
  end

  // A new event in the snapshot cycle stays set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_q <= '0;
    end else begin
      if (snap_act) begin
        events_q <= {count_inc[6], count_inc[4:1]};
      end else begin
        events_q <= events_q | {count_inc[6], count_inc[4:1]};
      end
    end
  end

  // Snapshot data, held until the next snapshot
  always_ff @(posedge clk) begin
    if (snap_act) begin
      snap_data_q <= counter_q;
    end
  end

  assign ctrl_ack = ctrl_ack_q;
  assign snap_ack = snap_ack_q;
  assign snap_data = snap_data_q;
  assign events = events_q;
  assign clk_up = clk_up_q;
  assign running = running_q;
  assign buffer_full = full_q;

endmodule
