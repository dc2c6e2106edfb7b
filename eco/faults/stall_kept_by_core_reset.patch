fault: a core reset leaves the stall count, which only START clears

--- a/rtl/core_control.sv
+++ b/rtl/core_control.sv
@@ -175,9 +175,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (rst) begin
-      stall_cycles <= '0;
-    end else if (start) begin
+    if (start & ~rst) begin
       stall_cycles <= '0;
     end else if (stall_seen & ~(&stall_cycles)) begin
       stall_cycles <= stall_cycles + 32'd1;
