// Two solvers with their orbit memories

module pair_env (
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
  // Both solvers and both memories see the same commands, requests of the
  // other ports and resets.
  logic        gold_done;
  logic [7:0]  gold_num_visible;
  logic [4:0]  gold_verified;
  logic        gold_converged;
  logic [3:0]  gold_fail_code;
  logic        gold_tag;
  logic        gold_we;
  logic [10:0] gold_address;
  logic [63:0] gold_data;
  logic        gold_rd_req;
  logic [3:0]  gold_rd_chan;
  logic [3:0]  gold_rd_word;
  logic [2:0]  gold_rsp_tag;
  logic [2:0]  gold_rsp_error;
  logic [63:0] gold_rsp_data [3];
  logic [10:0] gold_request_address [3];
  logic [63:0] gold_request_data [3];

  crepe_solver u_gold (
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
    .done          (gold_done),
    .num_visible   (gold_num_visible),
    .verified      (gold_verified),
    .converged     (gold_converged),
    .fail_code     (gold_fail_code),
    .mem_req_tag   (gold_tag),
    .mem_req_we    (gold_we),
    .mem_req_addr  (gold_address),
    .mem_req_wdata (gold_data),
    .mem_rsp_tag   (gold_rsp_tag[2]),
    .mem_rsp_error (gold_rsp_error[2]),
    .mem_rsp_data  (gold_rsp_data[2]),
    .rd_req        (gold_rd_req),
    .rd_chan       (gold_rd_chan),
    .rd_word       (gold_rd_word),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data)
  );

  assign gold_request_address[0] = other_address[0];
  assign gold_request_address[1] = other_address[1];
  assign gold_request_address[2] = gold_address;
  assign gold_request_data[0]    = other_data[0];
  assign gold_request_data[1]    = other_data[1];
  assign gold_request_data[2]    = gold_data;

  crepe_orbit_mem u_gold_memory (
    .clk         (clk),
    .q_edge      (q_edge),
    .rst         (rst_q),
    .test_enable (1'b0),
    .rst_h       (rst),
    .req_tag     ({gold_tag, other_tag}),
    .req_we      ({gold_we, other_we}),
    .req_addr    (gold_request_address),
    .req_wdata   (gold_request_data),
    .rsp_tag     (gold_rsp_tag),
    .rsp_error   (gold_rsp_error),
    .rsp_data    (gold_rsp_data)
  );

  logic        gate_done;
  logic [7:0]  gate_num_visible;
  logic [4:0]  gate_verified;
  logic        gate_converged;
  logic [3:0]  gate_fail_code;
  logic        gate_tag;
  logic        gate_we;
  logic [10:0] gate_address;
  logic [63:0] gate_data;
  logic        gate_rd_req;
  logic [3:0]  gate_rd_chan;
  logic [3:0]  gate_rd_word;
  logic [2:0]  gate_rsp_tag;
  logic [2:0]  gate_rsp_error;
  logic [63:0] gate_rsp_data [3];
  logic [10:0] gate_request_address [3];
  logic [63:0] gate_request_data [3];

  crepe_solver_gate u_gate (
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
    .done          (gate_done),
    .num_visible   (gate_num_visible),
    .verified      (gate_verified),
    .converged     (gate_converged),
    .fail_code     (gate_fail_code),
    .mem_req_tag   (gate_tag),
    .mem_req_we    (gate_we),
    .mem_req_addr  (gate_address),
    .mem_req_wdata (gate_data),
    .mem_rsp_tag   (gate_rsp_tag[2]),
    .mem_rsp_error (gate_rsp_error[2]),
    .mem_rsp_data  (gate_rsp_data[2]),
    .rd_req        (gate_rd_req),
    .rd_chan       (gate_rd_chan),
    .rd_word       (gate_rd_word),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data)
  );

  assign gate_request_address[0] = other_address[0];
  assign gate_request_address[1] = other_address[1];
  assign gate_request_address[2] = gate_address;
  assign gate_request_data[0]    = other_data[0];
  assign gate_request_data[1]    = other_data[1];
  assign gate_request_data[2]    = gate_data;

  crepe_orbit_mem u_gate_memory (
    .clk         (clk),
    .q_edge      (q_edge),
    .rst         (rst_q),
    .test_enable (1'b0),
    .rst_h       (rst),
    .req_tag     ({gate_tag, other_tag}),
    .req_we      ({gate_we, other_we}),
    .req_addr    (gate_request_address),
    .req_wdata   (gate_request_data),
    .rsp_tag     (gate_rsp_tag),
    .rsp_error   (gate_rsp_error),
    .rsp_data    (gate_rsp_data)
  );

  `include "start_resets.svh"

endmodule
