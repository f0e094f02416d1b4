// Snapshot memory and replay

module crepe_snapshot #(
  parameter int NUM_ROWS = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic [1:0]  phase,
  input  logic        rst_q,
  input  logic        cap_valid,
  input  logic [9:0]  cap_addr,
  input  logic [63:0] cap_data,
  input  logic        replay_go,
  output logic        replay_active,
  output logic [15:0] bc_samples [NUM_ROWS],
  output logic        bc_valid   [NUM_ROWS],
  output logic        bc_first   [NUM_ROWS],
  output logic        bc_last    [NUM_ROWS]
);

  localparam logic [11:0] LAST_INDEX = 12'd4095;

  // Address stage
  logic [11:0] replay_index;
  logic [11:0] next_index;
  logic        next_active;
  logic        capture;
  logic [3:0]  ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;

  // SRAM stage
  logic [63:0] ram_rdata [4];
  logic        sram_valid;
  logic        sram_read;
  logic [1:0]  sram_ram;
  logic [1:0]  sram_quarter;
  logic        sram_first;
  logic        sram_last;

  // Read stage
  logic [63:0] read_word;
  logic        read_valid;
  logic [1:0]  read_quarter;
  logic        read_first;
  logic        read_last;

  // Advance the replay address
  assign next_index  = replay_go ? 12'd0 : replay_index + 12'd1;
  assign next_active = replay_go | (replay_active & (replay_index != LAST_INDEX));

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_active <= 1'b0;
      replay_index  <= '0;
    end else begin
      replay_active <= next_active;
      if (next_active) begin
        replay_index <= next_index;
      end
    end
  end

  // Take a capture word in the first core cycle after a q edge
  // A word that meets a starting replay is dropped. The host interface
  // refuses a capture during a pass, so this cannot happen in operation.
  assign capture = cap_valid & (phase == 2'd0) & !rst_q & !next_active;

  // Drive the SRAM pins from registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= '0;
      ram_we <= 1'b0;
    end else if (next_active) begin
      ram_ce <= (next_index[1:0] == 2'd0) ? (4'b0001 << next_index[11:10]) : 4'b0000;
      ram_we <= 1'b0;
    end else if (capture) begin
      ram_ce <= 4'b0001 << cap_addr[9:8];
      ram_we <= 1'b1;
    end else begin
      ram_ce <= '0;
      ram_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (next_active) begin
      ram_addr <= next_index[9:2];
    end else if (capture) begin
      ram_addr  <= cap_addr[7:0];
      ram_wdata <= cap_data;
    end
  end

  // Snapshot SRAMs, 256 words each in capture order
  crepe_sram_256x64 u_ram0 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ram_ce[0]),
    .we          (ram_we),
    .addr        (ram_addr),
    .wdata       (ram_wdata),
    .rdata       (ram_rdata[0])
  );

  crepe_sram_256x64 u_ram1 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ram_ce[1]),
    .we          (ram_we),
    .addr        (ram_addr),
    .wdata       (ram_wdata),
    .rdata       (ram_rdata[1])
  );

  crepe_sram_256x64 u_ram2 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ram_ce[2]),
    .we          (ram_we),
    .addr        (ram_addr),
    .wdata       (ram_wdata),
    .rdata       (ram_rdata[2])
  );

  crepe_sram_256x64 u_ram3 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ram_ce[3]),
    .we          (ram_we),
    .addr        (ram_addr),
    .wdata       (ram_wdata),
    .rdata       (ram_rdata[3])
  );

  // Tag the SRAM stage
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_valid <= 1'b0;
      sram_read  <= 1'b0;
    end else begin
      sram_valid <= replay_active;
      sram_read  <= replay_active & (replay_index[1:0] == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (replay_active) begin
      sram_ram     <= replay_index[11:10];
      sram_quarter <= replay_index[1:0];
      sram_first   <= (replay_index == 12'd0);
      sram_last    <= (replay_index == LAST_INDEX);
    end
  end

  // Register the word read
  // The read register holds one word for its four quarters.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= sram_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sram_read) begin
      read_word <= ram_rdata[sram_ram];
    end
  end

  always_ff @(posedge clk) begin
    if (sram_valid) begin
      read_quarter <= sram_quarter;
      read_first   <= sram_first;
      read_last    <= sram_last;
    end
  end

  // Broadcast one quarter to every channel row
  // Each row has its own copy, kept apart in synthesis, so that the fanout
  // to the channel grid starts from registers near each row.
  for (genvar r = 0; r < NUM_ROWS; r++) begin : g_row
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        bc_valid[r] <= 1'b0;
        bc_first[r] <= 1'b0;
        bc_last[r]  <= 1'b0;
      end else begin
        bc_valid[r] <= read_valid;
        bc_first[r] <= read_valid & read_first;
        bc_last[r]  <= read_valid & read_last;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (read_valid) begin
        bc_samples[r] <= read_word[16*read_quarter +: 16];
      end
    end
  end

endmodule
