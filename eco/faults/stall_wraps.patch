fault: the stall count wraps to 0 instead of saturating

--- a/rtl/core_control.sv
+++ b/rtl/core_control.sv
@@ -179,7 +179,7 @@
       stall_cycles <= '0;
     end else if (start) begin
       stall_cycles <= '0;
-    end else if (stall_seen & ~(&stall_cycles)) begin
+    end else if (stall_seen) begin
       stall_cycles <= stall_cycles + 32'd1;
     end
   end
