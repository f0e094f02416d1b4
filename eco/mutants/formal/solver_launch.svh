
  // Check launch read from memory_waiting
  wire launch_from_register = (state == MEMORY) && !memory_waiting && q_last;

  always_comb begin
    if (checking) begin
      assert (!memory_waiting || (state == MEMORY));
      assert (launch == launch_from_register);
    end
  end
