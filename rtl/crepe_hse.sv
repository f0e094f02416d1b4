// Crepe-HSE hot-start engine

module crepe_hse #(
  parameter int NUM_CHANNELS = 8
) (
  input  logic        clk_in,
  input  logic        rst_core_n,
  input  logic        rst_h_n,
  input  logic        rst_q_n,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  input  logic [63:0] smp_data,
  input  logic        smp_valid,
  output logic        smp_ready,

  output logic        clk_h_out,
  output logic        clk_q_out,

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int NUM_ROWS = (NUM_CHANNELS + 3) / 4;

  // Clocks and resets
  logic       clk_core;
  logic       clk_h;
  logic       clk_q;
  logic [1:0] phase;
  logic       rst_core_logic;
  logic       rst_snapshot;
  logic       rst_pass_ctrl;
  logic       rst_core_host;
  logic       rst_core_ingest;
  logic       rst_h;
  logic       rst_q;
  logic       block_h;
  logic       block_q;
  logic       core_wake;
  logic       core_busy;

  // Ingest to snapshot and host
  logic        arm_capture;
  logic        cap_valid;
  logic [9:0]  cap_addr;
  logic [63:0] cap_data;
  logic        capturing;
  logic [10:0] capture_count;
  logic        capture_done;
  logic        capture_aborted;

  // Snapshot to channels
  logic        replay_go;
  logic        replay_active;
  logic [15:0] bc_samples [NUM_ROWS];
  logic        bc_valid   [NUM_ROWS];
  logic        bc_first   [NUM_ROWS];
  logic        bc_last    [NUM_ROWS];

  // Pass control to channels
  logic [NUM_CHANNELS-1:0] ch_sh_we;
  logic [2:0]              ch_sh_addr;
  logic [31:0]             ch_sh_wdata;
  logic [NUM_CHANNELS-1:0] ch_rd_en;
  logic [3:0]              ch_rd_addr [NUM_CHANNELS];
  logic [31:0]             ch_rd_data [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] ch_busy;
  logic [NUM_CHANNELS-1:0] ch_dump_done;

  // Channel ports of pass control
  logic        pred_sh_valid;
  logic [3:0]  pred_sh_chan;
  logic [2:0]  pred_sh_word;
  logic [31:0] pred_sh_data;
  logic        host_sh_valid;
  logic [3:0]  host_sh_chan;
  logic [2:0]  host_sh_word;
  logic [31:0] host_sh_data;
  logic        solver_rd_req;
  logic [3:0]  solver_rd_chan;
  logic [3:0]  solver_rd_word;
  logic        solver_rd_valid;
  logic        host_rd_req;
  logic [3:0]  host_rd_chan;
  logic [3:0]  host_rd_word;
  logic        host_rd_valid;
  logic [31:0] channel_rd_data;
  logic        host_channel_pending;

  // Orbit memory ports, 0 host, 1 predictor, 2 solver
  logic [2:0]  mem_req_tag;
  logic [2:0]  mem_req_we;
  logic [10:0] mem_req_addr  [3];
  logic [63:0] mem_req_wdata [3];
  logic [2:0]  mem_rsp_tag;
  logic [2:0]  mem_rsp_error;
  logic [63:0] mem_rsp_data  [3];

  // Control registers
  logic        ctrl_system;
  logic        ctrl_skip_search;
  logic [31:0] threshold;
  logic [3:0]  max_iter;
  logic [4:0]  search_min;
  logic [15:0] conv_limit;
  logic [31:0] freq_offset;
  logic [15:0] search_window;
  logic        cmd_start;
  logic        cmd_predict;
  logic        cmd_pass;
  logic        cmd_abort;

  // Sequencer status
  logic        seq_busy;
  logic        seq_converged;
  logic [3:0]  seq_fail_code;
  logic [7:0]  seq_iterations;
  logic [7:0]  seq_verified;
  logic [15:0] seq_pass_count;
  logic [15:0] seq_search_result;
  logic        seq_done_event;
  logic        seq_pass_event;

  // Sequencer to predictor, solver and pass control
  logic               pred_start;
  logic [6:0]         pred_first;
  logic [4:0]         pred_count;
  logic               pred_buffer;
  logic signed [11:0] pred_offset;
  logic               pred_done;
  logic               pred_error;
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
  logic               pass_done;
  logic               pass_active;

  // Generate the clocks
  crepe_clkgen u_clkgen (
    .clk_in         (clk_in),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .rst_core_n     (rst_core_n),
    .rst_h          (rst_h),
    .rst_q          (rst_q),
    .core_wake      (core_wake),
    .core_busy      (core_busy),
    .clk_core       (clk_core),
    .clk_h          (clk_h),
    .clk_q          (clk_q),
    .phase          (phase),
    .rst_core_logic (rst_core_logic)
  );

  assign clk_h_out = clk_h;
  assign clk_q_out = clk_q;

  // Copy the core logic reset for each unit
  // Apart from the core gate's enable, the root register drives only these
  // one-stage clk_core copies, each placed with its loads, so every core
  // register leaves reset on the same edge. The host and ingest copies are
  // read on clk_h and clk_q as timed crossings. Synthesis must keep the copy
  // module, because flattening merges the copies into one register.
  crepe_reset_copy u_rst_copy_snapshot (
    .clk    (clk_core),
    .rst_in (rst_core_logic),
    .rst    (rst_snapshot)
  );

  crepe_reset_copy u_rst_copy_pass_ctrl (
    .clk    (clk_core),
    .rst_in (rst_core_logic),
    .rst    (rst_pass_ctrl)
  );

  crepe_reset_copy u_rst_copy_host (
    .clk    (clk_core),
    .rst_in (rst_core_logic),
    .rst    (rst_core_host)
  );

  crepe_reset_copy u_rst_copy_ingest (
    .clk    (clk_core),
    .rst_in (rst_core_logic),
    .rst    (rst_core_ingest)
  );

  // Wake the core domain
  assign core_wake = seq_busy | host_channel_pending | capturing;

  // Synchronize the divided domain resets
  crepe_reset_sync u_rst_h (
    .clk         (clk_h),
    .rst_async_n (rst_h_n & rst_core_n),
    .scan_mode   (scan_mode),
    .rst         (rst_h),
    .block       (block_h)
  );

  crepe_reset_sync u_rst_q (
    .clk         (clk_q),
    .rst_async_n (rst_q_n & rst_core_n),
    .scan_mode   (scan_mode),
    .rst         (rst_q),
    .block       (block_q)
  );

  // Take the samples
  crepe_ingest u_ingest (
    .clk             (clk_q),
    .rst             (rst_q),
    .block           (block_q),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .arm             (arm_capture),
    .rst_h           (rst_h),
    .rst_core_logic  (rst_core_ingest),
    .cap_valid       (cap_valid),
    .cap_addr        (cap_addr),
    .cap_data        (cap_data),
    .capturing       (capturing),
    .capture_count   (capture_count),
    .capture_done    (capture_done),
    .capture_aborted (capture_aborted)
  );

  // Store and replay the snapshot
  crepe_snapshot #(
    .NUM_ROWS (NUM_ROWS)
  ) u_snapshot (
    .clk           (clk_core),
    .rst           (rst_snapshot),
    .test_enable   (scan_en),
    .phase         (phase),
    .rst_q         (rst_q),
    .cap_valid     (cap_valid),
    .cap_addr      (cap_addr),
    .cap_data      (cap_data),
    .replay_go     (replay_go),
    .replay_active (replay_active),
    .bc_samples    (bc_samples),
    .bc_valid      (bc_valid),
    .bc_first      (bc_first),
    .bc_last       (bc_last)
  );

  // Control the passes
  crepe_pass_ctrl #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_pass_ctrl (
    .clk             (clk_core),
    .rst             (rst_pass_ctrl),
    .phase           (phase),
    .rst_h           (rst_h),
    .pass_req        (pass_req),
    .pass_abort      (pass_abort),
    .pass_done       (pass_done),
    .pass_active     (pass_active),
    .pred_sh_valid   (pred_sh_valid),
    .pred_sh_chan    (pred_sh_chan),
    .pred_sh_word    (pred_sh_word),
    .pred_sh_data    (pred_sh_data),
    .host_sh_valid   (host_sh_valid),
    .host_sh_chan    (host_sh_chan),
    .host_sh_word    (host_sh_word),
    .host_sh_data    (host_sh_data),
    .solver_rd_req   (solver_rd_req),
    .solver_rd_chan  (solver_rd_chan),
    .solver_rd_word  (solver_rd_word),
    .solver_rd_valid (solver_rd_valid),
    .host_rd_req     (host_rd_req),
    .host_rd_chan    (host_rd_chan),
    .host_rd_word    (host_rd_word),
    .host_rd_valid   (host_rd_valid),
    .rd_data         (channel_rd_data),
    .replay_go       (replay_go),
    .replay_active   (replay_active),
    .ch_sh_we        (ch_sh_we),
    .ch_sh_addr      (ch_sh_addr),
    .ch_sh_wdata     (ch_sh_wdata),
    .ch_rd_en        (ch_rd_en),
    .ch_rd_addr      (ch_rd_addr),
    .ch_rd_data      (ch_rd_data),
    .ch_busy         (ch_busy),
    .ch_dump_done    (ch_dump_done),
    .core_busy       (core_busy)
  );

  // Correlate, one channel row for every four channels
  for (genvar i = 0; i < NUM_CHANNELS; i++) begin : g_chan
    logic rst_channel;

    crepe_reset_copy u_rst_copy (
      .clk    (clk_core),
      .rst_in (rst_core_logic),
      .rst    (rst_channel)
    );

    crepe_channel u_channel (
      .clk         (clk_core),
      .rst         (rst_channel),
      .smp         (bc_samples[i / 4]),
      .smp_valid   (bc_valid[i / 4]),
      .smp_first   (bc_first[i / 4]),
      .smp_last    (bc_last[i / 4]),
      .sh_we       (ch_sh_we[i]),
      .sh_addr     (ch_sh_addr),
      .sh_wdata    (ch_sh_wdata),
      .rd_en       (ch_rd_en[i]),
      .rd_addr     (ch_rd_addr[i]),
      .rd_data     (ch_rd_data[i]),
      .busy        (ch_busy[i]),
      .dump_done   (ch_dump_done[i])
    );
  end

  // Hold the orbits and the fix
  crepe_orbit_mem u_orbit_mem (
    .clk         (clk_q),
    .rst         (rst_q),
    .test_enable (scan_en),
    .rst_h       (rst_h),
    .req_tag     (mem_req_tag),
    .req_we      (mem_req_we),
    .req_addr    (mem_req_addr),
    .req_wdata   (mem_req_wdata),
    .rsp_tag     (mem_rsp_tag),
    .rsp_error   (mem_rsp_error),
    .rsp_data    (mem_rsp_data)
  );

  // Predict the channel start states
  crepe_predictor #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_predictor (
    .clk           (clk_h),
    .rst           (rst_h),
    .phase         (phase),
    .start         (pred_start),
    .first_index   (pred_first),
    .count         (pred_count),
    .buffer        (pred_buffer),
    .offset_half   (pred_offset),
    .system        (ctrl_system),
    .freq_offset   (freq_offset),
    .done          (pred_done),
    .error         (pred_error),
    .mem_req_tag   (mem_req_tag[1]),
    .mem_req_we    (mem_req_we[1]),
    .mem_req_addr  (mem_req_addr[1]),
    .mem_req_wdata (mem_req_wdata[1]),
    .mem_rsp_tag   (mem_rsp_tag[1]),
    .mem_rsp_error (mem_rsp_error[1]),
    .mem_rsp_data  (mem_rsp_data[1]),
    .sh_valid      (pred_sh_valid),
    .sh_chan       (pred_sh_chan),
    .sh_word       (pred_sh_word),
    .sh_data       (pred_sh_data)
  );

  // Solve for the fix
  crepe_solver #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_solver (
    .clk           (clk_h),
    .rst           (rst_h),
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
    .system        (ctrl_system),
    .done          (sol_done),
    .num_visible   (num_visible),
    .verified      (sol_verified),
    .converged     (sol_converged),
    .fail_code     (sol_fail_code),
    .mem_req_tag   (mem_req_tag[2]),
    .mem_req_we    (mem_req_we[2]),
    .mem_req_addr  (mem_req_addr[2]),
    .mem_req_wdata (mem_req_wdata[2]),
    .mem_rsp_tag   (mem_rsp_tag[2]),
    .mem_rsp_error (mem_rsp_error[2]),
    .mem_rsp_data  (mem_rsp_data[2]),
    .rd_req        (solver_rd_req),
    .rd_chan       (solver_rd_chan),
    .rd_word       (solver_rd_word),
    .rd_valid      (solver_rd_valid),
    .rd_data       (channel_rd_data)
  );

  // Sequence the engine
  crepe_seq #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_seq (
    .clk              (clk_h),
    .rst              (rst_h),
    .phase            (phase),
    .cmd_start        (cmd_start),
    .cmd_predict      (cmd_predict),
    .cmd_pass         (cmd_pass),
    .cmd_abort        (cmd_abort),
    .system           (ctrl_system),
    .skip_search      (ctrl_skip_search),
    .max_iter         (max_iter),
    .search_min       (search_min),
    .search_window    (search_window),
    .busy             (seq_busy),
    .converged        (seq_converged),
    .fail_code        (seq_fail_code),
    .iterations       (seq_iterations),
    .verified         (seq_verified),
    .pass_count       (seq_pass_count),
    .search_result    (seq_search_result),
    .done_event       (seq_done_event),
    .pass_event       (seq_pass_event),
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

  // Serve the host
  crepe_axi_regs #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_axi_regs (
    .clk                  (clk_h),
    .rst                  (rst_h),
    .block                (block_h),
    .phase                (phase),
    .rst_q                (rst_q),
    .rst_core_logic       (rst_core_host),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .irq                  (irq),
    .ctrl_system          (ctrl_system),
    .ctrl_skip_search     (ctrl_skip_search),
    .threshold            (threshold),
    .max_iter             (max_iter),
    .search_min           (search_min),
    .conv_limit           (conv_limit),
    .freq_offset          (freq_offset),
    .search_window        (search_window),
    .cmd_start            (cmd_start),
    .cmd_predict          (cmd_predict),
    .cmd_pass             (cmd_pass),
    .cmd_abort            (cmd_abort),
    .arm_capture          (arm_capture),
    .seq_busy             (seq_busy),
    .seq_converged        (seq_converged),
    .seq_fail_code        (seq_fail_code),
    .seq_iterations       (seq_iterations),
    .seq_verified         (seq_verified),
    .seq_pass_count       (seq_pass_count),
    .seq_search_result    (seq_search_result),
    .seq_done_event       (seq_done_event),
    .seq_pass_event       (seq_pass_event),
    .capturing            (capturing),
    .capture_count        (capture_count),
    .capture_done         (capture_done),
    .capture_aborted      (capture_aborted),
    .mem_req_tag          (mem_req_tag[0]),
    .mem_req_we           (mem_req_we[0]),
    .mem_req_addr         (mem_req_addr[0]),
    .mem_req_wdata        (mem_req_wdata[0]),
    .mem_rsp_tag          (mem_rsp_tag[0]),
    .mem_rsp_error        (mem_rsp_error[0]),
    .mem_rsp_data         (mem_rsp_data[0]),
    .host_sh_valid        (host_sh_valid),
    .host_sh_chan         (host_sh_chan),
    .host_sh_word         (host_sh_word),
    .host_sh_data         (host_sh_data),
    .host_rd_req          (host_rd_req),
    .host_rd_chan         (host_rd_chan),
    .host_rd_word         (host_rd_word),
    .host_rd_valid        (host_rd_valid),
    .host_rd_data         (channel_rd_data),
    .host_channel_pending (host_channel_pending)
  );

  // Leave the scan chains to the flow
  assign scan_out = 8'd0;

endmodule
