// Pipelined signed multiplier

module crepe_multiplier #(
  parameter int A_WIDTH = 32,
  parameter int B_WIDTH = 32,
  parameter int STAGES  = 3
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              in_valid,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic                              out_valid,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW_WIDTH  = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  logic                       stage_valid;
  logic signed [A_WIDTH-1:0]  a_stage;
  logic signed [B_WIDTH-1:0]  b_stage;
  logic signed [A_WIDTH+LOW_WIDTH:0]       partial_low;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0]    partial_high;
  logic                                    partial_valid;

  logic signed [A_WIDTH+B_WIDTH-1:0]       high_aligned;
  logic signed [A_WIDTH+B_WIDTH-1:0]       low_extended;

  // Register the operands (three stages only)
  generate
    if (STAGES != 2 && STAGES != 3) begin : g_bad_stages
      $error("crepe_multiplier supports 2 or 3 stages");
    end

    if (STAGES == 3) begin : g_input_register
      always_ff @(posedge clk) begin
        if (rst) begin
          stage_valid <= 1'b0;
        end else begin
          stage_valid <= in_valid;
        end
        a_stage <= a;
        b_stage <= b;
      end
    end else begin : g_input_direct
      assign stage_valid = in_valid;
      assign a_stage     = a;
      assign b_stage     = b;
    end
  endgenerate

  // Form the two partial products
  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= stage_valid;
    end
    partial_low  <= a_stage * $signed({1'b0, b_stage[LOW_WIDTH-1:0]});
    partial_high <= a_stage * $signed(b_stage[B_WIDTH-1:LOW_WIDTH]);
  end

  // Add the aligned partial products
  assign high_aligned = {partial_high, {LOW_WIDTH{1'b0}}};
  assign low_extended = (A_WIDTH+B_WIDTH)'(partial_low);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= partial_valid;
    end
    product <= high_aligned + low_extended;
  end

endmodule
