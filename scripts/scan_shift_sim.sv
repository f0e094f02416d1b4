// Scan shift testbench

`timescale 1ps / 1ps

module scan_shift_sim_tb;

  localparam int CHAINS = 8;
  localparam int PERIOD = 10000;
  localparam int MARGIN = 64;

  logic       scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Functional inputs are held, clk_in low and the resets released
  crepe_hse dut (
    .clk_in        (1'b0),
    .rst_core_n    (1'b1),
    .rst_h_n       (1'b1),
    .rst_q_n       (1'b1),
    .clk_h_out     (),
    .clk_q_out     (),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .irq           (),
    .smp_data      (64'd0),
    .smp_valid     (1'b0),
    .smp_ready     (),
    .scan_clk      (scan_clk),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chain lengths and inversion parities from the stitch report
  int lengths [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int total;

  // Pseudo-random pattern, one xorshift generator per chain
  logic [31:0] state [CHAINS];
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] word;

  // Results per chain
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int parity;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), parity) || length < 1) begin
        $display("scan_shift_sim: FAIL no length or inversion for chain %0d", chain);
        $fatal(1);
      end
      lengths[chain] = length;
      inverted[chain] = parity[0];
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      state[chain] = 32'h9E37_79B9 * (chain + 1);
    end

    // Make the pattern long enough to fill and empty the longest chain
    total = 2 * longest + MARGIN;
    pattern = new[total];
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        word[chain] = state[chain][0];
      end
      pattern[cycle] = word;
    end
    $display("scan_shift_sim: shifting %0d cycles through %0d chains, the longest %0d flops", total, CHAINS, longest);

    // Let the clock gate latches open before the first edge
    scan_in = pattern[0];
    #(4 * PERIOD);

    // Shift and compare each output before the next edge
    // After edge t a chain of length L shows the bit that went in at edge
    // t - L + 1, inverted once for each flop of the chain.
    for (int cycle = 1; cycle <= total; cycle++) begin
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          logic expected;
          word = pattern[cycle - lengths[chain]];
          expected = word[chain] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
          end
        end
      end
      if (cycle < total) scan_in = pattern[cycle];
      #(PERIOD / 4);
      if (cycle % 1000 == 0) $display("scan_shift_sim: cycle %0d of %0d", cycle, total);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      string parity;
      string first;
      parity = inverted[chain] ? "odd" : "even";
      first = first_mismatch[chain] < 0 ? "" : $sformatf(", first after edge %0d", first_mismatch[chain]);
      $display("scan_shift_sim: chain %0d length %0d inversion %s: %0d bits compared, %0d mismatches%s", chain,
               lengths[chain], parity, compared[chain], mismatches[chain], first);
    end
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || compared[chain] < lengths[chain] + MARGIN) failed++;
    end
    if (failed != 0) begin
      $display("scan_shift_sim: FAIL %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("scan_shift_sim: PASS %0d chains, every bit shown after exactly its chain length", CHAINS);
    $finish;
  end

endmodule
