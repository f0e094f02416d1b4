
  // Count the cycles that a finish access waits out of reset
  // The count starts again at each end of an access and while either domain
  // is in reset, so it measures the wait that a clk_q reset leaves behind.
  localparam logic [4:0] WAIT_LIMIT = 5'd16;

  logic [4:0] finish_wait;
  wire        finish_access = (u_solver.state == 5'd1) && (u_solver.operation == 3'd4);

  always_ff @(posedge clk) begin
    if (rst || rst_q || !finish_access || u_solver.memory_done) begin
      finish_wait <= 5'd0;
    end else if (finish_wait != 5'd31) begin
      finish_wait <= finish_wait + 5'd1;
    end
  end

  always_comb begin
    if (checking) begin
      assert (finish_wait < WAIT_LIMIT);
    end
  end
