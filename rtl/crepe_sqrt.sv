// Iterative integer square root

module crepe_sqrt #(
  parameter int WIDTH = 64
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [WIDTH-1:0]   radicand,
  output logic               busy,
  output logic               done,
  output logic [WIDTH/2-1:0] root
);

  localparam int ROOT_WIDTH  = WIDTH / 2;
  localparam int REM_WIDTH   = ROOT_WIDTH + 1;
  localparam int TRIAL_WIDTH = ROOT_WIDTH + 3;
  localparam int COUNT_WIDTH = $clog2(ROOT_WIDTH + 1);

  logic [WIDTH-1:0]       pending;
  logic [REM_WIDTH-1:0]   remainder;
  logic [COUNT_WIDTH-1:0] count;
  logic [TRIAL_WIDTH-1:0] shifted;
  logic [TRIAL_WIDTH-1:0] trial;
  logic                   fits;

  generate
    if (WIDTH % 2 != 0) begin : g_bad_width
      $error("crepe_sqrt needs an even WIDTH");
    end
  endgenerate

  // Try the next root bit
  assign shifted = {remainder, pending[WIDTH-1:WIDTH-2]};
  assign trial   = {1'b0, root, 2'b01};
  assign fits    = shifted >= trial;

  // Step one bit a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      count     <= '0;
      pending   <= '0;
      remainder <= '0;
      root      <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy      <= 1'b1;
        count     <= COUNT_WIDTH'(ROOT_WIDTH);
        pending   <= radicand;
        remainder <= '0;
        root      <= '0;
      end else if (busy) begin
        pending   <= pending << 2;
        remainder <= fits ? REM_WIDTH'(shifted - trial) : REM_WIDTH'(shifted);
        root      <= {root[ROOT_WIDTH-2:0], fits};
        count     <= count - 1'b1;
        if (count == COUNT_WIDTH'(1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
