// Solver and orbit memory proof environment

module memory_env (
  input logic               clk,
  input logic               rst,
  input logic               next_rst_q,
  input logic               finish,
  input logic [31:0]        threshold,
  input logic [15:0]        conv_limit,
  input logic               system,
  input logic               rd_valid,
  input logic [31:0]        rd_data,
  input logic [1:0]         other_tag,
  input logic [1:0]         other_we,
  input logic [10:0]        other_address [2],
  input logic [63:0]        other_data [2]
);

  // Alternate the phase seen at clk_h edges
  logic       odd;
  logic [1:0] phase;
  logic       q_edge;

  always_ff @(posedge clk) begin
    odd <= !odd;
  end

  assign phase  = odd ? 2'd1 : 2'd3;
  assign q_edge = (phase == 2'd3);

  // Change the q domain reset only at clk_q edges
  logic rst_q;

  always_ff @(posedge clk) begin
    if (q_edge) begin
      rst_q <= next_rst_q;
    end
  end

  // Run only the finish
  // The mutant of the tag check differs from release 1.3 only in the finish.
  logic        done;
  logic [7:0]  num_visible;
  logic [4:0]  verified;
  logic        converged;
  logic [3:0]  fail_code;
  logic        mem_req_tag;
  logic        mem_req_we;
  logic [10:0] mem_req_addr;
  logic [63:0] mem_req_wdata;
  logic        rd_req;
  logic [3:0]  rd_chan;
  logic [3:0]  rd_word;
  logic [2:0]  rsp_tag;
  logic [2:0]  rsp_error;
  logic [63:0] rsp_data [3];

  crepe_solver u_solver (
    .clk           (clk),
    .rst           (rst),
    .phase         (phase),
    .init          (1'b0),
    .group         (1'b0),
    .buffer        (1'b0),
    .count         (5'd0),
    .search        (1'b0),
    .solve_fix     (1'b0),
    .apply_offset  (1'b0),
    .offset_half   (12'sd0),
    .finish        (finish),
    .threshold     (threshold),
    .conv_limit    (conv_limit),
    .system        (system),
    .done          (done),
    .num_visible   (num_visible),
    .verified      (verified),
    .converged     (converged),
    .fail_code     (fail_code),
    .mem_req_tag   (mem_req_tag),
    .mem_req_we    (mem_req_we),
    .mem_req_addr  (mem_req_addr),
    .mem_req_wdata (mem_req_wdata),
    .mem_rsp_tag   (rsp_tag[2]),
    .mem_rsp_error (rsp_error[2]),
    .mem_rsp_data  (rsp_data[2]),
    .rd_req        (rd_req),
    .rd_chan       (rd_chan),
    .rd_word       (rd_word),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data)
  );

  // Serve the solver, the predictor and the host
  // The host and predictor ports send free requests.
  logic [10:0] request_address [3];
  logic [63:0] request_data [3];

  assign request_address[0] = other_address[0];
  assign request_address[1] = other_address[1];
  assign request_address[2] = mem_req_addr;
  assign request_data[0]    = other_data[0];
  assign request_data[1]    = other_data[1];
  assign request_data[2]    = mem_req_wdata;

  crepe_orbit_mem u_memory (
    .clk         (clk),
    .q_edge      (q_edge),
    .rst         (rst_q),
    .test_enable (1'b0),
    .rst_h       (rst),
    .req_tag     ({mem_req_tag, other_tag}),
    .req_we      ({mem_req_we, other_we}),
    .req_addr    (request_address),
    .req_wdata   (request_data),
    .rsp_tag     (rsp_tag),
    .rsp_error   (rsp_error),
    .rsp_data    (rsp_data)
  );

  `include "start_resets.svh"

endmodule
