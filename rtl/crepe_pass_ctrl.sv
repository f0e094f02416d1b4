// Pass control

module crepe_pass_ctrl #(
  parameter int NUM_CHANNELS = 12
) (
  input  logic                    clk,
  input  logic                    rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]              phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    rst_h,
  input  logic                    pass_req,
  input  logic                    pass_abort,
  output logic                    pass_done,
  output logic                    pass_active,
  input  logic                    pred_sh_valid,
  input  logic [3:0]              pred_sh_chan,
  input  logic [2:0]              pred_sh_word,
  input  logic [31:0]             pred_sh_data,
  input  logic                    host_sh_valid,
  input  logic [3:0]              host_sh_chan,
  input  logic [2:0]              host_sh_word,
  input  logic [31:0]             host_sh_data,
  input  logic                    solver_rd_req,
  input  logic [3:0]              solver_rd_chan,
  input  logic [3:0]              solver_rd_word,
  output logic                    solver_rd_valid,
  input  logic                    host_rd_req,
  input  logic [3:0]              host_rd_chan,
  input  logic [3:0]              host_rd_word,
  output logic                    host_rd_valid,
  output logic [31:0]             rd_data,
  output logic                    replay_go,
  input  logic                    replay_active,
  output logic [NUM_CHANNELS-1:0] ch_sh_we,
  output logic [2:0]              ch_sh_addr,
  output logic [31:0]             ch_sh_wdata,
  output logic [NUM_CHANNELS-1:0] ch_rd_en,
  output logic [3:0]              ch_rd_addr [NUM_CHANNELS],
  input  logic [31:0]             ch_rd_data [NUM_CHANNELS],
  input  logic [NUM_CHANNELS-1:0] ch_busy,
  input  logic [NUM_CHANNELS-1:0] ch_dump_done,
  output logic                    core_busy
);

  localparam logic [11:0] LAST_CYCLE = 12'd4095;

  logic take_h;
  logic h_edge;

  // Pass queue and replay
  logic        request;
  logic        cancel;
  logic        pass_slot;
  logic        start;
  logic [1:0]  queued;
  logic [2:0]  queued_sum;
  logic        replaying;
  logic [11:0] pass_cycle;

  // Dumps
  logic [1:0]              awaiting;
  logic [1:0]              awaiting_next;
  logic [1:0]              muted;
  logic [NUM_CHANNELS-1:0] dumped;
  logic                    all_dumped;
  logic                    signal_done;
  logic                    done_event;

  // Shadow writes
  logic        write_valid;
  logic [3:0]  write_chan;
  logic [2:0]  write_word;
  logic [31:0] write_data;

  // Channel reads
  logic        solver_pending;
  logic [3:0]  solver_chan;
  logic [3:0]  solver_word;
  logic        host_pending;
  logic [3:0]  host_chan;
  logic [3:0]  host_word;
  logic        issue;
  logic        issue_host;
  logic [3:0]  issue_chan;
  logic [3:0]  issue_word;
  logic        read_issued;
  logic        read_ready;
  logic        read_for_host;
  logic [3:0]  read_chan;
  logic        deliver;
  logic [31:0] read_value;

  // Find the h edges
  // An h event is taken in the core cycle after an h edge, and a register
  // that the h domain reads changes only at an h edge.
  assign take_h = !phase[0] & !rst_h;
  assign h_edge = phase[0];

  // Queue pass requests
  // A slot is a cycle followed by an idle one or by the last replay address,
  // so a queued pass follows the running one without a gap.
  assign request    = take_h & pass_req;
  assign cancel     = rst_h | (take_h & pass_abort);
  assign pass_slot  = !replay_go & (!replaying | (pass_cycle >= LAST_CYCLE - 12'd1));
  assign start      = !cancel & pass_slot & ((queued != 2'd0) | request);
  assign queued_sum = {1'b0, queued} + {2'b00, request} - {2'b00, start};

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      queued <= '0;
    end else begin
      queued <= queued_sum[2] ? 2'd3 : queued_sum[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_go <= 1'b0;
    end else begin
      replay_go <= start;
    end
  end

  // Follow the replay address
  always_ff @(posedge clk) begin
    if (rst) begin
      replaying  <= 1'b0;
      pass_cycle <= '0;
    end else if (replay_go) begin
      replaying  <= 1'b1;
      pass_cycle <= '0;
    end else if (replaying) begin
      replaying  <= (pass_cycle != LAST_CYCLE);
      pass_cycle <= pass_cycle + 12'd1;
    end
  end

  // Collect the dumps of the oldest pass
  // Every channel dumps, a disabled one with zeros, so the pass is done when
  // all channels have pulsed.
  assign all_dumped    = (awaiting != 2'd0) & (&(dumped | ch_dump_done));
  assign awaiting_next = awaiting + {1'b0, replay_go} - {1'b0, all_dumped};
  assign signal_done   = all_dumped & (muted == 2'd0) & !rst_h;

  always_ff @(posedge clk) begin
    if (rst) begin
      awaiting <= '0;
      dumped   <= '0;
    end else begin
      awaiting <= awaiting_next;
      if (all_dumped || awaiting == 2'd0) begin
        dumped <= '0;
      end else begin
        dumped <= dumped | ch_dump_done;
      end
    end
  end

  // Mute the passes that were in flight during an h reset
  always_ff @(posedge clk) begin
    if (rst) begin
      muted <= '0;
    end else if (rst_h) begin
      muted <= awaiting_next;
    end else if (all_dumped && muted != 2'd0) begin
      muted <= muted - 2'd1;
    end
  end

  // Hold pass-done for one h cycle
  always_ff @(posedge clk) begin
    if (rst || rst_h) begin
      done_event <= 1'b0;
    end else if (signal_done) begin
      done_event <= 1'b1;
    end else if (h_edge) begin
      done_event <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_done   <= 1'b0;
      pass_active <= 1'b0;
    end else if (h_edge) begin
      pass_done   <= done_event & !rst_h;
      pass_active <= (queued != 2'd0) | replay_go | replaying | (awaiting > muted);
    end
  end

  // Take a shadow write
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= take_h & (pred_sh_valid | host_sh_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (take_h && pred_sh_valid) begin
      write_chan <= pred_sh_chan;
      write_word <= pred_sh_word;
      write_data <= pred_sh_data;
    end else if (take_h && host_sh_valid) begin
      write_chan <= host_sh_chan;
      write_word <= host_sh_word;
      write_data <= host_sh_data;
    end
  end

  // Distribute it to the channels
  always_ff @(posedge clk) begin
    if (rst) begin
      ch_sh_we <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        ch_sh_we[c] <= write_valid & (write_chan == 4'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      ch_sh_addr  <= write_word;
      ch_sh_wdata <= write_data;
    end
  end

  // Hold the read requests
  always_ff @(posedge clk) begin
    if (rst || rst_h) begin
      solver_pending <= 1'b0;
    end else if (take_h && solver_rd_req) begin
      solver_pending <= 1'b1;
    end else if (issue && !issue_host) begin
      solver_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_h && solver_rd_req) begin
      solver_chan <= solver_rd_chan;
      solver_word <= solver_rd_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rst_h) begin
      host_pending <= 1'b0;
    end else if (take_h && host_rd_req) begin
      host_pending <= 1'b1;
    end else if (issue && issue_host) begin
      host_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_h && host_rd_req) begin
      host_chan <= host_rd_chan;
      host_word <= host_rd_word;
    end
  end

  // Issue one read at a time, the solver first
  assign issue      = !read_issued & !read_ready & (solver_pending | host_pending);
  assign issue_host = !solver_pending;
  assign issue_chan = issue_host ? host_chan : solver_chan;
  assign issue_word = issue_host ? host_word : solver_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      ch_rd_en    <= '0;
      read_issued <= 1'b0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        ch_rd_en[c] <= issue & (issue_chan == 4'(c));
      end
      read_issued <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_chan     <= issue_chan;
      read_for_host <= issue_host;
    end
  end

  // Copy the read address for each channel
  // Each channel has its own copy, kept apart in synthesis, so that the
  // channel's read mux is driven from a register beside it and not from one
  // register across the whole channel array.
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_read_addr
    (* keep *)
    always_ff @(posedge clk) begin
      if (issue) begin
        ch_rd_addr[c] <= issue_word;
      end
    end
  end

  // Wait for an h edge with the channel's word
  assign deliver = h_edge & read_ready;

  always_ff @(posedge clk) begin
    if (rst || rst_h) begin
      read_ready <= 1'b0;
    end else if (read_issued) begin
      read_ready <= 1'b1;
    end else if (deliver) begin
      read_ready <= 1'b0;
    end
  end

  // Select the channel's read register
  always_comb begin
    read_value = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (read_chan == 4'(c)) begin
        read_value = ch_rd_data[c];
      end
    end
  end

  // Cross to the h domain
  always_ff @(posedge clk) begin
    if (rst) begin
      solver_rd_valid <= 1'b0;
      host_rd_valid   <= 1'b0;
      rd_data         <= '0;
    end else if (h_edge) begin
      solver_rd_valid <= deliver & !read_for_host & !rst_h;
      host_rd_valid   <= deliver & read_for_host & !rst_h;
      if (deliver) begin
        rd_data <= read_value;
      end
    end
  end

  // Keep the core clock while work is in flight
  assign core_busy = (queued != 2'd0) | replay_go | replaying | replay_active | (awaiting != 2'd0)
                   | done_event | pass_done | write_valid | (|ch_sh_we) | solver_pending | host_pending
                   | read_issued | read_ready | solver_rd_valid | host_rd_valid | (|ch_busy);

endmodule
