The hold test reads bits 14:0 only, so a held counter stops at 32,767

--- sequencer.sv
+++ sequencer.sv
@@ -473,7 +473,7 @@
 
   always_comb begin
     for (int i = 0; i < 7; i++) begin
-      count_held[i] = COUNT_HOLDS[i] & (&counter_q[i]);
+      count_held[i] = COUNT_HOLDS[i] & (&counter_q[i][14:0]);
     end
   end
 
