// Correlator channel

module crepe_channel (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] smp,
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic        smp_last,
  input  logic        sh_we,
  input  logic [2:0]  sh_addr,
  input  logic [31:0] sh_wdata,
  input  logic        rd_en,
  input  logic [3:0]  rd_addr,
  output logic [31:0] rd_data,
  output logic        busy,
  output logic        dump_done
);

  localparam int SAMPLES = 4;
  localparam int TAPS    = 8;

  // Register arrays whose words are selected only by constants are packed.
  // Yosys maps an unpacked array to a memory and joins its words into wider
  // ones, so the netlist registers would no longer match the RTL's. A packed
  // word reads as unsigned, so the signed ones are read through $signed.

  logic active;

  // Shadow registers
  logic [31:0] code_frac_shadow;
  logic [31:0] code_inc_shadow;
  logic [31:0] car_inc_shadow;
  logic        enable_shadow;
  logic        system_shadow;
  logic [6:0]  slot_shadow;
  logic [10:0] k0_shadow;
  logic [10:0] g1_shadow;
  logic [10:0] g2_shadow;
  logic [10:0] g2_init_shadow;
  logic [7:0]  hist_shadow;
  logic        shadow_fresh;

  // Start state from the shadow registers
  logic [11:0] start_code_length;
  logic [11:0] start_gen_sum;
  logic [10:0] start_gen_index;

  // Active pass state
  logic        load;
  logic        commit;
  logic        step;
  logic [31:0] code_inc;
  logic [31:0] car_inc;
  logic        channel_enable;
  logic        system;
  logic [10:0] g2_init;
  logic [11:0] code_length;
  logic [31:0] frac_next;
  logic [1:0]  advance;
  logic [SAMPLES-1:0][3:0] code_position;
  logic [7:0]  history;
  logic [10:0] prompt_index;
  logic [31:0] carrier_phase;
  logic [SAMPLES-1:0][2:0] carrier_row;
  logic [2:0]  chips;

  // Next pass state
  logic [33:0] start_frac [1:4];
  logic [33:0] step_frac [1:4];
  logic [33:0] frac_sum [1:4];
  logic [10:0] chip_extension;
  logic [11:0] start_prompt;
  logic        start_close;
  logic [11:0] step_prompt;
  logic        step_close;
  logic [10:0] prompt_next;
  logic        epoch_close;
  logic [15:0] start_inc_high;
  logic [15:0] start_carrier [SAMPLES];
  logic [15:0] step_inc_high;
  logic [15:0] step_carrier [SAMPLES];
  logic [2:0]  start_row [SAMPLES];
  logic [2:0]  step_row [SAMPLES];
  logic [31:0] phase_next;

  // Input stage with carrier wipe-off
  logic signed [4:0] wiped_i [SAMPLES];
  logic signed [4:0] wiped_q [SAMPLES];
  logic [SAMPLES-1:0] tap_chips [TAPS];
  logic               input_valid;
  logic               input_first;
  logic               input_last;
  logic               input_close;
  logic               input_enable;
  logic [1:0][SAMPLES-1:0][4:0] input_i;
  logic [1:0][SAMPLES-1:0][4:0] input_q;
  logic [TAPS-1:0][SAMPLES-1:0] input_chips;

  // Tap stage
  logic signed [6:0] tap_sum_i [TAPS];
  logic signed [6:0] tap_sum_q [TAPS];
  logic              tap_valid;
  logic              tap_first;
  logic              tap_last;
  logic              tap_close;
  logic              tap_enable;
  logic [TAPS-1:0][6:0] tap_i;
  logic [TAPS-1:0][6:0] tap_q;

  // Coherent sums
  logic               sum_restart;
  logic               restart;
  logic               buffer_load;
  logic [5:0]         fragment_length;
  logic [5:0]         length_now;
  logic               fragment_end;
  logic               store;
  logic [TAPS-1:0][17:0] sum_i;
  logic [TAPS-1:0][17:0] sum_q;
  logic signed [17:0] next_sum_i [TAPS];
  logic signed [17:0] next_sum_q [TAPS];

  // Squarer
  logic [4:0]         square_count;
  logic               squaring;
  logic [2*TAPS-1:0][17:0] buffer;
  logic signed [8:0]  head_high;
  logic [8:0]         head_low;
  logic               product_valid;
  logic               product_odd;
  logic [16:0]        product_high;
  logic signed [17:0] product_cross;
  logic [17:0]        product_low;
  logic [34:0]        square_full;
  logic               square_valid;
  logic               square_odd;
  logic [34:0]        square;
  logic [34:0]        square_held;
  logic [35:0]        pair_sum;
  logic               increment_valid;
  logic [29:0]        increment;
  logic [32:0]        power_sum;
  logic [TAPS-1:0][31:0] power;
  logic               squarer_idle;

  // Dump
  logic        dump_pending;
  logic        dump_start;
  logic        dump_now;
  logic [31:0] dump_bank [TAPS];
  logic [2:0]  read_tap;
  logic [31:0] read_value;

  // Decode a sample and the wipe-off table
  function automatic logic signed [2:0] sample_value(input logic [1:0] code);
    case (code)
      2'd0:    return 3'sd1;
      2'd1:    return 3'sd3;
      2'd2:    return -3'sd1;
      default: return -3'sd3;
    endcase
  endfunction

  // Split a table index into its row
  // Bit 0 is set where the cosine is 1 or -1 and the sine 2 or -2, bit 1 where
  // the cosine is negative and bit 2 where the sine is negative.
  function automatic logic [2:0] table_row(input logic [2:0] index);
    return {index[2], index[2] ^ index[1], index[1] ^ index[0]};
  endfunction

  function automatic logic signed [2:0] coefficient(input logic two, input logic negative);
    case ({two, negative})
      2'b00:   return 3'sd1;
      2'b01:   return -3'sd1;
      2'b10:   return 3'sd2;
      default: return -3'sd2;
    endcase
  endfunction

  // Invert a term for chip 1
  // The inversion gives -x - 1, so the number of inverted terms is added to
  // the tap sum once instead of negating each term.
  function automatic logic signed [6:0] flipped_term(input logic chip, input logic signed [4:0] value);
    return 7'($signed(value ^ {5{chip}}));
  endfunction

  // Clamp a sum to 18 bits
  function automatic logic signed [17:0] saturate18(input logic signed [18:0] value);
    if (value[18] != value[17]) begin
      return value[18] ? -18'sd131072 : 18'sd131071;
    end
    return value[17:0];
  endfunction

  // Hold the channel while it is idle
  // Each register group's enable is active or a condition that implies it,
  // with the reset inside the enable, so that synthesis gives each group one
  // clock gate under the core gate. A gate for the whole channel would add a
  // level to the clock tree.
  assign active = rst | smp_valid | sh_we | rd_en | busy | dump_done;

  // Write the shadow registers
  always_ff @(posedge clk) begin
    if (rst || sh_we) begin
      if (rst) begin
        code_frac_shadow <= '0;
        code_inc_shadow  <= '0;
        car_inc_shadow   <= '0;
        enable_shadow    <= 1'b0;
        system_shadow    <= 1'b0;
        slot_shadow      <= '0;
        k0_shadow        <= '0;
        g1_shadow        <= '0;
        g2_shadow        <= '0;
        g2_init_shadow   <= '0;
        hist_shadow      <= '0;
      end else begin
        case (sh_addr)
          3'd0: begin
            code_frac_shadow <= sh_wdata;
          end
          3'd1: begin
            code_inc_shadow <= sh_wdata;
          end
          3'd2: begin
            car_inc_shadow <= sh_wdata;
          end
          3'd3: begin
            enable_shadow <= sh_wdata[31];
            system_shadow <= sh_wdata[30];
            slot_shadow   <= sh_wdata[22:16];
            k0_shadow     <= sh_wdata[10:0];
          end
          3'd4: begin
            g2_shadow <= sh_wdata[26:16];
            g1_shadow <= sh_wdata[10:0];
          end
          3'd5: begin
            g2_init_shadow <= sh_wdata[26:16];
            hist_shadow    <= sh_wdata[7:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Stay active for one idle load after a write
  always_ff @(posedge clk) begin
    if (active) begin
      if (rst) begin
        shadow_fresh <= 1'b0;
      end else begin
        shadow_fresh <= sh_we;
      end
    end
  end

  // Place the generator at chip k0 + 8
  assign start_code_length = system_shadow ? 12'd2046 : 12'd1023;
  assign start_gen_sum     = {1'b0, k0_shadow} + 12'd8;
  assign start_gen_index   = (start_gen_sum >= start_code_length) ? 11'(start_gen_sum - start_code_length) : start_gen_sum[10:0];

  // Load between passes, step during a pass
  // The state is loaded in every active idle cycle and in the last cycle of a
  // pass, so the first sample of the next pass already sees the committed
  // shadow. A load runs the shadow words through the same adders as a step,
  // with the carrier phase at 0 and the prompt two chips after k0. The sum
  // selects take load alone, because they matter only in enabled cycles.
  assign load   = rst | !smp_valid | smp_last;
  assign commit = load & active;
  assign step   = smp_valid & !smp_last & channel_enable;

  // Advance the code NCO
  assign start_frac[1] = {2'b00, code_frac_shadow} + {2'b00, code_inc_shadow};
  assign start_frac[2] = {2'b00, code_frac_shadow} + {1'b0, code_inc_shadow, 1'b0};
  assign start_frac[3] = {2'b00, code_frac_shadow} + {2'b00, code_inc_shadow} + {1'b0, code_inc_shadow, 1'b0};
  assign start_frac[4] = {2'b00, code_frac_shadow} + {code_inc_shadow, 2'b00};

  assign step_frac[1] = {2'b00, frac_next} + {2'b00, code_inc};
  assign step_frac[2] = {2'b00, frac_next} + {1'b0, code_inc, 1'b0};
  assign step_frac[3] = {2'b00, frac_next} + {2'b00, code_inc} + {1'b0, code_inc, 1'b0};
  assign step_frac[4] = {2'b00, frac_next} + {code_inc, 2'b00};

  // Select the load or step sums
  // The load and step cases have their own adders, and load selects only the
  // results, because load comes late from reset and the sample strobes. The
  // selects are written as gates, because Yosys would share two adders that
  // feed one mux and put load back in front of the carry chain.
  for (genvar k = 1; k <= SAMPLES; k++) begin : g_frac
    assign frac_sum[k] = ({34{load}} & start_frac[k]) | ({34{!load}} & step_frac[k]);
  end

  // Shift the chip history
  assign chip_extension = {chips, history};

  // Detect the prompt epoch
  assign code_length  = system ? 12'd2046 : 12'd1023;
  assign start_prompt = {1'b0, k0_shadow} + 12'd2;
  assign start_close  = (start_prompt >= start_code_length);
  assign step_prompt  = {1'b0, prompt_index} + {10'd0, advance};
  assign step_close   = (step_prompt >= code_length);

  always_comb begin
    logic [10:0] start_wrapped;
    logic [10:0] step_wrapped;

    start_wrapped = start_close ? 11'(start_prompt - start_code_length) : start_prompt[10:0];
    step_wrapped  = step_close ? 11'(step_prompt - code_length) : step_prompt[10:0];
    prompt_next   = ({11{load}} & start_wrapped) | ({11{!load}} & step_wrapped);
    epoch_close   = (load & start_close) | (!load & step_close);
  end

  // Advance the carrier NCO
  assign start_inc_high   = car_inc_shadow[31:16];
  assign start_carrier[0] = 16'd0;
  assign start_carrier[1] = start_inc_high;
  assign start_carrier[2] = {start_inc_high[14:0], 1'b0};
  assign start_carrier[3] = start_inc_high + {start_inc_high[14:0], 1'b0};

  assign step_inc_high   = car_inc[31:16];
  assign step_carrier[0] = carrier_phase[31:16];
  assign step_carrier[1] = carrier_phase[31:16] + step_inc_high;
  assign step_carrier[2] = carrier_phase[31:16] + {step_inc_high[14:0], 1'b0};
  assign step_carrier[3] = carrier_phase[31:16] + step_inc_high + {step_inc_high[14:0], 1'b0};

  // Look up the wipe-off rows ahead of the load select
  // The table row is registered instead of the index, so the wipe-off reads
  // its coefficients without a decode in front of the products.
  for (genvar j = 0; j < SAMPLES; j++) begin : g_carrier
    assign start_row[j] = table_row(start_carrier[j][15:13]);
    assign step_row[j]  = table_row(step_carrier[j][15:13]);
  end

  assign phase_next = ({32{load}} & {car_inc_shadow[29:0], 2'b00})
                    | ({32{!load}} & (carrier_phase + {car_inc[29:0], 2'b00}));

  // Commit the configuration
  always_ff @(posedge clk) begin
    if (commit) begin
      code_inc       <= code_inc_shadow;
      car_inc        <= car_inc_shadow;
      channel_enable <= enable_shadow;
      system         <= system_shadow;
      g2_init        <= g2_init_shadow;
      history        <= hist_shadow;
    end else if (step) begin
      history <= chip_extension[{2'b00, advance} +: 8];
    end
  end

  // Update the NCO state
  always_ff @(posedge clk) begin
    if (commit || step) begin
      frac_next        <= frac_sum[4][31:0];
      advance          <= frac_sum[4][33:32];
      code_position[0] <= {2'b00, load ? code_frac_shadow[31:30] : frac_next[31:30]};
      code_position[1] <= frac_sum[1][33:30];
      code_position[2] <= frac_sum[2][33:30];
      code_position[3] <= frac_sum[3][33:30];
      prompt_index     <= prompt_next;
      carrier_phase    <= phase_next;
      for (int j = 0; j < SAMPLES; j++) begin
        carrier_row[j] <= ({3{load}} & start_row[j]) | ({3{!load}} & step_row[j]);
      end
    end
  end

  // Generate the code chips
  crepe_gold u_gold (
    .clk         (clk),
    .load        (commit),
    .enable      (step),
    .advance     (advance),
    .system      (system),
    .g2_init     (g2_init),
    .start_g1    (g1_shadow),
    .start_g2    (g2_shadow),
    .start_index (start_gen_index),
    .chips       (chips)
  );

  // Wipe off the carrier
  for (genvar j = 0; j < SAMPLES; j++) begin : g_wipe
    logic signed [2:0] value_i;
    logic signed [2:0] value_q;
    logic signed [2:0] cos_value;
    logic signed [2:0] sin_value;

    assign value_i    = sample_value(smp[4*j +: 2]);
    assign value_q    = sample_value(smp[4*j+2 +: 2]);
    assign cos_value  = coefficient(!carrier_row[j][0], carrier_row[j][1]);
    assign sin_value  = coefficient(carrier_row[j][0], carrier_row[j][2]);
    assign wiped_i[j] = 5'(value_i * cos_value) + 5'(value_q * sin_value);
    assign wiped_q[j] = 5'(value_q * cos_value) - 5'(value_i * sin_value);
  end

  // Pick each tap's chip from the history
  for (genvar m = 0; m < TAPS; m++) begin : g_pick
    for (genvar j = 0; j < SAMPLES; j++) begin : g_sample
      logic [2:0] chip_index;

      assign chip_index      = 3'(({1'b0, code_position[j]} + 5'(2 * m + 1)) >> 2);
      assign tap_chips[m][j] = history[chip_index];
    end
  end

  // Register the input stage
  always_ff @(posedge clk) begin
    if (active) begin
      if (rst) begin
        input_valid <= 1'b0;
      end else begin
        input_valid <= smp_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      input_first  <= smp_first;
      input_last   <= smp_last;
      input_close  <= channel_enable & epoch_close;
      input_enable <= channel_enable;
      for (int m = 0; m < TAPS; m++) begin
        input_chips[m] <= tap_chips[m];
      end
    end
  end

  // Copy the wiped samples for each half of the taps
  // Each half has its own copy, kept apart in synthesis, so that a sample
  // register drives the adders of four taps and not eight. The copies are
  // packed arrays, because Yosys maps an unpacked array to a memory and then
  // merges the copies despite the keep.
  for (genvar h = 0; h < 2; h++) begin : g_input
    (* keep *)
    always_ff @(posedge clk) begin
      if (smp_valid) begin
        for (int j = 0; j < SAMPLES; j++) begin
          input_i[h][j] <= channel_enable ? wiped_i[j] : 5'sd0;
          input_q[h][j] <= channel_enable ? wiped_q[j] : 5'sd0;
        end
      end
    end
  end

  // Sum each tap over the four samples
  for (genvar m = 0; m < TAPS; m++) begin : g_tap
    localparam int HALF = m / (TAPS / 2);

    logic [6:0] flips;

    assign flips        = 7'(input_chips[m][0]) + 7'(input_chips[m][1]) + 7'(input_chips[m][2]) + 7'(input_chips[m][3]);
    assign tap_sum_i[m] = flipped_term(input_chips[m][0], input_i[HALF][0])
                        + flipped_term(input_chips[m][1], input_i[HALF][1])
                        + flipped_term(input_chips[m][2], input_i[HALF][2])
                        + flipped_term(input_chips[m][3], input_i[HALF][3])
                        + $signed(flips);
    assign tap_sum_q[m] = flipped_term(input_chips[m][0], input_q[HALF][0])
                        + flipped_term(input_chips[m][1], input_q[HALF][1])
                        + flipped_term(input_chips[m][2], input_q[HALF][2])
                        + flipped_term(input_chips[m][3], input_q[HALF][3])
                        + $signed(flips);
  end

  // Register the taps
  always_ff @(posedge clk) begin
    if (active) begin
      if (rst) begin
        tap_valid <= 1'b0;
      end else begin
        tap_valid <= input_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      tap_first  <= input_first;
      tap_last   <= input_last;
      tap_close  <= input_close;
      tap_enable <= input_enable;
      for (int m = 0; m < TAPS; m++) begin
        tap_i[m] <= tap_sum_i[m];
        tap_q[m] <= tap_sum_q[m];
      end
    end
  end

  // Accumulate the coherent sums
  assign length_now   = (restart ? 6'd0 : fragment_length) + {5'd0, !fragment_length[5] | restart};
  assign fragment_end = tap_valid & (tap_close | tap_last);
  assign store        = fragment_end & tap_enable & length_now[5];

  // Select the restart after the adders
  // Restart fans out to all sixteen sums, so its buffer tree runs beside the
  // carry chains and not in front of them. A tap alone never saturates.
  for (genvar m = 0; m < TAPS; m++) begin : g_sum
    assign next_sum_i[m] = ({18{restart}} & 18'($signed(tap_i[m])))
                         | ({18{!restart}} & saturate18(19'($signed(sum_i[m])) + 19'($signed(tap_i[m]))));
    assign next_sum_q[m] = ({18{restart}} & 18'($signed(tap_q[m])))
                         | ({18{!restart}} & saturate18(19'($signed(sum_q[m])) + 19'($signed(tap_q[m]))));
  end

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      for (int m = 0; m < TAPS; m++) begin
        sum_i[m] <= next_sum_i[m];
        sum_q[m] <= next_sum_q[m];
      end
    end
  end

  // Count the fragment length
  // A fragment shorter than 32 cycles is dropped, so the count stops at 32.
  always_ff @(posedge clk) begin
    if (rst || tap_valid) begin
      if (rst) begin
        sum_restart     <= 1'b1;
        fragment_length <= '0;
      end else begin
        sum_restart     <= fragment_end;
        fragment_length <= fragment_end ? 6'd0 : length_now;
      end
    end
  end

  // Register the restart of the sums
  // Restart is the registered form of sum_restart or tap_first, so the clear
  // of all sixteen sums starts from a flop.
  always_ff @(posedge clk) begin
    if (active) begin
      if (rst) begin
        restart <= 1'b1;
      end else begin
        restart <= (tap_valid ? fragment_end : sum_restart) | (input_valid ? input_first : tap_first);
      end
    end
  end

  // Buffer the closed sums for the squarer
  // The buffer takes the registered sums in the cycle after the close, while
  // the sums already restart from that cycle's taps.
  always_ff @(posedge clk) begin
    if (active) begin
      if (rst) begin
        buffer_load <= 1'b0;
      end else begin
        buffer_load <= store;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_load) begin
      for (int m = 0; m < TAPS; m++) begin
        buffer[2*m]   <= sum_i[m];
        buffer[2*m+1] <= sum_q[m];
      end
    end else if (squaring) begin
      for (int k = 0; k < 2*TAPS - 1; k++) begin
        buffer[k] <= buffer[k+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || buffer_load || squaring) begin
      if (rst) begin
        square_count <= '0;
      end else if (buffer_load) begin
        square_count <= 5'd16;
      end else begin
        square_count <= square_count - 5'd1;
      end
    end
  end

  // Flag a count above zero
  // The flag enables the shift of all sixteen buffer words and the products,
  // so it comes from a flop and not from a compare on the count.
  always_ff @(posedge clk) begin
    if (active) begin
      if (rst) begin
        squaring <= 1'b0;
      end else begin
        squaring <= buffer_load | (square_count > 5'd1);
      end
    end
  end

  // Multiply the halves of the buffer head
  // The head is split into a signed high and an unsigned low half, so the
  // square needs only three 9-bit products.
  assign head_high = buffer[0][17:9];
  assign head_low  = buffer[0][8:0];

  always_ff @(posedge clk) begin
    if (active) begin
      if (rst) begin
        product_valid <= 1'b0;
      end else begin
        product_valid <= squaring;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (squaring) begin
      product_odd   <= square_count[0];
      product_high  <= 17'(18'(head_high * head_high));
      product_cross <= head_high * $signed({1'b0, head_low});
      product_low   <= head_low * head_low;
    end
  end

  // Add the partial products
  assign square_full = 35'($signed({1'b0, product_high, 18'd0}) + (36'(product_cross) <<< 10) + $signed({18'd0, product_low}));

  always_ff @(posedge clk) begin
    if (active) begin
      if (rst) begin
        square_valid <= 1'b0;
      end else begin
        square_valid <= product_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      square_odd <= product_odd;
      square     <= square_full;
    end
  end

  // Add I squared and Q squared
  assign pair_sum = {1'b0, square_held} + {1'b0, square};

  always_ff @(posedge clk) begin
    if (square_valid & !square_odd) begin
      square_held <= square;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      if (rst) begin
        increment_valid <= 1'b0;
      end else begin
        increment_valid <= square_valid & square_odd;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid & square_odd) begin
      increment <= 30'(pair_sum >> 6);
    end
  end

  // Accumulate the tap powers
  // The eight increments of a fragment come in tap order, so the bank rotates
  // by one with each and is back in place when the fragment is done.
  assign power_sum    = {1'b0, power[0]} + {3'd0, increment};
  assign squarer_idle = !buffer_load & !squaring & !product_valid & !square_valid & !increment_valid;

  // Clear or rotate the bank under one enable
  // The clear is written inside the enable, because Yosys gates the clock of
  // a register only where no reset acts without the enable.
  always_ff @(posedge clk) begin
    if (rst || dump_now || increment_valid) begin
      for (int m = 0; m < TAPS - 1; m++) begin
        power[m] <= (rst || dump_now) ? '0 : power[m+1];
      end
      power[TAPS-1] <= (rst || dump_now) ? '0 : (power_sum[32] ? 32'hFFFF_FFFF : power_sum[31:0]);
    end
  end

  // Copy the powers into the dump bank
  // The copy runs one cycle after the squarer is seen idle, so the flag that
  // loads and clears all the powers comes straight from a flop.
  assign dump_start = dump_pending & squarer_idle & !dump_now;

  always_ff @(posedge clk) begin
    if (active) begin
      if (rst) begin
        dump_pending <= 1'b0;
        dump_now     <= 1'b0;
        dump_done    <= 1'b0;
      end else begin
        dump_now  <= dump_start;
        dump_done <= dump_now;
        if (fragment_end & tap_last) begin
          dump_pending <= 1'b1;
        end else if (dump_now) begin
          dump_pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || dump_now) begin
      for (int m = 0; m < TAPS; m++) begin
        dump_bank[m] <= rst ? '0 : power[m];
      end
    end
  end

  // Read a power or a shadow word
  assign read_tap = rd_addr[2:0];

  always_comb begin
    case (rd_addr)
      4'd8:    read_value = code_frac_shadow;
      4'd9:    read_value = code_inc_shadow;
      4'd10:   read_value = car_inc_shadow;
      4'd11:   read_value = {enable_shadow, system_shadow, 7'd0, slot_shadow, 5'd0, k0_shadow};
      4'd12:   read_value = {5'd0, g2_shadow, 5'd0, g1_shadow};
      4'd13:   read_value = {5'd0, g2_init_shadow, 8'd0, hist_shadow};
      4'd14:   read_value = '0;
      4'd15:   read_value = '0;
      default: read_value = dump_bank[read_tap];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || rd_en) begin
      rd_data <= rst ? '0 : read_value;
    end
  end

  // Report work in flight
  assign busy = input_valid | tap_valid | buffer_load | squaring | product_valid | square_valid
              | increment_valid | dump_pending | shadow_fresh;

endmodule
