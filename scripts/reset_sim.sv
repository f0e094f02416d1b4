// Four-state reset testbench

`timescale 1ps / 10fs

module reset_sim_tb;

  localparam real PERIOD = 941.18;
  localparam int  CHECK_CYCLES = 400;

  logic        clk_in = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_h_n = 1'b1;
  logic        rst_q_n = 1'b1;
  logic        clk_h_out;
  logic        clk_q_out;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        irq;
  logic [63:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [7:0]  scan_out;

  crepe_hse dut (
    .clk_in        (clk_in),
    .rst_core_n    (rst_core_n),
    .rst_h_n       (rst_h_n),
    .rst_q_n       (rst_q_n),
    .clk_h_out     (clk_h_out),
    .clk_q_out     (clk_q_out),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) clk_in = ~clk_in;

  // Settings from the command line
  string scenario;
  int    core_cycles;
  int    h_cycles;
  int    q_cycles;

  // Sample the control outputs between clk_in edges
  // Ports stay unchecked until the scenario arms them: the ready and valid
  // outputs and irq from the reset's assertion, the forwarded clocks from the
  // end of its minimum length.
  bit checking_ports = 1'b0;
  bit checking_clocks = 1'b0;
  int samples = 0;
  int unknown_samples = 0;

  // Icarus returns 1 for $isunknown of a concatenation, so the reduction XOR
  // tests for X and Z instead.
  always @(clk_in) begin
    #(PERIOD / 4);
    if (checking_ports) begin
      samples++;
      if ((^{s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq, smp_ready}) === 1'bx ||
          (checking_clocks && (^{clk_h_out, clk_q_out}) === 1'bx)) begin
        unknown_samples++;
        if (unknown_samples <= 10) begin
          $display("reset_sim: %0.1f ns: awready %b wready %b arready %b bvalid %b rvalid %b irq %b smp_ready %b clk_h_out %b clk_q_out %b",
                   $realtime / 1000.0, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq,
                   smp_ready, clk_h_out, clk_q_out);
        end
      end
    end
  end

  // Count the forwarded clock edges
  int h_edges = 0;
  int q_edges = 0;

  always @(posedge clk_h_out) h_edges++;
  always @(posedge clk_q_out) q_edges++;

  // Stop a scenario that hangs
  initial begin
    #(PERIOD * 5000);
    $display("reset_sim: FAIL time-out");
    $fatal(1);
  end

  // Wait whole clk_in cycles, ending a quarter period after a rising edge
  task automatic cycles(input int count);
    repeat (count) @(posedge clk_in);
    #(PERIOD / 4);
  endtask

  // Pull the given resets low for their lengths, released one by one
  task automatic pulse(input bit core, input bit h, input bit q);
    int longest;
    string names;
    longest = 0;
    names = "";
    if (core) begin
      rst_core_n = 1'b0;
      longest = core_cycles;
      names = {names, " rst_core_n"};
    end
    if (h) begin
      rst_h_n = 1'b0;
      names = {names, " rst_h_n"};
      longest = h_cycles > longest ? h_cycles : longest;
    end
    if (q) begin
      rst_q_n = 1'b0;
      names = {names, " rst_q_n"};
      longest = q_cycles > longest ? q_cycles : longest;
    end
    checking_ports = 1'b1;
    $display("reset_sim: %0.1f ns: asserted%s", $realtime / 1000.0, names);
    for (int cycle = 1; cycle <= longest; cycle++) begin
      cycles(1);
      if (core && cycle == core_cycles) rst_core_n = 1'b1;
      if (h && cycle == h_cycles) rst_h_n = 1'b1;
      if (q && cycle == q_cycles) rst_q_n = 1'b1;
    end
    checking_clocks = 1'b1;
    $display("reset_sim: %0.1f ns: released after %0d clk_in cycles", $realtime / 1000.0, longest);
  endtask

  // Write one register and leave the response pending
  task automatic post_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge clk_h_out);
    #(PERIOD / 4);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      @(posedge clk_h_out);
      if (s_axi_awready) s_axi_awvalid <= 1'b0;
      if (s_axi_wready) s_axi_wvalid <= 1'b0;
    end
  endtask

  task automatic finish_write();
    s_axi_bready = 1'b1;
    do @(posedge clk_h_out); while (!s_axi_bvalid);
    #(PERIOD / 4);
    s_axi_bready = 1'b0;
  endtask

  // Require the transfer that a scenario resets
  task automatic in_flight(input logic condition, input string what);
    if (condition !== 1'b1) begin
      $display("reset_sim: FAIL scenario %s: no %s in flight before the reset", scenario, what);
      $fatal(1);
    end
    $display("reset_sim: %0.1f ns: %s in flight", $realtime / 1000.0, what);
  endtask

  // Bring the block up from the unknown state
  // The dividers run only after a core reset, so a reset of the h or q domain
  // alone always follows one.
  task automatic core_start();
    pulse(1'b1, 1'b0, 1'b0);
    cycles(64);
  endtask

  // Enable every interrupt cause once the block is out of reset
  // With every cause enabled, irq shows each IRQ_STATUS bit.
  task automatic enable_interrupts();
    cycles(32);
    post_write(12'h018, 32'hF);
    finish_write();
    $display("reset_sim: %0.1f ns: every interrupt cause enabled", $realtime / 1000.0);
  endtask

  // Leave the master idle before a reset
  task automatic idle_master();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    smp_valid = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("scenario=%s", scenario) || !$value$plusargs("core_cycles=%d", core_cycles) ||
        !$value$plusargs("h_cycles=%d", h_cycles) || !$value$plusargs("q_cycles=%d", q_cycles)) begin
      $display("reset_sim: FAIL missing +scenario, +core_cycles, +h_cycles or +q_cycles");
      $fatal(1);
    end
    $display("reset_sim: scenario %s, minimum lengths rst_core_n %0d, rst_h_n %0d, rst_q_n %0d clk_in cycles",
             scenario, core_cycles, h_cycles, q_cycles);

    // Run two clk_in cycles with every register unknown
    cycles(2);

    // Icarus mishandles a case statement on a string
    if (scenario == "core") begin
      pulse(1'b1, 1'b0, 1'b0);
      enable_interrupts();
    end else if (scenario == "together") begin
      pulse(1'b1, 1'b1, 1'b1);
      enable_interrupts();

    // Reset the h domain with a write response and a read in flight
    end else if (scenario == "h") begin
      core_start();
      post_write(12'h018, 32'hF);
      s_axi_araddr = 12'h000;
      s_axi_arvalid = 1'b1;
      do @(posedge clk_h_out); while (!s_axi_arready);
      #(PERIOD / 4);
      s_axi_arvalid = 1'b0;
      cycles(8);
      in_flight(s_axi_bvalid && s_axi_rvalid, "a write response and a read");
      idle_master();
      pulse(1'b0, 1'b1, 1'b0);
      enable_interrupts();

    // Reset the q domain during a capture
    end else if (scenario == "q") begin
      core_start();
      post_write(12'h00C, 32'h1);
      finish_write();
      smp_data = 64'h0123_4567_89AB_CDEF;
      smp_valid = 1'b1;
      repeat (6) @(posedge clk_q_out);
      #(PERIOD / 4);
      in_flight(smp_ready, "a capture");
      idle_master();
      pulse(1'b0, 1'b0, 1'b1);
      enable_interrupts();

    end else begin
      $display("reset_sim: FAIL unknown scenario %s", scenario);
      $fatal(1);
    end

    // Watch the outputs after the release
    h_edges = 0;
    q_edges = 0;
    cycles(CHECK_CYCLES);
    $display("reset_sim: %0d clk_h_out and %0d clk_q_out rising edges in the last %0d clk_in cycles", h_edges,
             q_edges, CHECK_CYCLES);
    if (h_edges < CHECK_CYCLES / 2 - 16 || q_edges < CHECK_CYCLES / 4 - 16) begin
      $display("reset_sim: FAIL scenario %s: the forwarded clocks do not run", scenario);
      $fatal(1);
    end
    if (unknown_samples != 0) begin
      $display("reset_sim: FAIL scenario %s: %0d of %0d samples had an unknown control output", scenario,
               unknown_samples, samples);
      $fatal(1);
    end
    $display("reset_sim: PASS scenario %s: %0d samples, no unknown control output", scenario, samples);
    $finish;
  end

endmodule
