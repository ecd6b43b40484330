CNT_LINES holds at 65,535

--- sequencer.sv
+++ sequencer.sv
@@ -468,7 +468,7 @@
   // Release 1.1: the five error counters (CNT_DROPPED, CNT_MALFORMED, CNT_OVERRUN, CNT_ENC_REUSE,
   // CNT_PARTIAL) hold at 65,535, and CNT_FRAMES and CNT_LINES wrap. A held counter drops its
   // increment; its event still sets EVENTS.
-  localparam logic [6:0] COUNT_HOLDS = 7'b1011110;
+  localparam logic [6:0] COUNT_HOLDS = 7'b1111110;
   logic [6:0]       count_held;
 
   always_comb begin
