--- a/tb/crepe_hse_tb.sv
+++ b/tb/crepe_hse_tb.sv
@@ -251,6 +251,20 @@
   // Pass events
   longint pass_rise_cycles [$];
 
+  // Arms held through a replay
+  localparam int REPLAY_ARM_EARLY      = 0;
+  localparam int REPLAY_ARM_AT         = 1;
+  localparam int REPLAY_ARM_H_RESET    = 2;
+  localparam int REPLAY_ARM_Q_RESET    = 3;
+  localparam int REPLAY_ARM_CORE_RESET = 4;
+
+  int          replay_pass_edge = -1;
+  int          arm_response_delay = 0;
+  bit          snapshot_negated = 1'b0;
+  logic [63:0] case_first_word;
+  bit          negated_powers_read = 1'b0;
+  logic [31:0] negated_powers [NUM_CHANNELS * 8];
+
   // Register table
   typedef struct {
     logic [11:0] address;
@@ -1971,6 +1985,313 @@
       compare_powers(0);
     endtask
 
+    // Check the powers that a replay dumped
+    // With word 0 negated at least one power must differ from the case's,
+    // because a lost first word would otherwise not show. Every such snapshot
+    // must give the powers of the first.
+    static task automatic check_replayed_powers(input bit negated);
+      logic [15:0] mask;
+      int differ;
+      if (!negated) begin
+        compare_powers(0);
+      end else begin
+        mask = expected_words[12][15:0];
+        differ = 0;
+        for (int index = 0; index < design_channels * 8; index++) begin
+          logic [31:0] data;
+          bit changed;
+          changed = 1'b0;
+          if (mask[index / 8]) begin
+            read_register(power_address(index / 8, index % 8), data);
+            if (negated_powers_read)
+              expect_equal($sformatf("channel %0d power %0d with word 0 negated", index / 8, index % 8),
+                           data, negated_powers[index]);
+            negated_powers[index] = data;
+            changed = data != expected_words[320 + index][31:0];
+          end
+          if (changed) differ++;
+        end
+        if (differ == 0)
+          fail("every power is the case's after a capture with word 0 negated, so word 0 was lost or is not seen");
+        negated_powers_read = 1'b1;
+        step($sformatf("%0d powers differ from the case's with word 0 negated", differ));
+      end
+    endtask
+
+    // Arm a capture while a pass cut by an h reset replays
+    // The pass starts on a clk_q edge, so its replay ends on the same root
+    // edge in every trial, and edges are counted from that start. The early
+    // arm finds the clk_q edge that passes a held arm. The other trials
+    // expect the first clk_q edge after the write response at which rst_q is
+    // 0 and, unless a core reset has stopped the replay, not before that edge.
+    // Each capture differs from the snapshot before it in word 0 alone. A
+    // replay can only cost the first words of a capture, so any loss leaves
+    // the old snapshot whole, and its powers differ.
+    static task automatic arm_in_replay_trial(input int kind, input int offset);
+      longint      base;
+      int          start_edge;
+      int          response_edge;
+      int          ready_edge;
+      int          pass_edge;
+      int          expected_pass;
+      int          expected_ready;
+      int          last_q_edge;
+      int          assert_edge;
+      int          release_edge;
+      int          set_edge;
+      int          fall_edge;
+      int          q_after;
+      bit          arm_started;
+      bit          watching;
+      bit          replayed_negated;
+      logic [1:0]  response;
+      bit          lost;
+      logic [31:0] status;
+      logic [31:0] causes;
+      string       name;
+      case (kind)
+        REPLAY_ARM_EARLY:      name = "arm 8 clk_h cycles after an h reset";
+        REPLAY_ARM_AT:         name = $sformatf("arm response %0d root edges from the replay's clk_q edge", offset);
+        REPLAY_ARM_H_RESET:    name = "h reset while the arm is held";
+        REPLAY_ARM_Q_RESET:    name = "q reset across the replay's end";
+        default:               name = "core reset while the arm is held";
+      endcase
+      step($sformatf("ARM_CAPTURE in a replay: %s", name));
+      replayed_negated = snapshot_negated;
+      gap_percent = 0;
+      start_edge = -1;
+      response_edge = -1;
+      ready_edge = -1;
+      pass_edge = -1;
+      expected_pass = -1;
+      expected_ready = -1;
+      last_q_edge = -1;
+      assert_edge = -1;
+      release_edge = -1;
+      set_edge = -1;
+      fall_edge = -1;
+      q_after = 0;
+      arm_started = 1'b0;
+      watching = 1'b1;
+
+      // Start a pass on a clk_q edge and cut it 200 clk_h cycles in
+      q_tick();
+      base = core_cycle;
+      axi_write_now(CMD_ADDRESS, CMD_PASS, 4'hF, response, lost);
+      if (lost)
+        fail("PASS before the h reset lost");
+      expect_equal("response to PASS before the h reset", response, OKAY);
+      h_ticks(200);
+      pulse_resets(1'b0, 1'b1, 1'b0, 0, 1'b0, 32'h0);
+
+      fork
+        begin
+          if (kind == REPLAY_ARM_AT) begin
+            write_register(IRQ_ENABLE_ADDRESS, IRQ_ALL);
+            write_case_registers();
+            while (int'(core_cycle - base) < replay_pass_edge + offset - arm_response_delay)
+              h_tick();
+          end else begin
+            h_ticks(8);
+          end
+
+          // Arm the other content
+          snapshot_words[0] = snapshot_negated ? case_first_word : case_first_word ^ 64'hAAAAAAAAAAAAAAAA;
+          words_taken = 0;
+          capture_state = CAPTURE_ARMED;
+          start_edge = int'(core_cycle - base);
+          arm_started = kind != REPLAY_ARM_H_RESET && kind != REPLAY_ARM_CORE_RESET;
+          axi_write_now(CMD_ADDRESS, CMD_ARM_CAPTURE, 4'hF, response, lost);
+          if (lost)
+            fail("ARM_CAPTURE in a replay lost");
+          expect_equal("response to ARM_CAPTURE in a replay", response, OKAY);
+          if (kind != REPLAY_ARM_AT) begin
+            write_register(IRQ_ENABLE_ADDRESS, IRQ_ALL);
+            write_case_registers();
+          end
+
+          case (kind)
+            REPLAY_ARM_EARLY: begin
+              read_register(STATUS_ADDRESS, status);
+              expect_equal("STATUS.CAPTURING with the arm held", status[STATUS_CAPTURING], 1'b1);
+              expect_equal("STATUS.SNAPSHOT_VALID with the arm held", status[STATUS_SNAPSHOT_VALID], 1'b0);
+              expect_refusal("ARM_CAPTURE with an arm held", CMD_ADDRESS, CMD_ARM_CAPTURE);
+            end
+            REPLAY_ARM_H_RESET: begin
+              h_ticks(100);
+              capture_state = CAPTURE_IDLE;
+              pulse_resets(1'b0, 1'b1, 1'b0, $urandom_range(3), 1'b0, 32'h0);
+              h_ticks(8);
+              read_register(STATUS_ADDRESS, status);
+              read_register(IRQ_STATUS_ADDRESS, causes);
+              expect_equal("STATUS.CAPTURING after an h reset lost the held arm", status[STATUS_CAPTURING], 1'b0);
+              expect_equal("STATUS.SNAPSHOT_VALID after an h reset lost the held arm",
+                           status[STATUS_SNAPSHOT_VALID], 1'b0);
+              expect_equal("STATUS.CAPTURE_ERROR after an h reset lost the held arm",
+                           status[STATUS_CAPTURE_ERROR], 1'b0);
+              expect_equal("IRQ_STATUS after an h reset lost the held arm", causes & IRQ_ALL, 32'h0);
+              write_register(IRQ_ENABLE_ADDRESS, IRQ_ALL);
+              write_case_registers();
+
+              // Arm again, to be held until the same end
+              words_taken = 0;
+              capture_state = CAPTURE_ARMED;
+              start_edge = int'(core_cycle - base);
+              arm_started = 1'b1;
+              axi_write_now(CMD_ADDRESS, CMD_ARM_CAPTURE, 4'hF, response, lost);
+              if (lost)
+                fail("ARM_CAPTURE after the second h reset lost");
+              expect_equal("response to ARM_CAPTURE after the second h reset", response, OKAY);
+            end
+            REPLAY_ARM_Q_RESET: begin
+              while (int'(core_cycle - base) < replay_pass_edge - 7) begin
+                @(posedge clk_in);
+                #(period_ns * 0.3);
+              end
+              rst_q_n = 1'b0;
+              -> drive_changed;
+              assert_edge = int'(core_cycle - base);
+              repeat (Q_RESET_CYCLES) @(posedge clk_in);
+              #(period_ns * 0.2);
+              rst_q_n = 1'b1;
+              -> drive_changed;
+              release_edge = int'(core_cycle - base);
+            end
+            REPLAY_ARM_CORE_RESET: begin
+              h_ticks(300);
+              read_register(STATUS_ADDRESS, status);
+              expect_equal("STATUS.CAPTURING with the arm held before a core reset", status[STATUS_CAPTURING], 1'b1);
+              pulse_resets(1'b1, 1'b0, 1'b0, $urandom_range(3), 1'b0, 32'h0);
+              h_ticks(16);
+              write_register(IRQ_ENABLE_ADDRESS, IRQ_ALL);
+              read_register(STATUS_ADDRESS, status);
+              expect_equal("STATUS.CAPTURING after a core reset in a replay", status[STATUS_CAPTURING], 1'b0);
+              expect_equal("STATUS.SNAPSHOT_VALID after a core reset in a replay", status[STATUS_SNAPSHOT_VALID], 1'b0);
+              expect_equal("STATUS.BUSY after a core reset in a replay", status[STATUS_BUSY], 1'b0);
+              write_case_registers();
+              write_shadow_words(0);
+
+              // Arm again, to be passed at once
+              words_taken = 0;
+              capture_state = CAPTURE_ARMED;
+              start_edge = int'(core_cycle - base);
+              arm_started = 1'b1;
+              axi_write_now(CMD_ADDRESS, CMD_ARM_CAPTURE, 4'hF, response, lost);
+              if (lost)
+                fail("ARM_CAPTURE after a core reset lost");
+              expect_equal("response to ARM_CAPTURE after a core reset", response, OKAY);
+            end
+            default: ;
+          endcase
+        end
+
+        // Watch the arm's response, the clk_q edges and smp_ready
+        while (watching) begin
+          int index;
+          bit q_edge;
+          @(posedge clk_in);
+          #(period_ns * 0.1);
+          index = int'(core_cycle - base);
+          q_edge = clk_q_out === 1'b1;
+          if (arm_started && response_edge < 0 && index > start_edge && s_axi_bvalid === 1'b1)
+            response_edge = index;
+          if (ready_edge < 0 && smp_ready === 1'b1) begin
+            ready_edge = index;
+            pass_edge = last_q_edge;
+          end
+          if (q_edge) begin
+            if (assert_edge >= 0 && set_edge < 0 && index > assert_edge)
+              set_edge = index;
+            if (release_edge >= 0 && index > release_edge) begin
+              q_after++;
+              if (q_after == 3)
+                fall_edge = index;
+            end
+            if (expected_pass >= 0 && expected_ready < 0 && index > expected_pass)
+              expected_ready = index;
+            if (kind != REPLAY_ARM_EARLY && expected_pass < 0 && response_edge >= 0 && index > response_edge
+                && (kind == REPLAY_ARM_CORE_RESET || index >= replay_pass_edge)
+                && !(set_edge >= 0 && index > set_edge && (fall_edge < 0 || index <= fall_edge)))
+              expected_pass = index;
+            last_q_edge = index;
+          end
+          watching = index < 12000 && (ready_edge < 0 || (kind != REPLAY_ARM_EARLY && expected_ready < 0));
+        end
+      join
+
+      // Check where the arm was passed
+      if (ready_edge < 0)
+        fail($sformatf("smp_ready still 0 12000 root edges after PASS (%s)", name));
+      if (kind == REPLAY_ARM_EARLY) begin
+        if (ready_edge <= 4096)
+          fail($sformatf("smp_ready rose %0d root edges after PASS, before the replay of 4096 core cycles can end",
+                         ready_edge));
+        replay_pass_edge = pass_edge;
+        arm_response_delay = response_edge - start_edge;
+      end else begin
+        if (kind == REPLAY_ARM_AT)
+          expect_equal("root edge of the ARM_CAPTURE response", response_edge, replay_pass_edge + offset);
+        expect_equal($sformatf("root edge at which smp_ready rose with the response at %0d (%s)", response_edge, name),
+                     ready_edge, expected_ready);
+      end
+      step($sformatf("arm response at root edge %0d, passed on the clk_q edge at %0d, smp_ready from %0d",
+                     response_edge, pass_edge, ready_edge));
+
+      // Check the capture and the content that the replay dumped
+      finish_capture();
+      read_register(STATUS_ADDRESS, status);
+      expect_equal($sformatf("STATUS.CAPTURE_ERROR after a capture armed in a replay (%s)", name),
+                   status[STATUS_CAPTURE_ERROR], 1'b0);
+      snapshot_negated = !snapshot_negated;
+      if (kind != REPLAY_ARM_CORE_RESET)
+        check_replayed_powers(replayed_negated);
+    endtask
+
+    // Run an uncut pass from a clk_q edge and check the replayed content
+    // Its pass-done comes after its replay's last cycle, which bounds the
+    // clk_q edge that passes a held arm from above.
+    static task automatic arm_in_replay_uncut_pass();
+      longint      base;
+      longint      rise;
+      logic [31:0] causes;
+      logic [1:0]  response;
+      bit          lost;
+      q_tick();
+      base = core_cycle;
+      axi_write_now(CMD_ADDRESS, CMD_PASS, 4'hF, response, lost);
+      if (lost)
+        fail("uncut PASS lost");
+      expect_equal("response to the uncut PASS", response, OKAY);
+      wait_interrupt(20000, causes, rise);
+      expect_equal("interrupt of the uncut pass", causes & IRQ_ALL, IRQ_PASS);
+      if (replay_pass_edge - 7 >= int'(rise - base))
+        fail($sformatf("held arms passed on the clk_q edge at %0d, 7 or more root edges after the pass-done at %0d",
+                       replay_pass_edge, rise - base));
+      step($sformatf("uncut pass done at root edge %0d, held arms passed at %0d", rise - base, replay_pass_edge));
+      check_replayed_powers(snapshot_negated);
+    endtask
+
+    // Arm captures around the end of a replay
+    static task automatic arm_in_replay();
+      step("ARM_CAPTURE while a pass cut by an h reset replays");
+      case_first_word = snapshot_words[0];
+      snapshot_negated = 1'b0;
+      negated_powers_read = 1'b0;
+      write_register(IRQ_ENABLE_ADDRESS, IRQ_ALL);
+      arm_in_replay_trial(REPLAY_ARM_EARLY, 0);
+      for (int offset = -6; offset <= 0; offset += 2)
+        arm_in_replay_trial(REPLAY_ARM_AT, offset);
+      arm_in_replay_trial(REPLAY_ARM_H_RESET, 0);
+      arm_in_replay_trial(REPLAY_ARM_Q_RESET, 0);
+
+      // Check the snapshots on each side of a core reset by uncut passes
+      // The core reset stops the replay before its dump.
+      arm_in_replay_uncut_pass();
+      arm_in_replay_trial(REPLAY_ARM_CORE_RESET, 0);
+      arm_in_replay_uncut_pass();
+      snapshot_words[0] = case_first_word;
+    endtask
+
     // Reset q while the predictor reads the orbit memory
     static task automatic reset_q_during_predict();
       logic [31:0] causes;
@@ -2117,6 +2438,7 @@
       reset_during_pass(1'b0, 1'b1, 1'b0);
       check_engine();
       capture_after_h_reset_in_pass();
+      arm_in_replay();
       reset_during_pass(1'b1, 1'b0, 1'b0);
       check_engine();
       reset_q_during_predict();
@@ -2827,7 +3149,7 @@
 
       // Watchdog
       // The search run takes about 1.3 ms for the 294 passes of its last
-      // case, and every other run under 160 us, so a hung mutant ends within
+      // case, and every other run under 220 us, so a hung mutant ends within
       // seconds.
       watchdog_ns = test_name == "search" ? 2000000 : 400000;
       fork
