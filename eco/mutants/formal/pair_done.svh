
  // Compare the ends of the two finishes
  always_comb begin
    if (checking) begin
      assert (gold_done == gate_done);
      assert (gold_fail_code == gate_fail_code);
      assert (gold_converged == gate_converged);
    end
  end
