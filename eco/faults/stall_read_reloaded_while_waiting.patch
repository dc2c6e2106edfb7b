fault: a register read's data follows the register while its R beat waits for RREADY

--- a/rtl/csr_slave.sv
+++ b/rtl/csr_slave.sv
@@ -309,6 +309,9 @@
           end
         end
         READ_RESPONSE: begin
+          if (!read_pointer) begin
+            csr_rdata <= register_data;
+          end
           if (csr_rready) begin
             csr_rvalid <= 1'b0;
             csr_arready <= 1'b1;
