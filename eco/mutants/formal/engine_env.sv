// Sequencer and solver proof environment

module engine_env (
  input logic clk
);

  // Free commands, unit reports and reset
  (* anyseq *) logic               rst;
  (* anyseq *) logic               cmd_start;
  (* anyseq *) logic               cmd_predict;
  (* anyseq *) logic               cmd_pass;
  (* anyseq *) logic               cmd_abort;
  (* anyseq *) logic               system;
  (* anyseq *) logic               skip_search;
  (* anyseq *) logic [3:0]         max_iter;
  (* anyseq *) logic [4:0]         search_min;
  (* anyseq *) logic [15:0]        search_window;
  (* anyseq *) logic               pred_done;
  (* anyseq *) logic               pred_error;
  (* anyseq *) logic               pass_done;
  (* anyseq *) logic               pass_active;
  (* anyseq *) logic [31:0]        threshold;
  (* anyseq *) logic [15:0]        conv_limit;
  (* anyseq *) logic               rd_valid;
  (* anyseq *) logic [31:0]        rd_data;
  (* anyseq *) logic               next_tag;
  (* anyseq *) logic               next_error;
  (* anyseq *) logic [63:0]        next_data;

  logic               busy;
  logic               seq_converged;
  logic [3:0]         seq_fail_code;
  logic [7:0]         iterations;
  logic [7:0]         seq_verified;
  logic [15:0]        pass_count;
  logic [15:0]        search_result;
  logic               done_event;
  logic               pass_event;
  logic               pred_start;
  logic [6:0]         pred_first;
  logic [4:0]         pred_count;
  logic               pred_buffer;
  logic signed [11:0] pred_offset;
  logic               sol_init;
  logic               sol_group;
  logic               sol_buffer;
  logic [4:0]         sol_count;
  logic               sol_search;
  logic               sol_solve;
  logic               sol_apply_offset;
  logic signed [11:0] sol_offset;
  logic               sol_finish;
  logic               sol_done;
  logic [7:0]         num_visible;
  logic [4:0]         sol_verified;
  logic               sol_converged;
  logic [3:0]         sol_fail_code;
  logic               pass_req;
  logic               pass_abort;
  logic               mem_req_tag;
  logic               mem_req_we;
  logic [10:0]        mem_req_addr;
  logic [63:0]        mem_req_wdata;
  logic               rd_req;
  logic [3:0]         rd_chan;
  logic [3:0]         rd_word;

  // Alternate the phase seen at clk_h edges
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

  crepe_seq u_seq (
    .clk              (clk),
    .rst              (rst),
    .phase            (phase),
    .cmd_start        (cmd_start),
    .cmd_predict      (cmd_predict),
    .cmd_pass         (cmd_pass),
    .cmd_abort        (cmd_abort),
    .system           (system),
    .skip_search      (skip_search),
    .max_iter         (max_iter),
    .search_min       (search_min),
    .search_window    (search_window),
    .busy             (busy),
    .converged        (seq_converged),
    .fail_code        (seq_fail_code),
    .iterations       (iterations),
    .verified         (seq_verified),
    .pass_count       (pass_count),
    .search_result    (search_result),
    .done_event       (done_event),
    .pass_event       (pass_event),
    .pred_start       (pred_start),
    .pred_first       (pred_first),
    .pred_count       (pred_count),
    .pred_buffer      (pred_buffer),
    .pred_offset      (pred_offset),
    .pred_done        (pred_done),
    .pred_error       (pred_error),
    .sol_init         (sol_init),
    .sol_group        (sol_group),
    .sol_buffer       (sol_buffer),
    .sol_count        (sol_count),
    .sol_search       (sol_search),
    .sol_solve        (sol_solve),
    .sol_apply_offset (sol_apply_offset),
    .sol_offset       (sol_offset),
    .sol_finish       (sol_finish),
    .sol_done         (sol_done),
    .num_visible      (num_visible),
    .sol_verified     (sol_verified),
    .sol_converged    (sol_converged),
    .sol_fail_code    (sol_fail_code),
    .pass_req         (pass_req),
    .pass_abort       (pass_abort),
    .pass_done        (pass_done),
    .pass_active      (pass_active)
  );

  crepe_solver u_solver (
    .clk           (clk),
    .rst           (rst),
    .phase         (phase),
    .init          (sol_init),
    .group         (sol_group),
    .buffer        (sol_buffer),
    .count         (sol_count),
    .search        (sol_search),
    .solve_fix     (sol_solve),
    .apply_offset  (sol_apply_offset),
    .offset_half   (sol_offset),
    .finish        (sol_finish),
    .threshold     (threshold),
    .conv_limit    (conv_limit),
    .system        (system),
    .done          (sol_done),
    .num_visible   (num_visible),
    .verified      (sol_verified),
    .converged     (sol_converged),
    .fail_code     (sol_fail_code),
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
