
  // Follow the register of the solver whose clear ignores waiting
  // The copy below is that solver's memory_waiting. Everything else in the
  // solver reads memory_waiting only through waiting, so if the two waiting
  // nets agree in every reachable state, both solvers take the same states.
  logic shadow_register;
  wire  shadow_waiting = shadow_register && !((state == MEMORY) && (operation == OP_FINISH)
                                              && mem_rsp_error && (mem_rsp_tag == mem_req_tag));
  wire  shadow_launch  = (state == MEMORY) && !shadow_waiting && q_last;
  wire  shadow_done    = (state == MEMORY) && shadow_waiting && !q_last && (mem_rsp_tag == mem_req_tag);

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_register <= 1'b0;
    end else if (shadow_launch) begin
      shadow_register <= 1'b1;
    end else if (shadow_done) begin
      shadow_register <= 1'b0;
    end
  end

  always_comb begin
    if (checking) begin
      assert (!memory_waiting || (state == MEMORY));
      assert (shadow_waiting == waiting);
    end
  end
