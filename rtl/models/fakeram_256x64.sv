// SRAM model 256x64

module fakeram_256x64 #(
  parameter int BITS               = 64,
  parameter int WORD_DEPTH         = 256,
  parameter int ADDR_WIDTH         = 8,
  parameter bit corrupt_mem_on_X_p = 1'b1
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  logic [BITS-1:0] mem [WORD_DEPTH];

  // Write the whole word, read the old one
  // An unknown write enable or address corrupts the whole array, and a clock
  // edge without chip enable leaves the read data unknown, as the macro does.
  always @(posedge clk) begin
    if (ce_in) begin
      if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
        for (int j = 0; j < WORD_DEPTH; j++) begin
          mem[j] <= 'x;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
