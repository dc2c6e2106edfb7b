fault: the frame's setup cycles are not counted

--- a/rtl/core_control.sv
+++ b/rtl/core_control.sv
@@ -170,7 +170,7 @@
     if (rst) begin
       stall_seen <= 1'b0;
     end else begin
-      stall_seen <= intake_stall & ((state == FRAME_CLEAR) | (state == FRAME_ARMED));
+      stall_seen <= intake_stall & (state == FRAME_ARMED);
     end
   end
 
