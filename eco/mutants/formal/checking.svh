
  // Check only from the first reset on
  // A formal run starts from arbitrary register values, and the environment
  // holds rst in its first cycle.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end
