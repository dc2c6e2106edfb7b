--- a/tb/binner_model.sv
+++ b/tb/binner_model.sv
@@ -25,6 +25,7 @@
   localparam logic [11:0] REG_ENTRY_COUNT = 12'h01C;
   localparam logic [11:0] REG_IRQ_ENABLE = 12'h020;
   localparam logic [11:0] REG_IRQ_STATUS = 12'h024;
+  localparam logic [11:0] REG_STALL_CYCLES = 12'h028;
   localparam logic [11:0] REG_HEAD = 12'h400;
   localparam logic [11:0] REG_TAIL = 12'h800;
 
@@ -373,7 +374,7 @@
 
     // addresses that read zero and ignore writes
     static function bit unmapped(logic [11:0] address);
-      return address[11:2] > REG_IRQ_STATUS[11:2] && address < REG_HEAD || address >= 12'hC00;
+      return address[11:2] > REG_STALL_CYCLES[11:2] && address < REG_HEAD || address >= 12'hC00;
     endfunction
 
     function logic [31:0] read(logic [11:0] address);
@@ -400,6 +401,62 @@
     endfunction
   endclass
 
+  // STALL_CYCLES, stepped at every clk edge, and the value that a read gets for the edge of its
+  // AR handshake
+  class stall_model;
+    localparam logic [31:0] SATURATED = 32'hFFFF_FFFF;
+    localparam int KEPT_EDGES = 4096;
+
+    logic [31:0] count;
+    bit counting;
+    logic [31:0] read_value [longint unsigned];
+
+    function new();
+      count = 0;
+      counting = 0;
+    endfunction
+
+    // The core reset is in effect from the second edge at which rst_n is low, and a START is
+    // taken at the edge after the one at which its BVALID rose. The intake signals are those
+    // sampled at this edge.
+    function void clock(longint unsigned at_edge, bit core_reset, bit start, bit valid, bit ready, bit last);
+      if (core_reset) begin
+        count = 0;
+        counting = 0;
+      end else if (start) begin
+        count = 0;
+        counting = 1;
+        // a read at the BVALID edge already gets the new frame's count
+        read_value[at_edge - 1] = 0;
+      end else if (counting) begin
+        if (valid && !ready && count != SATURATED) begin
+          count++;
+        end
+        if (valid && ready && last) begin
+          counting = 0;
+        end
+      end
+      read_value[at_edge] = count;
+      if (at_edge > KEPT_EDGES) begin
+        read_value.delete(at_edge - KEPT_EDGES);
+      end
+    endfunction
+
+    // a count set from outside, at an edge with no stall cycle pending
+    function void preset(longint unsigned at_edge, logic [31:0] value);
+      count = value;
+      read_value[at_edge] = value;
+    endfunction
+
+    function bit known(longint unsigned ar_edge);
+      return read_value.exists(ar_edge);
+    endfunction
+
+    function logic [31:0] read(longint unsigned ar_edge);
+      return read_value[ar_edge];
+    endfunction
+  endclass
+
   // L2 as the bench's slave holds it, and the walk of every bin's chain from the head table
   class list_checker;
     logic [255:0] memory [longint unsigned];
--- a/tb/tile_binner_tb.sv
+++ b/tb/tile_binner_tb.sv
@@ -175,6 +175,8 @@
   list_checker lists;
   stimulus stim;
   stimulus agent_random;
+  stall_model stalls;
+  stimulus stall_random;
   int errors;
 
   function automatic void fail(string text);
@@ -610,7 +612,12 @@
   int csr_plan_ctl_edges;
 
   task automatic step(int cycles = 1);
-    repeat (cycles) begin
+    int left;
+    left = cycles;
+    if (stall_window(left)) begin
+      stall_read(left);
+    end
+    repeat (left) begin
       @(posedge sequence_strobe);
     end
   endtask
@@ -927,6 +934,148 @@
     expect_register(REG_IRQ_STATUS, expected, $sformatf("IRQ_STATUS %s", when));
   endtask
 
+  // STALL_CYCLES reads
+  // A read is placed only where a step waits with the control port idle, and it takes six of the
+  // strobes that the step waits anyway, so the timeline and every figure stay as without it.
+  bit stall_first_due;
+  bit stall_final_due;
+  bit stall_frame_read;
+  int stall_reads;
+  int stall_final_reads;
+  int stall_late_reads;
+  int stall_dropped;
+  int stall_errors;
+  int stall_starts;
+  logic [31:0] stall_largest;
+  logic [11:0] stall_write_address;
+  logic [31:0] stall_write_data;
+  logic [3:0] stall_write_strobe;
+  bit stall_bvalid_before;
+
+  // mismatches are counted apart, so that a wrong count does not stop the run early
+  function automatic void stall_fail(string text);
+    stall_errors++;
+    if (stall_errors <= 25) begin
+      $display("ERROR %0t ns cycle %0d [%s] %s", $time, edge_count, stage, text);
+    end
+  endfunction
+
+  // the model steps at each clk edge on what the ports showed before it
+  always @(posedge sample_strobe) begin : stall_observe
+    bit start;
+    bit counting;
+    start = csr_bvalid && !stall_bvalid_before && csr_bresp == RESP_OKAY && stall_write_address[11:2] == REG_CTRL[11:2]
+         && stall_write_strobe[0] && stall_write_data[0];
+    stall_bvalid_before = csr_bvalid;
+    if (!ctl_clk) begin
+      if (csr_awvalid && csr_awready) begin
+        stall_write_address = csr_awaddr;
+      end
+      if (csr_wvalid && csr_wready) begin
+        stall_write_data = csr_wdata;
+        stall_write_strobe = csr_wstrb;
+      end
+    end
+    counting = stalls.counting;
+    stalls.clock(edge_count + 1, !core_pin, start, desc_valid, desc_ready, desc_last);
+    if (!core_pin) begin
+      stall_first_due = 0;
+      stall_final_due = 0;
+    end else if (start) begin
+      stall_first_due = 1;
+      stall_frame_read = 0;
+      stall_starts++;
+    end else if (counting && !stalls.counting) begin
+      stall_final_due = 1;
+    end
+  end
+
+  // room for a read: the caller waits at a strobe, the port is idle and the step is long enough
+  function automatic bit stall_window(int cycles);
+    if (!checks_on || !sequence_strobe || !clk || csr_request || side_request || !ctl_pin || ctl_high_edges < 3) begin
+      return 0;
+    end
+    if (cycles < (ctl_clk ? 0 : 1) + 6) begin
+      return 0;
+    end
+    return stall_first_due || stall_final_due || stall_random.chance(25);
+  endfunction
+
+  // one read at a random drive point of the step, compared with the model at its AR edge
+  task automatic stall_read(inout int left);
+    int lead;
+    int cycles;
+    bit final_read;
+    bit taken;
+    bit answered;
+    bit dropped;
+    longint unsigned ar_edge;
+    logic [31:0] data;
+    logic [1:0] response;
+    lead = ctl_clk ? 0 : 1;
+    lead += 2 * stall_random.below((left - lead - 6) / 2 + 1);
+    final_read = stall_final_due;
+    stall_first_due = 0;
+    stall_final_due = 0;
+    repeat (lead) begin
+      @(posedge sequence_strobe);
+    end
+    left -= lead;
+
+    taken = 0;
+    answered = 0;
+    dropped = 0;
+    ar_edge = 0;
+    data = 0;
+    response = RESP_OKAY;
+    cycles = 0;
+    csr_araddr = REG_STALL_CYCLES;
+    csr_rready = 1;
+    while (!answered && !dropped && cycles <= 2000) begin
+      csr_arvalid = !taken;
+      ctl_sample_point();
+      if (!ctl_pin) begin
+        dropped = 1;
+      end else begin
+        if (csr_arvalid && csr_arready) begin
+          taken = 1;
+          ar_edge = edge_count + 1;
+        end
+        if (csr_rvalid && csr_rready) begin
+          answered = 1;
+          data = csr_rdata;
+          response = csr_rresp;
+        end
+      end
+      ctl_drive_point();
+      cycles++;
+    end
+    csr_arvalid = 0;
+    csr_rready = 0;
+    left -= 2 * cycles;
+
+    if (dropped) begin
+      stall_dropped++;
+      stall_final_due = final_read;
+    end else if (!answered) begin
+      stall_fail("STALL_CYCLES read got no response");
+    end else begin
+      stall_reads++;
+      stall_final_reads += final_read ? 1 : 0;
+      stall_frame_read = 1;
+      stall_largest = data > stall_largest ? data : stall_largest;
+      if (!stalls.known(ar_edge)) begin
+        stall_fail($sformatf("STALL_CYCLES read at cycle %0d has no model value", ar_edge));
+      end else if (response != RESP_OKAY || data !== stalls.read(ar_edge)) begin
+        stall_fail($sformatf("STALL_CYCLES read at cycle %0d answered %0d with %h, expected OKAY with %h", ar_edge, response,
+                             data, stalls.read(ar_edge)));
+      end
+    end
+    if (cycles > 3) begin
+      stall_fail($sformatf("STALL_CYCLES read took %0d ctl_clk cycles, longer than its idle step", cycles));
+    end
+  endtask
+
   // frame operations, run by one process so that each is built once
   typedef enum int {
     OPERATION_CONFIGURE,
@@ -1138,6 +1287,17 @@
               registers.raise(IRQ_OVERFLOW);
             end
             expect_register(REG_STATUS, status_after_frame(frame_error_given), "STATUS after the frame");
+            if (stall_final_due) begin
+              stall_final_due = 0;
+              stall_late_reads++;
+              read_register(REG_STALL_CYCLES, value);
+              if (value !== stalls.read(csr_ar_edge)) begin
+                stall_fail($sformatf("STALL_CYCLES reads %h after the frame, expected %h", value, stalls.read(csr_ar_edge)));
+              end
+            end
+            if (!stall_frame_read || stalls.counting) begin
+              stall_fail($sformatf("frame %0d had no STALL_CYCLES read, or no last descriptor for the model", frame_number));
+            end
             expect_register(REG_CHUNKS_USED, frame.chunks(), "CHUNKS_USED");
             expect_register(REG_PRIM_COUNT, frame.prims, "PRIM_COUNT");
             expect_register(REG_ENTRY_COUNT, frame.entries, "ENTRY_COUNT");
@@ -2519,6 +2679,7 @@
     frame = new();
     registers = new();
     lists = new();
+    stalls = new();
     errors = 0;
     checks_on = 0;
     core_pin = 0;
@@ -2532,6 +2693,20 @@
     ctl_long_run = 0;
     ctl_quiet = 0;
     control_resets = 0;
+    stall_first_due = 0;
+    stall_final_due = 0;
+    stall_frame_read = 0;
+    stall_reads = 0;
+    stall_final_reads = 0;
+    stall_late_reads = 0;
+    stall_dropped = 0;
+    stall_errors = 0;
+    stall_starts = 0;
+    stall_largest = 0;
+    stall_write_address = 0;
+    stall_write_data = 0;
+    stall_write_strobe = 0;
+    stall_bvalid_before = 0;
     reset_planned = 0;
     reset_first_edge = 0;
     reset_core_edges = 0;
@@ -2646,6 +2821,7 @@
       end
       stim = new(mixed);
       agent_random = new(mixed ^ 64'h5DEE_CE66_D1CE_F00D);
+      stall_random = new(mixed ^ 64'hC2B2_AE3D_27D4_EB4F);
     end
     $display("test %s, seed %0d, clk period %.3f ns", test, seed, period_ns);
 
@@ -2680,9 +2856,11 @@
     if (source_queue.size() > 0 || desc_valid || frame_running) begin
       fail("the test ended with descriptors queued or a frame running");
     end
-    errors += l2_errors + csr_errors;
+    errors += l2_errors + csr_errors + stall_errors;
     $display("%0d frames, %0d aborted, %0d descriptors accepted, %0d error responses, most writes outstanding %0d",
              frame_number, frames_aborted, accepted_total, l2_errors_answered, max_outstanding);
+    $display("STALL_CYCLES: %0d STARTs taken, %0d reads in idle steps, %0d of them first after a last descriptor, %0d after the frame, %0d dropped by a control reset, largest %0d, %0d wrong",
+             stall_starts, stall_reads, stall_final_reads, stall_late_reads, stall_dropped, stall_largest, stall_errors);
     $display("FIGURE cycles %0d", edge_count);
     if (errors == 0) begin
       $display("BENCH PASS");
