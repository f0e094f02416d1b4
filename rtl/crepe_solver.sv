// Solver

module crepe_solver #(
  parameter int NUM_CHANNELS = 12
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [1:0]         phase,
  input  logic               init,
  input  logic               group,
  input  logic               buffer,
  input  logic [4:0]         count,
  input  logic               search,
  input  logic               solve_fix,
  input  logic               apply_offset,
  input  logic signed [11:0] offset_half,
  input  logic               finish,
  input  logic [31:0]        threshold,
  input  logic [15:0]        conv_limit,
  input  logic               system,
  output logic               done,
  output logic [7:0]         num_visible,
  output logic [4:0]         verified,
  output logic               converged,
  output logic [3:0]         fail_code,
  output logic               mem_req_tag,
  output logic               mem_req_we,
  output logic [10:0]        mem_req_addr,
  output logic [63:0]        mem_req_wdata,
  input  logic               mem_rsp_tag,
  input  logic               mem_rsp_error,
  input  logic [63:0]        mem_rsp_data,
  output logic               rd_req,
  output logic [3:0]         rd_chan,
  output logic [3:0]         rd_word,
  input  logic               rd_valid,
  input  logic [31:0]        rd_data
);

  localparam int MATRIX_WIDTH    = 32;
  localparam int WORK_WIDTH      = 40;
  localparam int FACTOR_WIDTH    = 27;
  localparam int PRODUCT_WIDTH   = FACTOR_WIDTH + MATRIX_WIDTH;
  localparam int FRACTION        = 20;
  localparam int DIVIDEND_WIDTH  = MATRIX_WIDTH + FRACTION;
  localparam int DIVISOR_WIDTH   = 34;
  localparam int SCALED_WIDTH    = 28;
  localparam int MULTIPLY_STAGES = 3;
  localparam int ENTRIES         = 20;

  localparam logic [4:0] VECTOR_BASE = 5'd15;
  localparam logic [4:0] MIN_VERIFIED = 5'd5;
  localparam logic [4:0] COUNT_MAX = 5'd31;
  localparam logic [4:0] CHANNEL_LIMIT = 5'(NUM_CHANNELS);

  localparam logic signed [MATRIX_WIDTH-1:0] MIN_PIVOT = MATRIX_WIDTH'(1024);
  localparam logic signed [FACTOR_WIDTH-1:0] ONE = FACTOR_WIDTH'(64'd1 << FRACTION);

  // Chip and half chip in 2^-8 m
  localparam logic signed [MATRIX_WIDTH-1:0] CHIP_GPS    = MATRIX_WIDTH'(75021);
  localparam logic signed [MATRIX_WIDTH-1:0] CHIP_BEIDOU = MATRIX_WIDTH'(37511);
  localparam logic signed [MATRIX_WIDTH-1:0] HALF_GPS    = MATRIX_WIDTH'(37511);
  localparam logic signed [MATRIX_WIDTH-1:0] HALF_BEIDOU = MATRIX_WIDTH'(18755);

  // Fix memory word addresses
  localparam logic [10:0] FIX_INPUT     = 11'd1024;
  localparam logic [10:0] FIX_WORKING   = 11'd1028;
  localparam logic [10:0] FIX_RESULT    = 11'd1032;
  localparam logic [10:0] GEOMETRY_BASE = 11'd1056;
  localparam logic [10:0] GEOMETRY_NEXT = 11'd48;

  localparam logic [3:0] FAIL_NONE   = 4'd0;
  localparam logic [3:0] FAIL_FEW    = 4'd2;
  localparam logic [3:0] FAIL_PIVOT  = 4'd3;
  localparam logic [3:0] FAIL_MEMORY = 4'd5;

  typedef enum logic [2:0] {
    OP_INIT,
    OP_GROUP,
    OP_SOLVE,
    OP_OFFSET,
    OP_FINISH
  } operation_t;

  typedef enum logic [4:0] {
    IDLE,
    MEMORY,
    CHANNEL,
    TAP,
    VERIFY,
    ROW_CHECK,
    RESIDUAL_WAIT,
    ACCUMULATE,
    ACCUMULATE_WAIT,
    OFFSET_SCALE,
    OFFSET_WAIT,
    ELEMENT,
    ISSUE,
    ISSUE_WAIT,
    ELEMENT_END,
    ROOT,
    QUOTIENT,
    NEXT_ELEMENT
  } state_t;

  typedef enum logic [1:0] {
    PASS_FACTOR,
    PASS_FORWARD,
    PASS_BACKWARD
  } pass_t;

  typedef enum logic [1:0] {
    KIND_NONE,
    KIND_ENTRY,
    KIND_WORK,
    KIND_SCALED
  } kind_t;

  // Packed lower triangle index
  function automatic logic [4:0] entry(input logic [2:0] i, input logic [2:0] j);
    logic [4:0] base;
    case (i)
      3'd0:    base = 5'd0;
      3'd1:    base = 5'd1;
      3'd2:    base = 5'd3;
      3'd3:    base = 5'd6;
      default: base = 5'd10;
    endcase
    return base + 5'(j);
  endfunction

  // Design matrix row from the geometry words
  function automatic logic signed [FACTOR_WIDTH-1:0] geometry_value(input logic [2:0] index,
                                                                     input logic signed [21:0] ux,
                                                                     input logic signed [21:0] uy,
                                                                     input logic signed [21:0] uz,
                                                                     input logic signed [25:0] rate);
    case (index)
      3'd0:    return -FACTOR_WIDTH'(ux);
      3'd1:    return -FACTOR_WIDTH'(uy);
      3'd2:    return -FACTOR_WIDTH'(uz);
      3'd3:    return ONE;
      default: return FACTOR_WIDTH'(rate);
    endcase
  endfunction

  // Keep the state encodings as written
  // Yosys would recode these registers one-hot, and the netlist's state bits
  // would then no longer match the RTL's.
  (* fsm_encoding = "none" *)
  state_t     state;
  (* fsm_encoding = "none" *)
  operation_t operation;
  (* fsm_encoding = "none" *)
  pass_t      pass;

  logic       q_last;
  logic       in_iteration;
  logic [4:0] verified_count;
  logic       buffer_held;
  logic [4:0] count_held;
  logic       search_held;
  logic [4:0] channel;
  logic [2:0] tap;
  logic [2:0] row;
  logic [2:0] column;
  logic [2:0] term;
  logic [1:0] word;
  logic       access_write;
  logic       memory_waiting;
  logic       negative;
  logic       steps_small;

  // The entries are a packed array, because Yosys maps an unpacked one to a
  // memory and pads it to 32 words. A packed word reads as unsigned.
  logic [ENTRIES-1:0][MATRIX_WIDTH-1:0] entries;
  logic signed [WORK_WIDTH-1:0]   work;
  logic signed [SCALED_WIDTH-1:0] scaled;
  logic [63:0] line_word;
  logic [47:0] rate_word;
  logic        row_valid;
  logic signed [10:0] tap_centre;

  logic [31:0] peak;
  logic [31:0] early;
  logic [31:0] late;
  logic [31:0] previous;
  logic [2:0]  peak_index;

  // Phase of the quarter-rate clock
  always_ff @(posedge clk) begin
    if (rst) begin
      q_last <= 1'b0;
    end else begin
      q_last <= (phase == 2'd1);
    end
  end

  // Start an operation, first pulse wins
  logic start_init;
  logic start_group;
  logic start_solve;
  logic start_offset;
  logic start_finish;
  logic idle;

  assign idle         = (state == IDLE);
  assign start_init   = idle && init;
  assign start_group  = idle && !init && group;
  assign start_solve  = idle && !init && !group && solve_fix;
  assign start_offset = idle && !init && !group && !solve_fix && apply_offset;
  assign start_finish = idle && !init && !group && !solve_fix && !apply_offset && finish;

  logic clear_equations;
  logic too_few;
  logic [4:0] count_limited;

  assign clear_equations = start_init || (start_group && (search || !in_iteration));
  assign too_few         = !in_iteration || (verified_count < MIN_VERIFIED);
  assign count_limited   = (count > CHANNEL_LIMIT) ? CHANNEL_LIMIT : count;

  // Peak and its neighbours
  logic [31:0] neighbour_high;
  logic [31:0] neighbour_low;
  logic [31:0] spread;
  logic [39:0] interpolation_dividend;
  logic [33:0] interpolation_divisor;
  logic        step_negative;
  logic        peak_found;

  assign step_negative          = early > late;
  assign neighbour_high         = step_negative ? early : late;
  assign neighbour_low          = step_negative ? late : early;
  assign spread                 = neighbour_high - neighbour_low;
  assign interpolation_dividend = {1'b0, spread, 7'd0} + {2'b00, spread, 6'd0};
  assign interpolation_divisor  = {1'b0, peak, 1'b0} + {2'b00, neighbour_high}
                                  - {1'b0, neighbour_low, 1'b0} - {2'b00, neighbour_low};
  assign peak_found             = peak > threshold;

  // Code phase of the peak in 1/256 chip
  logic [MATRIX_WIDTH-1:0] divider_quotient;
  logic signed [10:0]      tap_offset;
  logic signed [6:0]       grid_offset;
  logic signed [10:0]      interpolation_step;
  logic signed [10:0]      residual_chips;

  assign tap_offset         = $signed({1'b0, peak_index, 7'd0}) - 11'sd448;
  assign interpolation_step = step_negative ? -$signed({4'b0000, divider_quotient[6:0]})
                                            : $signed({4'b0000, divider_quotient[6:0]});
  assign residual_chips     = tap_centre + interpolation_step;

  // Offset of the predicted phase from the nearest half chip
  // A BeiDou snapshot has exactly two samples a chip, so the peak tap only
  // shows which half chip holds the signal. The residual is taken from that
  // half chip's centre, because from the prediction it never settles.
  assign grid_offset = system ? $signed(mem_rsp_data[30:24]) : 7'sd0;

  // Solve element addressing
  logic [4:0] target;
  logic [4:0] operand_a_index;
  logic [4:0] operand_b_index;
  logic [2:0] divisor_row;
  logic [2:0] first_term;
  logic       has_terms;
  logic       last_term;
  logic       is_pivot;

  always_comb begin
    case (pass)
      PASS_FACTOR: begin
        target          = entry(row, column);
        operand_a_index = entry(row, term);
        operand_b_index = entry(column, term);
        divisor_row     = column;
        first_term      = 3'd0;
        has_terms       = (column != 3'd0);
        last_term       = (term == column - 3'd1);
      end
      PASS_FORWARD: begin
        target          = VECTOR_BASE + 5'(row);
        operand_a_index = entry(row, term);
        operand_b_index = VECTOR_BASE + 5'(term);
        divisor_row     = row;
        first_term      = 3'd0;
        has_terms       = (row != 3'd0);
        last_term       = (term == row - 3'd1);
      end
      default: begin
        target          = VECTOR_BASE + 5'(row);
        operand_a_index = entry(term, row);
        operand_b_index = VECTOR_BASE + 5'(term);
        divisor_row     = row;
        first_term      = row + 3'd1;
        has_terms       = (row != 3'd4);
        last_term       = (term == 3'd4);
      end
    endcase
  end

  assign is_pivot = (pass == PASS_FACTOR) && (row == column);

  // Saturate the working sum
  logic signed [MATRIX_WIDTH-1:0] value;
  logic [MATRIX_WIDTH-1:0]        magnitude;
  logic                           work_fits;

  assign work_fits = (work[WORK_WIDTH-1:MATRIX_WIDTH-1] == '0)
                     || (work[WORK_WIDTH-1:MATRIX_WIDTH-1] == '1);
  assign value     = work_fits ? work[MATRIX_WIDTH-1:0]
                   : (work[WORK_WIDTH-1] ? {1'b1, {(MATRIX_WIDTH-1){1'b0}}}
                                         : {1'b0, {(MATRIX_WIDTH-1){1'b1}}});
  assign magnitude = value[MATRIX_WIDTH-1] ? -value : value;

  // Multiplier operands
  logic                           issue_valid;
  kind_t                          issue_kind;
  logic [4:0]                     issue_dest;
  logic signed [FACTOR_WIDTH-1:0] operand_a;
  logic signed [MATRIX_WIDTH-1:0] operand_b;
  logic                           vector_column;

  assign vector_column = (column == row + 3'd1);

  always_comb begin
    issue_kind = KIND_NONE;
    issue_dest = 5'd0;
    operand_a  = '0;
    operand_b  = '0;
    case (state)
      ROW_CHECK: begin
        if (row_valid) begin
          issue_kind = KIND_SCALED;
        end
        operand_a = FACTOR_WIDTH'(residual_chips);
        operand_b = system ? -CHIP_BEIDOU : -CHIP_GPS;
      end
      ACCUMULATE: begin
        issue_kind = KIND_ENTRY;
        issue_dest = vector_column ? VECTOR_BASE + 5'(row) : entry(row, column);
        operand_a  = geometry_value(row, line_word[31:10], line_word[63:42], rate_word[21:0],
                                    rate_word[47:22]);
        operand_b  = vector_column ? MATRIX_WIDTH'(scaled) : MATRIX_WIDTH'(geometry_value(column, line_word[31:10], line_word[63:42],
                                                                       rate_word[21:0], rate_word[47:22]));
      end
      OFFSET_SCALE: begin
        issue_kind = KIND_SCALED;
        operand_a  = FACTOR_WIDTH'(offset_half);
        operand_b  = system ? HALF_BEIDOU : HALF_GPS;
      end
      ISSUE: begin
        issue_kind = KIND_WORK;
        operand_a  = FACTOR_WIDTH'(entries[operand_a_index]);
        operand_b  = entries[operand_b_index];
      end
      default: begin
        issue_kind = KIND_NONE;
      end
    endcase
  end

  logic divider_busy;

  assign issue_valid = (issue_kind != KIND_NONE) && !(state == ROW_CHECK && divider_busy);

  // Multiply, one product a cycle
  logic                             product_valid;
  // The low product bits fall below every shift and are never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [PRODUCT_WIDTH-1:0]  product;
  /* verilator lint_on UNUSEDSIGNAL */
  kind_t [MULTIPLY_STAGES-1:0]      kind_pipe;
  logic [MULTIPLY_STAGES-1:0][4:0]  dest_pipe;
  logic                             products_pending;

  crepe_multiplier #(
    .A_WIDTH (FACTOR_WIDTH),
    .B_WIDTH (MATRIX_WIDTH),
    .STAGES  (MULTIPLY_STAGES)
  ) u_multiplier (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (issue_valid),
    .a         (operand_a),
    .b         (operand_b),
    .out_valid (product_valid),
    .product   (product)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < MULTIPLY_STAGES; s++) begin
        kind_pipe[s] <= KIND_NONE;
        dest_pipe[s] <= 5'd0;
      end
    end else begin
      if (issue_valid) begin
        kind_pipe[0] <= issue_kind;
      end else begin
        kind_pipe[0] <= KIND_NONE;
      end
      dest_pipe[0] <= issue_dest;
      for (int s = 1; s < MULTIPLY_STAGES; s++) begin
        kind_pipe[s] <= kind_pipe[s-1];
        dest_pipe[s] <= dest_pipe[s-1];
      end
    end
  end

  always_comb begin
    products_pending = 1'b0;
    for (int s = 0; s < MULTIPLY_STAGES; s++) begin
      products_pending = products_pending || (kind_pipe[s] != KIND_NONE);
    end
  end

  // Scale the product for its destination
  kind_t                          product_kind;
  logic [4:0]                     product_dest;
  logic [4:0]                     read_index;
  logic signed [MATRIX_WIDTH-1:0] entry_read;
  logic signed [MATRIX_WIDTH-1:0] entry_sum;
  logic signed [MATRIX_WIDTH-1:0] entry_increment;
  logic signed [WORK_WIDTH-1:0]   work_decrement;

  assign product_kind    = kind_t'(kind_pipe[MULTIPLY_STAGES-1]);
  assign product_dest    = dest_pipe[MULTIPLY_STAGES-1];
  assign entry_increment = (product_dest >= VECTOR_BASE) ? MATRIX_WIDTH'($signed(product[PRODUCT_WIDTH-1:FRACTION+8]))
                                                         : product[FRACTION+MATRIX_WIDTH-1:FRACTION];
  assign read_index      = (state == ELEMENT) ? target : product_dest;
  assign entry_read      = entries[read_index];
  assign entry_sum       = entry_read + entry_increment;
  assign work_decrement  = WORK_WIDTH'($signed(product[PRODUCT_WIDTH-1:FRACTION]));

  // Divide and take square roots
  logic                      divider_start;
  logic [DIVIDEND_WIDTH-1:0] divider_dividend;
  logic [DIVISOR_WIDTH-1:0]  divider_divisor;
  logic [FACTOR_WIDTH-1:0]   diagonal;
  logic                      divider_done;
  logic                      divider_overflow;
  logic                      root_start;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DIVISOR_WIDTH-1:0]  divider_remainder;
  logic                      root_busy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                      root_done;
  logic [DIVIDEND_WIDTH/2-1:0] root;

  assign divider_start    = (state == VERIFY && peak_found && !search_held)
                            || (state == ELEMENT_END && !is_pivot);
  assign divider_dividend = (operation == OP_GROUP) ? DIVIDEND_WIDTH'(interpolation_dividend)
                                                    : {magnitude, {FRACTION{1'b0}}};
  assign divider_divisor  = (operation == OP_GROUP) ? interpolation_divisor
                                                    : DIVISOR_WIDTH'(diagonal);
  assign root_start       = (state == ELEMENT_END) && is_pivot && (value >= MIN_PIVOT);

  always_comb begin
    case (divisor_row)
      3'd0:    diagonal = entries[0][FACTOR_WIDTH-1:0];
      3'd1:    diagonal = entries[2][FACTOR_WIDTH-1:0];
      3'd2:    diagonal = entries[5][FACTOR_WIDTH-1:0];
      3'd3:    diagonal = entries[9][FACTOR_WIDTH-1:0];
      default: diagonal = entries[14][FACTOR_WIDTH-1:0];
    endcase
  end

  crepe_divider #(
    .DIVIDEND_WIDTH (DIVIDEND_WIDTH),
    .DIVISOR_WIDTH  (DIVISOR_WIDTH),
    .QUOTIENT_WIDTH (MATRIX_WIDTH),
    .BITS_PER_CYCLE (2)
  ) u_divider (
    .clk       (clk),
    .rst       (rst),
    .start     (divider_start),
    .dividend  (divider_dividend),
    .divisor   (divider_divisor),
    .busy      (divider_busy),
    .done      (divider_done),
    .overflow  (divider_overflow),
    .quotient  (divider_quotient),
    .remainder (divider_remainder)
  );

  crepe_sqrt #(
    .WIDTH (DIVIDEND_WIDTH)
  ) u_sqrt (
    .clk      (clk),
    .rst      (rst),
    .start    (root_start),
    .radicand ({value, {FRACTION{1'b0}}}),
    .busy     (root_busy),
    .done     (root_done),
    .root     (root)
  );

  // Limit the quotient to a factor or a solution
  logic [MATRIX_WIDTH-1:0]        quotient_limit;
  logic [MATRIX_WIDTH-1:0]        quotient_limited;
  logic signed [MATRIX_WIDTH-1:0] quotient_signed;

  assign quotient_limit   = (pass == PASS_FACTOR) ? MATRIX_WIDTH'({(FACTOR_WIDTH-1){1'b1}})
                                                  : {1'b0, {(MATRIX_WIDTH-1){1'b1}}};
  assign quotient_limited = (divider_overflow || divider_quotient > quotient_limit) ? quotient_limit
                                                                                   : divider_quotient;
  assign quotient_signed  = negative ? -quotient_limited : quotient_limited;

  // Fix update from the solution
  logic signed [MATRIX_WIDTH-1:0] low_solution;
  logic signed [MATRIX_WIDTH-1:0] high_solution;
  logic signed [24:0]             low_step;
  logic signed [24:0]             high_step;
  logic [24:0]                    low_magnitude;
  logic [24:0]                    high_magnitude;
  logic                           word_small;
  logic signed [30:0]             time_step;
  logic signed [20:0]             correction;

  assign low_solution  = word[0] ? entries[VECTOR_BASE + 5'd2] : entries[VECTOR_BASE];
  assign high_solution = word[0] ? entries[VECTOR_BASE + 5'd3] : entries[VECTOR_BASE + 5'd1];

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [MATRIX_WIDTH:0] low_rounded;
  logic signed [MATRIX_WIDTH:0] high_rounded;
  logic signed [MATRIX_WIDTH:0] time_rounded;
  logic signed [SCALED_WIDTH:0] correction_rounded;
  /* verilator lint_on UNUSEDSIGNAL */

  assign low_rounded        = (MATRIX_WIDTH+1)'(low_solution) + 33'sd128;
  assign high_rounded       = (MATRIX_WIDTH+1)'(high_solution) + 33'sd128;
  assign low_step           = low_rounded[MATRIX_WIDTH:8];
  assign high_step          = high_rounded[MATRIX_WIDTH:8];
  assign low_magnitude      = low_step[24] ? -low_step : low_step;
  assign high_magnitude     = high_step[24] ? -high_step : high_step;
  assign word_small         = (low_magnitude <= 25'(conv_limit)) && (high_magnitude <= 25'(conv_limit));
  assign time_rounded       = (MATRIX_WIDTH+1)'($signed(entries[VECTOR_BASE + 5'd4])) + 33'sd2;
  assign time_step          = time_rounded[MATRIX_WIDTH:2];
  assign correction_rounded = (SCALED_WIDTH+1)'(scaled) + 29'sd128;
  assign correction         = correction_rounded[SCALED_WIDTH:8];

  // Memory address and data of the access
  logic [10:0] access_address;
  logic [63:0] access_data;
  logic [10:0] geometry_address;

  assign geometry_address = GEOMETRY_BASE + (buffer_held ? GEOMETRY_NEXT : 11'd0)
                            + {5'd0, channel, 1'b0} + {6'd0, channel};

  always_comb begin
    case (operation)
      OP_INIT:   access_address = (access_write ? FIX_WORKING : FIX_INPUT) + 11'(word);
      OP_FINISH: access_address = (access_write ? FIX_RESULT : FIX_WORKING) + 11'(word);
      OP_OFFSET: access_address = FIX_WORKING + 11'd1;
      OP_SOLVE:  access_address = FIX_WORKING + 11'(word);
      default:   access_address = geometry_address + 11'(word);
    endcase
  end

  always_comb begin
    access_data = line_word;
    if (operation == OP_OFFSET) begin
      access_data[63:32] = line_word[63:32] - 32'(correction);
    end else if (operation == OP_SOLVE) begin
      if (word == 2'd2) begin
        access_data = line_word + 64'(time_step);
      end else begin
        access_data[31:0]  = line_word[31:0] + 32'(low_step);
        access_data[63:32] = line_word[63:32] + 32'(high_step);
      end
    end
  end

  // Launch at a quarter-rate edge, take the response after one
  logic launch;
  logic memory_done;
  logic last_access;

  assign launch      = (state == MEMORY) && !memory_waiting && q_last;
  assign memory_done = (state == MEMORY) && memory_waiting && !q_last && (mem_rsp_tag == mem_req_tag);

  always_comb begin
    case (operation)
      OP_INIT:   last_access = access_write && (word == 2'd3);
      OP_FINISH: last_access = access_write && (word == 2'd3);
      OP_OFFSET: last_access = access_write;
      OP_SOLVE:  last_access = access_write && (word == 2'd2);
      default:   last_access = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_req_tag    <= 1'b0;
      mem_req_we     <= 1'b0;
      mem_req_addr   <= 11'd0;
      mem_req_wdata  <= 64'd0;
      memory_waiting <= 1'b0;
    end else begin
      if (launch) begin
        mem_req_tag    <= !mem_req_tag;
        mem_req_we     <= access_write;
        mem_req_addr   <= access_address;
        mem_req_wdata  <= access_data;
        memory_waiting <= 1'b1;
      end else if (memory_done) begin
        memory_waiting <= 1'b0;
      end
    end
  end

  // End of an operation
  logic       ending;
  logic [3:0] ending_code;
  logic       ending_converged;

  always_comb begin
    ending           = 1'b0;
    ending_code      = FAIL_NONE;
    ending_converged = 1'b0;
    case (state)
      IDLE: begin
        if (start_solve && too_few) begin
          ending      = 1'b1;
          ending_code = FAIL_FEW;
        end
      end
      MEMORY: begin
        if (memory_done && mem_rsp_error) begin
          ending      = 1'b1;
          ending_code = FAIL_MEMORY;
        end else if (memory_done && last_access) begin
          ending           = 1'b1;
          ending_converged = (operation == OP_SOLVE) && steps_small;
        end
      end
      CHANNEL: begin
        ending = (channel == count_held);
      end
      ELEMENT_END: begin
        if (is_pivot && value < MIN_PIVOT) begin
          ending      = 1'b1;
          ending_code = FAIL_PIVOT;
        end
      end
      default: begin
        ending = 1'b0;
      end
    endcase
  end

  // Status
  always_ff @(posedge clk) begin
    if (rst) begin
      done         <= 1'b0;
      fail_code    <= FAIL_NONE;
      converged    <= 1'b0;
      in_iteration <= 1'b0;
      num_visible  <= 8'd0;
      steps_small  <= 1'b0;
    end else begin
      done <= ending;
      if (ending) begin
        fail_code    <= ending_code;
        converged    <= ending_converged;
        in_iteration <= (operation == OP_GROUP) && !search_held && (ending_code == FAIL_NONE);
      end
      if (start_init || start_solve || start_offset || start_finish) begin
        in_iteration <= 1'b0;
      end
      if (memory_done && operation == OP_INIT && !access_write && word == 2'd3) begin
        num_visible <= mem_rsp_data[7:0];
      end
      if (start_solve) begin
        steps_small <= 1'b1;
      end else if (launch && operation == OP_SOLVE && access_write && word != 2'd2) begin
        steps_small <= steps_small && word_small;
      end
    end
  end

  assign verified = verified_count;

  // Sequence the operations
  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      operation      <= OP_INIT;
      pass           <= PASS_FACTOR;
      verified_count <= 5'd0;
      buffer_held    <= 1'b0;
      count_held     <= 5'd0;
      search_held    <= 1'b0;
      channel        <= 5'd0;
      tap            <= 3'd0;
      row            <= 3'd0;
      column         <= 3'd0;
      term           <= 3'd0;
      word           <= 2'd0;
      access_write   <= 1'b0;
      negative       <= 1'b0;
      rd_req         <= 1'b0;
      rd_chan        <= 4'd0;
      rd_word        <= 4'd0;
    end else begin
      rd_req <= 1'b0;

      if (clear_equations) begin
        verified_count <= 5'd0;
      end

      if (ending) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            word         <= 2'd0;
            access_write <= 1'b0;
            channel      <= 5'd0;
            pass         <= PASS_FACTOR;
            row          <= 3'd0;
            column       <= 3'd0;
            if (start_init) begin
              operation <= OP_INIT;
              state     <= MEMORY;
            end else if (start_group) begin
              operation   <= OP_GROUP;
              buffer_held <= buffer;
              count_held  <= count_limited;
              search_held <= search;
              state       <= CHANNEL;
            end else if (start_solve) begin
              operation <= OP_SOLVE;
              state     <= ELEMENT;
            end else if (start_offset) begin
              operation <= OP_OFFSET;
              state     <= OFFSET_SCALE;
            end else if (start_finish) begin
              operation <= OP_FINISH;
              state     <= MEMORY;
            end
          end

          // Transfer one fix or geometry word
          MEMORY: begin
            if (memory_done) begin
              if (operation == OP_GROUP) begin
                if (word == 2'd2) begin
                  state <= ROW_CHECK;
                end else begin
                  word <= word + 2'd1;
                end
              end else if (!access_write) begin
                access_write <= 1'b1;
              end else begin
                access_write <= 1'b0;
                word         <= word + 2'd1;
              end
            end
          end

          // Read the tap powers of a channel
          CHANNEL: begin
            rd_req  <= 1'b1;
            rd_chan <= channel[3:0];
            rd_word <= 4'd0;
            tap     <= 3'd0;
            state   <= TAP;
          end

          TAP: begin
            if (rd_valid) begin
              if (tap == 3'd7) begin
                state <= VERIFY;
              end else begin
                tap     <= tap + 3'd1;
                rd_req  <= 1'b1;
                rd_word <= {1'b0, tap + 3'd1};
              end
            end
          end

          // Verify the peak
          VERIFY: begin
            if (!peak_found) begin
              channel <= channel + 5'd1;
              state   <= CHANNEL;
            end else if (search_held) begin
              verified_count <= (verified_count == COUNT_MAX) ? COUNT_MAX : verified_count + 5'd1;
              channel        <= channel + 5'd1;
              state          <= CHANNEL;
            end else begin
              word  <= 2'd0;
              state <= MEMORY;
            end
          end

          // Form the residual once the interpolation is done
          ROW_CHECK: begin
            if (!row_valid) begin
              channel <= channel + 5'd1;
              state   <= CHANNEL;
            end else if (!divider_busy) begin
              verified_count <= (verified_count == COUNT_MAX) ? COUNT_MAX : verified_count + 5'd1;
              state          <= RESIDUAL_WAIT;
            end
          end

          RESIDUAL_WAIT: begin
            if (!products_pending) begin
              row    <= 3'd0;
              column <= 3'd0;
              state  <= ACCUMULATE;
            end
          end

          // Add the row to the normal equations
          ACCUMULATE: begin
            if (vector_column) begin
              column <= 3'd0;
              row    <= row + 3'd1;
              if (row == 3'd4) begin
                state <= ACCUMULATE_WAIT;
              end
            end else begin
              column <= column + 3'd1;
            end
          end

          ACCUMULATE_WAIT: begin
            if (!products_pending) begin
              channel <= channel + 5'd1;
              state   <= CHANNEL;
            end
          end

          // Scale the common offset
          OFFSET_SCALE: begin
            state <= OFFSET_WAIT;
          end

          OFFSET_WAIT: begin
            if (!products_pending) begin
              state <= MEMORY;
            end
          end

          // Factor and substitute, one element at a time
          ELEMENT: begin
            term <= first_term;
            if (has_terms) begin
              state <= ISSUE;
            end else begin
              state <= ELEMENT_END;
            end
          end

          ISSUE: begin
            term <= term + 3'd1;
            if (last_term) begin
              state <= ISSUE_WAIT;
            end
          end

          ISSUE_WAIT: begin
            if (!products_pending) begin
              state <= ELEMENT_END;
            end
          end

          ELEMENT_END: begin
            negative <= value[MATRIX_WIDTH-1];
            if (is_pivot) begin
              state <= ROOT;
            end else begin
              state <= QUOTIENT;
            end
          end

          ROOT: begin
            if (root_done) begin
              state <= NEXT_ELEMENT;
            end
          end

          QUOTIENT: begin
            if (divider_done) begin
              state <= NEXT_ELEMENT;
            end
          end

          NEXT_ELEMENT: begin
            state <= ELEMENT;
            case (pass)
              PASS_FACTOR: begin
                if (row != 3'd4) begin
                  row <= row + 3'd1;
                end else if (column != 3'd4) begin
                  column <= column + 3'd1;
                  row    <= column + 3'd1;
                end else begin
                  pass <= PASS_FORWARD;
                  row  <= 3'd0;
                end
              end
              PASS_FORWARD: begin
                if (row != 3'd4) begin
                  row <= row + 3'd1;
                end else begin
                  pass <= PASS_BACKWARD;
                end
              end
              default: begin
                if (row != 3'd0) begin
                  row <= row - 3'd1;
                end else begin
                  word         <= 2'd0;
                  access_write <= 1'b0;
                  state        <= MEMORY;
                end
              end
            endcase
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Track the peak as the taps arrive
  always_ff @(posedge clk) begin
    if (state == TAP && rd_valid) begin
      previous <= rd_data;
      if (tap == 3'd0 || rd_data > peak) begin
        peak       <= rd_data;
        peak_index <= tap;
        early      <= (tap == 3'd0) ? 32'd0 : previous;
        late       <= 32'd0;
      end else if (tap == peak_index + 3'd1) begin
        late <= rd_data;
      end
    end
  end

  // Keep the words read from memory
  always_ff @(posedge clk) begin
    if (memory_done && !access_write) begin
      if (operation != OP_GROUP || word == 2'd0) begin
        line_word <= mem_rsp_data;
      end
      if (operation == OP_GROUP && word == 2'd1) begin
        rate_word <= {mem_rsp_data[63:38], mem_rsp_data[31:10]};
      end
      if (operation == OP_GROUP && word == 2'd2) begin
        row_valid  <= mem_rsp_data[63];
        tap_centre <= tap_offset - {{4{grid_offset[6]}}, grid_offset};
      end
    end
  end

  // Normal equations and their factor
  logic                           entry_write;
  logic [4:0]                     write_index;
  logic signed [MATRIX_WIDTH-1:0] write_value;

  always_comb begin
    entry_write = 1'b0;
    write_index = target;
    write_value = quotient_signed;
    if (product_valid && product_kind == KIND_ENTRY) begin
      entry_write = 1'b1;
      write_index = product_dest;
      write_value = entry_sum;
    end else if (state == ROOT && root_done) begin
      entry_write = 1'b1;
      write_value = MATRIX_WIDTH'(root);
    end else if (state == QUOTIENT && divider_done) begin
      entry_write = 1'b1;
    end
  end

  // Write one entry or clear them all
  // The clear is written inside each entry's enable, because Yosys gates the
  // clock of a register only where no reset acts without the enable.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (clear_equations || (entry_write && write_index == 5'(e))) begin
        entries[e] <= clear_equations ? '0 : write_value;
      end
    end
  end

  // Working sum and scaled residual
  always_ff @(posedge clk) begin
    if (state == ELEMENT) begin
      work <= WORK_WIDTH'(entry_read);
    end else if (product_valid && product_kind == KIND_WORK) begin
      work <= work - work_decrement;
    end
    if (product_valid && product_kind == KIND_SCALED) begin
      scaled <= product[SCALED_WIDTH-1:0];
    end
  end

endmodule
