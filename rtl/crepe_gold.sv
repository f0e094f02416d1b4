// Gold code generator

module crepe_gold (
  input  logic        clk,
  input  logic        load,
  input  logic        enable,
  input  logic [1:0]  advance,
  input  logic        system,
  input  logic [10:0] g2_init,
  input  logic [10:0] start_g1,
  input  logic [10:0] start_g2,
  input  logic [10:0] start_index,
  output logic [2:0]  chips
);

  logic [10:0] g1;
  logic [10:0] g2;
  logic [10:0] index;
  logic [10:0] g1_zero;
  logic [10:0] last_index;
  logic [11:0] code_length;
  logic [2:0]  at_end;
  logic [10:0] g1_step1;
  logic [10:0] g1_step2;
  logic [10:0] g1_step3;
  logic [10:0] g2_step1;
  logic [10:0] g2_step2;
  logic [10:0] g2_step3;
  logic [11:0] index_sum;
  logic        wraps;
  logic [10:0] next_index;

  // Step one register
  // GPS uses stages 1 to 10, so bit 10 is kept at 0 there.
  function automatic logic [10:0] step_g1(input logic [10:0] state, input logic beidou);
    if (beidou) begin
      return {state[9:0], state[0] ^ state[6] ^ state[7] ^ state[8] ^ state[9] ^ state[10]};
    end
    return {1'b0, state[8:0], state[2] ^ state[9]};
  endfunction

  function automatic logic [10:0] step_g2(input logic [10:0] state, input logic beidou);
    if (beidou) begin
      return {state[9:0], state[0] ^ state[1] ^ state[2] ^ state[3] ^ state[4] ^ state[7] ^ state[8] ^ state[10]};
    end
    return {1'b0, state[8:0], state[1] ^ state[2] ^ state[5] ^ state[7] ^ state[8] ^ state[9]};
  endfunction

  function automatic logic output_stage(input logic [1:0] last_stages, input logic beidou);
    return beidou ? last_stages[1] : last_stages[0];
  endfunction

  // Select the code constants
  assign g1_zero     = system ? 11'h2AA : 11'h3FF;
  assign last_index  = system ? 11'd2045 : 11'd1022;
  assign code_length = system ? 12'd2046 : 12'd1023;

  // Find the chips that leave L - 1
  assign at_end[0] = (index == last_index);
  assign at_end[1] = (index == last_index - 11'd1);
  assign at_end[2] = (index == last_index - 11'd2);

  // Step up to three chips, reloading chip 0 after L - 1
  assign g1_step1 = at_end[0] ? g1_zero : step_g1(g1, system);
  assign g2_step1 = at_end[0] ? g2_init : step_g2(g2, system);
  assign g1_step2 = at_end[1] ? g1_zero : step_g1(g1_step1, system);
  assign g2_step2 = at_end[1] ? g2_init : step_g2(g2_step1, system);
  assign g1_step3 = at_end[2] ? g1_zero : step_g1(g1_step2, system);
  assign g2_step3 = at_end[2] ? g2_init : step_g2(g2_step2, system);

  // Form the next three chips
  assign chips[0] = output_stage(g1[10:9], system) ^ output_stage(g2[10:9], system);
  assign chips[1] = output_stage(g1_step1[10:9], system) ^ output_stage(g2_step1[10:9], system);
  assign chips[2] = output_stage(g1_step2[10:9], system) ^ output_stage(g2_step2[10:9], system);

  // Advance the chip index
  assign index_sum  = {1'b0, index} + {10'd0, advance};
  assign wraps      = (advance >= 2'd1 && at_end[0])
                    | (advance >= 2'd2 && at_end[1])
                    | (advance == 2'd3 && at_end[2]);
  assign next_index = wraps ? 11'(index_sum - code_length) : index_sum[10:0];

  // Load or step the state
  always_ff @(posedge clk) begin
    if (load) begin
      g1    <= start_g1;
      g2    <= start_g2;
      index <= start_index;
    end else if (enable) begin
      case (advance)
        2'd0: begin
        end
        2'd1: begin
          g1 <= g1_step1;
          g2 <= g2_step1;
        end
        2'd2: begin
          g1 <= g1_step2;
          g2 <= g2_step2;
        end
        default: begin
          g1 <= g1_step3;
          g2 <= g2_step3;
        end
      endcase
      index <= next_index;
    end
  end

endmodule
