// Host interface and registers

module crepe_axi_regs #(
  parameter int NUM_CHANNELS = 12
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        block,
  input  logic [1:0]  phase,
  input  logic        rst_q,
  input  logic        rst_core_logic,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  output logic        ctrl_system,
  output logic        ctrl_skip_search,
  output logic [31:0] threshold,
  output logic [3:0]  max_iter,
  output logic [4:0]  search_min,
  output logic [15:0] conv_limit,
  output logic [31:0] freq_offset,
  output logic [15:0] search_window,

  output logic        cmd_start,
  output logic        cmd_predict,
  output logic        cmd_pass,
  output logic        cmd_abort,
  output logic        arm_capture,

  input  logic        seq_busy,
  input  logic        seq_converged,
  input  logic [3:0]  seq_fail_code,
  input  logic [7:0]  seq_iterations,
  input  logic [7:0]  seq_verified,
  input  logic [15:0] seq_pass_count,
  input  logic [15:0] seq_search_result,
  input  logic        seq_done_event,
  input  logic        seq_pass_event,

  input  logic        capturing,
  input  logic [10:0] capture_count,
  input  logic        capture_done,
  input  logic        capture_aborted,

  output logic        mem_req_tag,
  output logic        mem_req_we,
  output logic [10:0] mem_req_addr,
  output logic [63:0] mem_req_wdata,
  input  logic        mem_rsp_tag,
  input  logic        mem_rsp_error,
  input  logic [63:0] mem_rsp_data,

  output logic        host_sh_valid,
  output logic [3:0]  host_sh_chan,
  output logic [2:0]  host_sh_word,
  output logic [31:0] host_sh_data,
  output logic        host_rd_req,
  output logic [3:0]  host_rd_chan,
  output logic [3:0]  host_rd_word,
  input  logic        host_rd_valid,
  input  logic [31:0] host_rd_data,
  output logic        host_channel_pending
);

  // Register word addresses
  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CONFIG        = 8'h01;
  localparam logic [7:0] ADDR_CTRL          = 8'h02;
  localparam logic [7:0] ADDR_CMD           = 8'h03;
  localparam logic [7:0] ADDR_STATUS        = 8'h04;
  localparam logic [7:0] ADDR_IRQ_STATUS    = 8'h05;
  localparam logic [7:0] ADDR_IRQ_ENABLE    = 8'h06;
  localparam logic [7:0] ADDR_THRESHOLD     = 8'h07;
  localparam logic [7:0] ADDR_LIMITS        = 8'h08;
  localparam logic [7:0] ADDR_FREQ_OFFSET   = 8'h09;
  localparam logic [7:0] ADDR_SEARCH_WINDOW = 8'h0A;
  localparam logic [7:0] ADDR_PASS_COUNT    = 8'h0B;
  localparam logic [7:0] ADDR_SEARCH_RESULT = 8'h0C;
  localparam logic [7:0] ADDR_CAPTURE_COUNT = 8'h0D;
  localparam logic [7:0] ADDR_MEM_ADDR      = 8'h10;
  localparam logic [7:0] ADDR_MEM_WDATA_LO  = 8'h11;
  localparam logic [7:0] ADDR_MEM_WDATA_HI  = 8'h12;
  localparam logic [7:0] ADDR_MEM_CMD       = 8'h13;
  localparam logic [7:0] ADDR_MEM_RDATA_LO  = 8'h14;
  localparam logic [7:0] ADDR_MEM_RDATA_HI  = 8'h15;
  localparam logic [7:0] ADDR_MEM_STATUS    = 8'h16;

  localparam logic [31:0] ID_VALUE = 32'h4853_4531;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Channel requests wait this many clk_h cycles so that the core clock gate
  // has opened before pass control samples them.
  localparam logic [1:0] WAKE_CYCLES = 2'd2;
  localparam logic [2:0] TAIL_CYCLES = 3'd4;

  typedef enum logic [1:0] {
    WRITE_WAIT,
    WRITE_MEMORY,
    WRITE_CHANNEL,
    WRITE_RESPOND
  } write_state_t;

  typedef enum logic [1:0] {
    READ_WAIT,
    READ_CHANNEL,
    READ_RESPOND
  } read_state_t;

  typedef enum logic [2:0] {
    CHANNEL_IDLE,
    CHANNEL_WAKE,
    CHANNEL_READ,
    CHANNEL_WAIT,
    CHANNEL_WRITE,
    CHANNEL_TAIL
  } channel_state_t;

  // Replace the strobed bytes of a register image
  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value,
                                              input logic [31:0] new_value,
                                              input logic [3:0]  strobe);
    logic [31:0] result;
    for (int i = 0; i < 4; i++) begin
      result[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    end
    return result;
  endfunction

  // Decode a word address in the register block
  function automatic logic register_mapped(input logic [7:0] index);
    return (index <= ADDR_CAPTURE_COUNT)
        || ((index >= ADDR_MEM_ADDR) && (index <= ADDR_MEM_STATUS));
  endfunction

  function automatic logic register_writable(input logic [7:0] index);
    return (index == ADDR_CTRL) || (index == ADDR_CMD) || (index == ADDR_IRQ_STATUS)
        || ((index >= ADDR_IRQ_ENABLE) && (index <= ADDR_SEARCH_WINDOW))
        || ((index >= ADDR_MEM_ADDR) && (index <= ADDR_MEM_CMD));
  endfunction

  // Decode a word address in the channel window
  function automatic logic channel_mapped(input logic [9:0] word);
    return (word[9:8] == 2'b01) && (32'(word[7:4]) < NUM_CHANNELS)
        && ((word[3:0] < 4'd6) || word[3]);
  endfunction

  // Capture crossing
  logic        q_last;
  logic        capturing_h;
  logic [10:0] capture_count_h;
  logic        capture_aborted_h;
  logic        capture_aborted_seen;
  logic        arm_pending;
  logic [2:0]  arm_trail;
  logic        capture_taken;
  logic        capture_view;
  logic        snapshot_valid;

  // Write channel
  // The state encodings are kept as written, because Yosys would recode the
  // registers one-hot and the netlist's state bits would then no longer match
  // the RTL's.
  (* fsm_encoding = "none" *)
  write_state_t write_state;
  logic        aw_full;
  logic        w_full;
  logic [9:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        write_execute;
  logic        write_to_register;
  logic        write_to_channel;
  logic        write_error;
  logic [7:0]  write_index;
  logic [4:0]  command;
  logic        command_refused;
  logic        channel_refused;
  logic        refused;

  // Read channel
  (* fsm_encoding = "none" *)
  read_state_t read_state;
  logic        ar_full;
  logic [9:0]  read_addr;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic [31:0] register_data;
  logic        read_execute;
  logic        read_to_register;
  logic        read_to_channel;

  // Registers
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_events;
  logic [3:0]  irq_clear;
  logic        irq_q;
  logic        cmd_error;
  logic        engine_busy;
  logic [31:0] limits_image;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] limits_new;
  logic [31:0] window_new;
  logic [31:0] mem_addr_new;
  /* verilator lint_on UNUSEDSIGNAL */

  // Memory window
  logic [10:0] mem_addr;
  logic [31:0] mem_wdata_lo;
  logic [31:0] mem_wdata_hi;
  logic [63:0] mem_rdata;
  logic        mem_error;
  logic        mem_pending;
  logic        mem_issued;
  logic        mem_write;
  logic        mem_issue;
  logic        mem_answer;

  // Channel window
  (* fsm_encoding = "none" *)
  channel_state_t channel_state;
  logic [1:0]  wake_count;
  logic [2:0]  tail_count;
  logic        channel_for_write;
  logic        channel_merge;
  logic        channel_write_done;
  logic        channel_read_done;

  // Block the ports while the domain is in reset
  assign s_axi_awready = !block && !rst && !aw_full;
  assign s_axi_wready  = !block && !rst && !w_full;
  assign s_axi_bvalid  = !block && bvalid_q;
  assign s_axi_bresp   = bresp_q;
  assign s_axi_arready = !block && !rst && !ar_full;
  assign s_axi_rvalid  = !block && rvalid_q;
  assign s_axi_rresp   = rresp_q;
  assign s_axi_rdata   = rdata_q;
  assign irq           = !block && irq_q;

  // Mark the h cycle that ends at a q edge
  // It is loaded in every cycle, reset included, so that it stays in step
  // with the divider through a reset of the h domain alone.
  always_ff @(posedge clk) begin
    q_last <= (phase == 2'd1);
  end

  // Sample the ingest levels
  // The q domain's outputs are unknown after power-up until its own reset has
  // taken two q edges, so they are held while rst_q is asserted.
  always_ff @(posedge clk) begin
    if (rst) begin
      capturing_h <= 1'b0;
      capture_count_h <= 11'd0;
      capture_aborted_h <= 1'b0;
      capture_aborted_seen <= 1'b0;
    end else if (rst_q) begin
      capturing_h <= 1'b0;
    end else begin
      capturing_h <= capturing;
      capture_count_h <= capture_count;
      capture_aborted_h <= capture_aborted;
      capture_aborted_seen <= capture_aborted_h;
    end
  end

  assign capture_taken = capture_done && !q_last && !rst_q;
  assign capture_view = capturing_h || arm_pending || arm_capture || (arm_trail != 3'd0);
  assign engine_busy = seq_busy || cmd_start || cmd_predict || cmd_pass;

  // Decode the pending write
  assign write_execute = (write_state == WRITE_WAIT) && aw_full && w_full;
  assign write_index = write_addr[7:0];
  assign write_to_register = (write_addr[9:8] == 2'b00) && register_writable(write_index);
  assign write_to_channel = channel_mapped(write_addr) && !write_addr[3];
  assign write_error = !write_to_register && !write_to_channel;
  assign command = write_data[4:0] & {5{write_strb[0]}};

  // Check a command against the refusal rules
  always_comb begin
    command_refused = 1'b0;
    if (command != 5'd0) begin
      if ((command & (command - 5'd1)) != 5'd0) begin
        command_refused = 1'b1;
      end else if (command[0]) begin
        command_refused = engine_busy || capture_view;
      end else if (command[1]) begin
        command_refused = engine_busy || capture_view || !snapshot_valid;
      end else if (command[2]) begin
        command_refused = engine_busy;
      end else if (command[3]) begin
        command_refused = engine_busy || !snapshot_valid;
      end
    end
  end

  assign channel_refused = write_to_channel && engine_busy;
  assign refused = write_execute && !write_error
                && ((write_to_register && (write_index == ADDR_CMD) && command_refused)
                    || channel_refused);

  // Take the write address and data
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      write_addr <= 10'd0;
      write_data <= 32'd0;
      write_strb <= 4'd0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        aw_full <= 1'b1;
        write_addr <= s_axi_awaddr[11:2];
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_full <= 1'b1;
        write_data <= s_axi_wdata;
        write_strb <= s_axi_wstrb;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        aw_full <= 1'b0;
        w_full <= 1'b0;
      end
    end
  end

  // Run the write and answer it
  always_ff @(posedge clk) begin
    if (rst) begin
      write_state <= WRITE_WAIT;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else begin
      case (write_state)
        WRITE_WAIT: begin
          if (write_execute) begin
            bresp_q <= write_error ? RESP_SLVERR : RESP_OKAY;
            if (write_to_register && (write_index == ADDR_MEM_CMD)
                && (write_data[1:0] & {2{write_strb[0]}}) != 2'b00) begin
              write_state <= WRITE_MEMORY;
            end else if (write_to_channel && !channel_refused && (write_strb != 4'd0)) begin
              write_state <= WRITE_CHANNEL;
            end else begin
              write_state <= WRITE_RESPOND;
              bvalid_q <= 1'b1;
            end
          end
        end
        WRITE_MEMORY: begin
          if (mem_answer) begin
            write_state <= WRITE_RESPOND;
            bvalid_q <= 1'b1;
          end
        end
        WRITE_CHANNEL: begin
          if (channel_write_done) begin
            write_state <= WRITE_RESPOND;
            bvalid_q <= 1'b1;
          end
        end
        WRITE_RESPOND: begin
          if (s_axi_bvalid && s_axi_bready) begin
            write_state <= WRITE_WAIT;
            bvalid_q <= 1'b0;
          end
        end
        default: begin
          write_state <= WRITE_WAIT;
        end
      endcase
    end
  end

  // Write the control registers
  assign limits_image = {conv_limit, 3'd0, search_min, 4'd0, max_iter};
  assign limits_new = merge_bytes(limits_image, write_data, write_strb);
  assign window_new = merge_bytes({16'd0, search_window}, write_data, write_strb);
  assign mem_addr_new = merge_bytes({21'd0, mem_addr}, write_data, write_strb);

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_system <= 1'b0;
      ctrl_skip_search <= 1'b0;
      irq_enable <= 4'd0;
      threshold <= 32'h0001_0000;
      max_iter <= 4'd8;
      search_min <= 5'd4;
      conv_limit <= 16'd0;
      freq_offset <= 32'd0;
      search_window <= 16'd0;
      mem_wdata_lo <= 32'd0;
      mem_wdata_hi <= 32'd0;
    end else if (write_execute && write_to_register) begin
      case (write_index)
        ADDR_CTRL: begin
          if (write_strb[0]) begin
            ctrl_system <= write_data[0];
            ctrl_skip_search <= write_data[1];
          end
        end
        ADDR_IRQ_ENABLE: begin
          if (write_strb[0]) begin
            irq_enable <= write_data[3:0];
          end
        end
        ADDR_THRESHOLD: begin
          threshold <= merge_bytes(threshold, write_data, write_strb);
        end
        ADDR_LIMITS: begin
          max_iter <= limits_new[3:0];
          search_min <= limits_new[12:8];
          conv_limit <= limits_new[31:16];
        end
        ADDR_FREQ_OFFSET: begin
          freq_offset <= merge_bytes(freq_offset, write_data, write_strb);
        end
        ADDR_SEARCH_WINDOW: begin
          search_window <= window_new[15:0];
        end
        ADDR_MEM_WDATA_LO: begin
          mem_wdata_lo <= merge_bytes(mem_wdata_lo, write_data, write_strb);
        end
        ADDR_MEM_WDATA_HI: begin
          mem_wdata_hi <= merge_bytes(mem_wdata_hi, write_data, write_strb);
        end
        default: begin
        end
      endcase
    end
  end

  // Issue the commands
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_start <= 1'b0;
      cmd_predict <= 1'b0;
      cmd_pass <= 1'b0;
      cmd_abort <= 1'b0;
      cmd_error <= 1'b0;
      arm_pending <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      cmd_start <= 1'b0;
      cmd_predict <= 1'b0;
      cmd_pass <= 1'b0;
      cmd_abort <= 1'b0;

      if (capture_taken) begin
        snapshot_valid <= 1'b1;
      end

      if (write_execute && write_to_register && (write_index == ADDR_CMD)
          && (command != 5'd0)) begin
        cmd_error <= command_refused;
        if (!command_refused) begin
          cmd_start <= command[1];
          cmd_predict <= command[2];
          cmd_pass <= command[3];
          cmd_abort <= command[4];
          if (command[0]) begin
            arm_pending <= 1'b1;
            snapshot_valid <= 1'b0;
          end
        end
      end

      if (write_execute && write_to_channel) begin
        cmd_error <= channel_refused;
      end

      if (q_last && arm_pending && !arm_capture && !rst_q) begin
        arm_pending <= 1'b0;
      end
    end
  end

  // Hold the capture arm for one q cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      arm_capture <= 1'b0;
      arm_trail <= 3'd0;
    end else begin
      arm_trail <= {arm_trail[1:0], arm_capture};
      if (q_last) begin
        arm_capture <= arm_pending && !arm_capture && !rst_q;
      end
    end
  end

  // Collect the interrupt causes
  always_comb begin
    irq_events = 4'd0;
    irq_events[0] = seq_done_event;
    irq_events[1] = seq_pass_event;
    irq_events[2] = capture_taken;
    irq_events[3] = refused || (capture_aborted_h && !capture_aborted_seen);
    irq_clear = 4'd0;
    if (write_execute && write_to_register && (write_index == ADDR_IRQ_STATUS)
        && write_strb[0]) begin
      irq_clear = write_data[3:0];
    end
  end

  // Update the interrupt, a new event winning over its clear
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= 4'd0;
      irq_q <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq_q <= |(irq_status & irq_enable);
    end
  end

  // Run the memory window
  // Requests change only at a q edge and only when the tags agree, so a
  // response still owed from before an h reset cannot end a new request.
  assign mem_issue = mem_pending && q_last && (mem_rsp_tag == mem_req_tag) && !rst_q;
  assign mem_answer = mem_issued && (mem_rsp_tag == mem_req_tag);

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_addr <= 11'd0;
      mem_rdata <= 64'd0;
      mem_error <= 1'b0;
      mem_pending <= 1'b0;
      mem_issued <= 1'b0;
      mem_write <= 1'b0;
      mem_req_tag <= 1'b0;
      mem_req_we <= 1'b0;
      mem_req_addr <= 11'd0;
      mem_req_wdata <= 64'd0;
    end else begin

      // Take MEM_ADDR and MEM_CMD
      if (write_execute && write_to_register && (write_index == ADDR_MEM_ADDR)) begin
        mem_addr <= mem_addr_new[10:0];
      end
      if (write_execute && write_to_register
          && (write_index == ADDR_MEM_CMD) && write_strb[0] && (write_data[1:0] != 2'b00)) begin
        mem_pending <= 1'b1;
        mem_write <= write_data[1];
      end

      // Send the request at a q edge
      if (mem_issue) begin
        mem_pending <= 1'b0;
        mem_issued <= 1'b1;
        mem_req_tag <= !mem_req_tag;
        mem_req_we <= mem_write;
        mem_req_addr <= mem_addr;
        mem_req_wdata <= {mem_wdata_hi, mem_wdata_lo};
        mem_addr <= mem_addr + 11'd1;
      end

      // Take the response
      if (mem_answer) begin
        mem_issued <= 1'b0;
        mem_error <= mem_rsp_error;
        if (!mem_req_we) begin
          mem_rdata <= mem_rsp_data;
        end
      end
    end
  end

  // Run the channel window
  assign channel_write_done = (channel_state == CHANNEL_WRITE);
  assign channel_read_done = (channel_state == CHANNEL_WAIT) && host_rd_valid && !channel_for_write;
  assign host_channel_pending = (channel_state != CHANNEL_IDLE)
                             || (write_state == WRITE_CHANNEL)
                             || (read_state == READ_CHANNEL);

  always_ff @(posedge clk) begin
    if (rst) begin
      channel_state <= CHANNEL_IDLE;
      wake_count <= 2'd0;
      tail_count <= 3'd0;
      channel_for_write <= 1'b0;
      channel_merge <= 1'b0;
      host_sh_valid <= 1'b0;
      host_sh_chan <= 4'd0;
      host_sh_word <= 3'd0;
      host_sh_data <= 32'd0;
      host_rd_req <= 1'b0;
      host_rd_chan <= 4'd0;
      host_rd_word <= 4'd0;
    end else begin
      host_sh_valid <= 1'b0;
      host_rd_req <= 1'b0;

      case (channel_state)

        // Wait for a request and for the core to leave reset
        CHANNEL_IDLE: begin
          wake_count <= 2'd0;
          if (!rst_core_logic) begin
            if (write_state == WRITE_CHANNEL) begin
              channel_state <= CHANNEL_WAKE;
              channel_for_write <= 1'b1;
              channel_merge <= (write_strb != 4'hF);
              host_sh_chan <= write_addr[7:4];
              host_sh_word <= write_addr[2:0];
              host_sh_data <= write_data;
              host_rd_chan <= write_addr[7:4];
              host_rd_word <= {1'b1, write_addr[2:0]};
            end else if (read_state == READ_CHANNEL) begin
              channel_state <= CHANNEL_WAKE;
              channel_for_write <= 1'b0;
              channel_merge <= 1'b0;
              host_rd_chan <= read_addr[7:4];
              host_rd_word <= {!read_addr[3], read_addr[2:0]};
            end
          end
        end

        CHANNEL_WAKE: begin
          wake_count <= wake_count + 2'd1;
          if (wake_count == WAKE_CYCLES - 2'd1) begin
            if (channel_for_write && !channel_merge) begin
              channel_state <= CHANNEL_WRITE;
              host_sh_valid <= 1'b1;
            end else begin
              channel_state <= CHANNEL_READ;
              host_rd_req <= 1'b1;
            end
          end
        end

        CHANNEL_READ: begin
          channel_state <= CHANNEL_WAIT;
        end

        // Merge a partial write into the word read back
        CHANNEL_WAIT: begin
          if (host_rd_valid) begin
            if (channel_for_write) begin
              channel_state <= CHANNEL_WRITE;
              host_sh_valid <= 1'b1;
              host_sh_data <= merge_bytes(host_rd_data, write_data, write_strb);
            end else begin
              channel_state <= CHANNEL_IDLE;
            end
          end
        end

        CHANNEL_WRITE: begin
          channel_state <= CHANNEL_TAIL;
          tail_count <= 3'd0;
        end

        // Keep the core awake while pass control forwards the write
        CHANNEL_TAIL: begin
          tail_count <= tail_count + 3'd1;
          if (tail_count == TAIL_CYCLES - 3'd1) begin
            channel_state <= CHANNEL_IDLE;
          end
        end

        default: begin
          channel_state <= CHANNEL_IDLE;
        end

      endcase
    end
  end

  // Take the read address
  assign read_execute = (read_state == READ_WAIT) && ar_full;
  assign read_to_channel = channel_mapped(read_addr);
  assign read_to_register = (read_addr[9:8] == 2'b00) && register_mapped(read_addr[7:0]);

  // Select the register read data
  always_comb begin
    register_data = 32'd0;
    case (read_addr[7:0])
      ADDR_ID:            register_data = ID_VALUE;
      ADDR_CONFIG:        register_data = 32'(NUM_CHANNELS);
      ADDR_CTRL:          register_data = {30'd0, ctrl_skip_search, ctrl_system};
      ADDR_STATUS: begin
        register_data[0] = engine_busy;
        register_data[1] = capture_view;
        register_data[2] = snapshot_valid;
        register_data[3] = seq_converged;
        register_data[7:4] = seq_fail_code;
        register_data[15:8] = seq_iterations;
        register_data[23:16] = seq_verified;
        register_data[24] = capture_aborted_h;
        register_data[25] = cmd_error;
      end
      ADDR_IRQ_STATUS:    register_data = {28'd0, irq_status};
      ADDR_IRQ_ENABLE:    register_data = {28'd0, irq_enable};
      ADDR_THRESHOLD:     register_data = threshold;
      ADDR_LIMITS:        register_data = limits_image;
      ADDR_FREQ_OFFSET:   register_data = freq_offset;
      ADDR_SEARCH_WINDOW: register_data = {16'd0, search_window};
      ADDR_PASS_COUNT:    register_data = {16'd0, seq_pass_count};
      ADDR_SEARCH_RESULT: register_data = {16'd0, seq_search_result};
      ADDR_CAPTURE_COUNT: register_data = {21'd0, capture_count_h};
      ADDR_MEM_ADDR:      register_data = {21'd0, mem_addr};
      ADDR_MEM_WDATA_LO:  register_data = mem_wdata_lo;
      ADDR_MEM_WDATA_HI:  register_data = mem_wdata_hi;
      ADDR_MEM_RDATA_LO:  register_data = mem_rdata[31:0];
      ADDR_MEM_RDATA_HI:  register_data = mem_rdata[63:32];
      ADDR_MEM_STATUS:    register_data = {30'd0, mem_error, mem_pending || mem_issued};
      default:            register_data = 32'd0;
    endcase
  end

  // Answer the read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_state <= READ_WAIT;
      ar_full <= 1'b0;
      read_addr <= 10'd0;
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
      rdata_q <= 32'd0;
    end else begin
      if (s_axi_arvalid && s_axi_arready) begin
        ar_full <= 1'b1;
        read_addr <= s_axi_araddr[11:2];
      end

      case (read_state)
        READ_WAIT: begin
          if (read_execute) begin
            if (read_to_channel) begin
              read_state <= READ_CHANNEL;
            end else begin
              read_state <= READ_RESPOND;
              rvalid_q <= 1'b1;
              rresp_q <= read_to_register ? RESP_OKAY : RESP_SLVERR;
              rdata_q <= read_to_register ? register_data : 32'd0;
            end
          end
        end
        READ_CHANNEL: begin
          if (channel_read_done) begin
            read_state <= READ_RESPOND;
            rvalid_q <= 1'b1;
            rresp_q <= RESP_OKAY;
            rdata_q <= host_rd_data;
          end
        end
        READ_RESPOND: begin
          if (s_axi_rvalid && s_axi_rready) begin
            read_state <= READ_WAIT;
            rvalid_q <= 1'b0;
            ar_full <= 1'b0;
          end
        end
        default: begin
          read_state <= READ_WAIT;
        end
      endcase
    end
  end

endmodule
