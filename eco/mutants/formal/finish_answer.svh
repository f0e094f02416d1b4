
  // Record the last request served to the solver
  logic        served;
  logic [10:0] served_address;
  logic        served_write;
  logic [63:0] served_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      served <= 1'b0;
    end else if (q_edge && u_memory.serve && (u_memory.port == 2'd2)) begin
      served         <= 1'b1;
      served_address <= mem_req_addr;
      served_write   <= mem_req_we;
      served_data    <= mem_req_wdata;
    end
  end

  // Check the answers that the finish takes
  // It never ends on an error answer, and each answer that it takes is for
  // a request of the access in progress.
  wire finish_done = u_solver.memory_done && (u_solver.operation == 3'd4);

  always_comb begin
    if (checking) begin
      assert (!(finish_done && rsp_error[2]));
      assert (!finish_done || (served && (served_address == mem_req_addr) && (served_write == mem_req_we)
                               && (served_data == mem_req_wdata)));
    end
  end
