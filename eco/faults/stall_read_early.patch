fault: a waiting descriptor is counted in its own cycle rather than a cycle late, so
every read gives one cycle more

--- a/rtl/core_control.sv
+++ b/rtl/core_control.sv
@@ -179,7 +179,7 @@
       stall_cycles <= '0;
     end else if (start) begin
       stall_cycles <= '0;
-    end else if (stall_seen & ~(&stall_cycles)) begin
+    end else if (intake_stall & ((state == FRAME_CLEAR) | (state == FRAME_ARMED)) & ~(&stall_cycles)) begin
       stall_cycles <= stall_cycles + 32'd1;
     end
   end
