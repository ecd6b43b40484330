A held counter also drops its EVENTS bit

--- sequencer.sv
+++ sequencer.sv
@@ -497,7 +497,7 @@
       if (snap_act) begin
         events_q <= {count_inc[6], count_inc[4:1]};
       end else begin
-        events_q <= events_q | {count_inc[6], count_inc[4:1]};
+        events_q <= events_q | ({count_inc[6], count_inc[4:1]} & ~{count_held[6], count_held[4:1]});
       end
     end
   end
