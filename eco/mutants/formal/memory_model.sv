// SRAM models for the orbit memory proofs

// The read data is left undriven, so the proof takes it as a free value in
// every cycle.
module crepe_sram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);
endmodule

module crepe_sram_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);
endmodule
