--- a/tb/crepe_hse_tb.sv
+++ b/tb/crepe_hse_tb.sv
@@ -251,6 +251,29 @@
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
+  int          replay_outcome = 0;
+  int          arm_response_delay = 0;
+  bit          snapshot_negated = 1'b0;
+  logic [63:0] case_first_word;
+  bit          negated_powers_read = 1'b0;
+  logic [31:0] negated_powers [NUM_CHANNELS * 8];
+
+  // Arms after the engine stops
+  localparam int STOP_MEMORY = 0;
+  localparam int STOP_ABORT  = 1;
+  localparam int STOP_Q_RESET_CYCLES = 600;
+
+  int stop_pass_edge = -1;
+  int stop_done_edge [2] = '{-1, -1};
+
   // Register table
   typedef struct {
     logic [11:0] address;
@@ -1210,6 +1233,229 @@
       write_register(IRQ_ENABLE_ADDRESS, IRQ_ALL);
     endtask
 
+    // Registers for the stopped searches
+    // No channel can pass the threshold, so the search runs its passes back
+    // to back until it is stopped.
+    static task automatic stop_registers();
+      write_case_registers();
+      write_register(CTRL_ADDRESS, 32'h0);
+      write_register(THRESHOLD_ADDRESS, 32'hFFFFFFFF);
+      write_register(SEARCH_WINDOW_ADDRESS, 32'd4);
+    endtask
+
+    // Stop a search and arm a capture just after BUSY falls
+    // A q reset of 600 root cycles, longer than the predictor takes for one
+    // satellite, starts after the first pass-done and so catches the
+    // predictor reading orbits for the third pass while the second replays.
+    // ABORT comes 600 root cycles before the first pass-done, with the second
+    // pass queued.
+    // START is written on a clk_q edge, so both runs of a kind stop on the
+    // same root edge. The first run records the edge on which BUSY fell, one
+    // clk_h cycle before irq rose, and the second arms in the clk_h cycle
+    // that starts on that edge.
+    static task automatic stop_trial(input int kind, input bit timed);
+      longint      base;
+      int          pass_edge;
+      int          done_edge;
+      int          start_edge;
+      int          response_edge;
+      int          ready_edge;
+      int          expected_pass;
+      int          expected_ready;
+      int          passes;
+      bit          done_watch;
+      bit          arm_started;
+      bit          watching;
+      logic [1:0]  response;
+      bit          lost;
+      logic [31:0] status;
+      logic [31:0] count;
+      logic [31:0] causes;
+      longint      rise;
+      string       name;
+      string       when;
+      string       stop;
+      if (kind == STOP_ABORT)
+        name = "ABORT with a queued pass";
+      else
+        name = "memory error with a pass in flight";
+      if (timed)
+        when = "in the first clk_h cycle";
+      else
+        when = "two clk_h cycles";
+      step($sformatf("ARM_CAPTURE %s after BUSY falls: %s", when, name));
+      passes = kind == STOP_ABORT ? 1 : 2;
+      pass_edge = -1;
+      done_edge = -1;
+      start_edge = -1;
+      response_edge = -1;
+      ready_edge = -1;
+      expected_pass = -1;
+      expected_ready = -1;
+      done_watch = kind == STOP_ABORT;
+      arm_started = 1'b0;
+      watching = 1'b1;
+      snapshot_words[0] = timed ? case_first_word : case_first_word ^ 64'hAAAAAAAAAAAAAAAA;
+      write_register(IRQ_ENABLE_ADDRESS, kind == STOP_ABORT ? IRQ_DONE : IRQ_PASS);
+      write_register(IRQ_STATUS_ADDRESS, IRQ_ALL);
+
+      // Start on a clk_q edge
+      q_tick();
+      base = core_cycle;
+      axi_write_now(CMD_ADDRESS, CMD_START, 4'hF, response, lost);
+      if (lost)
+        fail("START of a search to stop lost");
+      expect_equal("response to START of a search to stop", response, OKAY);
+
+      fork
+        begin
+          if (kind == STOP_ABORT) begin
+            while (int'(core_cycle - base) < stop_pass_edge - 600)
+              h_tick();
+            stop = $sformatf("ABORT from root edge %0d", int'(core_cycle - base));
+            axi_write_now(CMD_ADDRESS, CMD_ABORT, 4'hF, response, lost);
+            if (lost)
+              fail("ABORT in a search lost");
+            expect_equal("response to ABORT in a search", response, OKAY);
+          end else begin
+            wait (pass_edge >= 0);
+            write_register(IRQ_ENABLE_ADDRESS, IRQ_DONE);
+            while (int'(core_cycle - base) < pass_edge + 16) begin
+              @(posedge clk_in);
+              #(period_ns * 0.3);
+            end
+            rst_q_n = 1'b0;
+            -> drive_changed;
+            repeat (STOP_Q_RESET_CYCLES) @(posedge clk_in);
+            #(period_ns * 0.2);
+            rst_q_n = 1'b1;
+            -> drive_changed;
+            stop = $sformatf("first pass-done at root edge %0d, rst_q_n low from %0d to %0d", pass_edge, pass_edge + 16,
+                             int'(core_cycle - base));
+            h_ticks(8);
+            done_watch = 1'b1;
+          end
+
+          // Check that the engine still waits for a pass
+          read_register(PASS_COUNT_ADDRESS, count);
+          expect_equal($sformatf("PASS_COUNT once the engine is told to stop (%s)", name), count, passes - 1);
+          read_register(STATUS_ADDRESS, status);
+          expect_equal($sformatf("STATUS.BUSY once the engine is told to stop (%s)", name), status[STATUS_BUSY], 1'b1);
+        end
+
+        // Arm after BUSY falls
+        begin
+          if (timed) begin
+            while (int'(core_cycle - base) < stop_done_edge[kind] - 2) begin
+              @(posedge clk_in);
+              #(drive_ns);
+            end
+          end else begin
+            wait (done_edge >= 0);
+            h_ticks(2);
+          end
+          words_taken = 0;
+          capture_state = CAPTURE_ARMED;
+          gap_percent = 0;
+          start_edge = int'(core_cycle - base);
+          arm_started = 1'b1;
+          axi_write_now(CMD_ADDRESS, CMD_ARM_CAPTURE, 4'hF, response, lost);
+          if (lost)
+            fail("ARM_CAPTURE after BUSY fell lost");
+          expect_equal($sformatf("response to ARM_CAPTURE after BUSY fell (%s)", name), response, OKAY);
+        end
+
+        // Watch irq, the arm's response and smp_ready
+        while (watching) begin
+          int index;
+          @(posedge clk_in);
+          #(period_ns * 0.1);
+          index = int'(core_cycle - base);
+          if (kind == STOP_MEMORY && pass_edge < 0 && irq === 1'b1)
+            pass_edge = index;
+          if (done_watch && done_edge < 0 && irq === 1'b1)
+            done_edge = index;
+          if (arm_started && response_edge < 0 && index > start_edge && s_axi_bvalid === 1'b1)
+            response_edge = index;
+          if (arm_started && ready_edge < 0 && smp_ready === 1'b1)
+            ready_edge = index;
+          if (clk_q_out === 1'b1) begin
+            if (expected_pass >= 0 && expected_ready < 0 && index > expected_pass)
+              expected_ready = index;
+            if (expected_pass < 0 && response_edge >= 0 && index > response_edge)
+              expected_pass = index;
+          end
+          watching = index < 40000 && !(ready_edge >= 0 && expected_ready >= 0);
+        end
+      join
+
+      // Check the stop
+      if (kind == STOP_MEMORY) begin
+        if (timed)
+          expect_equal("root edge of the first pass-done after START", pass_edge, stop_pass_edge);
+        stop_pass_edge = pass_edge;
+      end
+      if (timed)
+        expect_equal($sformatf("root edge of the DONE interrupt (%s)", name), done_edge, stop_done_edge[kind]);
+      stop_done_edge[kind] = done_edge;
+      read_register(STATUS_ADDRESS, status);
+      expect_equal($sformatf("STATUS.BUSY after the stop (%s)", name), status[STATUS_BUSY], 1'b0);
+      expect_equal($sformatf("STATUS.FAIL_CODE after the stop (%s)", name), status[7:4],
+                   kind == STOP_ABORT ? 4'd7 : 4'd5);
+      expect_equal($sformatf("STATUS.CMD_ERROR after ARM_CAPTURE after the stop (%s)", name),
+                   status[STATUS_CMD_ERROR], 1'b0);
+      expect_equal($sformatf("STATUS.CAPTURING after ARM_CAPTURE after the stop (%s)", name),
+                   status[STATUS_CAPTURING], 1'b1);
+      check_register($sformatf("PASS_COUNT after the stop (%s)", name), PASS_COUNT_ADDRESS, passes, 32'hFFFF);
+      check_register($sformatf("IRQ_STATUS after the stop (%s)", name), IRQ_STATUS_ADDRESS, IRQ_DONE | IRQ_PASS, 32'hF);
+
+      // Check where the arm was passed
+      if (ready_edge < 0 || expected_ready < 0)
+        fail($sformatf("smp_ready still 0 after ARM_CAPTURE after the stop (%s)", name));
+      expect_equal($sformatf("root edge at which smp_ready rose with the response at %0d (%s)", response_edge, name),
+                   ready_edge, expected_ready);
+      step($sformatf("%s, DONE at %0d, BUSY fell at %0d, arm response at %0d, smp_ready from %0d",
+                     stop, done_edge, done_edge - 2, response_edge, ready_edge));
+
+      // Capture with no pass after the stop
+      write_register(IRQ_STATUS_ADDRESS, IRQ_ALL);
+      write_register(IRQ_ENABLE_ADDRESS, IRQ_ALL);
+      wait_interrupt(40000, causes, rise);
+      expect_equal($sformatf("interrupt causes of the capture armed after the stop (%s)", name),
+                   causes & IRQ_ALL, IRQ_CAPTURE);
+      if (capture_state != CAPTURE_FULL)
+        fail($sformatf("CAPTURE interrupt after %0d words", words_taken));
+      check_register("CAPTURE_COUNT after a capture armed after the stop", CAPTURE_COUNT_ADDRESS, SNAPSHOT_WORDS, 32'h7FF);
+      read_register(STATUS_ADDRESS, status);
+      expect_equal("STATUS.SNAPSHOT_VALID after a capture armed after the stop", status[STATUS_SNAPSHOT_VALID], 1'b1);
+      expect_equal("STATUS.CAPTURE_ERROR after a capture armed after the stop", status[STATUS_CAPTURE_ERROR], 1'b0);
+      check_register($sformatf("PASS_COUNT after the capture (%s)", name), PASS_COUNT_ADDRESS, passes, 32'hFFFF);
+
+      // Check the snapshot through a pass
+      // The first run captured word 0 negated, so a word lost in the second
+      // leaves powers that the model does not give.
+      if (timed) begin
+        write_case_registers();
+        write_shadow_words(0);
+        run_pass(0);
+        compare_powers(0);
+        stop_registers();
+      end
+    endtask
+
+    // Arm captures after a search stops
+    static task automatic arm_after_stop();
+      step("ARM_CAPTURE after a search stops with passes in flight");
+      load_case("pass_gps");
+      case_first_word = snapshot_words[0];
+      stop_registers();
+      for (int kind = STOP_MEMORY; kind <= STOP_ABORT; kind++) begin
+        stop_trial(kind, 1'b0);
+        stop_trial(kind, 1'b1);
+      end
+      snapshot_words[0] = case_first_word;
+    endtask
+
     // Run: workload
 
     static task automatic test_workload();
@@ -1971,6 +2217,381 @@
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
+    // A q reset is set on the clk_q edge 'offset' clk_q cycles from the edge
+    // that passes the held arm without it. Set before that edge it delays the
+    // arm, set on it it loses the arm, and set later it cuts the capture.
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
+      int          outcome;
+      logic [1:0]  response;
+      bit          lost;
+      logic [31:0] status;
+      logic [31:0] causes;
+      string       name;
+      case (kind)
+        REPLAY_ARM_EARLY:      name = "arm 8 clk_h cycles after an h reset";
+        REPLAY_ARM_AT:         name = $sformatf("arm response %0d root edges from the replay's clk_q edge", offset);
+        REPLAY_ARM_H_RESET:    name = "h reset while the arm is held";
+        REPLAY_ARM_Q_RESET:    name = $sformatf("q reset set %0d clk_q edges from the edge that passes the arm", offset);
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
+              while (int'(core_cycle - base) < replay_pass_edge + 4 * offset - 3) begin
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
+          bit settled;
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
+          settled = ready_edge >= 0 && (kind == REPLAY_ARM_EARLY || expected_ready >= 0);
+          if (kind == REPLAY_ARM_Q_RESET)
+            settled = fall_edge >= 0 && expected_ready >= 0 && index > fall_edge + 8 && index > expected_ready + 8;
+          watching = index < 12000 && !settled;
+        end
+      join
+
+      // Sort a q reset by the edge on which rst_q is set
+      outcome = ARM_RUNS;
+      if (kind == REPLAY_ARM_Q_RESET) begin
+        if (set_edge < 0 || fall_edge < 0 || expected_pass < 0)
+          fail($sformatf("no edges to judge (%s)", name));
+        if (set_edge == expected_pass)
+          outcome = ARM_LOST;
+        else if (set_edge > expected_pass)
+          outcome = ARM_CUT;
+        replay_outcome = outcome;
+        step($sformatf("rst_q set on the clk_q edge at %0d and cleared at %0d, arm due on the clk_q edge at %0d",
+                       set_edge, fall_edge, expected_pass));
+      end
+
+      // Check an arm that a q reset lost or a capture that it cut
+      // smp_ready rises on the edge after the passing one only if rst_q_n is
+      // still high then, and the capture is armed again, to be passed at once.
+      if (outcome != ARM_RUNS) begin
+        capture_state = CAPTURE_IDLE;
+        if (outcome == ARM_CUT && assert_edge >= expected_ready)
+          expect_equal($sformatf("root edge at which smp_ready rose (%s)", name), ready_edge, expected_ready);
+        else if (ready_edge >= 0)
+          fail($sformatf("smp_ready rose at root edge %0d (%s)", ready_edge, name));
+        h_ticks(8);
+        read_register(STATUS_ADDRESS, status);
+        read_register(IRQ_STATUS_ADDRESS, causes);
+        expect_equal($sformatf("STATUS.CAPTURING (%s)", name), status[STATUS_CAPTURING], 1'b0);
+        expect_equal($sformatf("STATUS.SNAPSHOT_VALID (%s)", name), status[STATUS_SNAPSHOT_VALID], 1'b0);
+        expect_equal($sformatf("STATUS.CAPTURE_ERROR (%s)", name), status[STATUS_CAPTURE_ERROR], outcome == ARM_CUT);
+        expect_equal($sformatf("STATUS.CMD_ERROR (%s)", name), status[STATUS_CMD_ERROR], 1'b0);
+        expect_equal($sformatf("IRQ_STATUS (%s)", name), causes & IRQ_ALL, outcome == ARM_CUT ? IRQ_ERROR : 32'h0);
+        write_register(IRQ_STATUS_ADDRESS, IRQ_ALL);
+        if (outcome == ARM_LOST)
+          step($sformatf("arm response at root edge %0d, arm lost, STATUS 0x%08h", response_edge, status));
+        else if (ready_edge < 0)
+          step($sformatf("arm response at root edge %0d, capture cut before smp_ready rose, STATUS 0x%08h",
+                         response_edge, status));
+        else
+          step($sformatf("arm response at root edge %0d, capture cut, smp_ready from %0d, STATUS 0x%08h",
+                         response_edge, ready_edge, status));
+        words_taken = 0;
+        capture_state = CAPTURE_ARMED;
+        write_register(CMD_ADDRESS, CMD_ARM_CAPTURE);
+      end
+
+      // Check where the arm was passed
+      if (outcome == ARM_RUNS) begin
+        if (ready_edge < 0)
+          fail($sformatf("smp_ready still 0 12000 root edges after PASS (%s)", name));
+        if (kind == REPLAY_ARM_EARLY) begin
+          if (ready_edge <= 4096)
+            fail($sformatf("smp_ready rose %0d root edges after PASS, before the replay of 4096 core cycles can end",
+                           ready_edge));
+          replay_pass_edge = pass_edge;
+          arm_response_delay = response_edge - start_edge;
+        end else begin
+          if (kind == REPLAY_ARM_AT)
+            expect_equal("root edge of the ARM_CAPTURE response", response_edge, replay_pass_edge + offset);
+          expect_equal($sformatf("root edge at which smp_ready rose with the response at %0d (%s)", response_edge, name),
+                       ready_edge, expected_ready);
+        end
+        step($sformatf("arm response at root edge %0d, passed on the clk_q edge at %0d, smp_ready from %0d",
+                       response_edge, pass_edge, ready_edge));
+      end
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
+
+      // q reset set on each clk_q edge around the one that passes the arm
+      begin
+        int outcomes [3];
+        outcomes = '{0, 0, 0};
+        for (int shift = -5; shift <= 2; shift++) begin
+          arm_in_replay_trial(REPLAY_ARM_Q_RESET, shift);
+          outcomes[replay_outcome]++;
+        end
+        step($sformatf("q reset around the passing edge: %0d arms passed after it, %0d lost, %0d captures cut",
+                       outcomes[ARM_RUNS], outcomes[ARM_LOST], outcomes[ARM_CUT]));
+        if (outcomes[ARM_RUNS] == 0 || outcomes[ARM_LOST] != 1 || outcomes[ARM_CUT] == 0)
+          fail("the q reset sweep around the passing edge missed an outcome of the q reset table");
+      end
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
@@ -2117,6 +2738,7 @@
       reset_during_pass(1'b0, 1'b1, 1'b0);
       check_engine();
       capture_after_h_reset_in_pass();
+      arm_in_replay();
       reset_during_pass(1'b1, 1'b0, 1'b0);
       check_engine();
       reset_q_during_predict();
@@ -2827,7 +3449,7 @@
 
       // Watchdog
       // The search run takes about 1.3 ms for the 294 passes of its last
-      // case, and every other run under 160 us, so a hung mutant ends within
+      // case, and every other run under 290 us, so a hung mutant ends within
       // seconds.
       watchdog_ns = test_name == "search" ? 2000000 : 400000;
       fork
@@ -2876,6 +3498,7 @@
           test_abort();
           test_no_visible();
           test_start_traffic();
+          arm_after_stop();
         end
         "reset_alone":       test_reset_alone();
         "reset_together":    test_reset_together();
