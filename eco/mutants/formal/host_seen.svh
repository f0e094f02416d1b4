
  // Follow the register of the host interface that clears only capture_aborted_h
  // The copy below is that design's capture_aborted_seen. It is read only in
  // the interrupt event, so if the two events agree in every reachable state,
  // both designs take the same states.
  logic shadow_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_seen <= 1'b0;
    end else if (!rst_q) begin
      shadow_seen <= capture_aborted_h;
    end
  end

  always_comb begin
    if (checking) begin
      assert ((capture_aborted_seen == shadow_seen) || !capture_aborted_h);
      assert ((capture_aborted_h && !shadow_seen) == (capture_aborted_h && !capture_aborted_seen));
    end
  end
