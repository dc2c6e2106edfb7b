fault: a write to STALL_CYCLES clears the count

--- a/rtl/core_control.sv
+++ b/rtl/core_control.sv
@@ -5,6 +5,7 @@
   input  logic rst,
   input  logic start_level,
   input  logic limit_write_level,
+  input  logic stall_clear_level,
   input  logic [ADDR_WIDTH-1:0] csr_list_base,
   input  logic [CHUNK_WIDTH-1:0] csr_list_limit,
   input  logic csr_ptr_req,
@@ -177,7 +178,7 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       stall_cycles <= '0;
-    end else if (start) begin
+    end else if (start | stall_clear_level) begin
       stall_cycles <= '0;
     end else if (stall_seen & ~(&stall_cycles)) begin
       stall_cycles <= stall_cycles + 32'd1;
--- a/rtl/csr_slave.sv
+++ b/rtl/csr_slave.sv
@@ -28,6 +28,7 @@
   output logic csr_irq,
   output logic start_level,
   output logic limit_write_level,
+  output logic stall_clear_level,
   output logic [ADDR_WIDTH-1:0] list_base,
   output logic [CHUNK_WIDTH-1:0] list_limit,
   output logic ptr_req,
@@ -194,9 +195,11 @@
       start_level <= 1'b0;
       start_pending <= 1'b0;
       limit_write_level <= 1'b0;
+      stall_clear_level <= 1'b0;
     end else begin
       start_level <= write_start & ~start_refused;
       limit_write_level <= write_execute & (write_word == WORD_LIMIT);
+      stall_clear_level <= write_execute & (write_word == WORD_STALLS);
       if (write_start & ~start_refused) begin
         start_pending <= 1'b1;
       end else if (status[1] | core_in_reset) begin
--- a/rtl/tile_binner.sv
+++ b/rtl/tile_binner.sv
@@ -348,6 +348,7 @@
   // core control and crossing
   logic start_level;
   logic limit_write_level;
+  logic stall_clear_level;
   logic [ADDR_WIDTH-1:0] csr_list_base;
   logic [CHUNK_WIDTH-1:0] csr_list_limit;
   logic csr_ptr_req;
@@ -366,6 +367,7 @@
     .rst              (core_rst),
     .start_level      (start_level),
     .limit_write_level(limit_write_level),
+    .stall_clear_level(stall_clear_level),
     .csr_list_base    (csr_list_base),
     .csr_list_limit   (csr_list_limit),
     .csr_ptr_req      (csr_ptr_req),
@@ -418,6 +420,7 @@
     .csr_irq          (csr_irq),
     .start_level      (start_level),
     .limit_write_level(limit_write_level),
+    .stall_clear_level(stall_clear_level),
     .list_base        (csr_list_base),
     .list_limit       (csr_list_limit),
     .ptr_req          (csr_ptr_req),
