fault: a write to STALL_CYCLES is answered SLVERR

--- a/rtl/csr_slave.sv
+++ b/rtl/csr_slave.sv
@@ -137,7 +137,7 @@
         write_strobe <= csr_wstrb;
       end
       if (write_execute) begin
-        csr_bresp <= (write_start & start_refused) ? RESP_SLVERR : RESP_OKAY;
+        csr_bresp <= ((write_start & start_refused) | (write_word == WORD_STALLS)) ? RESP_SLVERR : RESP_OKAY;
       end
     end
   end
