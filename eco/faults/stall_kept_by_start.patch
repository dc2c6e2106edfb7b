fault: START leaves the stall count of the previous frame

--- a/rtl/core_control.sv
+++ b/rtl/core_control.sv
@@ -177,8 +177,6 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       stall_cycles <= '0;
-    end else if (start) begin
-      stall_cycles <= '0;
     end else if (stall_seen & ~(&stall_cycles)) begin
       stall_cycles <= stall_cycles + 32'd1;
     end
