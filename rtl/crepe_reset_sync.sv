// Reset synchronizer

module crepe_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst,
  output logic block
);

  logic clear_n;
  logic stage1;
  logic stage2;

  // Hold off the asynchronous clear in scan
  assign clear_n = rst_async_n | scan_mode;

  // Assert at once, release through two stages
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Register the domain reset
  always_ff @(posedge clk) begin
    rst <= ~stage2;
  end

  assign block = ~stage2;

endmodule
