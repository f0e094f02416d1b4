// Reset rules of the memory proofs

  // Hold every h domain reset for at least three clk_h cycles
  // The reset synchronizer holds rst_h for that long at the least, so the
  // memory takes the reset at a clk_q edge after the solver's request tag
  // has been cleared.
  logic [1:0] reset_cycles;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
  end

  always_comb begin
    if ((reset_cycles == 2'd1) || (reset_cycles == 2'd2)) begin
      assume (rst);
    end
  end

  // Start from the h and q domain resets
  // Both are held for the first four h cycles, so that the memory's
  // registers take them at clk_q edges.
  logic [2:0] start_count = 3'd0;

  always_ff @(posedge clk) begin
    if (start_count != 3'd4) begin
      start_count <= start_count + 3'd1;
    end
  end

  always_comb begin
    if (start_count != 3'd4) begin
      assume (rst);
      assume (next_rst_q);
    end
  end
