
  // Check that converged never comes with a fail code
  always_comb begin
    if (checking) begin
      assert (!(converged && (fail_code != FAIL_NONE)));
    end
  end
