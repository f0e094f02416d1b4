--- a/rtl/crepe_axi_regs.sv
+++ b/rtl/crepe_axi_regs.sv
@@ -57,6 +57,7 @@
   input  logic [15:0] seq_search_result,
   input  logic        seq_done_event,
   input  logic        seq_pass_event,
+  input  logic        pass_active,
 
   input  logic        capturing,
   input  logic [10:0] capture_count,
@@ -174,6 +175,7 @@
   logic        capture_aborted_seen;
   logic        arm_pending;
   logic [2:0]  arm_trail;
+  logic        arm_release;
   logic        capture_taken;
   logic        capture_view;
   logic        snapshot_valid;
@@ -492,12 +494,18 @@
         cmd_error <= channel_refused;
       end
 
-      if (q_last && arm_pending && !arm_capture && !rst_q) begin
+      if (arm_release) begin
         arm_pending <= 1'b0;
       end
     end
   end
 
+  // Pass the arm on once a cut pass has been replayed
+  // After a reset of this domain alone the core domain replays the cut pass
+  // to its end and stores no capture word meanwhile, so the arm waits for
+  // pass_active to fall.
+  assign arm_release = q_last && arm_pending && !arm_capture && !rst_q && !pass_active;
+
   // Hold the capture arm for one q cycle
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -506,7 +514,7 @@
     end else begin
       arm_trail <= {arm_trail[1:0], arm_capture};
       if (q_last) begin
-        arm_capture <= arm_pending && !arm_capture && !rst_q;
+        arm_capture <= arm_release;
       end
     end
   end
--- a/rtl/crepe_hse.sv
+++ b/rtl/crepe_hse.sv
@@ -535,6 +535,7 @@
     .seq_search_result    (seq_search_result),
     .seq_done_event       (seq_done_event),
     .seq_pass_event       (seq_pass_event),
+    .pass_active          (pass_active),
     .capturing            (capturing),
     .capture_count        (capture_count),
     .capture_done         (capture_done),
