Release 1.1: the five error counters hold at 65,535; CNT_FRAMES and CNT_LINES wrap.
RTL, testbench and reference model, for patch -p1 on a copy of release 1.0.

diff -ruN a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -465,12 +465,24 @@
   assign count_inc[5] = line_done;
   assign count_inc[6] = line_done & line_partial;
 
+  // Release 1.1: the five error counters (CNT_DROPPED, CNT_MALFORMED, CNT_OVERRUN, CNT_ENC_REUSE,
+  // CNT_PARTIAL) hold at 65,535, and CNT_FRAMES and CNT_LINES wrap. A held counter drops its
+  // increment; its event still sets EVENTS.
+  localparam logic [6:0] COUNT_HOLDS = 7'b1011110;
+  logic [6:0]       count_held;
+
+  always_comb begin
+    for (int i = 0; i < 7; i++) begin
+      count_held[i] = COUNT_HOLDS[i] & (&counter_q[i]);
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       counter_q <= '0;
     end else begin
       for (int i = 0; i < 7; i++) begin
-        if (count_inc[i]) begin
+        if (count_inc[i] & ~count_held[i]) begin
           counter_q[i] <= counter_q[i] + 16'd1;
         end
       end
