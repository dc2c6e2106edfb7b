fault: the control reset clears the stall count as well

--- a/rtl/core_control.sv
+++ b/rtl/core_control.sv
@@ -13,6 +13,7 @@
   input  logic intake_accept,
   input  logic intake_accept_last,
   input  logic intake_stall,
+  input  logic ctl_rst,
   input  logic [BANKS-1:0] bank_append,
   input  logic frame_done,
   input  logic overflow,
@@ -175,7 +176,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst | ctl_rst) begin
       stall_cycles <= '0;
     end else if (start) begin
       stall_cycles <= '0;
--- a/rtl/tile_binner.sv
+++ b/rtl/tile_binner.sv
@@ -374,6 +374,7 @@
     .intake_accept    (intake_accept),
     .intake_accept_last(intake_accept_last),
     .intake_stall     (intake_stall),
+    .ctl_rst          (ctl_rst),
     .bank_append      (bank_append),
     .frame_done       (frame_done),
     .overflow         (overflow),
