// Iterative unsigned divider

module crepe_divider #(
  parameter int DIVIDEND_WIDTH = 64,
  parameter int DIVISOR_WIDTH  = 32,
  parameter int QUOTIENT_WIDTH = 32,
  parameter int BITS_PER_CYCLE = 1
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic                      busy,
  output logic                      done,
  output logic                      overflow,
  output logic [QUOTIENT_WIDTH-1:0] quotient,
  output logic [DIVISOR_WIDTH-1:0]  remainder
);

  localparam int STEPS       = QUOTIENT_WIDTH / BITS_PER_CYCLE;
  localparam int COUNT_WIDTH = $clog2(STEPS + 1);

  logic [DIVISOR_WIDTH-1:0]  divisor_held;
  logic                      first_step;
  logic [COUNT_WIDTH-1:0]    count;
  logic [DIVIDEND_WIDTH-1:0] dividend_high;
  logic [DIVISOR_WIDTH-1:0]  partial [BITS_PER_CYCLE+1];
  logic [QUOTIENT_WIDTH-1:0] shifted [BITS_PER_CYCLE+1];

  generate
    if (QUOTIENT_WIDTH % BITS_PER_CYCLE != 0 || BITS_PER_CYCLE < 1 || BITS_PER_CYCLE > 2) begin : g_bad_step
      $error("crepe_divider takes one or two bits a cycle, dividing QUOTIENT_WIDTH");
    end
    if (QUOTIENT_WIDTH > DIVIDEND_WIDTH) begin : g_bad_quotient
      $error("crepe_divider needs QUOTIENT_WIDTH <= DIVIDEND_WIDTH");
    end
    if (DIVIDEND_WIDTH - QUOTIENT_WIDTH > DIVISOR_WIDTH) begin : g_bad_remainder
      $error("crepe_divider needs the dividend above the quotient to fit the remainder");
    end
  endgenerate

  // Split off the part above the quotient
  assign dividend_high = dividend >> QUOTIENT_WIDTH;

  // Chain the restoring steps of one cycle
  assign partial[0] = remainder;
  assign shifted[0] = quotient;

  for (genvar i = 0; i < BITS_PER_CYCLE; i++) begin : g_step
    logic [DIVISOR_WIDTH:0] candidate;
    logic                   fits;

    assign candidate      = {partial[i], shifted[i][QUOTIENT_WIDTH-1]};
    assign fits           = candidate >= {1'b0, divisor_held};
    assign partial[i+1]   = fits ? DIVISOR_WIDTH'(candidate - {1'b0, divisor_held}) : candidate[DIVISOR_WIDTH-1:0];
    assign shifted[i+1]   = {shifted[i][QUOTIENT_WIDTH-2:0], fits};
  end

  // Run the steps
  // Overflow is decided in the first step from the held operands, so the
  // compare is not in series with the logic that forms the dividend. It is
  // valid from the second busy cycle, well before done.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy         <= 1'b0;
      done         <= 1'b0;
      overflow     <= 1'b0;
      first_step   <= 1'b0;
      count        <= '0;
      divisor_held <= '0;
      quotient     <= '0;
      remainder    <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy         <= 1'b1;
        first_step   <= 1'b1;
        count        <= COUNT_WIDTH'(STEPS);
        divisor_held <= divisor;
        quotient     <= dividend[QUOTIENT_WIDTH-1:0];
        remainder    <= DIVISOR_WIDTH'(dividend_high);
      end else if (busy) begin
        first_step <= 1'b0;
        if (first_step) begin
          overflow <= (remainder >= divisor_held);
        end
        quotient  <= shifted[BITS_PER_CYCLE];
        remainder <= partial[BITS_PER_CYCLE];
        count     <= count - 1'b1;
        if (count == COUNT_WIDTH'(1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
