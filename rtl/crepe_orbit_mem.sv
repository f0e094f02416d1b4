// Orbit and fix memory

module crepe_orbit_mem (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        rst_h,
  input  logic [2:0]  req_tag,
  input  logic [2:0]  req_we,
  input  logic [10:0] req_addr  [3],
  input  logic [63:0] req_wdata [3],
  output logic [2:0]  rsp_tag,
  output logic [2:0]  rsp_error,
  output logic [63:0] rsp_data  [3]
);

  logic [2:0]  waiting;
  logic [1:0]  port;
  logic        serve;
  logic        write;
  logic [10:0] addr;
  logic        in_range;
  logic [2:0]  bank;
  logic [4:0]  ram_ce;
  logic [63:0] ram_rdata [5];

  logic        busy;
  logic [1:0]  busy_port;
  logic        busy_write;
  logic        busy_error;
  logic [2:0]  busy_bank;

  // Find the waiting requests
  // The request in flight still shows a tag difference until its answer, so
  // it is masked here to avoid serving it twice.
  always_comb begin
    waiting = req_tag ^ rsp_tag;
    if (busy) begin
      waiting[busy_port] = 1'b0;
    end
  end

  // Grant the solver, then the predictor, then the host
  always_comb begin
    if (waiting[2]) begin
      port = 2'd2;
    end else if (waiting[1]) begin
      port = 2'd1;
    end else begin
      port = 2'd0;
    end
  end

  assign serve = (|waiting) & ~rst & ~rst_h;
  assign write = req_we[port];
  assign addr  = req_addr[port];

  // Decode the bank, fix SRAM above the orbit words
  assign in_range = !addr[10] || addr[9:7] == 3'd0;
  assign bank     = addr[10] ? 3'd4 : {1'b0, addr[9:8]};

  always_comb begin
    ram_ce = 5'd0;
    if (serve && in_range) begin
      ram_ce[bank] = 1'b1;
    end
  end

  // Orbit SRAMs
  crepe_sram_256x64 u_orbit0 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ram_ce[0]),
    .we          (write),
    .addr        (addr[7:0]),
    .wdata       (req_wdata[port]),
    .rdata       (ram_rdata[0])
  );

  crepe_sram_256x64 u_orbit1 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ram_ce[1]),
    .we          (write),
    .addr        (addr[7:0]),
    .wdata       (req_wdata[port]),
    .rdata       (ram_rdata[1])
  );

  crepe_sram_256x64 u_orbit2 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ram_ce[2]),
    .we          (write),
    .addr        (addr[7:0]),
    .wdata       (req_wdata[port]),
    .rdata       (ram_rdata[2])
  );

  crepe_sram_256x64 u_orbit3 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ram_ce[3]),
    .we          (write),
    .addr        (addr[7:0]),
    .wdata       (req_wdata[port]),
    .rdata       (ram_rdata[3])
  );

  // Fix SRAM
  crepe_sram_128x64 u_fix (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ram_ce[4]),
    .we          (write),
    .addr        (addr[6:0]),
    .wdata       (req_wdata[port]),
    .rdata       (ram_rdata[4])
  );

  // Track the access in flight
  always_ff @(posedge clk) begin
    if (rst || rst_h) begin
      busy <= 1'b0;
    end else begin
      busy <= serve;
    end
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      busy_port  <= port;
      busy_write <= write;
      busy_error <= ~in_range;
      busy_bank  <= bank;
    end
  end

  // Answer the requests
  // A q reset answers every request with an error, and an h reset drops them,
  // so no requester waits across a reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_tag   <= req_tag;
      rsp_error <= 3'b111;
      for (int p = 0; p < 3; p++) begin
        rsp_data[p] <= 64'd0;
      end
    end else if (rst_h) begin
      rsp_tag <= req_tag;
    end else if (busy) begin
      rsp_tag[busy_port]   <= req_tag[busy_port];
      rsp_error[busy_port] <= busy_error;
      if (busy_error) begin
        rsp_data[busy_port] <= 64'd0;
      end else if (!busy_write) begin
        rsp_data[busy_port] <= ram_rdata[busy_bank];
      end
    end
  end

endmodule
