diff -ruN a/rtl/butterfly_partition.sv b/rtl/butterfly_partition.sv
--- a/rtl/butterfly_partition.sv
+++ b/rtl/butterfly_partition.sv
@@ -94,6 +94,7 @@
   logic       beat_start;
   logic [4:0] beat_slot;
   logic       update_block;
+  logic       early_start;
   logic       framing_error;
 
   assign halted = init_busy | bist_busy;
@@ -108,6 +109,7 @@
     .beat_start       (beat_start),
     .beat_slot        (beat_slot),
     .update_block     (update_block),
+    .early_start      (early_start),
     .framing_error    (framing_error)
   );
 
@@ -341,6 +343,7 @@
   logic [4:0]  tap_slot;
   logic [1:0]  tap_index;
   logic        tap_done;
+  logic        tap_failed;
   logic [31:0] tap_data;
 
   partition_registers u_registers (
@@ -372,6 +375,7 @@
     .tap_slot          (tap_slot),
     .tap_index         (tap_index),
     .tap_done          (tap_done),
+    .tap_failed        (tap_failed),
     .tap_data          (tap_data),
     .response_valid    (reg_rsp_valid),
     .response_error    (reg_rsp_error),
@@ -389,6 +393,7 @@
     .beat             (beat),
     .beat_slot        (beat_slot),
     .update_in_flight (update_in_flight),
+    .early_start      (early_start),
     .read             (readback_read),
     .read_shadow      (readback_shadow),
     .read_high        (readback_high),
@@ -396,6 +401,7 @@
     .active_word      (active_word),
     .shadow_word      (shadow_word),
     .done             (tap_done),
+    .failed           (tap_failed),
     .data             (tap_data)
   );
 
diff -ruN a/rtl/partition_framing.sv b/rtl/partition_framing.sv
--- a/rtl/partition_framing.sv
+++ b/rtl/partition_framing.sv
@@ -14,6 +14,7 @@
   output logic       beat_start,
   output logic [4:0] beat_slot,
   output logic       update_block,
+  output logic       early_start,
   output logic       framing_error
 );
 
@@ -24,7 +25,6 @@
   logic [1:0] block_number_q;
 
   logic       offered;
-  logic       early_start;
   logic       missing_start;
 
   assign offered = bins_valid & ~halted;
diff -ruN a/rtl/partition_registers.sv b/rtl/partition_registers.sv
--- a/rtl/partition_registers.sv
+++ b/rtl/partition_registers.sv
@@ -39,6 +39,7 @@
   output logic [4:0]               tap_slot,
   output logic [1:0]               tap_index,
   input  logic                     tap_done,
+  input  logic                     tap_failed,
   input  logic [31:0]              tap_data,
 
   // response
@@ -163,7 +164,8 @@
     endcase
   end
 
-  // TAP reads answer later, everything else two cycles after the request
+  // TAP reads answer later, everything else two cycles after the request; a TAP read that an early
+  // block start cuts off answers with an error and data 0
   logic immediate;
 
   assign tap_request = request_answer & ~request_write & tap_window;
@@ -178,8 +180,8 @@
       response_error <= 1'b0;
       response_data <= 32'd0;
     end else begin
-      response_valid <= immediate | tap_done;
-      response_error <= immediate & ~mapped;
+      response_valid <= immediate | tap_done | tap_failed;
+      response_error <= (immediate & ~mapped) | tap_failed;
       if (tap_done) begin
         response_data <= tap_data;
       end else if (immediate && !request_write && mapped) begin
diff -ruN a/rtl/tap_readback.sv b/rtl/tap_readback.sv
--- a/rtl/tap_readback.sv
+++ b/rtl/tap_readback.sv
@@ -13,6 +13,7 @@
   input  logic         beat,
   input  logic [4:0]   beat_slot,
   input  logic         update_in_flight,
+  input  logic         early_start,
 
   // read of its own
   output logic         read,
@@ -24,6 +25,7 @@
   input  logic [127:0] active_word,
   input  logic [127:0] shadow_word,
   output logic         done,
+  output logic         failed,
   output logic [31:0]  data
 );
 
@@ -41,6 +43,7 @@
   logic [1:0] want_tap;
   logic       share;
   logic       serve;
+  logic       cut;
   logic [127:0] word;
 
   assign waiting = pending_q | request;
@@ -56,12 +59,17 @@
   assign read_high = want_tap[1];
   assign read_slot = want_slot;
 
+  // an early block start restarts the butterfly's reads at bin slot 0, so they may never reach the
+  // requested slot; a read still waiting then ends with an error response
+  assign cut = waiting & early_start & ~serve;
+  assign failed = cut;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pending_q <= 1'b0;
       served_q <= 1'b0;
     end else begin
-      pending_q <= waiting & ~serve;
+      pending_q <= waiting & ~serve & ~cut;
       served_q <= serve;
     end
   end
