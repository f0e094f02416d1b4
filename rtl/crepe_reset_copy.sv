// Core reset copy

module crepe_reset_copy (
  input  logic clk,
  input  logic rst_in,
  output logic rst
);

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

endmodule
