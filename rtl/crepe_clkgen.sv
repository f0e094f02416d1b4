// Clock generator

module crepe_clkgen (
  input  logic       clk_in,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       rst_core_n,
  input  logic       rst_h,
  input  logic       rst_q,
  input  logic       core_wake,
  input  logic       core_busy,
  output logic       clk_core,
  output logic       clk_h,
  output logic       clk_q,
  output logic [1:0] phase,
  output logic       rst_core_logic
);

  logic       scan_mode_n;
  logic       root;
  logic       rst_core;
  logic [4:0] settle_count;
  logic       core_enable;

  // Select the root clock
  // A kit cell is instantiated so that the root has one named driver, and the
  // select inverter stays off the clock path.
  assign scan_mode_n = ~scan_mode;

  AO22x1_ASAP7_75t_R u_clock_mux (
    .A1 (clk_in),
    .A2 (scan_mode_n),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (root)
  );

  // Synchronize the core reset
  /* verilator lint_off PINCONNECTEMPTY */
  crepe_reset_sync u_rst_core (
    .clk         (root),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst         (rst_core),
    .block       ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Count the phase
  always_ff @(posedge root) begin
    if (rst_core) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Sequence the core logic reset
  // The h and q reports may hold stale or power-up values until both divided
  // clocks have run 16 root cycles, so they are read only after that.
  always_ff @(posedge root) begin
    if (rst_core) begin
      settle_count <= 5'd0;
    end else if (!settle_count[4]) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  // Set the core logic reset on the core clock
  // The register is a leaf of the core tree rather than a root register, so
  // its clock needs no delay to meet the copies. The gate is forced on from
  // the edge after rst_core rises, so the copies are set on the same edge as
  // with a root register.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      rst_core_logic <= 1'b1;
    end else if (settle_count[4] && !rst_h && !rst_q) begin
      rst_core_logic <= 1'b0;
    end
  end

  // Register the core gate enable
  // The enable lags rst_core_logic by one root edge, so clk_core still gives
  // the edge on which the unit copies of the reset fall.
  always_ff @(posedge root) begin
    core_enable <= core_wake | core_busy | rst_core | rst_core_logic;
  end

  // Gate the three clocks
  crepe_clock_gate u_gate_core (
    .clk         (root),
    .enable      (core_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_core)
  );

  crepe_clock_gate u_gate_h (
    .clk         (root),
    .enable      (phase[0]),
    .test_enable (scan_mode),
    .gated_clk   (clk_h)
  );

  crepe_clock_gate u_gate_q (
    .clk         (root),
    .enable      (&phase),
    .test_enable (scan_mode),
    .gated_clk   (clk_q)
  );

endmodule
