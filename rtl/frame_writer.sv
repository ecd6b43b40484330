// Frame writer: registers the pixel port, checks the framing of each frame and writes its rows into
// the row buffer it takes at the start of frame.
// Each frame is resolved once, in frame order, and reported to the sequencer as a pass request:
// a sweep when its last word of row 7 arrives, an accumulator-only pass when it is dropped for want
// of a buffer or found malformed. The writer owns the buffer it is filling, and the sequencer owns
// the full ones, so a buffer is free when neither holds it.
module frame_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_sor,
  input  logic [47:0] pix_data,
  input  logic        running,
  input  logic        bist_active,
  input  logic [1:0]  buffer_full,
  output logic        write_en,
  output logic        write_buffer,
  output logic        write_bank,
  output logic [8:0]  write_addr,
  output logic [63:0] write_data,
  output logic        frame_take,
  output logic        frame_take_buffer,
  output logic        frame_pass,
  output logic        frame_pass_sweep,
  output logic        frame_pass_buffer,
  output logic        count_dropped,
  output logic        count_malformed,
  output logic        count_overrun,
  output logic        count_bist_dropped
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    NO_BUFFER,
    COMPLETE,
    MALFORMED
  } frame_state_t;

  logic         valid_q;
  logic         sof_q;
  logic         sor_q;
  logic [47:0]  data_q;

  frame_state_t state_q;
  logic         buffer_q;
  logic [1:0]   filling_q;
  logic [2:0]   row_q;
  logic [7:0]   words_q;

  frame_state_t state_next;
  logic         buffer_next;
  logic [1:0]   filling_next;
  logic [2:0]   row_next;
  logic [7:0]   words_next;

  logic         row_short;
  logic         resolve_malformed;
  logic [1:0]   free;
  logic         store;
  logic         take;
  logic         take_buffer;
  logic         no_buffer;
  logic         complete;
  logic         overrun;
  logic         bist_drop;

  logic         write_en_q;
  logic         write_buffer_q;
  logic         write_bank_q;
  logic [8:0]   write_addr_q;
  logic [47:0]  write_data_q;
  logic         take_q;
  logic         take_buffer_q;
  logic         pass_q;
  logic         pass_sweep_q;
  logic         pass_buffer_q;
  logic         dropped_q;
  logic         malformed_q;
  logic         overrun_q;
  logic         bist_dropped_q;

  // Port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      sof_q <= 1'b0;
      sor_q <= 1'b0;
    end else begin
      valid_q <= pix_valid;
      sof_q <= pix_sof;
      sor_q <= pix_sor;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= pix_data;
  end

  // Free buffers
  // A sweep reported in the previous cycle is not yet full at the sequencer, so it is excluded here.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      free[b] = ~filling_q[b] & ~buffer_full[b] & ~(pass_q & pass_sweep_q & (pass_buffer_q == 1'(b)));
    end
  end

  // Framing
  assign row_short = words_q < 8'd128;

  always_comb begin
    state_next = state_q;
    buffer_next = buffer_q;
    filling_next = filling_q;
    row_next = row_q;
    words_next = words_q;
    resolve_malformed = 1'b0;
    store = 1'b0;
    take = 1'b0;
    take_buffer = 1'b0;
    no_buffer = 1'b0;
    complete = 1'b0;
    overrun = 1'b0;
    bist_drop = 1'b0;

    if (!running) begin
      state_next = IDLE;
      filling_next = 2'b00;
      bist_drop = valid_q & sof_q & bist_active;
    end else if (valid_q && sof_q) begin
      // The open frame is resolved before the new one starts
      if (state_q == WRITE) begin
        resolve_malformed = 1'b1;
        filling_next[buffer_q] = 1'b0;
      end
      row_next = 3'd0;
      words_next = 8'd1;
      if (free[0] || (resolve_malformed && !buffer_q)) begin
        take = 1'b1;
        take_buffer = 1'b0;
      end else if (free[1] || (resolve_malformed && buffer_q)) begin
        take = 1'b1;
        take_buffer = 1'b1;
      end else begin
        no_buffer = 1'b1;
      end
      if (take) begin
        state_next = WRITE;
        buffer_next = take_buffer;
        filling_next[take_buffer] = 1'b1;
        store = 1'b1;
      end else begin
        state_next = NO_BUFFER;
      end
    end else if (valid_q && sor_q) begin
      if (state_q == WRITE) begin
        if (row_short) begin
          resolve_malformed = 1'b1;
          filling_next[buffer_q] = 1'b0;
          state_next = MALFORMED;
        end else begin
          row_next = row_q + 3'd1;
          words_next = 8'd1;
          store = 1'b1;
        end
      end
      if (state_q == COMPLETE) begin
        overrun = 1'b1;
      end
    end else if (valid_q) begin
      if (state_q == WRITE) begin
        if (row_short) begin
          words_next = words_q + 8'd1;
          store = 1'b1;
          if ((row_q == 3'd7) && (words_q == 8'd127)) begin
            complete = 1'b1;
            filling_next[buffer_q] = 1'b0;
            state_next = COMPLETE;
          end
        end else begin
          overrun = 1'b1;
        end
      end
      if (state_q == COMPLETE) begin
        overrun = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      buffer_q <= 1'b0;
      filling_q <= 2'b00;
      row_q <= '0;
      words_q <= '0;
    end else begin
      state_q <= state_next;
      buffer_q <= buffer_next;
      filling_q <= filling_next;
      row_q <= row_next;
      words_q <= words_next;
    end
  end

  // Row-memory write
  // Row s goes to bank s mod 2 at word (s/2)*128 + w, and the word count is still w here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en_q <= 1'b0;
    end else begin
      write_en_q <= store;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      write_buffer_q <= buffer_next;
      write_bank_q <= row_next[0];
      write_addr_q <= {row_next[2:1], words_next[6:0] - 7'd1};
      write_data_q <= data_q;
    end
  end

  // Events to the sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_q <= 1'b0;
      take_buffer_q <= 1'b0;
      pass_q <= 1'b0;
      pass_sweep_q <= 1'b0;
      pass_buffer_q <= 1'b0;
      dropped_q <= 1'b0;
      malformed_q <= 1'b0;
      overrun_q <= 1'b0;
      bist_dropped_q <= 1'b0;
    end else begin
      take_q <= take;
      take_buffer_q <= take_buffer;
      pass_q <= complete | resolve_malformed | no_buffer;
      pass_sweep_q <= complete;
      pass_buffer_q <= buffer_q;
      dropped_q <= no_buffer;
      malformed_q <= resolve_malformed;
      overrun_q <= overrun;
      bist_dropped_q <= bist_drop;
    end
  end

  assign write_en = write_en_q;
  assign write_buffer = write_buffer_q;
  assign write_bank = write_bank_q;
  assign write_addr = write_addr_q;
  assign write_data = {16'h0000, write_data_q};
  assign frame_take = take_q;
  assign frame_take_buffer = take_buffer_q;
  assign frame_pass = pass_q;
  assign frame_pass_sweep = pass_sweep_q;
  assign frame_pass_buffer = pass_buffer_q;
  assign count_dropped = dropped_q;
  assign count_malformed = malformed_q;
  assign count_overrun = overrun_q;
  assign count_bist_dropped = bist_dropped_q;

endmodule
