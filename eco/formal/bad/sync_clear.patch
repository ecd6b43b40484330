The counters are cleared at the clock edge, not while rst_n is low

--- sequencer.sv
+++ sequencer.sv
@@ -477,7 +477,7 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       counter_q <= '0;
     end else begin
