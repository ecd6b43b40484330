// Late events synchronizer for the release 1.4 irq checks, bound into the testbench top
// With +late_events=MASK every selected bit of the hclk view of EVENTS changes one hclk cycle after
// its two-flop synchronizer would show it, as when the first flop resolves a changing input late.
// The sign-off bench may not reach inside the design, so this file is compiled only for the ECO
// runs and the mutant script.
module late_events_sync;

  logic [4:0] mask = '0;
  logic [4:0] sync_out;
  logic [4:0] late_q;
  logic [4:0] shown;

  assign sync_out = {tdi_corrector_tb.dut.u_ahb_regs.g_events_sync[4].u_sync.sync_q[1],
                     tdi_corrector_tb.dut.u_ahb_regs.g_events_sync[3].u_sync.sync_q[1],
                     tdi_corrector_tb.dut.u_ahb_regs.g_events_sync[2].u_sync.sync_q[1],
                     tdi_corrector_tb.dut.u_ahb_regs.g_events_sync[1].u_sync.sync_q[1],
                     tdi_corrector_tb.dut.u_ahb_regs.g_events_sync[0].u_sync.sync_q[1]};

  always_ff @(posedge tdi_corrector_tb.hclk or negedge tdi_corrector_tb.hresetn) begin
    if (!tdi_corrector_tb.hresetn) begin
      late_q <= '0;
    end else begin
      late_q <= sync_out;
    end
  end

  assign shown = (late_q & mask) | (sync_out & ~mask);

  bit on = 1'b0;

  initial begin
    if ($value$plusargs("late_events=%h", mask) && mask != '0) begin
      $display("late events synchronizer on bits %05b", mask);
      on = 1'b1;
    end
  end

  // Forced again at every change, so that the forced value never trails the flops
  always @(shown or on) begin
    if (on) force tdi_corrector_tb.dut.u_ahb_regs.events_sync = shown;
  end

endmodule

bind tdi_corrector_tb late_events_sync u_late_events_sync ();
