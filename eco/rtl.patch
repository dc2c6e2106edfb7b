diff -ru a/rtl/core_control.sv b/rtl/core_control.sv
--- a/rtl/core_control.sv
+++ b/rtl/core_control.sv
@@ -12,6 +12,7 @@
   input  logic [7:0] csr_ptr_bin,
   input  logic intake_accept,
   input  logic intake_accept_last,
+  input  logic intake_stall,
   input  logic [BANKS-1:0] bank_append,
   input  logic frame_done,
   input  logic overflow,
@@ -26,6 +27,7 @@
   output logic [5:0] status,
   output logic [31:0] prim_count,
   output logic [31:0] entry_count,
+  output logic [31:0] stall_cycles,
   output logic ev_done,
   output logic ev_overflow,
   output logic ev_l2_error
@@ -48,6 +50,7 @@
   logic overflow_seen;
   logic [3:0] append_count;
   logic accept_seen;
+  logic stall_seen;
   logic [BANKS-1:0] append_seen;
   logic [2:0] event_in;
   logic [2:0] event_pulse;
@@ -160,6 +163,27 @@
     end
   end
 
+  // stall counter
+  // A waiting descriptor is counted a cycle late, as an accept is, because desc_valid comes
+  // from the port late in the cycle.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stall_seen <= 1'b0;
+    end else begin
+      stall_seen <= intake_stall & ((state == FRAME_CLEAR) | (state == FRAME_ARMED));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stall_cycles <= '0;
+    end else if (start) begin
+      stall_cycles <= '0;
+    end else if (stall_seen & ~(&stall_cycles)) begin
+      stall_cycles <= stall_cycles + 32'd1;
+    end
+  end
+
   // writer status
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ru a/rtl/csr_slave.sv b/rtl/csr_slave.sv
--- a/rtl/csr_slave.sv
+++ b/rtl/csr_slave.sv
@@ -39,6 +39,7 @@
   input  logic [CHUNK_WIDTH-1:0] chunks_used,
   input  logic [31:0] prim_count,
   input  logic [31:0] entry_count,
+  input  logic [31:0] stall_cycles,
   input  logic ev_done,
   input  logic ev_overflow,
   input  logic ev_l2_error
@@ -58,6 +59,7 @@
   localparam logic [9:0] WORD_ENTRIES = 10'h007;
   localparam logic [9:0] WORD_IRQ_ENABLE = 10'h008;
   localparam logic [9:0] WORD_IRQ_STATUS = 10'h009;
+  localparam logic [9:0] WORD_STALLS = 10'h00A;
 
   typedef enum logic [2:0] {
     READ_ADDRESS,
@@ -229,6 +231,7 @@
       WORD_ENTRIES: register_data = entry_count;
       WORD_IRQ_ENABLE: register_data = {29'b0, irq_enable};
       WORD_IRQ_STATUS: register_data = {29'b0, irq_status};
+      WORD_STALLS: register_data = stall_cycles;
       default: register_data = '0;
     endcase
   end
diff -ru a/rtl/tile_binner.sv b/rtl/tile_binner.sv
--- a/rtl/tile_binner.sv
+++ b/rtl/tile_binner.sv
@@ -134,6 +134,11 @@
     .coder_ready  (coder_ready)
   );
 
+  // a descriptor waiting at the port
+  logic intake_stall;
+
+  assign intake_stall = desc_valid & ~desc_ready;
+
   // coder to walker
   logic coded_valid;
   coded_t coded;
@@ -351,6 +356,7 @@
   logic [5:0] status;
   logic [31:0] prim_count;
   logic [31:0] entry_count;
+  logic [31:0] stall_cycles;
   logic ev_done;
   logic ev_overflow;
   logic ev_l2_error;
@@ -367,6 +373,7 @@
     .csr_ptr_bin      (csr_ptr_bin),
     .intake_accept    (intake_accept),
     .intake_accept_last(intake_accept_last),
+    .intake_stall     (intake_stall),
     .bank_append      (bank_append),
     .frame_done       (frame_done),
     .overflow         (overflow),
@@ -381,6 +388,7 @@
     .status           (status),
     .prim_count       (prim_count),
     .entry_count      (entry_count),
+    .stall_cycles     (stall_cycles),
     .ev_done          (ev_done),
     .ev_overflow      (ev_overflow),
     .ev_l2_error      (ev_l2_error)
@@ -421,6 +429,7 @@
     .chunks_used      (chunks_used),
     .prim_count       (prim_count),
     .entry_count      (entry_count),
+    .stall_cycles     (stall_cycles),
     .ev_done          (ev_done),
     .ev_overflow      (ev_overflow),
     .ev_l2_error      (ev_l2_error)
