
  // Check waiting without its MEMORY state check
  wire waiting_no_state = memory_waiting && !((operation == OP_FINISH) && mem_rsp_error
                                              && (mem_rsp_tag == mem_req_tag));

  always_comb begin
    if (checking) begin
      assert (!memory_waiting || (state == MEMORY));
      assert (waiting == waiting_no_state);
    end
  end
