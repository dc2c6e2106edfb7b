fault: a read address is taken while the previous R beat waits, and its data is loaded after that beat's handshake

--- a/rtl/csr_slave.sv
+++ b/rtl/csr_slave.sv
@@ -94,6 +94,7 @@
 
   (* fsm_encoding = "none" *) read_state_t read_state;
   logic [9:0] read_word;
+  logic read_queued;
   logic read_pointer;
   logic [31:0] register_data;
 
@@ -253,6 +254,7 @@
     if (rst) begin
       read_state <= READ_ADDRESS;
       read_word <= '0;
+      read_queued <= 1'b0;
       csr_arready <= 1'b0;
       csr_rvalid <= 1'b0;
       csr_rdata <= '0;
@@ -272,6 +274,7 @@
             csr_rdata <= register_data;
             csr_rresp <= RESP_OKAY;
             csr_rvalid <= 1'b1;
+            csr_arready <= 1'b1;
             read_state <= READ_RESPONSE;
           end else if (core_in_reset | frame_running | start_pending) begin
             csr_rdata <= '0;
@@ -309,10 +312,20 @@
           end
         end
         READ_RESPONSE: begin
+          if (csr_arvalid & csr_arready) begin
+            read_word <= csr_araddr[11:2];
+            read_queued <= 1'b1;
+            csr_arready <= 1'b0;
+          end
           if (csr_rready) begin
             csr_rvalid <= 1'b0;
-            csr_arready <= 1'b1;
-            read_state <= READ_ADDRESS;
+            if (read_queued | (csr_arvalid & csr_arready)) begin
+              read_queued <= 1'b0;
+              read_state <= READ_DECODE;
+            end else begin
+              csr_arready <= 1'b1;
+              read_state <= READ_ADDRESS;
+            end
           end
         end
         default: begin
