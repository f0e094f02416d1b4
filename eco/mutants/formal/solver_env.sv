// Solver proof environment

module solver_env (
  input logic clk
);

  // Free commands, answers and reset
  (* anyseq *) logic               rst;
  (* anyseq *) logic               init;
  (* anyseq *) logic               group;
  (* anyseq *) logic               buffer;
  (* anyseq *) logic [4:0]         count;
  (* anyseq *) logic               search;
  (* anyseq *) logic               solve_fix;
  (* anyseq *) logic               apply_offset;
  (* anyseq *) logic signed [11:0] offset_half;
  (* anyseq *) logic               finish;
  (* anyseq *) logic [31:0]        threshold;
  (* anyseq *) logic [15:0]        conv_limit;
  (* anyseq *) logic               system;
  (* anyseq *) logic               rd_valid;
  (* anyseq *) logic [31:0]        rd_data;
  (* anyseq *) logic               next_tag;
  (* anyseq *) logic               next_error;
  (* anyseq *) logic [63:0]        next_data;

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

  // Alternate the phase seen at clk_h edges
  // clk_h rises only where the root phase counter reads 1 or 3, and clk_q
  // only where it reads 3, so a clk_h cycle with phase 3 ends at a clk_q edge.
  logic       odd;
  logic [1:0] phase;

  always @(posedge clk) begin
    odd <= !odd;
  end

  assign phase = odd ? 2'd1 : 2'd3;

  // Change the orbit memory's answer only at clk_q edges
  logic        mem_rsp_tag;
  logic        mem_rsp_error;
  logic [63:0] mem_rsp_data;

  always @(posedge clk) begin
    if (phase == 2'd3) begin
      mem_rsp_tag   <= next_tag;
      mem_rsp_error <= next_error;
      mem_rsp_data  <= next_data;
    end
  end

  crepe_solver u_solver (
    .clk           (clk),
    .rst           (rst),
    .phase         (phase),
    .init          (init),
    .group         (group),
    .buffer        (buffer),
    .count         (count),
    .search        (search),
    .solve_fix     (solve_fix),
    .apply_offset  (apply_offset),
    .offset_half   (offset_half),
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
    .mem_rsp_tag   (mem_rsp_tag),
    .mem_rsp_error (mem_rsp_error),
    .mem_rsp_data  (mem_rsp_data),
    .rd_req        (rd_req),
    .rd_chan       (rd_chan),
    .rd_word       (rd_word),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data)
  );

  // Start from the h domain reset
  reg start = 1'b1;

  always @(posedge clk) begin
    start <= 1'b0;
  end

  always @* begin
    if (start) begin
      assume (rst);
    end
  end

endmodule
