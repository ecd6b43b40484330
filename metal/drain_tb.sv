`timescale 1ns/1ps
// Drain of the old run against a CTRL stop and start written back to back (judged by metal/drain.py)
module drain_tb;

  // Clocks
  real clk_ns = 8.333;
  real hclk_phase_ns = 0.0;
  int  write_offset = 0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  int   clk_rises_made = 0;
  int   clk_rises_seen = 0;

  initial begin
    void'($value$plusargs("clk_ns=%f", clk_ns));
    void'($value$plusargs("hclk_phase_ns=%f", hclk_phase_ns));
    void'($value$plusargs("write_offset=%d", write_offset));
  end

  // The high phase is rounded down to the picosecond and the low phase takes the rest, so the
  // period stays exact (8.333 ns is 4.166 ns plus 4.167 ns).
  initial begin
    real high_ns;
    #0;
    high_ns = $floor(clk_ns * 500.0) / 1000.0;
    forever begin
      #(clk_ns - high_ns) clk = 1'b1;
      clk_rises_made++;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #0;
    #(hclk_phase_ns);
    forever #10 hclk = ~hclk;
  end

  // Block under test
  logic        pix_valid = 1'b0;
  logic        pix_sof = 1'b0;
  logic        pix_sor = 1'b0;
  logic [47:0] pix_data = '0;
  logic        hsel = 1'b0;
  logic        hwrite = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        line_valid;
  logic        line_sol;
  logic        line_eol;
  logic        line_partial;
  logic [63:0] line_data;
  logic [63:0] bist_rdata;
  logic [31:0] hrdata;
  logic [7:0]  scan_out;

  tdi_corrector dut (
    .clk, .rst_n, .pix_valid, .pix_sof, .pix_sor, .pix_data,
    .enc_valid (1'b0), .enc_x (10'd0), .enc_y (7'd0),
    .line_valid, .line_sol, .line_eol, .line_partial, .line_data,
    .hclk, .hresetn, .hsel, .haddr, .htrans, .hwrite, .hsize (3'd2), .hburst (3'd0), .hprot (4'b0011),
    .hmastlock (1'b0), .hwdata, .hready (hreadyout), .hreadyout, .hrdata, .hresp, .irq,
    .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_sel (3'd0),
    .bist_addr (9'd0), .bist_wdata (8'd0), .bist_mask (8'd0), .bist_rdata,
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (8'd0), .scan_out
  );

  // Cycle count and event trace
  // Cycle n is the clk period that starts at rising edge n. Signals are sampled at the falling
  // edge, where the design's registers and gated clocks have settled.
  // Nine frames, so that the stopped sweep's line is full (frame 7 gives the first full line)
  localparam int OLD_FRAMES = 9;

  int cyc = 0;
  bit traced = 1'b0;
  int sweeps = 0;
  int target_sweep = -1;
  bit stopped = 1'b0;
  bit restarted = 1'b0;
  bit new_line = 1'b0;
  int restart_cycle = 0;

  always @(posedge clk) begin
    cyc++;
    clk_rises_seen++;
  end

  always @(negedge clk) begin
    if (traced) begin
      if (dut.u_sequencer.run_start) begin
        $display("run_start %0d", cyc);
        if (stopped && !restarted) begin
          restarted = 1'b1;
          restart_cycle = cyc;
        end
      end
      if (dut.u_sequencer.running_q && !dut.u_sequencer.run_ok) begin
        $display("stop %0d", cyc);
        stopped = 1'b1;
      end
      if (dut.u_sequencer.sweep_start && !stopped) begin
        sweeps++;
        // A sweep issues 1,024 words with no bubble
        if (sweeps == OLD_FRAMES) begin
          target_sweep = cyc;
          $display("target_sweep %0d last_word_due %0d", cyc, cyc + 1024);
        end
      end
      if (dut.u_sequencer.last_word && dut.u_sequencer.tok_q.sweep) $display("last_word %0d", cyc);
      if (dut.line_done) begin
        $display("line %0d partial %0b full_seen %0b", cyc, dut.line_partial, dut.u_sequencer.full_seen_q);
        if (restarted && cyc >= restart_cycle + 128) new_line = 1'b1;
      end
    end
  end

  // Pixel frames: 8 rows of 128 words, then 16 idle cycles, driven at the falling edge
  task automatic send_frame();
    for (int row = 0; row < 8; row++) begin
      for (int word = 0; word < 128; word++) begin
        pix_valid = 1'b1;
        pix_sof = (row == 0) && (word == 0);
        pix_sor = (word == 0);
        pix_data = {$urandom, $urandom};
        @(negedge clk);
      end
    end
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_sor = 1'b0;
    repeat (16) @(negedge clk);
  endtask

  // AHB writes, pipelined, driven at the falling edge of hclk
  // hreadyout is a register, so at the falling edge it already shows whether the cycle ends the
  // data phase. Address and data are held until it does.
  task automatic ahb_writes(input logic [31:0] values [$]);
    for (int i = 0; i <= values.size(); i++) begin
      hsel = i < values.size();
      htrans = (i < values.size()) ? 2'b10 : 2'b00;
      hwrite = i < values.size();
      haddr = 12'h000;
      if (i > 0) hwdata = values[i - 1];
      while (!hreadyout) @(negedge hclk);
      @(negedge hclk);
    end
  endtask

  // Reset from any start state
  // The simulator applies an asynchronous reset only on a falling edge, and the reset
  // synchronizer's output starts as the start state has it. Both pins therefore start high, and
  // fall once two clk edges have raised that output, so that the fall reaches every register with
  // a reset, those behind a closed clock gate too. Assertions stay off until the reset has held
  // for three edges, because the cycles before it run from the start state.
  initial begin
    $assertoff;
    #0;
    $display("start %h", dut.u_sequencer.counter_q);
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (3) @(negedge clk);
    $asserton;
  end

  // Old run, stop and restart, new run
  initial begin
    #0;
    repeat (10) @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    traced = 1'b1;
    repeat (20) @(negedge hclk);

    ahb_writes('{32'h3});
    wait (dut.u_sequencer.running_q);
    @(negedge clk);
    repeat (OLD_FRAMES) send_frame();

    wait (target_sweep >= 0);
    while (cyc < target_sweep + 1024 + write_offset) @(negedge clk);
    @(negedge hclk);
    $display("write %0d", cyc);
    ahb_writes('{32'h0, 32'h3});

    wait (restarted);
    @(negedge clk);
    send_frame();
    for (int i = 0; i < 1500 && !new_line; i++) @(negedge clk);
    repeat (4) @(negedge clk);
    $display("end %0d events %05b full_seen %0b clk_rises %0d %0d", cyc, dut.u_sequencer.events_q,
      dut.u_sequencer.full_seen_q, clk_rises_made, clk_rises_seen);
    $finish;
  end

  // Run-time limit
  initial begin
    #(clk_ns * 40000.0);
    $display("timeout %0d", cyc);
    $finish;
  end

endmodule
