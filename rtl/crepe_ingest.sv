// Sample ingest

module crepe_ingest (
  input  logic        clk,
  input  logic        rst,
  input  logic        block,
  input  logic [63:0] smp_data,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        arm,
  input  logic        rst_h,
  input  logic        rst_core_logic,
  output logic        cap_valid,
  output logic [9:0]  cap_addr,
  output logic [63:0] cap_data,
  output logic        capturing,
  output logic [10:0] capture_count,
  output logic        capture_done,
  output logic        capture_aborted
);

  logic take;
  logic last_word;

  // Handshake
  assign smp_ready = capturing & ~block;
  assign take      = smp_valid & smp_ready;
  assign last_word = capture_count == 11'd1023;

  // Track the capture
  always_ff @(posedge clk) begin
    if (rst) begin
      capturing     <= 1'b0;
      capture_count <= 11'd0;
    end else if (arm && !rst_h) begin
      capturing     <= 1'b1;
      capture_count <= 11'd0;
    end else if (take) begin
      capturing     <= !last_word;
      capture_count <= capture_count + 11'd1;
    end
  end

  // Flag a capture cut short by a q reset
  // A block reset also resets the h domain, so the flag is cleared then
  // instead of being set from a stale or power-up capture state.
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_aborted <= (capture_aborted | capturing) & ~rst_core_logic;
    end else if (arm && !rst_h) begin
      capture_aborted <= 1'b0;
    end
  end

  // Pass each word to the snapshot
  always_ff @(posedge clk) begin
    if (rst) begin
      cap_valid    <= 1'b0;
      capture_done <= 1'b0;
    end else begin
      cap_valid    <= take;
      capture_done <= take & last_word;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cap_addr <= capture_count[9:0];
      cap_data <= smp_data;
    end
  end

endmodule
