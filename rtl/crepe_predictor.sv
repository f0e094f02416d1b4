// Satellite predictor

module crepe_predictor #(
  parameter int NUM_CHANNELS = 12
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [1:0]         phase,
  input  logic               start,
  input  logic [6:0]         first_index,
  input  logic [4:0]         count,
  input  logic               buffer,
  input  logic signed [11:0] offset_half,
  input  logic               system,
  input  logic [31:0]        freq_offset,
  output logic               done,
  output logic               error,
  output logic               mem_req_tag,
  output logic               mem_req_we,
  output logic [10:0]        mem_req_addr,
  output logic [63:0]        mem_req_wdata,
  input  logic               mem_rsp_tag,
  input  logic               mem_rsp_error,
  input  logic [63:0]        mem_rsp_data,
  output logic               sh_valid,
  output logic [3:0]         sh_chan,
  output logic [2:0]         sh_word,
  output logic [31:0]        sh_data
);

  // Memory map
  localparam logic [10:0] FIX_WORKING   = 11'd1028;
  localparam logic [10:0] LIST_BASE     = 11'd1040;
  localparam logic [10:0] GEOMETRY_BASE = 11'd1056;
  localparam int          NUM_SLOTS     = 96;

  // Arithmetic constants
  localparam logic signed [31:0] CHIPS_PER_METRE_GPS    = 32'sd14655978;
  localparam logic signed [31:0] CHIPS_PER_METRE_BEIDOU = 32'sd29311955;
  localparam logic signed [31:0] CODE_SCALE             = 32'sd1922866093;
  localparam logic signed [31:0] CARRIER_SCALE_GPS      = 32'sd1445905167;
  localparam logic signed [31:0] CARRIER_SCALE_BEIDOU   = 32'sd1432760575;
  localparam logic [10:0]        LENGTH_GPS             = 11'd1023;
  localparam logic [10:0]        LENGTH_BEIDOU          = 11'd2046;
  localparam logic [10:0]        G1_ZERO_GPS            = 11'h3FF;
  localparam logic [10:0]        G1_ZERO_BEIDOU         = 11'h2AA;

  localparam int MULTIPLY_STAGES = 3;

  // Multiplier destinations
  typedef enum logic [3:0] {
    TO_NONE,
    TO_MEAN_X, TO_MEAN_Y, TO_MEAN_Z,
    TO_DELTA_X, TO_DELTA_Y, TO_DELTA_Z,
    TO_SQUARE_FIRST, TO_SQUARE_NEXT,
    TO_PHASE,
    TO_LINE_X, TO_LINE_Y, TO_LINE_Z,
    TO_RATE_FIRST, TO_RATE_NEXT,
    TO_RATES
  } destination_t;

  // Memory operations
  typedef enum logic [1:0] {
    OP_FIX, OP_LIST, OP_SLOT, OP_GEOMETRY
  } operation_t;

  // Gold generator steps and their powers

  function automatic logic [10:0] feedback_mask(input logic beidou, input logic second);
    if (!beidou && !second) begin
      return 11'h204;
    end else if (!beidou) begin
      return 11'h3A6;
    end else if (!second) begin
      return 11'h7C1;
    end
    return 11'h59F;
  endfunction

  function automatic logic [120:0] step_matrix(input logic beidou, input logic second);
    logic [120:0] matrix;
    int           bits;
    matrix = '0;
    bits = beidou ? 11 : 10;
    matrix[10:0] = feedback_mask(beidou, second);
    for (int row = 1; row < bits; row++) begin
      matrix[11*row + row - 1] = 1'b1;
    end
    return matrix;
  endfunction

  function automatic logic [120:0] square_matrix(input logic [120:0] matrix);
    logic [120:0] result;
    result = '0;
    for (int row = 0; row < 11; row++) begin
      for (int k = 0; k < 11; k++) begin
        if (matrix[11*row + k]) begin
          result[11*row +: 11] = result[11*row +: 11] ^ matrix[11*k +: 11];
        end
      end
    end
    return result;
  endfunction

  function automatic logic [1330:0] jump_table(input logic beidou, input logic second);
    logic [1330:0] table_bits;
    logic [120:0]  matrix;
    matrix = step_matrix(beidou, second);
    for (int i = 0; i < 11; i++) begin
      table_bits[121*i +: 121] = matrix;
      matrix = square_matrix(matrix);
    end
    return table_bits;
  endfunction

  // Pick one power from a jump table
  // The select is written as gates and not as an indexed part-select, which
  // Yosys turns into a ROM that takes in the jump_bit register.
  function automatic logic [120:0] table_matrix(input logic [1330:0] table_bits, input logic [3:0] index);
    logic [120:0] matrix;
    matrix = '0;
    for (int i = 0; i < 11; i++) begin
      matrix = matrix | ({121{index == 4'(i)}} & table_bits[121*i +: 121]);
    end
    return matrix;
  endfunction

  function automatic logic [10:0] apply_matrix(input logic [120:0] matrix, input logic [10:0] state);
    logic [10:0] result;
    for (int row = 0; row < 11; row++) begin
      result[row] = ^(matrix[11*row +: 11] & state);
    end
    return result;
  endfunction

  localparam logic [1330:0] JUMP_G1_GPS    = jump_table(1'b0, 1'b0);
  localparam logic [1330:0] JUMP_G2_GPS    = jump_table(1'b0, 1'b1);
  localparam logic [1330:0] JUMP_G1_BEIDOU = jump_table(1'b1, 1'b0);
  localparam logic [1330:0] JUMP_G2_BEIDOU = jump_table(1'b1, 1'b1);

  // Saturation to 32 bits
  function automatic logic signed [31:0] saturate(input logic signed [65:0] value);
    if (value > 66'sh0_7FFF_FFFF) begin
      return 32'sh7FFF_FFFF;
    end else if (value < -66'sh0_8000_0000) begin
      return 32'sh8000_0000;
    end
    return value[31:0];
  endfunction

  // Clock ratio
  logic q_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      q_last <= 1'b0;
    end else begin
      q_last <= (phase == 2'd1);
    end
  end

  // Group parameters
  logic               busy;
  logic [6:0]         group_first;
  logic [4:0]         group_count;
  logic               group_buffer;
  logic signed [11:0] group_offset;
  logic               group_system;
  logic [31:0]        group_freq_offset;
  logic [10:0]        code_length;
  logic [4:0]         satellites;

  assign code_length = group_system ? LENGTH_BEIDOU : LENGTH_GPS;

  // Receiver from the working fix
  logic signed [31:0] receiver [3];
  logic signed [31:0] receiver_bias;
  logic [63:0]        receiver_time;
  logic [1:0]         fix_words;
  logic               fetch_words_done;

  // Visibility list word
  logic [63:0] list_word;
  logic [4:0]  list_index;
  logic        list_loaded;

  // Slot buffer, filled ahead of the arithmetic
  logic [4:0]         fetch_satellite;
  logic [2:0]         fetch_word;
  logic               slot_full;
  logic [7:0]         slot_number;
  logic signed [31:0] slot_a0 [3];
  logic signed [31:0] slot_a1 [3];
  // The third coefficients are read only at constant indices, so they are
  // packed to keep Yosys from merging them into one memory word.
  logic [2:0][31:0]   slot_a2;
  logic signed [31:0] slot_clock;
  logic [63:0]        slot_time;
  logic [10:0]        slot_g2_init;
  logic               slot_system;

  logic [7:0] fetch_entry;
  logic [7:0] fetch_slot;
  logic       fetch_wanted;
  logic       fetch_in_list;
  logic       fetch_orbit;

  assign fetch_entry   = {1'b0, group_first} + {3'b0, fetch_satellite};
  assign fetch_slot    = list_word[8*fetch_entry[2:0] +: 8];
  assign fetch_wanted  = busy && fetch_words_done && !slot_full && fetch_satellite < satellites;
  assign fetch_in_list = list_loaded && list_index == fetch_entry[7:3];
  assign fetch_orbit   = fetch_slot < 8'(NUM_SLOTS);

  // Memory requester
  logic        mem_waiting;
  operation_t  mem_operation;
  // Keep the operation's encoding, which Yosys would otherwise recode one-hot
  (* fsm_encoding = "none" *)
  operation_t  mem_operation_held;
  logic        mem_issue;
  logic        mem_answer;
  logic [63:0] slot_data;
  logic        slot_fill;

  // Satellite arithmetic
  logic [4:0]         compute_satellite;
  logic               computing;
  logic               compute_begin;
  logic [5:0]         step;

  logic signed [31:0] tau;
  logic signed [31:0] mean [3];
  logic signed [31:0] velocity [3];
  logic signed [31:0] delta [3];
  logic [63:0]        square_sum;
  logic signed [31:0] negative_range;
  logic signed [31:0] line [3];
  logic signed [63:0] rate_sum;
  logic signed [31:0] range_rate;
  logic [31:0]        code_frac;
  logic [31:0]        code_inc;
  logic [31:0]        car_inc;
  logic signed [31:0] sat_clock;
  logic [10:0]        sat_g2_init;
  logic [7:0]         sat_slot;
  logic               sat_system;
  logic               sat_slot_system;
  logic               near;
  logic               sat_valid;

  // Multiplier port
  logic                  multiply_valid;
  logic signed [31:0]    multiply_a;
  logic signed [31:0]    multiply_b;
  destination_t          multiply_to;
  logic                  product_valid;
  logic signed [63:0]    product;
  destination_t [MULTIPLY_STAGES-1:0] product_to;
  destination_t          product_tag;
  logic [1:0]            product_axis;
  logic signed [57:0]    phase_sum;

  // Square root and dividers
  logic               root_start;
  logic               root_done;
  logic [31:0]        root;
  logic               reciprocal_start;
  logic               reciprocal_done;
  logic [31:0]        reciprocal_quotient;
  logic signed [31:0] reciprocal;
  logic               modulo_start;
  logic               modulo_done;
  logic [10:0]        modulo_remainder;
  logic [25:0]        modulo_dividend;

  // Outputs of the shared units that are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  logic               root_busy;
  logic               reciprocal_busy;
  logic               reciprocal_overflow;
  logic [31:0]        reciprocal_remainder;
  logic               modulo_busy;
  logic               modulo_overflow;
  logic [15:0]        modulo_quotient;
  /* verilator lint_on UNUSEDSIGNAL */

  // Gold generator jump
  logic        jump_busy;
  logic        jump_done;
  logic [3:0]  jump_bit;
  logic [3:0]  jump_steps;
  logic [10:0] k0;
  logic [10:0] chip_index;
  logic [10:0] phase_chips;
  logic [10:0] g1;
  logic [10:0] g2;
  logic [7:0]  history;
  logic [10:0] g1_next;
  logic [10:0] g2_next;
  logic [120:0] g1_matrix;
  logic [120:0] g2_matrix;
  logic        g1_out;
  logic        g2_out;

  // Output writers
  logic        results_ready;
  logic        shadow_busy;
  logic [2:0]  shadow_word;
  logic [3:0]  shadow_chan;
  logic        shadow_zero;
  logic        geometry_pending;
  logic [1:0]  geometry_word;
  logic [3:0]  geometry_chan;
  logic [31:0] shadow_value;
  logic [63:0] geometry_value;
  logic        blanking;
  logic        last_write;

  assign satellites = (group_count > 5'(NUM_CHANNELS)) ? 5'(NUM_CHANNELS) : group_count;
  assign fetch_words_done = (fix_words == 2'd3);

  // Accept a group
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  // Hold the group's parameters
  always_ff @(posedge clk) begin
    if (start && !busy) begin
      group_first       <= first_index;
      group_count       <= count;
      group_buffer      <= buffer;
      group_offset      <= offset_half;
      group_system      <= system;
      group_freq_offset <= freq_offset;
    end
  end

  // Choose the next memory access
  // A request changes only in the h cycle that ends at a q edge, and an answer
  // is taken only in the h cycle that starts at one, so each crossing holds for
  // a whole q cycle.
  always_comb begin
    mem_issue = 1'b0;
    mem_operation = OP_FIX;
    if (busy && !mem_waiting && q_last && mem_rsp_tag == mem_req_tag) begin
      if (!fetch_words_done) begin
        mem_issue = 1'b1;
        mem_operation = OP_FIX;
      end else if (geometry_pending) begin
        mem_issue = 1'b1;
        mem_operation = OP_GEOMETRY;
      end else if (fetch_wanted && !fetch_in_list) begin
        mem_issue = 1'b1;
        mem_operation = OP_LIST;
      end else if (fetch_wanted && fetch_orbit) begin
        mem_issue = 1'b1;
        mem_operation = OP_SLOT;
      end
    end
  end

  assign mem_answer = mem_waiting && !q_last && mem_rsp_tag == mem_req_tag;

  // Form the geometry word being written
  always_comb begin
    case (geometry_word)
      2'd0:    geometry_value = {line[1], line[0]};
      2'd1:    geometry_value = {range_rate, line[2]};
      default: geometry_value = {sat_valid, sat_slot[6:0], 13'b0, phase_chips, code_frac};
    endcase
  end

  // Issue and complete memory accesses
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_req_tag        <= 1'b0;
      mem_req_we         <= 1'b0;
      mem_req_addr       <= '0;
      mem_req_wdata      <= '0;
      mem_waiting        <= 1'b0;
      mem_operation_held <= OP_FIX;
    end else begin
      if (mem_issue) begin
        mem_req_tag        <= ~mem_req_tag;
        mem_waiting        <= 1'b1;
        mem_operation_held <= mem_operation;
        mem_req_we         <= (mem_operation == OP_GEOMETRY);
        mem_req_wdata      <= geometry_value;
        case (mem_operation)
          OP_FIX:      mem_req_addr <= FIX_WORKING + 11'(fix_words);
          OP_LIST:     mem_req_addr <= LIST_BASE + 11'(fetch_entry[7:3]);
          OP_SLOT:     mem_req_addr <= 11'(fetch_slot) * 11'd10 + 11'(fetch_word);
          default:     mem_req_addr <= GEOMETRY_BASE + (group_buffer ? 11'd48 : 11'd0)
                                       + 11'(geometry_chan) * 11'd3 + 11'(geometry_word);
        endcase
      end else if (mem_answer) begin
        mem_waiting <= 1'b0;
      end
    end
  end

  // Count the fix and list reads
  always_ff @(posedge clk) begin
    if (rst) begin
      fix_words   <= '0;
      list_loaded <= 1'b0;
    end else if (start && !busy) begin
      fix_words   <= '0;
      list_loaded <= 1'b0;
    end else if (mem_answer && mem_operation_held == OP_FIX) begin
      fix_words <= fix_words + 1'b1;
    end else if (mem_answer && mem_operation_held == OP_LIST) begin
      list_loaded <= 1'b1;
    end
  end

  // Load the fix and the list
  always_ff @(posedge clk) begin
    if (mem_answer && mem_operation_held == OP_FIX) begin
      case (fix_words)
        2'd0: begin
          receiver[0] <= mem_rsp_data[31:0];
          receiver[1] <= mem_rsp_data[63:32];
        end
        2'd1: begin
          receiver[2]   <= mem_rsp_data[31:0];
          receiver_bias <= mem_rsp_data[63:32];
        end
        default: receiver_time <= mem_rsp_data;
      endcase
    end else if (mem_answer && mem_operation_held == OP_LIST) begin
      list_word  <= mem_rsp_data;
      list_index <= fetch_entry[7:3];
    end
  end

  // Fill the slot buffer from memory, or with zeros for an entry that names no slot
  assign slot_fill = (mem_answer && mem_operation_held == OP_SLOT)
                     || (fetch_wanted && fetch_in_list && !fetch_orbit && !mem_waiting);
  assign slot_data = (mem_operation_held == OP_SLOT && mem_answer) ? mem_rsp_data : 64'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_satellite <= '0;
      fetch_word      <= '0;
      slot_full       <= 1'b0;
    end else if (start && !busy) begin
      fetch_satellite <= '0;
      fetch_word      <= '0;
      slot_full       <= 1'b0;
    end else begin
      if (slot_fill) begin
        if (fetch_word == 3'd6) begin
          fetch_word      <= '0;
          fetch_satellite <= fetch_satellite + 1'b1;
          slot_full       <= 1'b1;
        end else begin
          fetch_word <= fetch_word + 1'b1;
        end
      end

      // Release the buffer once the polynomial has read it
      if (computing && step == 6'd11) begin
        slot_full <= 1'b0;
      end
    end
  end

  // Store the slot words
  always_ff @(posedge clk) begin
    if (slot_fill) begin
      case (fetch_word)
        3'd0: begin
          slot_a0[0] <= slot_data[31:0];
          slot_a0[1] <= slot_data[63:32];
        end
        3'd1: begin
          slot_a0[2] <= slot_data[31:0];
          slot_clock <= slot_data[63:32];
        end
        3'd2: begin
          slot_a1[0] <= slot_data[31:0];
          slot_a1[1] <= slot_data[63:32];
        end
        3'd3: begin
          slot_a1[2] <= slot_data[31:0];
          slot_a2[0] <= slot_data[63:32];
        end
        3'd4: begin
          slot_a2[1] <= slot_data[31:0];
          slot_a2[2] <= slot_data[63:32];
        end
        3'd5: slot_time <= slot_data;
        default: begin
          slot_g2_init <= slot_data[10:0];
          slot_system  <= slot_data[16];
        end
        endcase
      if (fetch_word == 3'd6) begin
        slot_number <= fetch_slot;
      end
    end
  end

  // Select the multiplier operands
  // The step numbers assume the three-stage multiplier. A value written back
  // at step n is issued again at step n + 1 at the earliest.
  always_comb begin
    multiply_valid = computing;
    multiply_to    = TO_NONE;
    multiply_a     = tau;
    multiply_b     = slot_a2[0];
    case (step)
      6'd1: begin
        multiply_to = TO_MEAN_X;
      end
      6'd2: begin
        multiply_to = TO_MEAN_Y;
        multiply_b  = slot_a2[1];
      end
      6'd3: begin
        multiply_to = TO_MEAN_Z;
        multiply_b  = slot_a2[2];
      end
      6'd5: begin
        multiply_to = TO_DELTA_X;
        multiply_b  = mean[0];
      end
      6'd6: begin
        multiply_to = TO_DELTA_Y;
        multiply_b  = mean[1];
      end
      6'd7: begin
        multiply_to = TO_DELTA_Z;
        multiply_b  = mean[2];
      end
      6'd9: begin
        multiply_to = TO_SQUARE_FIRST;
        multiply_a  = delta[0];
        multiply_b  = delta[0];
      end
      6'd10: begin
        multiply_to = TO_SQUARE_NEXT;
        multiply_a  = delta[1];
        multiply_b  = delta[1];
      end
      6'd11: begin
        multiply_to = TO_SQUARE_NEXT;
        multiply_a  = delta[2];
        multiply_b  = delta[2];
      end
      6'd17: begin
        multiply_to = TO_PHASE;
        multiply_a  = negative_range;
        multiply_b  = sat_system ? CHIPS_PER_METRE_BEIDOU : CHIPS_PER_METRE_GPS;
      end
      6'd19: begin
        multiply_to = TO_LINE_X;
        multiply_a  = delta[0];
        multiply_b  = reciprocal;
      end
      6'd20: begin
        multiply_to = TO_LINE_Y;
        multiply_a  = delta[1];
        multiply_b  = reciprocal;
      end
      6'd21: begin
        multiply_to = TO_LINE_Z;
        multiply_a  = delta[2];
        multiply_b  = reciprocal;
      end
      6'd23: begin
        multiply_to = TO_RATE_FIRST;
        multiply_a  = line[0];
        multiply_b  = velocity[0];
      end
      6'd24: begin
        multiply_to = TO_RATE_NEXT;
        multiply_a  = line[1];
        multiply_b  = velocity[1];
      end
      6'd25: begin
        multiply_to = TO_RATE_NEXT;
        multiply_a  = line[2];
        multiply_b  = velocity[2];
      end
      6'd30: begin
        multiply_to = TO_RATES;
        multiply_a  = range_rate;
        multiply_b  = CODE_SCALE;
      end
      6'd31: begin
        multiply_to = TO_RATES;
        multiply_a  = range_rate;
        multiply_b  = sat_system ? CARRIER_SCALE_BEIDOU : CARRIER_SCALE_GPS;
      end
      default: begin
        multiply_valid = 1'b0;
      end
    endcase
  end

  crepe_multiplier #(
    .A_WIDTH (32),
    .B_WIDTH (32),
    .STAGES  (MULTIPLY_STAGES)
  ) u_multiplier (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (multiply_valid),
    .a         (multiply_a),
    .b         (multiply_b),
    .out_valid (product_valid),
    .product   (product)
  );

  // Carry each product's destination alongside it
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < MULTIPLY_STAGES; i++) begin
        product_to[i] <= TO_NONE;
      end
    end else begin
      product_to[0] <= multiply_to;
      for (int i = 1; i < MULTIPLY_STAGES; i++) begin
        product_to[i] <= product_to[i-1];
      end
    end
  end

  // Decode the product's destination
  assign product_tag = destination_t'(product_to[MULTIPLY_STAGES-1]);
  assign phase_sum   = 58'(product + (64'(group_offset) <<< 31));

  always_comb begin
    case (product_tag)
      TO_MEAN_Y, TO_DELTA_Y, TO_LINE_Y: product_axis = 2'd1;
      TO_MEAN_Z, TO_DELTA_Z, TO_LINE_Z: product_axis = 2'd2;
      default:                          product_axis = 2'd0;
    endcase
  end

  // Run the satellite steps
  assign root_start       = computing && step == 6'd15;
  assign reciprocal_start = computing && step == 6'd16 && root_done;
  assign modulo_start     = product_valid && product_tag == TO_PHASE;
  assign near             = root[31:24] == 8'd0;
  assign reciprocal       = near ? 32'sd0 : reciprocal_quotient;
  assign modulo_dividend  = phase_sum[57:32] + {1'b0, code_length, 14'b0};

  // Wait for the previous satellite's writes, because they read the result registers.
  assign compute_begin = !computing && busy && slot_full && !shadow_busy && !geometry_pending
                         && !results_ready && compute_satellite < satellites;

  always_ff @(posedge clk) begin
    if (rst) begin
      computing         <= 1'b0;
      compute_satellite <= '0;
      step              <= '0;
      results_ready     <= 1'b0;
    end else if (start && !busy) begin
      compute_satellite <= '0;
      computing         <= 1'b0;
      step              <= '0;
      results_ready     <= 1'b0;
    end else if (!computing) begin
      results_ready <= 1'b0;
      if (compute_begin) begin
        computing <= 1'b1;
        step      <= 6'd1;
      end
    end else begin
      case (step)
        6'd16: begin
          if (root_done) begin
            step <= step + 1'b1;
          end
        end
        6'd18: begin
          if (reciprocal_done) begin
            step <= step + 1'b1;
          end
        end
        6'd35: begin
          if (jump_done) begin
            computing         <= 1'b0;
            results_ready     <= 1'b1;
            compute_satellite <= compute_satellite + 1'b1;
            step              <= '0;
          end
        end
        default: begin
          step <= step + 1'b1;
        end
      endcase
    end
  end

  // Take the slot's fields and the negated pseudorange
  always_ff @(posedge clk) begin
    if (compute_begin) begin
      tau             <= saturate(66'($signed({1'b0, receiver_time}) - $signed({1'b0, slot_time})));
      sat_clock       <= slot_clock;
      sat_g2_init     <= slot_g2_init;
      sat_slot        <= slot_number;
      sat_slot_system <= slot_system;
      sat_system      <= group_system;
    end
    if (computing && step == 6'd16 && root_done) begin
      negative_range <= saturate(66'(sat_clock) - 66'($signed({1'b0, root})) - 66'(receiver_bias));
    end
  end

  // Write products back
  always_ff @(posedge clk) begin
    if (product_valid) begin
      case (product_tag)
        TO_MEAN_X, TO_MEAN_Y, TO_MEAN_Z: begin
          mean[product_axis]     <= saturate(66'(slot_a1[product_axis]) + 66'(product >>> 30));
          velocity[product_axis] <= saturate(66'(slot_a1[product_axis]) + 66'(product >>> 29));
        end
        TO_DELTA_X, TO_DELTA_Y, TO_DELTA_Z: begin
          delta[product_axis] <= saturate(66'(slot_a0[product_axis]) + 66'(product >>> 32)
                                          - 66'(receiver[product_axis]));
        end
        TO_SQUARE_FIRST: square_sum <= product;
        TO_SQUARE_NEXT:  square_sum <= square_sum + product;
        TO_PHASE:        code_frac  <= phase_sum[31:0];
        TO_LINE_X, TO_LINE_Y, TO_LINE_Z: begin
          line[product_axis] <= product[55:24];
        end
        TO_RATE_FIRST:   rate_sum <= product;
        TO_RATE_NEXT:    rate_sum <= rate_sum + product;
        TO_RATES: begin
          if (step == 6'd33) begin
            code_inc <= (sat_system ? 32'h8000_0000 : 32'h4000_0000)
                        - (sat_system ? 32'(product >>> 44) : 32'(product >>> 45));
          end else begin
            car_inc <= group_freq_offset - 32'(product >>> 34);
          end
        end
        default: ;
      endcase
    end
    if (computing && step == 6'd29) begin
      range_rate <= saturate(66'(rate_sum >>> 30));
    end
  end

  crepe_sqrt #(
    .WIDTH (64)
  ) u_sqrt (
    .clk      (clk),
    .rst      (rst),
    .start    (root_start),
    .radicand (square_sum),
    .busy     (root_busy),
    .done     (root_done),
    .root     (root)
  );

  crepe_divider #(
    .DIVIDEND_WIDTH (55),
    .DIVISOR_WIDTH  (32),
    .QUOTIENT_WIDTH (32),
    .BITS_PER_CYCLE (2)
  ) u_reciprocal (
    .clk       (clk),
    .rst       (rst),
    .start     (reciprocal_start),
    .dividend  (55'h40_0000_0000_0000),
    .divisor   (root),
    .busy      (reciprocal_busy),
    .done      (reciprocal_done),
    .overflow  (reciprocal_overflow),
    .quotient  (reciprocal_quotient),
    .remainder (reciprocal_remainder)
  );

  crepe_divider #(
    .DIVIDEND_WIDTH (26),
    .DIVISOR_WIDTH  (11),
    .QUOTIENT_WIDTH (16),
    .BITS_PER_CYCLE (2)
  ) u_modulo (
    .clk       (clk),
    .rst       (rst),
    .start     (modulo_start),
    .dividend  (modulo_dividend),
    .divisor   (code_length),
    .busy      (modulo_busy),
    .done      (modulo_done),
    .overflow  (modulo_overflow),
    .quotient  (modulo_quotient),
    .remainder (modulo_remainder)
  );

  // Jump the generators to chip k0, then step through the history
  assign g1_matrix = table_matrix(sat_system ? JUMP_G1_BEIDOU : JUMP_G1_GPS, jump_bit);
  assign g2_matrix = table_matrix(sat_system ? JUMP_G2_BEIDOU : JUMP_G2_GPS, jump_bit);
  assign g1_out    = sat_system ? g1[10] : g1[9];
  assign g2_out    = sat_system ? g2[10] : g2[9];
  assign g1_next   = apply_matrix(sat_system ? JUMP_G1_BEIDOU[120:0] : JUMP_G1_GPS[120:0], g1);
  assign g2_next   = apply_matrix(sat_system ? JUMP_G2_BEIDOU[120:0] : JUMP_G2_GPS[120:0], g2);

  always_ff @(posedge clk) begin
    if (rst) begin
      jump_busy   <= 1'b0;
      jump_done   <= 1'b0;
      jump_bit    <= '0;
      jump_steps  <= '0;
      k0          <= '0;
      chip_index  <= '0;
      phase_chips <= '0;
      g1          <= '0;
      g2          <= '0;
      history     <= '0;
    end else if (start && !busy) begin
      jump_busy <= 1'b0;
      jump_done <= 1'b0;
    end else if (modulo_done) begin
      jump_busy   <= 1'b1;
      jump_done   <= 1'b0;
      jump_bit    <= '0;
      jump_steps  <= '0;
      phase_chips <= modulo_remainder;
      k0          <= (modulo_remainder >= 11'd2) ? modulo_remainder - 11'd2 : modulo_remainder + code_length - 11'd2;
      chip_index  <= (modulo_remainder >= 11'd2) ? modulo_remainder - 11'd2 : modulo_remainder + code_length - 11'd2;
      g1          <= sat_system ? G1_ZERO_BEIDOU : G1_ZERO_GPS;
      g2          <= sat_g2_init;
    end else if (jump_busy && jump_bit != 4'd11) begin
      if (k0[jump_bit]) begin
        g1 <= apply_matrix(g1_matrix, g1);
        g2 <= apply_matrix(g2_matrix, g2);
      end
      jump_bit <= jump_bit + 1'b1;
    end else if (jump_busy) begin
      history <= {g1_out ^ g2_out, history[7:1]};
      if (chip_index == code_length - 11'd1) begin
        g1         <= sat_system ? G1_ZERO_BEIDOU : G1_ZERO_GPS;
        g2         <= sat_g2_init;
        chip_index <= '0;
      end else begin
        g1         <= g1_next;
        g2         <= g2_next;
        chip_index <= chip_index + 1'b1;
      end
      jump_steps <= jump_steps + 1'b1;
      if (jump_steps == 4'd7) begin
        jump_busy <= 1'b0;
        jump_done <= 1'b1;
      end
    end else if (results_ready) begin
      jump_done <= 1'b0;
    end
  end

  // Form the shadow word being written
  always_comb begin
    case (shadow_word)
      3'd0:    shadow_value = code_frac;
      3'd1:    shadow_value = code_inc;
      3'd2:    shadow_value = car_inc;
      3'd3:    shadow_value = {sat_valid, sat_system, 7'b0, sat_slot[6:0], 5'b0, k0};
      3'd4:    shadow_value = {5'b0, g2, 5'b0, g1};
      default: shadow_value = {5'b0, sat_g2_init, 8'b0, history};
    endcase
    if (shadow_zero) begin
      shadow_value = '0;
    end
  end

  assign sat_valid = sat_slot < 8'(NUM_SLOTS) && sat_slot_system == sat_system && !near;

  // Write the shadow registers and queue the geometry row
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_busy      <= 1'b0;
      shadow_word      <= '0;
      shadow_chan      <= '0;
      shadow_zero      <= 1'b0;
      geometry_pending <= 1'b0;
      geometry_word    <= '0;
      geometry_chan    <= '0;
      blanking         <= 1'b0;
      last_write       <= 1'b0;
      sh_valid         <= 1'b0;
      sh_chan          <= '0;
      sh_word          <= '0;
      sh_data          <= '0;
      done             <= 1'b0;
      error            <= 1'b0;
    end else begin
      sh_valid   <= 1'b0;
      last_write <= 1'b0;
      done       <= last_write;

      if (start && !busy) begin
        error    <= 1'b0;
        blanking <= 1'b0;
      end

      if (mem_answer && mem_rsp_error) begin
        error <= 1'b1;
      end

      // Start the writes of a finished satellite
      if (results_ready) begin
        shadow_busy      <= 1'b1;
        shadow_word      <= '0;
        shadow_chan      <= 4'(compute_satellite - 1'b1);
        shadow_zero      <= 1'b0;
        geometry_pending <= 1'b1;
        geometry_word    <= '0;
        geometry_chan    <= 4'(compute_satellite - 1'b1);
      end

      // Clear the channels past the group once every satellite is out
      if (busy && !blanking && !computing && !results_ready && !shadow_busy && !geometry_pending
          && compute_satellite == satellites && fetch_words_done) begin
        blanking <= 1'b1;
        if (satellites == 5'(NUM_CHANNELS)) begin
          done <= 1'b1;
        end else begin
          shadow_busy <= 1'b1;
          shadow_word <= '0;
          shadow_chan <= satellites[3:0];
          shadow_zero <= 1'b1;
        end
      end

      if (shadow_busy) begin
        sh_valid <= 1'b1;
        sh_chan  <= shadow_chan;
        sh_word  <= shadow_word;
        sh_data  <= shadow_value;
        if (shadow_word == 3'd5) begin
          shadow_word <= '0;
          if (!shadow_zero) begin
            shadow_busy <= 1'b0;
          end else if (shadow_chan == 4'(NUM_CHANNELS - 1)) begin
            shadow_busy <= 1'b0;
            last_write  <= 1'b1;
          end else begin
            shadow_chan <= shadow_chan + 1'b1;
          end
        end else begin
          shadow_word <= shadow_word + 1'b1;
        end
      end

      if (mem_answer && mem_operation_held == OP_GEOMETRY) begin
        if (geometry_word == 2'd2) begin
          geometry_pending <= 1'b0;
        end else begin
          geometry_word <= geometry_word + 1'b1;
        end
      end
    end
  end

endmodule
