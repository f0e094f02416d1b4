// Engine sequencer

module crepe_seq #(
  parameter int NUM_CHANNELS = 12
) (
  input  logic               clk,
  input  logic               rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]         phase,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic               cmd_start,
  input  logic               cmd_predict,
  input  logic               cmd_pass,
  input  logic               cmd_abort,
  input  logic               system,
  input  logic               skip_search,
  input  logic [3:0]         max_iter,
  input  logic [4:0]         search_min,
  input  logic [15:0]        search_window,

  output logic               busy,
  output logic               converged,
  output logic [3:0]         fail_code,
  output logic [7:0]         iterations,
  output logic [7:0]         verified,
  output logic [15:0]        pass_count,
  output logic [15:0]        search_result,
  output logic               done_event,
  output logic               pass_event,

  output logic               pred_start,
  output logic [6:0]         pred_first,
  output logic [4:0]         pred_count,
  output logic               pred_buffer,
  output logic signed [11:0] pred_offset,
  input  logic               pred_done,
  input  logic               pred_error,

  output logic               sol_init,
  output logic               sol_group,
  output logic               sol_buffer,
  output logic [4:0]         sol_count,
  output logic               sol_search,
  output logic               sol_solve,
  output logic               sol_apply_offset,
  output logic signed [11:0] sol_offset,
  output logic               sol_finish,
  input  logic               sol_done,
  input  logic [7:0]         num_visible,
  input  logic [4:0]         sol_verified,
  input  logic               sol_converged,
  input  logic [3:0]         sol_fail_code,

  output logic               pass_req,
  output logic               pass_abort,
  input  logic               pass_done,
  input  logic               pass_active
);

  localparam logic [4:0] GROUP_SIZE = 5'(NUM_CHANNELS);
  localparam logic [6:0] LIST_LENGTH = 7'd96;

  // A pass is taken as committed this many clk_h cycles after its request
  // when the pass before it has already reported done, because pass control
  // may have been idle and needs a few core cycles to replay the first word.
  localparam logic [4:0] SETTLE_CYCLES = 5'd16;
  localparam logic [2:0] TAIL_CYCLES = 3'd4;

  localparam logic [3:0] FAIL_SEARCH = 4'd1;
  localparam logic [3:0] FAIL_FEW = 4'd2;
  localparam logic [3:0] FAIL_ITERATIONS = 4'd4;
  localparam logic [3:0] FAIL_MEMORY = 4'd5;
  localparam logic [3:0] FAIL_ABORT = 4'd7;

  typedef enum logic [3:0] {
    IDLE,
    INIT,
    PREDICT,
    SEARCH,
    ITERATE,
    DRAIN,
    APPLY,
    SOLVE,
    FINISH,
    WAKE,
    PASS,
    TAIL
  } state_t;

  // Keep the state encoding as written
  // Yosys would recode the register one-hot, and the netlist's state bits
  // would then no longer match the RTL's.
  (* fsm_encoding = "none" *)
  state_t state;

  // Run bookkeeping
  logic        run_predict;
  logic [6:0]  visible;
  logic [15:0] window;
  logic        pred_busy;
  logic        pred_ready;
  logic        sol_busy;
  logic [15:0] pred_index;
  logic [6:0]  pred_first_next;
  logic        pred_buffer_next;
  logic [15:0] sol_index;
  logic [12:0] pred_offset_step;
  logic [12:0] sol_offset_step;
  logic [6:0]  sol_first;
  logic [1:0]  outstanding;
  logic [2:0]  unchecked;
  logic [2:0]  dumps;
  logic [4:0]  settle;
  logic [2:0]  tail;
  logic [1:0]  wake;
  logic        search_hit;
  logic        drain_abort;
  logic [3:0]  end_code;
  logic        end_converged;
  logic        end_done;

  // Derived conditions
  logic        pipeline;
  logic        searching;
  logic        pred_more;
  logic        pred_allowed;
  logic        request_allowed;
  logic        sol_allowed;
  logic        sol_last;
  logic [6:0]  pred_left;
  logic [6:0]  sol_left;
  logic [4:0]  pred_group_count;
  logic [4:0]  sol_group_count;
  logic        drained;
  logic [12:0] code_half_chips;
  logic [12:0] pred_offset_next;
  logic [12:0] sol_offset_next;

  assign pipeline = (state == SEARCH) || (state == ITERATE);
  assign searching = (state == SEARCH);

  // Size the groups
  assign pred_left = visible - pred_first_next;
  assign sol_left = visible - sol_first;
  assign pred_group_count = (pred_left > 7'(GROUP_SIZE)) ? GROUP_SIZE : pred_left[4:0];
  assign sol_group_count = (sol_left > 7'(GROUP_SIZE)) ? GROUP_SIZE : sol_left[4:0];
  assign sol_last = (sol_left <= 7'(GROUP_SIZE));

  // Step the search offset by 3.5 chips modulo the code
  assign code_half_chips = system ? 13'd4092 : 13'd2046;
  assign pred_offset_next = (pred_offset_step + 13'd7 >= code_half_chips)
                          ? pred_offset_step + 13'd7 - code_half_chips
                          : pred_offset_step + 13'd7;
  assign sol_offset_next = (sol_offset_step + 13'd7 >= code_half_chips)
                         ? sol_offset_step + 13'd7 - code_half_chips
                         : sol_offset_step + 13'd7;

  // Decide what the pipeline may start
  assign pred_more = searching ? (pred_index < window) : (pred_first_next < visible);

  always_comb begin
    pred_allowed = pipeline && !search_hit && !pred_busy && !pred_ready && pred_more;
    if (pred_index != 16'd0) begin
      // Shadow words of pass n must not be written before pass n-1 commits
      pred_allowed = pred_allowed && (outstanding <= 2'd1) && (settle == SETTLE_CYCLES);
    end
    if (!searching) begin
      // Geometry buffer n%2 stays with the solver until group n-2 is done
      pred_allowed = pred_allowed && (unchecked <= 3'd1);
    end
  end

  // Request search pass n only once pass n-2 has been checked, so that at
  // most one pass runs on past the accepted offset.
  assign request_allowed = pipeline && !search_hit && pred_ready
                        && (!searching || (unchecked <= 3'd1));
  assign sol_allowed = pipeline && !search_hit && !sol_busy && (dumps != 3'd0);

  // Wait for every unit to fall quiet
  always_comb begin
    drained = !pred_busy && !sol_busy;
    if (drain_abort) begin
      drained = drained && !pass_active && (settle == SETTLE_CYCLES);
    end else begin
      drained = drained && (outstanding == 2'd0);
    end
  end

  // Signed offsets reach 2,047 half chips, so the upper half of the BeiDou
  // code is sent as the same phase one code period earlier.
  function automatic logic signed [11:0] signed_offset(input logic [12:0] step);
    return (step > 13'd2047) ? 12'(step - 13'd4092) : 12'(step);
  endfunction

  // Sequence the engine
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      busy <= 1'b0;
      converged <= 1'b0;
      fail_code <= 4'd0;
      iterations <= 8'd0;
      verified <= 8'd0;
      pass_count <= 16'd0;
      search_result <= 16'd0;
      done_event <= 1'b0;
      pass_event <= 1'b0;
      pred_start <= 1'b0;
      pred_first <= 7'd0;
      pred_count <= 5'd0;
      pred_buffer <= 1'b0;
      pred_offset <= 12'sd0;
      sol_init <= 1'b0;
      sol_group <= 1'b0;
      sol_buffer <= 1'b0;
      sol_count <= 5'd0;
      sol_search <= 1'b0;
      sol_solve <= 1'b0;
      sol_apply_offset <= 1'b0;
      sol_offset <= 12'sd0;
      sol_finish <= 1'b0;
      pass_req <= 1'b0;
      pass_abort <= 1'b0;
      run_predict <= 1'b0;
      visible <= 7'd0;
      window <= 16'd0;
      pred_busy <= 1'b0;
      pred_ready <= 1'b0;
      sol_busy <= 1'b0;
      pred_index <= 16'd0;
      pred_first_next <= 7'd0;
      pred_buffer_next <= 1'b0;
      sol_index <= 16'd0;
      pred_offset_step <= 13'd0;
      sol_offset_step <= 13'd0;
      sol_first <= 7'd0;
      outstanding <= 2'd0;
      unchecked <= 3'd0;
      dumps <= 3'd0;
      settle <= 5'd0;
      tail <= 3'd0;
      search_hit <= 1'b0;
      drain_abort <= 1'b0;
      end_code <= 4'd0;
      end_converged <= 1'b0;
      end_done <= 1'b0;
    end else begin

      // Clear the pulses
      done_event <= 1'b0;
      pass_event <= 1'b0;
      pred_start <= 1'b0;
      sol_init <= 1'b0;
      sol_group <= 1'b0;
      sol_solve <= 1'b0;
      sol_apply_offset <= 1'b0;
      sol_finish <= 1'b0;
      pass_req <= 1'b0;
      pass_abort <= 1'b0;

      // Count settle time after a request or an abort
      if (settle != SETTLE_CYCLES) begin
        settle <= settle + 5'd1;
      end

      // Report every finished pass
      if (pass_done) begin
        pass_event <= 1'b1;
        pass_count <= pass_count + 16'd1;
        if (outstanding != 2'd0) begin
          outstanding <= outstanding - 2'd1;
        end
      end

      // Keep the unit states
      if (pred_done) begin
        pred_busy <= 1'b0;
      end
      if (sol_done) begin
        sol_busy <= 1'b0;
      end

      case (state)

        IDLE: begin
          run_predict <= cmd_predict;
          drain_abort <= 1'b0;
          search_hit <= 1'b0;
          end_done <= 1'b0;
          outstanding <= 2'd0;
          unchecked <= 3'd0;
          dumps <= 3'd0;
          if (cmd_start || cmd_predict) begin
            state <= INIT;
            busy <= 1'b1;
            converged <= 1'b0;
            fail_code <= 4'd0;
            iterations <= 8'd0;
            verified <= 8'd0;
            pass_count <= 16'd0;
            search_result <= 16'd0;
            sol_init <= 1'b1;
            sol_busy <= 1'b1;
            end_done <= 1'b1;
          end else if (cmd_pass) begin
            state <= WAKE;
            busy <= 1'b1;
            wake <= 2'd0;
          end
        end

        // Wait for the core clock
        // Busy opens the core gate a few root cycles later, and a request sent
        // before that would reach a stopped pass control and be lost.
        WAKE: begin
          wake <= wake + 2'd1;
          if (wake == 2'd3) begin
            state <= PASS;
            pass_req <= 1'b1;
            outstanding <= 2'd1;
            settle <= 5'd0;
          end
        end

        INIT: begin
          if (sol_done) begin
            visible <= (num_visible > 8'(LIST_LENGTH)) ? LIST_LENGTH : num_visible[6:0];
            window <= (search_window != 16'd0) ? search_window
                    : (system ? 16'd585 : 16'd293);
            pred_first <= 7'd0;
            pred_buffer <= 1'b0;
            pred_offset <= 12'sd0;
            pred_index <= 16'd0;
            pred_first_next <= 7'd0;
            pred_buffer_next <= 1'b0;
            pred_offset_step <= 13'd0;
            sol_first <= 7'd0;
            sol_index <= 16'd0;
            sol_offset_step <= 13'd0;
            sol_buffer <= 1'b0;
                  if (sol_fail_code != 4'd0) begin
              state <= DRAIN;
              end_code <= sol_fail_code;
            end else if (num_visible == 8'd0) begin
              state <= DRAIN;
              end_code <= FAIL_FEW;
            end else if (run_predict) begin
              state <= PREDICT;
              pred_start <= 1'b1;
              pred_busy <= 1'b1;
              pred_count <= (num_visible > 8'(GROUP_SIZE)) ? GROUP_SIZE : num_visible[4:0];
            end else if (skip_search) begin
              state <= ITERATE;
            end else begin
              state <= SEARCH;
            end
          end
        end

        PREDICT: begin
          if (pred_done) begin
            state <= DRAIN;
            end_code <= pred_error ? FAIL_MEMORY : 4'd0;
          end
        end

        SEARCH, ITERATE: begin

          // Start the predictor on the next pass
          if (pred_allowed) begin
            pred_start <= 1'b1;
            pred_busy <= 1'b1;
            pred_count <= pred_group_count;
            pred_first <= pred_first_next;
            pred_buffer <= pred_buffer_next;
            pred_offset <= signed_offset(pred_offset_step);
            pred_index <= pred_index + 16'd1;
            if (searching) begin
              pred_offset_step <= pred_offset_next;
            end else begin
              pred_first_next <= pred_first_next + 7'(GROUP_SIZE);
              pred_buffer_next <= !pred_buffer_next;
            end
          end

          if (pred_done) begin
            pred_ready <= !pred_error;
          end

          // Request the prepared pass
          if (request_allowed) begin
            pass_req <= 1'b1;
            pred_ready <= 1'b0;
            settle <= 5'd0;
            outstanding <= outstanding + 2'd1 - {1'b0, pass_done};
            unchecked <= unchecked + 3'd1;
          end

          // Count the dumps waiting for the solver
          if (pass_done && !search_hit) begin
            dumps <= dumps + 3'd1 - {2'b0, sol_allowed};
          end else if (sol_allowed) begin
            dumps <= dumps - 3'd1;
          end

          // Start the solver on the oldest dump
          if (sol_allowed) begin
            sol_group <= 1'b1;
            sol_busy <= 1'b1;
            sol_search <= searching;
            sol_count <= sol_group_count;
            sol_offset <= signed_offset(sol_offset_step);
          end

          // Take the solver result
          if (sol_done) begin
            unchecked <= unchecked + {2'b0, request_allowed} - 3'd1;
            sol_index <= sol_index + 16'd1;
            if (searching) begin
              verified <= 8'(sol_verified);
              sol_offset_step <= sol_offset_next;
            end else begin
              sol_first <= sol_first + 7'(GROUP_SIZE);
              sol_buffer <= !sol_buffer;
            end

            if (sol_fail_code != 4'd0) begin
              state <= DRAIN;
              end_code <= sol_fail_code;
            end else if (searching && (sol_verified >= search_min)) begin
              state <= DRAIN;
              search_hit <= 1'b1;
              search_result <= sol_index;
            end else if (searching && (sol_index + 16'd1 >= window)) begin
              state <= DRAIN;
              end_code <= FAIL_SEARCH;
            end else if (!searching && sol_last) begin
              state <= SOLVE;
              verified <= 8'(sol_verified);
              sol_solve <= 1'b1;
              sol_busy <= 1'b1;
            end
          end

          // Stop on a predictor memory error
          if (pred_done && pred_error) begin
            state <= DRAIN;
            end_code <= FAIL_MEMORY;
          end
        end

        DRAIN: begin
          if (drained) begin
            pred_ready <= 1'b0;
            if (search_hit && (end_code == 4'd0)) begin
              state <= APPLY;
              search_hit <= 1'b0;
              sol_apply_offset <= 1'b1;
              sol_busy <= 1'b1;
            end else begin
              state <= TAIL;
              tail <= 3'd0;
            end
          end
        end

        APPLY: begin
          if (sol_done) begin
            if (sol_fail_code != 4'd0) begin
              state <= DRAIN;
              end_code <= sol_fail_code;
            end else begin
              state <= ITERATE;
              pred_index <= 16'd0;
              pred_first_next <= 7'd0;
              pred_buffer_next <= 1'b0;
              pred_offset_step <= 13'd0;
              sol_first <= 7'd0;
              sol_index <= 16'd0;
              sol_buffer <= 1'b0;
              unchecked <= 3'd0;
              dumps <= 3'd0;
                    end
          end
        end

        SOLVE: begin
          if (sol_done) begin
            iterations <= iterations + 8'd1;
            pred_index <= 16'd0;
            pred_first_next <= 7'd0;
            pred_buffer_next <= 1'b0;
            sol_first <= 7'd0;
            sol_index <= 16'd0;
            sol_buffer <= 1'b0;
            unchecked <= 3'd0;
            dumps <= 3'd0;
                  if (sol_fail_code != 4'd0) begin
              state <= DRAIN;
              end_code <= sol_fail_code;
            end else if (sol_converged) begin
              state <= FINISH;
              sol_finish <= 1'b1;
              sol_busy <= 1'b1;
            end else if (iterations + 8'd1 >= {4'd0, max_iter}) begin
              state <= DRAIN;
              end_code <= FAIL_ITERATIONS;
            end else begin
              state <= ITERATE;
            end
          end
        end

        FINISH: begin
          if (sol_done) begin
            state <= DRAIN;
            end_code <= sol_fail_code;
            end_converged <= (sol_fail_code == 4'd0);
          end
        end

        PASS: begin
          if (pass_done) begin
            state <= IDLE;
            busy <= 1'b0;
          end
        end

        TAIL: begin
          tail <= tail + 3'd1;
          if (tail == TAIL_CYCLES - 3'd1) begin
            state <= IDLE;
            busy <= 1'b0;
            done_event <= end_done;
            fail_code <= end_code;
            converged <= end_converged;
            end_converged <= 1'b0;
            end_code <= 4'd0;
          end
        end

        default: begin
          state <= IDLE;
        end

      endcase

      // Abort after the pass in progress
      if (cmd_abort && busy && (state != TAIL)) begin
        state <= DRAIN;
        pass_abort <= 1'b1;
        pass_req <= 1'b0;
        settle <= 5'd0;
        drain_abort <= 1'b1;
        end_code <= FAIL_ABORT;
        end_converged <= 1'b0;
        end_done <= 1'b1;
      end
    end
  end

endmodule
