--- a/rtl/crepe_axi_regs.sv
+++ b/rtl/crepe_axi_regs.sv
@@ -176,6 +176,7 @@
   logic        arm_pending;
   logic [2:0]  arm_trail;
   logic        arm_release;
+  logic        arm_taken;
   logic        capture_taken;
   logic        capture_view;
   logic        snapshot_valid;
@@ -287,6 +288,13 @@
       capture_count_h <= capture_count;
       capture_aborted_h <= capture_aborted;
       capture_aborted_seen <= capture_aborted_h;
+      // The ingest clears its flag on the edge that takes the arm, and a
+      // reset from that edge on can set it again unseen, so the copy is
+      // cleared on that edge too.
+      if (arm_taken) begin
+        capture_aborted_h <= 1'b0;
+        capture_aborted_seen <= 1'b0;
+      end
     end
   end
 
@@ -494,7 +502,7 @@
         cmd_error <= channel_refused;
       end
 
-      if (arm_release) begin
+      if (arm_taken) begin
         arm_pending <= 1'b0;
       end
     end
@@ -506,6 +514,12 @@
   // pass_active to fall.
   assign arm_release = q_last && arm_pending && !arm_capture && !rst_q && !pass_active;
 
+  // Keep the arm until the ingest takes it
+  // The ingest takes the arm on the q edge after the one that passes it,
+  // unless the q domain is in reset from the passing edge on. The arm then
+  // stays pending and is passed again after the reset.
+  assign arm_taken = q_last && arm_capture && !rst_q;
+
   // Hold the capture arm for one q cycle
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/crepe_seq.sv
+++ b/rtl/crepe_seq.sv
@@ -121,6 +121,7 @@
   logic        end_done;
 
   // Derived conditions
+  logic        settled;
   logic        pipeline;
   logic        searching;
   logic        pred_more;
@@ -138,6 +139,20 @@
   logic [12:0] sol_offset_next;
 
   assign pipeline = (state == SEARCH) || (state == ITERATE);
+
+  // Drop an ABORT once the outcome is settled
+  // The finish writes the result words from the SOLVE cycle that starts it,
+  // and DRAIN with no code and no search hit follows a finish or a predictor
+  // that ended without an error. A PASS command ends with BUSY falling. The
+  // net is kept because release 1.3's ECO reads it in place of cmd_abort.
+  (* keep *) logic abort_request;
+
+  assign abort_request = cmd_abort && !settled;
+  assign settled = (state == FINISH)
+                || ((state == PASS) && pass_done)
+                || ((state == SOLVE) && sol_done && (sol_fail_code == 4'd0) && sol_converged)
+                || ((state == PREDICT) && pred_done && !pred_error)
+                || ((state == DRAIN) && (end_code == 4'd0) && !search_hit);
   assign searching = (state == SEARCH);
 
   // Size the groups
@@ -547,7 +562,7 @@
       endcase
 
       // Abort after the pass in progress
-      if (cmd_abort && busy && (state != TAIL)) begin
+      if (abort_request && busy && (state != TAIL)) begin
         state <= DRAIN;
         pass_abort <= 1'b1;
         pass_req <= 1'b0;
--- a/rtl/crepe_solver.sv
+++ b/rtl/crepe_solver.sv
@@ -538,6 +538,18 @@
   assign correction_rounded = (SCALED_WIDTH+1)'(scaled) + 29'sd128;
   assign correction         = correction_rounded[SCALED_WIDTH:8];
 
+  // Send a finish access again after an error
+  // The finish writes the result words one at a time, so ending at an error
+  // would leave them part new and part old. The orbit memory answers with an
+  // error only while the q domain is in reset, since the finish's addresses
+  // are in range, so the answer ends the wait and the access is sent again
+  // at the next q edge. The net is kept because release 1.3's ECO reads it
+  // in place of memory_waiting.
+  (* keep *) logic waiting;
+
+  assign waiting = memory_waiting && !((state == MEMORY) && (operation == OP_FINISH)
+                                       && mem_rsp_error && (mem_rsp_tag == mem_req_tag));
+
   // Memory address and data of the access
   logic [10:0] access_address;
   logic [63:0] access_data;
@@ -575,8 +587,8 @@
   logic memory_done;
   logic last_access;
 
-  assign launch      = (state == MEMORY) && !memory_waiting && q_last;
-  assign memory_done = (state == MEMORY) && memory_waiting && !q_last && (mem_rsp_tag == mem_req_tag);
+  assign launch      = (state == MEMORY) && !waiting && q_last;
+  assign memory_done = (state == MEMORY) && waiting && !q_last && (mem_rsp_tag == mem_req_tag);
 
   always_comb begin
     case (operation)
@@ -602,7 +614,7 @@
         mem_req_addr   <= access_address;
         mem_req_wdata  <= access_data;
         memory_waiting <= 1'b1;
-      end else if (memory_done) begin
+      end else if (memory_done || !waiting) begin
         memory_waiting <= 1'b0;
       end
     end
