
  // Check the SOLVE term without sol_done
  wire solve_settled         = (state == SOLVE) && sol_done && (sol_fail_code == 4'd0) && sol_converged;
  wire solve_settled_no_done = (state == SOLVE) && (sol_fail_code == 4'd0) && sol_converged;

  always_comb begin
    if (checking) begin
      assert (solve_settled == solve_settled_no_done);
    end
  end
