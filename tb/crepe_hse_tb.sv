// Crepe-HSE top-level testbench

`timescale 1ns / 1ps

module crepe_hse_tb;

  localparam int NUM_CHANNELS = 8;
  localparam int SNAPSHOT_WORDS = 1024;

  // Register map
  localparam logic [11:0] ID_ADDRESS            = 12'h000;
  localparam logic [11:0] CONFIG_ADDRESS        = 12'h004;
  localparam logic [11:0] CTRL_ADDRESS          = 12'h008;
  localparam logic [11:0] CMD_ADDRESS           = 12'h00C;
  localparam logic [11:0] STATUS_ADDRESS        = 12'h010;
  localparam logic [11:0] IRQ_STATUS_ADDRESS    = 12'h014;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS    = 12'h018;
  localparam logic [11:0] THRESHOLD_ADDRESS     = 12'h01C;
  localparam logic [11:0] LIMITS_ADDRESS        = 12'h020;
  localparam logic [11:0] FREQ_OFFSET_ADDRESS   = 12'h024;
  localparam logic [11:0] SEARCH_WINDOW_ADDRESS = 12'h028;
  localparam logic [11:0] PASS_COUNT_ADDRESS    = 12'h02C;
  localparam logic [11:0] SEARCH_RESULT_ADDRESS = 12'h030;
  localparam logic [11:0] CAPTURE_COUNT_ADDRESS = 12'h034;
  localparam logic [11:0] MEM_ADDR_ADDRESS      = 12'h040;
  localparam logic [11:0] MEM_WDATA_LO_ADDRESS  = 12'h044;
  localparam logic [11:0] MEM_WDATA_HI_ADDRESS  = 12'h048;
  localparam logic [11:0] MEM_CMD_ADDRESS       = 12'h04C;
  localparam logic [11:0] MEM_RDATA_LO_ADDRESS  = 12'h050;
  localparam logic [11:0] MEM_RDATA_HI_ADDRESS  = 12'h054;
  localparam logic [11:0] MEM_STATUS_ADDRESS    = 12'h058;
  localparam logic [11:0] CHANNEL_ADDRESS       = 12'h400;

  // Commands and fields
  localparam logic [31:0] CMD_ARM_CAPTURE = 32'h01;
  localparam logic [31:0] CMD_START       = 32'h02;
  localparam logic [31:0] CMD_PREDICT     = 32'h04;
  localparam logic [31:0] CMD_PASS        = 32'h08;
  localparam logic [31:0] CMD_ABORT       = 32'h10;
  localparam logic [31:0] MEM_CMD_READ    = 32'h1;
  localparam logic [31:0] MEM_CMD_WRITE   = 32'h2;
  localparam logic [31:0] IRQ_DONE        = 32'h1;
  localparam logic [31:0] IRQ_PASS        = 32'h2;
  localparam logic [31:0] IRQ_CAPTURE     = 32'h4;
  localparam logic [31:0] IRQ_ERROR       = 32'h8;
  localparam logic [31:0] IRQ_ALL         = 32'hF;
  localparam int STATUS_BUSY           = 0;
  localparam int STATUS_CAPTURING      = 1;
  localparam int STATUS_SNAPSHOT_VALID = 2;
  localparam int STATUS_CONVERGED      = 3;
  localparam int STATUS_CAPTURE_ERROR  = 24;
  localparam int STATUS_CMD_ERROR      = 25;
  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // Reset lengths in clk_in cycles
  localparam int CORE_RESET_CYCLES = 5;
  localparam int H_RESET_CYCLES    = 4;
  localparam int Q_RESET_CYCLES    = 8;

  localparam int AXI_TIMEOUT = 2000;

  // Drives and outputs
  logic        clk_in = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_h_n = 1'b1;
  logic        rst_q_n = 1'b1;
  logic        clk_h_out;
  logic        clk_q_out;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        irq;
  logic [63:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // Port copies of the drives
  // Copy the drives to the ports from a module process whenever the class
  // raises drive_changed. Verilator does not re-evaluate combinational logic
  // (a reset synchronizer clear, a clock gate latch) after a write from a
  // class method, so the class never writes a port itself.
  event drive_changed;
  logic         pin_rst_core_n = 1'b1;
  logic         pin_rst_h_n = 1'b1;
  logic         pin_rst_q_n = 1'b1;
  logic [11:0]  pin_s_axi_awaddr = '0;
  logic         pin_s_axi_awvalid = '0;
  logic [31:0]  pin_s_axi_wdata = '0;
  logic [3:0]   pin_s_axi_wstrb = '0;
  logic         pin_s_axi_wvalid = '0;
  logic         pin_s_axi_bready = '0;
  logic [11:0]  pin_s_axi_araddr = '0;
  logic         pin_s_axi_arvalid = '0;
  logic         pin_s_axi_rready = '0;
  logic [63:0]  pin_smp_data = '0;
  logic         pin_smp_valid = '0;
  logic         pin_scan_clk = '0;
  logic         pin_scan_en = '0;
  logic         pin_scan_mode = '0;
  logic [7:0]   pin_scan_in = '0;

  always @(drive_changed) begin
    pin_rst_core_n = rst_core_n;
    pin_rst_h_n = rst_h_n;
    pin_rst_q_n = rst_q_n;
    pin_s_axi_awaddr = s_axi_awaddr;
    pin_s_axi_awvalid = s_axi_awvalid;
    pin_s_axi_wdata = s_axi_wdata;
    pin_s_axi_wstrb = s_axi_wstrb;
    pin_s_axi_wvalid = s_axi_wvalid;
    pin_s_axi_bready = s_axi_bready;
    pin_s_axi_araddr = s_axi_araddr;
    pin_s_axi_arvalid = s_axi_arvalid;
    pin_s_axi_rready = s_axi_rready;
    pin_smp_data = smp_data;
    pin_smp_valid = smp_valid;
    pin_scan_clk = scan_clk;
    pin_scan_en = scan_en;
    pin_scan_mode = scan_mode;
    pin_scan_in = scan_in;
  end

  crepe_hse dut (
    .clk_in        (clk_in),
    .rst_core_n    (pin_rst_core_n),
    .rst_h_n       (pin_rst_h_n),
    .rst_q_n       (pin_rst_q_n),
    .clk_h_out     (clk_h_out),
    .clk_q_out     (clk_q_out),
    .s_axi_awaddr  (pin_s_axi_awaddr),
    .s_axi_awvalid (pin_s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (pin_s_axi_wdata),
    .s_axi_wstrb   (pin_s_axi_wstrb),
    .s_axi_wvalid  (pin_s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (pin_s_axi_bready),
    .s_axi_araddr  (pin_s_axi_araddr),
    .s_axi_arvalid (pin_s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (pin_s_axi_rready),
    .irq           (irq),
    .smp_data      (pin_smp_data),
    .smp_valid     (pin_smp_valid),
    .smp_ready     (smp_ready),
    .scan_clk      (pin_scan_clk),
    .scan_en       (pin_scan_en),
    .scan_mode     (pin_scan_mode),
    .scan_in       (pin_scan_in),
    .scan_out      (scan_out)
  );

  // Bench state
  string  test_name = "workload";
  real    period_ns = 0.941177;
  real    drive_ns;
  real    settle_ns;
  longint core_cycle = 0;
  longint h_cycle = 0;
  longint q_cycle = 0;
  int     h_reset_count = 0;
  int     q_reset_count = 0;
  bit     monitors_on = 1'b0;
  int     design_channels = NUM_CHANNELS;

  // Case data
  logic [63:0] snapshot_words [SNAPSHOT_WORDS];
  logic [63:0] orbit_words [1024];
  logic [63:0] fix_words [128];
  logic [31:0] config_words [16];
  logic [31:0] channel_words [512];
  logic [63:0] expected_words [1024];
  string       loaded_case = "";

  // Count the clocks
  always @(posedge clk_in) core_cycle <= core_cycle + 1;
  always @(posedge clk_h_out) h_cycle <= h_cycle + 1;
  always @(posedge clk_q_out) q_cycle <= q_cycle + 1;

  // Count reset assertions seen by each side
  always @(negedge rst_h_n or negedge rst_core_n) h_reset_count++;
  always @(negedge rst_q_n or negedge rst_core_n) q_reset_count++;

  // AXI master state
  longint write_done_h_cycle;
  longint read_taken_h_cycle;
  int     writes_accepted = 0;
  bit     write_channel_busy = 1'b0;
  bit     read_channel_busy = 1'b0;

  // Interrupt monitor state
  bit     irq_last = 1'b0;
  longint irq_rise_core_cycle = 0;
  longint irq_rise_h_cycle = 0;
  longint irq_fall_h_cycle = 0;

  // Sample source state
  localparam int CAPTURE_IDLE  = 0;
  localparam int CAPTURE_ARMED = 1;
  localparam int CAPTURE_FULL  = 2;

  // Outcomes of an arm around a q reset
  localparam int ARM_RUNS = 0;
  localparam int ARM_CUT  = 1;
  localparam int ARM_LOST = 2;

  int     capture_state = CAPTURE_IDLE;
  int     words_taken = 0;
  int     gap_percent = 30;
  bit     feed_enable = 1'b1;
  bit     hold_last_word = 1'b0;
  longint last_word_h_cycle = 0;

  // Background traffic state
  bit traffic_on = 1'b0;
  int traffic_checks = 0;

  // Access made at the release of the h side
  localparam int ACCESS_REGISTERS = 0;
  localparam int ACCESS_CHANNEL   = 1;
  localparam int ACCESS_ARM       = 2;

  int          release_access = ACCESS_REGISTERS;
  logic [31:0] channel_expected = '0;

  // Pass events
  longint pass_rise_cycles [$];

  // Register table
  typedef struct {
    logic [11:0] address;
    logic [31:0] reset;
    logic [31:0] mask;
    bit          writable;
    string       name;
  } register_entry;

  register_entry registers [20];

  initial begin
    registers[0]  = '{ID_ADDRESS,            32'h48534531, 32'hFFFFFFFF, 1'b0, "ID"};
    registers[1]  = '{CONFIG_ADDRESS,        32'(NUM_CHANNELS), 32'h000000FF, 1'b0, "CONFIG"};
    registers[2]  = '{CTRL_ADDRESS,          32'h0,        32'h00000003, 1'b1, "CTRL"};
    registers[3]  = '{STATUS_ADDRESS,        32'h0,        32'h03FFFFFF, 1'b0, "STATUS"};
    registers[4]  = '{IRQ_STATUS_ADDRESS,    32'h0,        32'h0000000F, 1'b0, "IRQ_STATUS"};
    registers[5]  = '{IRQ_ENABLE_ADDRESS,    32'h0,        32'h0000000F, 1'b1, "IRQ_ENABLE"};
    registers[6]  = '{THRESHOLD_ADDRESS,     32'h00010000, 32'hFFFFFFFF, 1'b1, "THRESHOLD"};
    registers[7]  = '{LIMITS_ADDRESS,        32'h00000408, 32'hFFFF1F0F, 1'b1, "LIMITS"};
    registers[8]  = '{FREQ_OFFSET_ADDRESS,   32'h0,        32'hFFFFFFFF, 1'b1, "FREQ_OFFSET"};
    registers[9]  = '{SEARCH_WINDOW_ADDRESS, 32'h0,        32'h000003FF, 1'b1, "SEARCH_WINDOW"};
    registers[10] = '{PASS_COUNT_ADDRESS,    32'h0,        32'h0000FFFF, 1'b0, "PASS_COUNT"};
    registers[11] = '{SEARCH_RESULT_ADDRESS, 32'h0,        32'h0000FFFF, 1'b0, "SEARCH_RESULT"};
    registers[12] = '{CAPTURE_COUNT_ADDRESS, 32'h0,        32'h000007FF, 1'b0, "CAPTURE_COUNT"};
    registers[13] = '{MEM_ADDR_ADDRESS,      32'h0,        32'h000007FF, 1'b1, "MEM_ADDR"};
    registers[14] = '{MEM_WDATA_LO_ADDRESS,  32'h0,        32'hFFFFFFFF, 1'b1, "MEM_WDATA_LO"};
    registers[15] = '{MEM_WDATA_HI_ADDRESS,  32'h0,        32'hFFFFFFFF, 1'b1, "MEM_WDATA_HI"};
    registers[16] = '{MEM_RDATA_LO_ADDRESS,  32'h0,        32'hFFFFFFFF, 1'b0, "MEM_RDATA_LO"};
    registers[17] = '{MEM_RDATA_HI_ADDRESS,  32'h0,        32'hFFFFFFFF, 1'b0, "MEM_RDATA_HI"};
    registers[18] = '{MEM_STATUS_ADDRESS,    32'h0,        32'h00000003, 1'b0, "MEM_STATUS"};
    registers[19] = '{CHANNEL_ADDRESS + 12'h20, 32'h0,     32'hFFFFFFFF, 1'b0, "CHANNEL 0 power 0"};
  end

  // Driver and checker procedures
  // Write no break or continue in a loop that waits. Verilator 5 then loses
  // every update of the method's local variables when the loop ends.
  // In a loop that waits, update a count or flag that the loop carries only
  // after the last task call of the body that waits. Verilator 5.046
  // otherwise reads its value from before the loop once the loop ends.
  class bench_driver;

    // Reporting

    static task automatic fail(input string message);
      $display("[%0t] %s: BENCH FAIL %s", $time, test_name, message);
      $finish;
    endtask

    static task automatic step(input string message);
      $display("[%0t] %s: %s", $time, test_name, message);
    endtask

    static task automatic expect_equal(input string what, input logic [63:0] got, input logic [63:0] expected);
      if (got !== expected)
        fail($sformatf("%s is 0x%0h, expected 0x%0h", what, got, expected));
    endtask

    // Clock steps

    // Inputs change a quarter period after the forwarded clock's edge, and
    // outputs are sampled a quarter period later, so no race with the edge.
    static task automatic h_tick();
      @(posedge clk_h_out or negedge rst_h_n or negedge rst_core_n);
      #(drive_ns);
    endtask

    static task automatic q_tick();
      @(posedge clk_q_out or negedge rst_q_n or negedge rst_core_n);
      #(drive_ns);
    endtask

    static task automatic h_ticks(input int count);
      repeat (count) h_tick();
    endtask

    static task automatic core_ticks(input int count);
      repeat (count) @(posedge clk_in);
      #(drive_ns);
    endtask

    // AXI4-Lite master

    // Write from the current drive point, without waiting for an edge
    static task automatic axi_write_now(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 output logic [1:0] response, output bit lost);
      int resets;
      bit address_taken;
      bit data_taken;
      bit response_taken;
      int cycles;

      // Wait for the write channel
      while (write_channel_busy)
        h_tick();
      write_channel_busy = 1'b1;
      resets = h_reset_count;
      address_taken = 1'b0;
      data_taken = 1'b0;
      response_taken = 1'b0;
      cycles = 0;
      lost = 1'b0;
      response = 2'bxx;
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
      -> drive_changed;

      // Hand over address and data
      while (!lost && !(address_taken && data_taken)) begin
        bit address_fire;
        bit data_fire;
        #(settle_ns);
        address_fire = s_axi_awvalid && (s_axi_awready === 1'b1);
        data_fire = s_axi_wvalid && (s_axi_wready === 1'b1);
        h_tick();
        if (h_reset_count != resets) begin
          lost = 1'b1;
        end else begin
          if (address_fire) begin
            s_axi_awvalid = 1'b0;
            -> drive_changed;
            address_taken = 1'b1;
          end
          if (data_fire) begin
            s_axi_wvalid = 1'b0;
            -> drive_changed;
            data_taken = 1'b1;
          end
          cycles++;
          if (cycles > AXI_TIMEOUT)
            fail($sformatf("write to 0x%03h not accepted", address));
        end
      end
      write_done_h_cycle = h_cycle;
      if (!lost)
        writes_accepted++;

      // Take the response
      while (!lost && !response_taken) begin
        bit         response_fire;
        logic [1:0] response_sample;
        #(settle_ns);
        response_fire = s_axi_bvalid === 1'b1;
        response_sample = s_axi_bresp;
        h_tick();
        if (response_fire) begin
          response = response_sample;
          response_taken = 1'b1;
        end
        if (h_reset_count != resets)
          lost = 1'b1;
        cycles++;
        if (cycles > AXI_TIMEOUT)
          fail($sformatf("no write response for 0x%03h", address));
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      -> drive_changed;
      write_channel_busy = 1'b0;
    endtask

    // Read from the current drive point, without waiting for an edge
    static task automatic axi_read_now(input logic [11:0] address, output logic [31:0] data,
                                output logic [1:0] response, output bit lost);
      int resets;
      bit address_taken;
      bit data_taken;
      int cycles;

      // Wait for the read channel
      while (read_channel_busy)
        h_tick();
      read_channel_busy = 1'b1;
      resets = h_reset_count;
      address_taken = 1'b0;
      data_taken = 1'b0;
      cycles = 0;
      lost = 1'b0;
      data = 'x;
      response = 2'bxx;
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
      -> drive_changed;

      // Hand over the address
      while (!lost && !address_taken) begin
        bit address_fire;
        #(settle_ns);
        address_fire = s_axi_arready === 1'b1;
        h_tick();
        if (h_reset_count != resets) begin
          lost = 1'b1;
        end else begin
          if (address_fire) begin
            s_axi_arvalid = 1'b0;
            -> drive_changed;
            address_taken = 1'b1;
          end
          cycles++;
          if (cycles > AXI_TIMEOUT)
            fail($sformatf("read of 0x%03h not accepted", address));
        end
      end
      read_taken_h_cycle = h_cycle;

      // Take the data
      while (!lost && !data_taken) begin
        bit          data_fire;
        logic [31:0] data_sample;
        logic [1:0]  response_sample;
        #(settle_ns);
        data_fire = s_axi_rvalid === 1'b1;
        data_sample = s_axi_rdata;
        response_sample = s_axi_rresp;
        h_tick();
        if (data_fire) begin
          data = data_sample;
          response = response_sample;
          data_taken = 1'b1;
        end
        if (h_reset_count != resets)
          lost = 1'b1;
        cycles++;
        if (cycles > AXI_TIMEOUT)
          fail($sformatf("no read data for 0x%03h", address));
      end
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
      -> drive_changed;
      read_channel_busy = 1'b0;
    endtask

    static task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response);
      bit lost;
      h_tick();
      axi_write_now(address, data, strobe, response, lost);
      if (lost)
        fail($sformatf("write to 0x%03h lost without a reset", address));
    endtask

    static task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
      bit lost;
      h_tick();
      axi_read_now(address, data, response, lost);
      if (lost)
        fail($sformatf("read of 0x%03h lost without a reset", address));
    endtask

    static task automatic write_register(input logic [11:0] address, input logic [31:0] data);
      logic [1:0] response;
      axi_write(address, data, 4'hF, response);
      expect_equal($sformatf("response to the write of 0x%03h", address), response, OKAY);
    endtask

    static task automatic read_register(input logic [11:0] address, output logic [31:0] data);
      logic [1:0] response;
      axi_read(address, data, response);
      expect_equal($sformatf("response to the read of 0x%03h", address), response, OKAY);
    endtask

    static task automatic check_register(input string name, input logic [11:0] address,
                                  input logic [31:0] expected, input logic [31:0] mask);
      logic [31:0] data;
      read_register(address, data);
      expect_equal(name, data & mask, expected & mask);
    endtask

    static function automatic logic [11:0] channel_address(input int channel, input int word);
      return CHANNEL_ADDRESS + 12'(channel * 'h40 + word * 4);
    endfunction

    static function automatic logic [11:0] power_address(input int channel, input int tap);
      return CHANNEL_ADDRESS + 12'(channel * 'h40 + 'h20 + tap * 4);
    endfunction

    // Interrupt monitor

    // Wait for irq, then read and clear the causes
    static task automatic wait_interrupt(input longint limit_h_cycles, output logic [31:0] causes,
                                  output longint rise_core_cycle);
      longint start;
      logic [31:0] enable;
      start = h_cycle;
      causes = '0;
      read_register(IRQ_ENABLE_ADDRESS, enable);
      if ((enable & IRQ_ALL) == 0)
        fail("waiting for an interrupt with IRQ_ENABLE 0");
      while (causes == 0) begin
        h_tick();
        #(settle_ns);
        if (irq === 1'b1) begin
          longint      rise;
          logic [31:0] status;
          rise = irq_rise_core_cycle;
          read_register(IRQ_STATUS_ADDRESS, status);
          status = status & enable & IRQ_ALL;
          if (status != 0)
            write_register(IRQ_STATUS_ADDRESS, status);
          rise_core_cycle = rise;
          causes = status;
        end
        if (h_cycle - start > limit_h_cycles)
          fail($sformatf("no interrupt within %0d clk_h cycles", limit_h_cycles));
      end
    endtask

    static task automatic wait_for_cause(input logic [31:0] cause, input longint limit_h_cycles);
      logic [31:0] causes;
      longint rise;
      wait_interrupt(limit_h_cycles, causes, rise);
      if ((causes & IRQ_ERROR) != 0 && (cause & IRQ_ERROR) == 0)
        fail($sformatf("unexpected ERROR interrupt, causes 0x%0h", causes));
      if ((causes & cause) == 0)
        fail($sformatf("interrupt causes 0x%0h, expected 0x%0h", causes, cause));
    endtask

    // Sample source

    // Count a word taken at the clk_q edge just passed
    static task automatic take_word();
      if (capture_state != CAPTURE_ARMED)
        fail("a sample word was taken without an armed capture");
      words_taken++;
      last_word_h_cycle = h_cycle;
      if (words_taken == SNAPSHOT_WORDS)
        capture_state = CAPTURE_FULL;
    endtask

    static task automatic wait_words(input int count);
      longint start;
      start = q_cycle;
      while (words_taken < count) begin
        q_tick();
        if (q_cycle - start > 8 * SNAPSHOT_WORDS)
          fail($sformatf("only %0d of %0d sample words taken", words_taken, count));
      end
    endtask

    // Arm a capture and feed the snapshot
    static task automatic capture_snapshot(input int gaps);
      step($sformatf("capture with %0d%% valid gaps", gaps));
      write_register(IRQ_ENABLE_ADDRESS, IRQ_ALL);
      gap_percent = gaps;
      words_taken = 0;
      capture_state = CAPTURE_ARMED;
      write_register(CMD_ADDRESS, CMD_ARM_CAPTURE);
      finish_capture();
    endtask

    // Wait for the armed capture to end
    static task automatic finish_capture();
      logic [31:0] status;
      wait_for_cause(IRQ_CAPTURE, 40000);
      if (capture_state != CAPTURE_FULL)
        fail($sformatf("CAPTURE interrupt after %0d words", words_taken));
      check_register("CAPTURE_COUNT", CAPTURE_COUNT_ADDRESS, SNAPSHOT_WORDS, 32'h7FF);
      read_register(STATUS_ADDRESS, status);
      expect_equal("STATUS.SNAPSHOT_VALID after a capture", status[STATUS_SNAPSHOT_VALID], 1'b1);
      expect_equal("STATUS.CAPTURING after a capture", status[STATUS_CAPTURING], 1'b0);
    endtask

    // Memory window

    static task automatic wait_memory(output logic [31:0] status);
      int polls;
      polls = 0;
      do begin
        read_register(MEM_STATUS_ADDRESS, status);
        polls++;
        if (polls > 200)
          fail("MEM_STATUS.BUSY stays set");
      end while (status[0] === 1'b1);
    endtask

    static task automatic memory_write(input int address, input logic [63:0] data);
      logic [31:0] status;
      write_register(MEM_ADDR_ADDRESS, 32'(address));
      write_register(MEM_WDATA_LO_ADDRESS, data[31:0]);
      write_register(MEM_WDATA_HI_ADDRESS, data[63:32]);
      write_register(MEM_CMD_ADDRESS, MEM_CMD_WRITE);
      wait_memory(status);
      expect_equal($sformatf("MEM_STATUS.ERROR after writing word %0d", address), status[1], 1'b0);
    endtask

    static task automatic memory_read(input int address, output logic [63:0] data);
      logic [31:0] status;
      write_register(MEM_ADDR_ADDRESS, 32'(address));
      write_register(MEM_CMD_ADDRESS, MEM_CMD_READ);
      wait_memory(status);
      expect_equal($sformatf("MEM_STATUS.ERROR after reading word %0d", address), status[1], 1'b0);
      read_register(MEM_RDATA_LO_ADDRESS, data[31:0]);
      read_register(MEM_RDATA_HI_ADDRESS, data[63:32]);
    endtask

    // Write a block through the auto increment
    static task automatic load_orbit_block(input int first, input int count);
      logic [31:0] status;
      write_register(MEM_ADDR_ADDRESS, 32'(first));
      for (int i = first; i < first + count; i++) begin
        write_register(MEM_WDATA_LO_ADDRESS, orbit_words[i][31:0]);
        write_register(MEM_WDATA_HI_ADDRESS, orbit_words[i][63:32]);
        write_register(MEM_CMD_ADDRESS, MEM_CMD_WRITE);
        wait_memory(status);
        expect_equal($sformatf("MEM_STATUS.ERROR after writing orbit word %0d", i), status[1], 1'b0);
      end
      check_register("MEM_ADDR after a block write", MEM_ADDR_ADDRESS, 32'(first + count), 32'h7FF);
    endtask

    static task automatic load_fix_block(input int count);
      logic [31:0] status;
      write_register(MEM_ADDR_ADDRESS, 32'd1024);
      for (int i = 0; i < count; i++) begin
        write_register(MEM_WDATA_LO_ADDRESS, fix_words[i][31:0]);
        write_register(MEM_WDATA_HI_ADDRESS, fix_words[i][63:32]);
        write_register(MEM_CMD_ADDRESS, MEM_CMD_WRITE);
        wait_memory(status);
        expect_equal($sformatf("MEM_STATUS.ERROR after writing fix word %0d", i), status[1], 1'b0);
      end
    endtask

    // Resets

    static task automatic check_blocked(input string when);
      if (!rst_h_n || !rst_core_n) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
            s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0 || irq !== 1'b0)
          fail($sformatf("AXI or irq not blocked %s (aw %b w %b ar %b b %b r %b irq %b)", when,
                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq));
      end
      if (!rst_q_n || !rst_core_n) begin
        if (smp_ready !== 1'b0)
          fail($sformatf("smp_ready not blocked %s", when));
      end
    endtask

    // Watch the divided clocks through a core reset and its release
    static task automatic watch_core_clocks();
      int edges;
      bit h_seen;
      bit q_seen;
      repeat (2) @(posedge clk_in);
      while (!rst_core_n) begin
        @(posedge clk_in or posedge rst_core_n);
        #(period_ns * 0.1);
        if (!rst_core_n && (clk_h_out !== 1'b0 || clk_q_out !== 1'b0))
          fail("clk_h_out or clk_q_out running in core reset");
      end

      // Count from the first root edge after the release
      edges = 0;
      h_seen = 1'b0;
      q_seen = 1'b0;
      while (!(h_seen && q_seen)) begin
        @(posedge clk_in);
        edges++;
        #(period_ns * 0.1);
        if (!h_seen && clk_h_out === 1'b1) begin
          h_seen = 1'b1;
          expect_equal("root edge of the first clk_h_out rise after core reset", edges, 5);
        end
        if (!q_seen && clk_q_out === 1'b1) begin
          q_seen = 1'b1;
          expect_equal("root edge of the first clk_q_out rise after core reset", edges, 7);
        end
        if (edges > 12)
          fail("divided clocks did not restart after core reset");
      end
    endtask

    // Assert resets at their minimum lengths in the root cycle 'phase' after a
    // clk_q edge (phase -1 skips the alignment). When 'access' is set, a read
    // and a write start at the instant the h side is released.
    static task automatic pulse_resets(input bit core, input bit h, input bit q, input int phase,
                                input bit access, input logic [31:0] threshold);
      int longest;
      int h_release;
      bit access_done;
      longest = 0;
      if (core) longest = CORE_RESET_CYCLES;
      if (h && H_RESET_CYCLES > longest) longest = H_RESET_CYCLES;
      if (q && Q_RESET_CYCLES > longest) longest = Q_RESET_CYCLES;
      h_release = 0;
      if (core) h_release = CORE_RESET_CYCLES;
      if (h && H_RESET_CYCLES > h_release) h_release = H_RESET_CYCLES;
      access_done = !access || h_release == 0;
      if (phase >= 0) begin
        @(posedge clk_q_out);
        repeat (phase) @(posedge clk_in);
      end else begin
        @(posedge clk_in);
      end
      #(period_ns * 0.3);
      step($sformatf("assert reset%s%s%s at root phase %0d", core ? " core" : "", h ? " h" : "", q ? " q" : "", phase));
      if (core) rst_core_n = 1'b0;
      if (h) rst_h_n = 1'b0;
      if (q) rst_q_n = 1'b0;
      -> drive_changed;
      if (core || q)
        capture_state = CAPTURE_IDLE;
      if (core)
        fork
          watch_core_clocks();
        join_none

      // Check the ports before any clock edge, then once a cycle
      #(period_ns * 0.1);
      check_blocked("at the reset assertion");
      for (int cycle = 1; cycle <= longest; cycle++) begin
        #(period_ns * 0.4);
        check_blocked($sformatf("in reset cycle %0d", cycle));
        #(period_ns * 0.5);
        if (core && cycle == CORE_RESET_CYCLES) rst_core_n = 1'b1;
        if (h && cycle == H_RESET_CYCLES) rst_h_n = 1'b1;
        if (q && cycle == Q_RESET_CYCLES) rst_q_n = 1'b1;
        -> drive_changed;
        if (access && cycle == h_release)
          fork
            begin
              case (release_access)
                ACCESS_CHANNEL: channel_after_release();
                ACCESS_ARM:     arm_after_release();
                default:        access_after_release(threshold);
              endcase
              access_done = 1'b1;
            end
          join_none
        #(period_ns * 0.1);
      end
      wait (access_done);
    endtask

    // Start-up reset
    static task automatic reset_all();

      // Assert after the first root edge, so that the resets fall at a real edge
      // and the port copy process is already waiting for drive_changed.
      @(posedge clk_in);
      #(period_ns * 0.3);
      rst_core_n = 1'b0;
      rst_h_n = 1'b0;
      rst_q_n = 1'b0;
      -> drive_changed;
      capture_state = CAPTURE_IDLE;
      repeat (8) @(posedge clk_in);
      #(period_ns * 0.3);
      rst_core_n = 1'b1;
      rst_h_n = 1'b1;
      rst_q_n = 1'b1;
      -> drive_changed;
      core_ticks(40);
      monitors_on = 1'b1;
    endtask

    // Read and write in the first cycle after a reset of the h side ends
    static task automatic access_after_release(input logic [31:0] threshold);
      logic [31:0] data;
      logic [1:0]  response;
      bit          lost;
      logic [31:0] value;
      value = $urandom;
      fork
        axi_read_now(THRESHOLD_ADDRESS, data, response, lost);
        begin
          logic [1:0] write_response;
          bit write_lost;
          axi_write_now(FREQ_OFFSET_ADDRESS, value, 4'hF, write_response, write_lost);
          if (write_lost)
            fail("write in the first cycle after reset lost");
          expect_equal("response to the write after reset", write_response, OKAY);
        end
      join
      if (lost)
        fail("read in the first cycle after reset lost");
      expect_equal("response to the read after reset", response, OKAY);
      expect_equal("THRESHOLD read in the first cycle after reset", data, threshold);
      check_register("FREQ_OFFSET written in the first cycle after reset", FREQ_OFFSET_ADDRESS, value, 32'hFFFFFFFF);
    endtask

    // Write one channel word and read another from the instant the h side is
    // released, then read the written word back
    static task automatic channel_after_release();
      logic [31:0] value;
      logic [31:0] data;
      logic [1:0]  response;
      bit          lost;
      value = $urandom;
      fork
        begin
          logic [1:0] write_response;
          bit write_lost;
          axi_write_now(channel_address(1, 0), value, 4'hF, write_response, write_lost);
          if (write_lost)
            fail("channel write in the first cycle after reset lost");
          expect_equal("response to the channel write after reset", write_response, OKAY);
        end
        axi_read_now(channel_address(2, 1), data, response, lost);
      join
      if (lost)
        fail("channel read in the first cycle after reset lost");
      expect_equal("response to the channel read after reset", response, OKAY);
      expect_equal("channel 2 word 1 read in the first cycle after reset", data, channel_expected & shadow_mask(1));
      check_register("channel 1 word 0 written in the first cycle after reset", channel_address(1, 0),
                     value, shadow_mask(0));
      step("channel words written and read in the first cycle after reset");
    endtask

    // Arm a capture from the instant the h side is released
    static task automatic arm_after_release();
      logic [1:0] response;
      bit         lost;
      words_taken = 0;
      capture_state = CAPTURE_ARMED;
      axi_write_now(CMD_ADDRESS, CMD_ARM_CAPTURE, 4'hF, response, lost);
      if (lost)
        fail("ARM_CAPTURE in the first cycle after reset lost");
      expect_equal("response to ARM_CAPTURE in the first cycle after reset", response, OKAY);
      step("ARM_CAPTURE taken in the first cycle after reset");
    endtask

    // Background AXI traffic on registers that no run uses

    static task automatic run_traffic();
      traffic_checks = 0;
      while (traffic_on) begin
        logic [31:0] value;
        logic [31:0] data;
        logic [1:0]  response;
        bit          lost;
        int          resets;
        resets = h_reset_count;
        value = $urandom;
        h_tick();
        axi_write_now(SEARCH_WINDOW_ADDRESS, value & 32'h3FF, 4'hF, response, lost);
        if (!lost && h_reset_count == resets)
          expect_equal("traffic write response", response, OKAY);
        if (!lost) begin
          h_tick();
          axi_read_now(SEARCH_WINDOW_ADDRESS, data, response, lost);
        end
        if (lost) begin
          wait (rst_h_n && rst_core_n);
          h_ticks(6);
        end
        if (!lost && h_reset_count == resets) begin
          expect_equal("SEARCH_WINDOW read in traffic", data & 32'h3FF, value & 32'h3FF);
          traffic_checks++;
        end
      end
    endtask

    // Cases

    static task automatic load_case(input string name);
      string folder;
      folder = {"tests/cases/", name};
      step($sformatf("load case %s", name));
      $readmemh({folder, "/snapshot.hex"}, snapshot_words);
      $readmemh({folder, "/orbit.hex"}, orbit_words);
      $readmemh({folder, "/fix.hex"}, fix_words);
      $readmemh({folder, "/config.hex"}, config_words);
      $readmemh({folder, "/channels.hex"}, channel_words);
      $readmemh({folder, "/expected.hex"}, expected_words);
      if (config_words[9] != 32'(design_channels))
        fail($sformatf("case %s is made for %0d channels, the design has %0d", name, config_words[9], design_channels));
      loaded_case = name;
    endtask

    static task automatic write_case_registers();
      write_register(CTRL_ADDRESS, config_words[0]);
      write_register(THRESHOLD_ADDRESS, config_words[1]);
      write_register(LIMITS_ADDRESS, config_words[2]);
      write_register(FREQ_OFFSET_ADDRESS, config_words[3]);
      write_register(SEARCH_WINDOW_ADDRESS, config_words[4]);
    endtask

    static task automatic write_shadow_words(input int pass);
      for (int channel = 0; channel < design_channels; channel++)
        for (int word = 0; word < 6; word++)
          write_register(channel_address(channel, word), channel_words[128 * pass + 8 * channel + word]);
    endtask

    static task automatic compare_powers(input int pass);
      logic [31:0] data;
      logic [15:0] mask;
      mask = expected_words[12 + pass][15:0];
      for (int channel = 0; channel < design_channels; channel++) begin
        if (mask[channel]) begin
          for (int tap = 0; tap < 8; tap++) begin
            read_register(power_address(channel, tap), data);
            expect_equal($sformatf("%s pass %0d channel %0d power %0d", loaded_case, pass, channel, tap),
                         data, expected_words[320 + 128 * pass + 8 * channel + tap][31:0]);
          end
        end
      end
      step($sformatf("powers of pass %0d match, channel mask 0x%0h", pass, mask));
    endtask

    static task automatic compare_shadow_words();
      logic [31:0] data;
      logic [15:0] mask;
      mask = expected_words[10][15:0];
      for (int channel = 0; channel < design_channels; channel++) begin
        if (mask[channel]) begin
          for (int word = 0; word < 6; word++) begin
            read_register(channel_address(channel, word), data);
            expect_equal($sformatf("%s channel %0d shadow word %0d", loaded_case, channel, word),
                         data, expected_words[192 + 8 * channel + word][31:0]);
          end
        end
      end
      step($sformatf("shadow words match, channel mask 0x%0h", mask));
    endtask

    static task automatic compare_fix_words();
      logic [63:0] data;
      logic [127:0] mask;
      int compared;
      mask = {expected_words[9], expected_words[8]};
      compared = 0;
      for (int word = 0; word < 128; word++) begin
        if (mask[word]) begin
          memory_read(1024 + word, data);
          expect_equal($sformatf("%s fix word %0d", loaded_case, word), data, expected_words[64 + word]);
          compared++;
        end
      end
      step($sformatf("%0d fix words match", compared));
    endtask

    // Input and result rows stay as loaded after a failure
    static task automatic check_rows_untouched();
      logic [63:0] data;
      for (int word = 0; word < 12; word++) begin
        if ((word < 4 || word >= 8) && word < int'(config_words[8])) begin
          memory_read(1024 + word, data);
          expect_equal($sformatf("fix word %0d after a failure", word), data, fix_words[word]);
        end
      end
      step("input and result rows untouched");
    endtask

    static task automatic compare_status();
      logic [31:0] data;
      read_register(STATUS_ADDRESS, data);
      expect_equal($sformatf("%s STATUS under mask 0x%0h", loaded_case, expected_words[1][31:0]),
                   data & expected_words[1][31:0], expected_words[0][31:0] & expected_words[1][31:0]);
      if (expected_words[4][0]) begin
        check_register("PASS_COUNT", PASS_COUNT_ADDRESS, expected_words[2][31:0], 32'hFFFFFFFF);
        check_register("SEARCH_RESULT", SEARCH_RESULT_ADDRESS, expected_words[3][31:0], 32'hFFFFFFFF);
      end
      step($sformatf("STATUS 0x%08h matches", data));
      if (data[7:4] != 0)
        check_rows_untouched();
    endtask

    // Load memories and registers, then capture
    static task automatic prepare_case(input string name, input int gaps);
      load_case(name);
      step($sformatf("load %0d orbit and %0d fix words", config_words[7], config_words[8]));
      if (config_words[7] != 0)
        load_orbit_block(0, int'(config_words[7]));
      if (config_words[8] != 0)
        load_fix_block(int'(config_words[8]));
      write_case_registers();
      write_register(IRQ_ENABLE_ADDRESS, IRQ_ALL);
      capture_snapshot(gaps);
    endtask

    // Run START and keep the pass events
    static task automatic run_start(input longint limit_h_cycles);
      bit finished;
      logic [31:0] causes;
      longint rise;
      longint start;
      pass_rise_cycles.delete();
      start = h_cycle;
      write_register(CMD_ADDRESS, CMD_START);
      step("START");
      finished = 1'b0;
      while (!finished) begin
        wait_interrupt(limit_h_cycles - (h_cycle - start), causes, rise);
        if ((causes & (IRQ_ERROR | IRQ_CAPTURE)) != 0)
          fail($sformatf("unexpected interrupt causes 0x%0h during START", causes));
        if ((causes & IRQ_PASS) != 0) begin
          pass_rise_cycles.push_back(rise);
          if (pass_rise_cycles.size() % 8 == 1)
            step($sformatf("pass %0d done", pass_rise_cycles.size()));
        end
        if ((causes & IRQ_DONE) != 0)
          finished = 1'b1;
      end
      step($sformatf("DONE after %0d passes", pass_rise_cycles.size()));
    endtask

    static task automatic run_pass(input int pass);
      write_register(CMD_ADDRESS, CMD_PASS);
      wait_for_cause(IRQ_PASS, 20000);
      step($sformatf("pass %0d done", pass));
    endtask

    // Run a pass and read the last pass's powers of one channel while it replays
    static task automatic run_pass_reading_powers(input int pass);
      logic [31:0] data;
      logic [31:0] status;
      logic [15:0] mask;
      int channel;
      mask = expected_words[12 + pass - 1][15:0];
      channel = pass % design_channels;
      for (int i = 0; i < design_channels; i++)
        if (!mask[channel])
          channel = (channel + 1) % design_channels;
      write_register(CMD_ADDRESS, CMD_PASS);
      for (int tap = 0; tap < 8; tap++) begin
        read_register(power_address(channel, tap), data);
        expect_equal($sformatf("%s channel %0d power %0d read in pass %0d", loaded_case, channel, tap, pass),
                     data, expected_words[320 + 128 * (pass - 1) + 8 * channel + tap][31:0]);
      end
      read_register(STATUS_ADDRESS, status);
      expect_equal($sformatf("STATUS.BUSY after the power reads in pass %0d", pass), status[STATUS_BUSY], 1'b1);
      step($sformatf("channel %0d powers of pass %0d read during pass %0d", channel, pass - 1, pass));
      wait_for_cause(IRQ_PASS, 20000);
      step($sformatf("pass %0d done", pass));
    endtask

    static task automatic run_predict();
      write_register(CMD_ADDRESS, CMD_PREDICT);
      wait_for_cause(IRQ_DONE, 20000);
      step("PREDICT done");
    endtask

    // Run a case as its configuration says and compare
    static task automatic run_case(input string name);
      int run;
      int passes;
      prepare_case(name, 20);
      run = int'(config_words[5]);
      passes = int'(config_words[6]);
      case (run)
        1: begin
          longint window;
          window = config_words[4] != 0 ? longint'(config_words[4]) : config_words[0][0] ? 585 : 293;
          run_start(100000 + 2500 * window);
        end
        2: begin
          run_predict();
          compare_shadow_words();
        end
        3: begin
          for (int pass = 0; pass < passes; pass++) begin
            write_shadow_words(pass);
            if (pass > 0 && pass <= int'(expected_words[11]) && expected_words[12 + pass - 1][15:0] != 0)
              run_pass_reading_powers(pass);
            else
              run_pass(pass);
            if (pass < int'(expected_words[11]))
              compare_powers(pass);
          end
        end
        4: begin
          run_predict();
          compare_shadow_words();
          run_pass(0);
          if (expected_words[11] != 0)
            compare_powers(0);
        end
        default: fail($sformatf("case %s has run %0d", name, run));
      endcase
      compare_status();
      compare_fix_words();
      step($sformatf("case %s passes", name));
    endtask

    // One manual pass of a loaded PASS case, compared
    static task automatic check_engine();
      logic [31:0] status;
      read_register(STATUS_ADDRESS, status);
      if (status[STATUS_SNAPSHOT_VALID] !== 1'b1)
        capture_snapshot(10);
      write_register(IRQ_ENABLE_ADDRESS, IRQ_ALL);
      write_shadow_words(0);
      run_pass(0);
      compare_powers(0);
      step("engine works");
    endtask

    // Abort a START in its first pass, on the loaded case
    static task automatic test_abort();
      logic [31:0] status;
      logic [31:0] causes;
      longint rise;

      // Commands that do nothing or are refused
      step("check ABORT while idle and CMD writes with no bit and with two bits");
      write_register(IRQ_STATUS_ADDRESS, IRQ_ALL);
      read_register(STATUS_ADDRESS, status);
      write_register(CMD_ADDRESS, CMD_ABORT);
      write_register(CMD_ADDRESS, 32'h0);
      h_ticks(16);
      check_register("IRQ_STATUS after ABORT while idle", IRQ_STATUS_ADDRESS, 32'h0, 32'hF);
      check_register("STATUS after ABORT while idle", STATUS_ADDRESS, status, 32'hFFFFFFFF);
      expect_refusal("CMD with START and PASS", CMD_ADDRESS, CMD_START | CMD_PASS);
      read_register(STATUS_ADDRESS, status);
      expect_equal("STATUS.BUSY after a refused two-bit CMD", status[STATUS_BUSY], 1'b0);

      // Abort after the first pass event
      step("START, then ABORT after the first pass");
      write_register(IRQ_ENABLE_ADDRESS, IRQ_ALL);
      write_register(CMD_ADDRESS, CMD_START);
      wait_for_cause(IRQ_PASS, 20000);
      write_register(CMD_ADDRESS, CMD_ABORT);
      wait_interrupt(20000, causes, rise);
      if ((causes & IRQ_PASS) != 0 && (causes & IRQ_DONE) == 0)
        wait_interrupt(20000, causes, rise);
      expect_equal("DONE after ABORT", causes & IRQ_DONE, IRQ_DONE);
      read_register(STATUS_ADDRESS, status);
      expect_equal("STATUS.BUSY after ABORT", status[STATUS_BUSY], 1'b0);
      expect_equal("STATUS.CONVERGED after ABORT", status[STATUS_CONVERGED], 1'b0);
      expect_equal("STATUS.FAIL_CODE after ABORT", status[7:4], 4'd7);
      expect_equal("STATUS.CMD_ERROR after ABORT", status[STATUS_CMD_ERROR], 1'b0);
      step($sformatf("ABORT ended the run, STATUS 0x%08h", status));
      check_rows_untouched();
    endtask

    // START with an empty visibility list, on the loaded case
    // The reference model ends such a run at once with FAIL_CODE 2.
    static task automatic test_no_visible();
      step("START with no visible satellite");
      memory_write(1024 + 3, 64'h0);
      run_start(20000);
      check_register("STATUS with no visible satellite", STATUS_ADDRESS, 32'h00000024, 32'h03FFFFFF);
      check_register("PASS_COUNT with no visible satellite", PASS_COUNT_ADDRESS, 32'h0, 32'hFFFF);
      memory_write(1024 + 3, fix_words[3]);
      check_rows_untouched();
    endtask

    // START with host traffic, on the loaded case
    // The host is served after the solver and the predictor, so the outcome
    // must match the case's as if the host were idle.
    static task automatic test_start_traffic();
      int busy_rounds;
      step("START with host memory and channel traffic");
      write_register(IRQ_ENABLE_ADDRESS, IRQ_DONE | IRQ_ERROR);
      write_register(CMD_ADDRESS, CMD_START);
      host_memory_traffic(2000, busy_rounds);
      if (busy_rounds == 0)
        fail("START ended before any host access");
      step($sformatf("%0d host rounds while busy", busy_rounds));
      wait_for_cause(IRQ_DONE, 100000);
      compare_status();
      write_register(IRQ_ENABLE_ADDRESS, IRQ_ALL);
    endtask

    // Run: workload

    static task automatic test_workload();
      longint intervals [$];
      longint serial [$];
      longint longest;
      longint shortest;
      int events;
      int iterations;
      int search_events;
      logic [31:0] status;

      prepare_case("workload", 5);
      run_start(600000);
      compare_status();
      compare_fix_words();

      // Sort the pass events into the search and the iterations of two groups
      read_register(STATUS_ADDRESS, status);
      iterations = int'(status[15:8]);
      events = pass_rise_cycles.size();
      search_events = events - 2 * iterations;
      foreach (pass_rise_cycles[i])
        step($sformatf("pass %0d done at core cycle %0d", i + 1, pass_rise_cycles[i]));
      if (iterations < 1 || search_events < 1)
        fail($sformatf("%0d pass events do not fit %0d iterations of two groups after a search", events, iterations));
      for (int i = 1; i < search_events; i++)
        intervals.push_back(pass_rise_cycles[i] - pass_rise_cycles[i - 1]);
      for (int i = search_events; i < events; i += 2) begin
        intervals.push_back(pass_rise_cycles[i + 1] - pass_rise_cycles[i]);
        if (i > search_events)
          serial.push_back(pass_rise_cycles[i] - pass_rise_cycles[i - 1]);
      end
      if (intervals.size() == 0)
        fail("no back-to-back passes");
      longest = 0;
      shortest = 64'h7FFFFFFFFFFFFFFF;
      foreach (intervals[i]) begin
        if (intervals[i] > longest) longest = intervals[i];
        if (intervals[i] < shortest) shortest = intervals[i];
      end
      step($sformatf("%0d search passes, %0d iterations, back-to-back intervals %0d to %0d core cycles",
                     search_events, iterations, shortest, longest));
      if (shortest < 4096)
        fail($sformatf("passes %0d core cycles apart, shorter than a pass", shortest));
      $display("FIGURE pass_cycles %0d", longest);

      // One group's predict, pass and solve lie between iterations
      if (serial.size() == 0) begin
        step("one iteration only, iteration_cycles not measured");
      end else begin
        longest = 0;
        foreach (serial[i])
          if (serial[i] > longest) longest = serial[i];
        $display("FIGURE iteration_cycles %0d", longest);
      end
    endtask

    // Run: regs

    // Defined bits of the shadow words
    static function automatic logic [31:0] shadow_mask(input int word);
      case (word)
        3: return 32'hC07F07FF;
        4: return 32'h07FF07FF;
        5: return 32'h07FF00FF;
        default: return 32'hFFFFFFFF;
      endcase
    endfunction

    static task automatic check_reset_values();
      foreach (registers[i])
        check_register({registers[i].name, " reset value"}, registers[i].address, registers[i].reset, registers[i].mask);
    endtask

    static task automatic check_channel_reset_values();
      for (int channel = 0; channel < design_channels; channel++) begin
        for (int word = 0; word < 6; word++)
          check_register($sformatf("channel %0d word %0d reset value", channel, word),
                         channel_address(channel, word), 32'h0, 32'hFFFFFFFF);
        for (int tap = 0; tap < 8; tap++)
          check_register($sformatf("channel %0d power %0d reset value", channel, tap),
                         power_address(channel, tap), 32'h0, 32'hFFFFFFFF);
      end
    endtask

    // Expect a refused command
    static task automatic expect_refusal(input string what, input logic [11:0] address, input logic [31:0] data);
      logic [31:0] causes;
      logic [31:0] status;
      write_register(IRQ_STATUS_ADDRESS, IRQ_ERROR);
      write_register(address, data);
      h_ticks(8);
      read_register(IRQ_STATUS_ADDRESS, causes);
      read_register(STATUS_ADDRESS, status);
      expect_equal({"IRQ_STATUS.ERROR after ", what}, causes[3], 1'b1);
      expect_equal({"STATUS.CMD_ERROR after ", what}, status[STATUS_CMD_ERROR], 1'b1);
      write_register(IRQ_STATUS_ADDRESS, IRQ_ERROR);
      step({what, " refused"});
    endtask

    // Write and read one word with the read delayed by 'skew' clk_h cycles
    // A register read taken in the write's cycle returns the old value, and a
    // channel word read the new one, because the host interface serves the
    // channel write first.
    static task automatic same_cycle_trial(input logic [11:0] address, input bit write_first, input int skew,
                                           output bit coincident);
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] data;
      logic [1:0]  read_response;
      logic [1:0]  write_response;
      bit          lost;
      longint      write_cycle;
      longint      read_cycle;
      old_value = $urandom;
      new_value = ~old_value;
      write_register(address, old_value);
      h_tick();
      fork
        begin
          if (skew < 0) h_ticks(-skew);
          axi_write_now(address, new_value, 4'hF, write_response, lost);
          write_cycle = write_done_h_cycle;
        end
        begin
          if (skew > 0) h_ticks(skew);
          axi_read_now(address, data, read_response, lost);
          read_cycle = read_taken_h_cycle;
        end
      join
      expect_equal("write response", write_response, OKAY);
      expect_equal("read response", read_response, OKAY);
      coincident = write_cycle == read_cycle;
      if (read_cycle < write_cycle || (read_cycle == write_cycle && !write_first))
        expect_equal($sformatf("read of 0x%03h taken %0d cycles from the write", address, read_cycle - write_cycle),
                     data, old_value);
      else
        expect_equal($sformatf("read of 0x%03h taken %0d cycles from the write", address, read_cycle - write_cycle),
                     data, new_value);
    endtask

    // Finish a capture with the last word at a known clk_h cycle, and
    // optionally clear IRQ_STATUS.CAPTURE from a write started 'offset'
    // clk_h cycles after the last word is offered.
    static task automatic clear_race_trial(input bit clear, input int offset,
                                    output longint event_latency, output longint clear_distance);
      longint base;
      logic [1:0] response;
      bit lost;
      if (8 + offset < 0)
        fail($sformatf("clear offset %0d out of range", offset));
      hold_last_word = 1'b1;
      gap_percent = 0;
      words_taken = 0;
      capture_state = CAPTURE_ARMED;
      write_register(CMD_ADDRESS, CMD_ARM_CAPTURE);
      wait_words(SNAPSHOT_WORDS - 1);
      feed_enable = 1'b0;
      q_tick();
      base = h_cycle;
      clear_distance = 0;
      fork
        begin
          // Offer the last word four clk_q cycles on
          repeat (4) q_tick();
          smp_data = snapshot_words[SNAPSHOT_WORDS - 1];
          smp_valid = 1'b1;
          -> drive_changed;
          #(settle_ns);
          if (smp_ready !== 1'b1)
            fail("smp_ready low before the last word");
          q_tick();
          take_word();
          smp_valid = 1'b0;
          -> drive_changed;
        end
        if (clear) begin
          h_ticks(8 + offset);
          axi_write_now(IRQ_STATUS_ADDRESS, IRQ_CAPTURE, 4'hF, response, lost);
          clear_distance = write_done_h_cycle - (base + 10);
        end
      join
      hold_last_word = 1'b0;
      feed_enable = 1'b1;
      h_ticks(16);
      if (irq_rise_h_cycle <= base)
        fail("the CAPTURE event never reached irq");
      event_latency = irq_rise_h_cycle - last_word_h_cycle;
    endtask

    static task automatic test_regs();
      logic [31:0] data;
      logic [1:0]  response;
      bit          coincident;
      logic [11:0] unmapped [9];
      logic [31:0] expected;
      logic [31:0] patterns [4];
      patterns = '{32'hFFFFFFFF, 32'h00000000, 32'hA5A5A5A5, 32'h5A5A5A5A};

      // Reset values
      step("check register reset values");
      check_reset_values();
      check_channel_reset_values();
      read_register(CONFIG_ADDRESS, data);
      step($sformatf("CONFIG 0x%08h", data));

      // Read and write back
      step("check RW registers");
      foreach (registers[i]) begin
        if (registers[i].writable) begin
          foreach (patterns[k]) begin
            write_register(registers[i].address, patterns[k]);
            check_register({registers[i].name, " after a write"}, registers[i].address, patterns[k], registers[i].mask);
          end
          write_register(registers[i].address, registers[i].reset);
        end
      end
      for (int channel = 0; channel < design_channels; channel++)
        for (int word = 0; word < 6; word++)
          write_register(channel_address(channel, word), 32'(channel * 'h01010101 + word * 'h10203040) ^ 32'h9E3779B9);
      for (int channel = 0; channel < design_channels; channel++)
        for (int word = 0; word < 6; word++)
          check_register($sformatf("channel %0d word %0d", channel, word), channel_address(channel, word),
                         32'(channel * 'h01010101 + word * 'h10203040) ^ 32'h9E3779B9, shadow_mask(word));

      // Byte strobes
      step("check byte strobes");
      write_register(THRESHOLD_ADDRESS, 32'hFFFFFFFF);
      axi_write(THRESHOLD_ADDRESS, 32'h11223344, 4'b0001, response);
      expect_equal("strobe write response", response, OKAY);
      check_register("THRESHOLD after strobe 0001", THRESHOLD_ADDRESS, 32'hFFFFFF44, 32'hFFFFFFFF);
      axi_write(THRESHOLD_ADDRESS, 32'h55667788, 4'b1010, response);
      check_register("THRESHOLD after strobe 1010", THRESHOLD_ADDRESS, 32'h55FF7744, 32'hFFFFFFFF);
      axi_write(THRESHOLD_ADDRESS, 32'h00000000, 4'b0000, response);
      check_register("THRESHOLD after strobe 0000", THRESHOLD_ADDRESS, 32'h55FF7744, 32'hFFFFFFFF);
      axi_write(LIMITS_ADDRESS, 32'hABCD1F0F, 4'b1100, response);
      check_register("LIMITS after strobe 1100", LIMITS_ADDRESS, 32'hABCD0408, 32'hFFFF1F0F);

      // Write the byte-0 registers without byte 0
      write_register(CTRL_ADDRESS, 32'h1);
      write_register(IRQ_ENABLE_ADDRESS, 32'h5);
      axi_write(CTRL_ADDRESS, 32'hFFFFFFFE, 4'b1110, response);
      expect_equal("strobe write response", response, OKAY);
      check_register("CTRL after strobe 1110", CTRL_ADDRESS, 32'h1, 32'h3);
      axi_write(IRQ_ENABLE_ADDRESS, 32'hFFFFFFFA, 4'b1110, response);
      check_register("IRQ_ENABLE after strobe 1110", IRQ_ENABLE_ADDRESS, 32'h5, 32'hF);
      write_register(CTRL_ADDRESS, 32'h0);
      write_register(IRQ_ENABLE_ADDRESS, 32'h0);
      write_register(LIMITS_ADDRESS, 32'h00000408);
      write_register(THRESHOLD_ADDRESS, 32'h00010000);

      // Read-only registers
      step("check SLVERR on read-only and unmapped addresses");
      foreach (registers[i]) begin
        if (!registers[i].writable && registers[i].address != IRQ_STATUS_ADDRESS) begin
          read_register(registers[i].address, expected);
          axi_write(registers[i].address, ~expected, 4'hF, response);
          expect_equal({"response to a write of read-only ", registers[i].name}, response, SLVERR);
          check_register({registers[i].name, " after a refused write"}, registers[i].address, expected, 32'hFFFFFFFF);
        end
      end

      // Unmapped addresses
      unmapped = '{12'h038, 12'h03C, 12'h05C, 12'h060, 12'h3FC, 12'h418, 12'h41C,
                   CHANNEL_ADDRESS + 12'(NUM_CHANNELS * 'h40), 12'hFFC};
      foreach (unmapped[i]) begin
        axi_read(unmapped[i], data, response);
        expect_equal($sformatf("response to a read of unmapped 0x%03h", unmapped[i]), response, SLVERR);
        axi_write(unmapped[i], 32'hFFFFFFFF, 4'hF, response);
        expect_equal($sformatf("response to a write of unmapped 0x%03h", unmapped[i]), response, SLVERR);
      end
      check_reset_values();

      // Same-cycle write and read
      step("check a write and a read of one register in one cycle");
      begin
        bit hit;
        hit = 1'b0;
        for (int skew = -2; skew <= 2; skew++) begin
          same_cycle_trial(THRESHOLD_ADDRESS, 1'b0, skew, coincident);
          if (coincident) hit = 1'b1;
        end
        if (!hit)
          fail("no write and read of THRESHOLD completed in one cycle");
        write_register(THRESHOLD_ADDRESS, 32'h00010000);
      end

      // Same-cycle write and read of a channel word
      step("check a write and a read of one channel word in one cycle");
      begin
        bit hit;
        hit = 1'b0;
        for (int skew = -2; skew <= 2; skew++) begin
          same_cycle_trial(channel_address(1, 0), 1'b1, skew, coincident);
          if (coincident) hit = 1'b1;
        end
        if (!hit)
          fail("no write and read of a channel word completed in one cycle");
      end

      // Refusals without a snapshot
      step("check refusals");
      expect_refusal("START without a snapshot", CMD_ADDRESS, CMD_START);
      expect_refusal("PASS without a snapshot", CMD_ADDRESS, CMD_PASS);

      // IRQ_STATUS is write-one-to-clear and irq follows IRQ_ENABLE
      step("check IRQ_STATUS and irq");
      write_register(CMD_ADDRESS, CMD_PASS);
      h_ticks(8);
      check_register("IRQ_STATUS after a refusal", IRQ_STATUS_ADDRESS, IRQ_ERROR, 32'hF);
      expect_equal("irq with IRQ_ENABLE 0", irq, 1'b0);
      write_register(IRQ_STATUS_ADDRESS, 32'h0);
      write_register(IRQ_STATUS_ADDRESS, IRQ_DONE | IRQ_PASS | IRQ_CAPTURE);
      check_register("IRQ_STATUS after writing 0 and other bits", IRQ_STATUS_ADDRESS, IRQ_ERROR, 32'hF);
      write_register(IRQ_ENABLE_ADDRESS, IRQ_PASS);
      h_ticks(4);
      expect_equal("irq with ERROR masked", irq, 1'b0);
      write_register(IRQ_ENABLE_ADDRESS, IRQ_ERROR);
      h_ticks(4);
      expect_equal("irq with ERROR enabled", irq, 1'b1);
      write_register(IRQ_STATUS_ADDRESS, IRQ_ERROR);
      h_ticks(4);
      expect_equal("irq after clearing ERROR", irq, 1'b0);
      check_register("IRQ_STATUS after clearing ERROR", IRQ_STATUS_ADDRESS, 32'h0, 32'hF);

      // Interrupt clear in the cycle of a new event
      step("check an IRQ_STATUS clear in the cycle of a CAPTURE event");
      begin
        longint event_latency;
        longint clear_latency;
        longint accept_latency;
        longint latency;
        longint distance;
        longint start;
        logic [1:0] clear_response;
        logic [31:0] causes;
        bit lost;
        for (int i = 0; i < SNAPSHOT_WORDS; i++)
          snapshot_words[i] = {$urandom, $urandom};
        write_register(IRQ_ENABLE_ADDRESS, IRQ_CAPTURE);

        // Measure the event and clear latencies at irq
        clear_race_trial(1'b0, 0, event_latency, distance);
        expect_equal("irq after a CAPTURE event", irq, 1'b1);
        h_tick();
        start = h_cycle;
        axi_write_now(IRQ_STATUS_ADDRESS, IRQ_CAPTURE, 4'hF, clear_response, lost);
        accept_latency = write_done_h_cycle - start;
        h_ticks(8);
        expect_equal("irq after clearing CAPTURE", irq, 1'b0);
        clear_latency = irq_fall_h_cycle - write_done_h_cycle;
        step($sformatf("CAPTURE reaches irq %0d clk_h cycles after the last word, a clear %0d cycles after its write",
                       event_latency, clear_latency));

        // Clear one cycle before the event, in its cycle and one cycle after
        for (int delta = -1; delta <= 1; delta++) begin
          int offset;
          offset = 2 - int'(accept_latency) + int'(event_latency) - int'(clear_latency) + delta;
          clear_race_trial(1'b1, offset, latency, distance);
          expect_equal($sformatf("CAPTURE event latency in trial %0d", delta), latency, event_latency);
          expect_equal($sformatf("clear write placement in trial %0d", delta), distance,
                       event_latency - clear_latency + delta);
          read_register(IRQ_STATUS_ADDRESS, causes);
          expect_equal($sformatf("IRQ_STATUS.CAPTURE with the clear %0d cycles from the event", delta),
                       causes[2], delta <= 0 ? 1'b1 : 1'b0);
          write_register(IRQ_STATUS_ADDRESS, IRQ_CAPTURE);
          h_ticks(4);
        end
        step("a clear in the cycle of the event leaves it set");
      end

      // Refusals while busy and while capturing
      step("check refusals while capturing");
      write_register(IRQ_ENABLE_ADDRESS, IRQ_ALL);
      gap_percent = 60;
      words_taken = 0;
      capture_state = CAPTURE_ARMED;
      write_register(CMD_ADDRESS, CMD_ARM_CAPTURE);
      wait_words(10);
      expect_refusal("ARM_CAPTURE while capturing", CMD_ADDRESS, CMD_ARM_CAPTURE);
      expect_refusal("START while capturing", CMD_ADDRESS, CMD_START);
      expect_refusal("PASS while capturing", CMD_ADDRESS, CMD_PASS);
      wait_for_cause(IRQ_CAPTURE, 40000);
      check_register("CAPTURE_COUNT after refused commands", CAPTURE_COUNT_ADDRESS, SNAPSHOT_WORDS, 32'h7FF);

      step("check refusals while a pass replays");
      write_register(channel_address(0, 0), 32'h12345678);
      write_register(CMD_ADDRESS, CMD_PASS);
      h_ticks(16);
      read_register(STATUS_ADDRESS, data);
      expect_equal("STATUS.BUSY in a pass", data[STATUS_BUSY], 1'b1);
      expect_refusal("START while busy", CMD_ADDRESS, CMD_START);
      expect_refusal("PREDICT while busy", CMD_ADDRESS, CMD_PREDICT);
      expect_refusal("PASS while busy", CMD_ADDRESS, CMD_PASS);
      expect_refusal("ARM_CAPTURE while a pass replays", CMD_ADDRESS, CMD_ARM_CAPTURE);
      expect_refusal("shadow write while busy", channel_address(0, 0), 32'h87654321);
      check_register("shadow word after a refused write", channel_address(0, 0), 32'h12345678, 32'hFFFFFFFF);
      read_register(STATUS_ADDRESS, data);
      expect_equal("STATUS.BUSY after the refusals", data[STATUS_BUSY], 1'b1);
      expect_equal("STATUS.SNAPSHOT_VALID after a refused ARM_CAPTURE", data[STATUS_SNAPSHOT_VALID], 1'b1);
      expect_equal("STATUS.CAPTURING after a refused ARM_CAPTURE", data[STATUS_CAPTURING], 1'b0);
      wait_for_cause(IRQ_PASS, 20000);
      read_register(STATUS_ADDRESS, data);
      expect_equal("STATUS.BUSY after the pass", data[STATUS_BUSY], 1'b0);
    endtask

    // Run: memory

    static task automatic test_memory();
      int out_of_range [3];
      logic [63:0] data;
      logic [63:0] words [40];
      int addresses [12];
      int host_words_while_busy;
      logic [31:0] status;

      out_of_range = '{1152, 1535, 2047};

      // Single words across every SRAM
      step("write and read single orbit and fix words");
      addresses = '{0, 1, 255, 256, 511, 512, 767, 768, 1023, 1024, 1100, 1151};
      foreach (addresses[i]) begin
        words[i] = {$urandom, $urandom};
        memory_write(addresses[i], words[i]);
      end
      foreach (addresses[i]) begin
        memory_read(addresses[i], data);
        expect_equal($sformatf("memory word %0d", addresses[i]), data, words[i]);
      end

      // Block across an SRAM boundary with the auto increment
      step("write and read a block with the auto increment");
      for (int i = 0; i < 1024; i++)
        orbit_words[i] = {$urandom, $urandom};
      load_orbit_block(248, 16);
      write_register(MEM_ADDR_ADDRESS, 248);
      for (int i = 248; i < 264; i++) begin
        write_register(MEM_CMD_ADDRESS, MEM_CMD_READ);
        wait_memory(status);
        read_register(MEM_RDATA_LO_ADDRESS, data[31:0]);
        read_register(MEM_RDATA_HI_ADDRESS, data[63:32]);
        expect_equal($sformatf("orbit word %0d read with the auto increment", i), data, orbit_words[i]);
      end
      check_register("MEM_ADDR after a block read", MEM_ADDR_ADDRESS, 264, 32'h7FF);

      // Both command bits write
      step("check MEM_CMD with both bits and addresses above the fix memory");
      data = {$urandom, $urandom};
      write_register(MEM_ADDR_ADDRESS, 1100);
      write_register(MEM_WDATA_LO_ADDRESS, data[31:0]);
      write_register(MEM_WDATA_HI_ADDRESS, data[63:32]);
      write_register(MEM_CMD_ADDRESS, MEM_CMD_READ | MEM_CMD_WRITE);
      wait_memory(status);
      expect_equal("MEM_STATUS.ERROR after MEM_CMD with both bits", status[1], 1'b0);
      memory_read(1100, words[0]);
      expect_equal("word written by MEM_CMD with both bits", words[0], data);

      // Out of range, then in range again
      foreach (out_of_range[i]) begin
        memory_write(1101, ~data);
        write_register(MEM_ADDR_ADDRESS, out_of_range[i]);
        write_register(MEM_CMD_ADDRESS, MEM_CMD_WRITE);
        wait_memory(status);
        expect_equal($sformatf("MEM_STATUS.ERROR after writing address %0d", out_of_range[i]), status[1], 1'b1);
        check_register($sformatf("MEM_ADDR after writing address %0d", out_of_range[i]), MEM_ADDR_ADDRESS,
                       32'(out_of_range[i] + 1), 32'h7FF);
        memory_read(1101, words[0]);
        expect_equal("word read after an out-of-range write", words[0], ~data);
        write_register(MEM_ADDR_ADDRESS, out_of_range[i]);
        write_register(MEM_CMD_ADDRESS, MEM_CMD_READ);
        wait_memory(status);
        expect_equal($sformatf("MEM_STATUS.ERROR after reading address %0d", out_of_range[i]), status[1], 1'b1);
        check_register($sformatf("MEM_RDATA_LO after reading address %0d", out_of_range[i]), MEM_RDATA_LO_ADDRESS, 32'h0, 32'hFFFFFFFF);
        check_register($sformatf("MEM_RDATA_HI after reading address %0d", out_of_range[i]), MEM_RDATA_HI_ADDRESS, 32'h0, 32'hFFFFFFFF);
      end

      // Host traffic while the predictor runs
      load_case("predict_gps");
      step("load a PREDICT case");
      load_orbit_block(0, int'(config_words[7]));
      load_fix_block(int'(config_words[8]));
      write_case_registers();
      write_register(IRQ_ENABLE_ADDRESS, IRQ_DONE | IRQ_ERROR);

      // Arm a capture, so that PREDICT runs while capturing
      step("PREDICT while capturing, with host memory traffic");
      gap_percent = 20;
      words_taken = 0;
      capture_state = CAPTURE_ARMED;
      write_register(CMD_ADDRESS, CMD_ARM_CAPTURE);
      wait_words(10);
      write_register(CMD_ADDRESS, CMD_PREDICT);
      read_register(STATUS_ADDRESS, status);
      expect_equal("STATUS.CMD_ERROR after PREDICT while capturing", status[STATUS_CMD_ERROR], 1'b0);
      expect_equal("STATUS.BUSY after PREDICT while capturing", status[STATUS_BUSY], 1'b1);
      expect_equal("STATUS.CAPTURING after PREDICT while capturing", status[STATUS_CAPTURING], 1'b1);
      host_memory_traffic(40, host_words_while_busy);
      if (host_words_while_busy == 0)
        fail("PREDICT ended before any host access");
      step($sformatf("%0d host accesses while busy", host_words_while_busy));
      wait_for_cause(IRQ_DONE, 20000);
      compare_shadow_words();
      compare_fix_words();

      // Let the capture end as usual
      wait_words(SNAPSHOT_WORDS);
      h_ticks(16);
      check_register("CAPTURE_COUNT after a capture with a PREDICT", CAPTURE_COUNT_ADDRESS, SNAPSHOT_WORDS, 32'h7FF);
      read_register(STATUS_ADDRESS, status);
      expect_equal("STATUS.SNAPSHOT_VALID after a capture with a PREDICT", status[STATUS_SNAPSHOT_VALID], 1'b1);
      step("PREDICT taken and finished while capturing");
    endtask

    // Access the memories while the engine uses them
    // Words that the engine does not use are written and read back, and
    // engine inputs are read. Only the input fix and the visibility list stay
    // as loaded, because the engine writes the working, result and geometry
    // rows. Each round also reads one tap power through the channel window.
    static task automatic host_memory_traffic(input int rounds, output int busy_rounds);
      logic [63:0] data;
      logic [63:0] word;
      logic [31:0] status;
      logic [31:0] power;
      bit          engine_idle;
      busy_rounds = 0;
      engine_idle = 1'b0;
      for (int i = 0; i < rounds && !engine_idle; i++) begin
        int address;
        int engine_address;
        logic [63:0] engine_word;

        // Write and read an unused word
        address = i % 2 == 0 ? 960 + i % 64 : 1024 + 12 + (i % 4);
        word = {$urandom, $urandom};
        memory_write(address, word);
        memory_read(address, data);
        expect_equal($sformatf("memory word %0d while the engine runs", address), data, word);
        if (address >= 1024)
          expected_words[64 + address - 1024] = word;

        // Read an engine input
        if (i % 2 == 0 || config_words[8] < 28) begin
          engine_address = (37 * i) % int'(config_words[7]);
          engine_word = orbit_words[engine_address];
        end else begin
          engine_address = 1024 + ((i / 2) % 16 < 4 ? (i / 2) % 16 : (i / 2) % 16 + 12);
          engine_word = fix_words[engine_address - 1024];
        end
        memory_read(engine_address, data);
        expect_equal($sformatf("engine input word %0d read while the engine runs", engine_address), data, engine_word);

        // Read a tap power
        read_register(power_address(i % design_channels, i % 8), power);

        read_register(STATUS_ADDRESS, status);
        if (status[STATUS_BUSY])
          busy_rounds++;
        else
          engine_idle = 1'b1;
      end
    endtask

    // Run: capture

    static task automatic test_capture();
      logic [31:0] status;
      logic [31:0] count;
      int taken_before;

      // No capture armed
      step("offer words with no capture armed");
      gap_percent = 0;
      q_tick();
      repeat (50) q_tick();
      check_register("CAPTURE_COUNT before a capture", CAPTURE_COUNT_ADDRESS, 0, 32'h7FF);

      load_case("pass_gps");
      write_register(IRQ_ENABLE_ADDRESS, IRQ_ALL);

      // Arm and watch the count grow
      step("arm with random valid gaps");
      gap_percent = 50;
      words_taken = 0;
      capture_state = CAPTURE_ARMED;
      write_register(CMD_ADDRESS, CMD_ARM_CAPTURE);
      wait_words(200);
      read_register(STATUS_ADDRESS, status);
      expect_equal("STATUS.CAPTURING in a capture", status[STATUS_CAPTURING], 1'b1);
      expect_equal("STATUS.SNAPSHOT_VALID in a capture", status[STATUS_SNAPSHOT_VALID], 1'b0);
      taken_before = words_taken;
      read_register(CAPTURE_COUNT_ADDRESS, count);
      if (count < taken_before - 2 || count > words_taken)
        fail($sformatf("CAPTURE_COUNT %0d while %0d to %0d words were taken", count, taken_before, words_taken));
      step($sformatf("CAPTURE_COUNT %0d in a capture", count));
      wait_for_cause(IRQ_CAPTURE, 40000);
      if (capture_state != CAPTURE_FULL)
        fail("CAPTURE before the last word");
      check_register("CAPTURE_COUNT after a capture", CAPTURE_COUNT_ADDRESS, SNAPSHOT_WORDS, 32'h7FF);
      read_register(STATUS_ADDRESS, status);
      expect_equal("STATUS.SNAPSHOT_VALID after a capture", status[STATUS_SNAPSHOT_VALID], 1'b1);
      expect_equal("STATUS.CAPTURING after a capture", status[STATUS_CAPTURING], 1'b0);

      // Keep offering words after the 1,024th
      step("offer words after a full capture");
      gap_percent = 0;
      repeat (64) q_tick();
      check_register("CAPTURE_COUNT after extra words", CAPTURE_COUNT_ADDRESS, SNAPSHOT_WORDS, 32'h7FF);

      // Check the stored words through a pass
      step("check the snapshot through a pass");
      check_engine();

      // Arm again and check the status
      step("arm again");
      gap_percent = 100;
      words_taken = 0;
      capture_state = CAPTURE_ARMED;
      write_register(CMD_ADDRESS, CMD_ARM_CAPTURE);
      h_ticks(8);
      read_register(STATUS_ADDRESS, status);
      expect_equal("STATUS.SNAPSHOT_VALID after ARM_CAPTURE", status[STATUS_SNAPSHOT_VALID], 1'b0);
      expect_equal("STATUS.CAPTURING after ARM_CAPTURE", status[STATUS_CAPTURING], 1'b1);
      check_register("CAPTURE_COUNT after ARM_CAPTURE", CAPTURE_COUNT_ADDRESS, 0, 32'h7FF);
      gap_percent = 5;
      finish_capture();
      check_engine();
    endtask

    // Runs: resets

    static task automatic start_traffic();
      traffic_on = 1'b1;
      fork
        run_traffic();
      join_none
      h_ticks(12);
    endtask

    static task automatic stop_traffic();
      traffic_on = 1'b0;
      h_ticks(30);
    endtask

    // Check the h side after a reset of it
    static task automatic check_h_reset_outcome();
      check_register("THRESHOLD after reset", THRESHOLD_ADDRESS, 32'h00010000, 32'hFFFFFFFF);
      check_register("LIMITS after reset", LIMITS_ADDRESS, 32'h00000408, 32'hFFFF1F0F);
      check_register("IRQ_ENABLE after reset", IRQ_ENABLE_ADDRESS, 32'h0, 32'hF);
      check_register("CTRL after reset", CTRL_ADDRESS, 32'h0, 32'h3);
      check_register("MEM_STATUS after reset", MEM_STATUS_ADDRESS, 32'h0, 32'h3);
    endtask

    // Reset each domain alone in mid-traffic
    static task automatic reset_during_capture(input bit core, input bit h, input bit q);
      logic [31:0] status;
      logic [31:0] threshold;
      step("reset in a capture with AXI traffic");
      threshold = h || core ? 32'h00010000 : 32'h00020000;
      write_register(THRESHOLD_ADDRESS, 32'h00020000);
      gap_percent = 20;
      words_taken = 0;
      capture_state = CAPTURE_ARMED;
      write_register(CMD_ADDRESS, CMD_ARM_CAPTURE);
      wait_words(300);
      start_traffic();
      pulse_resets(core, h, q, $urandom_range(3), core || h, threshold);
      h_ticks(8);
      stop_traffic();
      if (traffic_checks == 0)
        fail("no AXI traffic completed around the reset");
      h_ticks(16);
      if (core || q) begin
        read_register(STATUS_ADDRESS, status);
        expect_equal("STATUS.SNAPSHOT_VALID after a reset in a capture", status[STATUS_SNAPSHOT_VALID], 1'b0);
        expect_equal("STATUS.CAPTURING after a reset in a capture", status[STATUS_CAPTURING], 1'b0);
        if (!core)
          expect_equal("STATUS.CAPTURE_ERROR after a q reset in a capture", status[STATUS_CAPTURE_ERROR], 1'b1);
        write_register(IRQ_STATUS_ADDRESS, IRQ_ALL);
      end else begin
        // Check that the capture runs on and ends as usual
        if (words_taken >= SNAPSHOT_WORDS)
          fail("the capture ended before its state after the h reset was read");
        read_register(STATUS_ADDRESS, status);
        expect_equal("STATUS.CAPTURING in a capture after an h reset", status[STATUS_CAPTURING], 1'b1);
        expect_equal("STATUS.SNAPSHOT_VALID in a capture after an h reset", status[STATUS_SNAPSHOT_VALID], 1'b0);
        wait_words(SNAPSHOT_WORDS);
        h_ticks(16);
        check_register("CAPTURE_COUNT after an h reset in a capture", CAPTURE_COUNT_ADDRESS, SNAPSHOT_WORDS, 32'h7FF);
        read_register(STATUS_ADDRESS, status);
        expect_equal("STATUS.CAPTURING after an h reset in a capture", status[STATUS_CAPTURING], 1'b0);
        expect_equal("STATUS.SNAPSHOT_VALID after a capture that ran through an h reset",
                     status[STATUS_SNAPSHOT_VALID], 1'b1);
        check_register("IRQ_STATUS after a capture that ran through an h reset", IRQ_STATUS_ADDRESS, IRQ_CAPTURE, 32'hF);
        step("capture ended after the h reset and set SNAPSHOT_VALID and IRQ_STATUS.CAPTURE");
        write_register(IRQ_STATUS_ADDRESS, IRQ_ALL);
      end
      if (core || h)
        check_h_reset_outcome();
      step($sformatf("outcome checked, %0d traffic checks", traffic_checks));
      write_register(THRESHOLD_ADDRESS, config_words[1]);
    endtask

    static task automatic reset_during_pass(input bit core, input bit h, input bit q);
      logic [31:0] status;
      logic [31:0] causes;
      logic [31:0] threshold;
      step("reset in a pass with AXI traffic");
      threshold = h || core ? 32'h00010000 : 32'h00020000;
      read_register(STATUS_ADDRESS, status);
      if (status[STATUS_SNAPSHOT_VALID] !== 1'b1)
        capture_snapshot(10);
      write_register(THRESHOLD_ADDRESS, 32'h00020000);
      write_register(IRQ_ENABLE_ADDRESS, IRQ_ALL);
      write_shadow_words(0);
      write_register(CMD_ADDRESS, CMD_PASS);
      h_ticks(1000);
      start_traffic();
      pulse_resets(core, h, q, $urandom_range(3), core || h, threshold);
      h_ticks(8);
      stop_traffic();
      if (!core && !h) begin
        wait_for_cause(IRQ_PASS, 20000);
        compare_powers(0);
      end else begin
        // An aborted pass sends no pass-done
        write_register(IRQ_ENABLE_ADDRESS, IRQ_ALL);
        h_ticks(3000);
        read_register(IRQ_STATUS_ADDRESS, causes);
        expect_equal("IRQ_STATUS after a pass cut by reset", causes & IRQ_ALL, 32'h0);
        read_register(STATUS_ADDRESS, status);
        expect_equal("STATUS.BUSY after a pass cut by reset", status[STATUS_BUSY], 1'b0);
        expect_equal("STATUS.SNAPSHOT_VALID after a pass cut by reset", status[STATUS_SNAPSHOT_VALID], 1'b0);
        check_register("PASS_COUNT after reset", PASS_COUNT_ADDRESS, 32'h0, 32'hFFFF);
      end
      write_register(THRESHOLD_ADDRESS, config_words[1]);
      step("outcome checked");
    endtask

    // Capture after an h reset cut a pass
    // The core domain replays the cut pass to its end and stores no word taken
    // before then, so the capture is armed 2,048 clk_h cycles after the
    // release. Other words are captured first, so that a lost word changes
    // the powers.
    static task automatic capture_after_h_reset_in_pass();
      step("capture after an h reset in a pass");
      for (int i = 0; i < SNAPSHOT_WORDS; i++)
        snapshot_words[i] = {$urandom, $urandom};
      capture_snapshot(0);
      write_shadow_words(0);
      write_register(CMD_ADDRESS, CMD_PASS);
      h_ticks(100);
      pulse_resets(1'b0, 1'b1, 1'b0, $urandom_range(3), 1'b0, 32'h0);
      h_ticks(2048);
      load_case(loaded_case);
      capture_snapshot(0);
      write_shadow_words(0);
      run_pass(0);
      compare_powers(0);
    endtask

    // Reset q while the predictor reads the orbit memory
    static task automatic reset_q_during_predict();
      logic [31:0] causes;
      logic [31:0] status;
      longint rise;
      load_case("predict_gps");
      load_orbit_block(0, int'(config_words[7]));
      load_fix_block(int'(config_words[8]));
      write_case_registers();
      write_register(IRQ_ENABLE_ADDRESS, IRQ_ALL);
      write_register(CMD_ADDRESS, CMD_PREDICT);
      step("q reset in a PREDICT");
      h_ticks(60);
      pulse_resets(1'b0, 1'b0, 1'b1, $urandom_range(3), 1'b0, 32'h0);
      wait_interrupt(20000, causes, rise);
      expect_equal("interrupt after PREDICT with a q reset", causes & IRQ_DONE, IRQ_DONE);
      read_register(STATUS_ADDRESS, status);
      if (status[7:4] == 4'd5) begin
        step("PREDICT ended with FAIL_CODE 5");
        check_rows_untouched();
      end else begin
        expect_equal("FAIL_CODE after PREDICT with a q reset", status[7:4], 4'd0);
        step("PREDICT finished, no request was waiting");
        compare_shadow_words();
      end
    endtask

    // Reset q while the predictor of a START reads the orbit memory
    static task automatic reset_q_during_start();
      logic [31:0] status;
      step("q reset in a START");
      write_register(CTRL_ADDRESS, config_words[0] | 32'h2);
      write_register(IRQ_ENABLE_ADDRESS, IRQ_ALL);
      fork
        run_start(600000);
        begin
          h_ticks(300);
          pulse_resets(1'b0, 1'b0, 1'b1, $urandom_range(3), 1'b0, 32'h0);
        end
      join
      read_register(STATUS_ADDRESS, status);
      if (status[7:4] == 4'd5) begin
        step("START ended with FAIL_CODE 5");
        check_rows_untouched();
      end else begin
        step($sformatf("START ended with STATUS 0x%08h, no request was waiting", status));
      end
      write_register(CTRL_ADDRESS, config_words[0]);
    endtask

    // End a capture in and around an h reset
    // The 1,024th word is offered 'delay' clk_q cycles after the clk_q edge
    // ahead of the assertion of rst_h_n. The capture sets SNAPSHOT_VALID and
    // IRQ_STATUS.CAPTURE only if that word is taken on or after the clk_h edge
    // on which rst_h falls, the third after the release.
    static task automatic h_reset_capture_end_trial(input int delay, output bit valid);
      longint base;
      int release_edge;
      int fall_edge;
      int taken_edge;
      int h_after;
      bit watching;
      logic [31:0] status;
      logic [31:0] causes;
      write_register(IRQ_ENABLE_ADDRESS, IRQ_ALL);
      write_register(IRQ_STATUS_ADDRESS, IRQ_ALL);
      hold_last_word = 1'b1;
      gap_percent = 0;
      words_taken = 0;
      capture_state = CAPTURE_ARMED;
      write_register(CMD_ADDRESS, CMD_ARM_CAPTURE);
      wait_words(SNAPSHOT_WORDS - 1);
      feed_enable = 1'b0;
      q_tick();
      base = core_cycle;
      release_edge = -1;
      fall_edge = -1;
      taken_edge = -1;
      h_after = 0;
      watching = 1'b1;
      fork
        begin
          #(period_ns * 0.05);
          rst_h_n = 1'b0;
          -> drive_changed;
          repeat (H_RESET_CYCLES) @(posedge clk_in);
          #(period_ns * 0.2);
          rst_h_n = 1'b1;
          -> drive_changed;
          release_edge = int'(core_cycle - base);
        end
        begin
          repeat (delay) q_tick();
          smp_data = snapshot_words[SNAPSHOT_WORDS - 1];
          smp_valid = 1'b1;
          -> drive_changed;
          #(settle_ns);
          if (smp_ready !== 1'b1)
            fail("smp_ready low before the last word in an h reset");
          q_tick();
          take_word();
          taken_edge = int'(core_cycle - base);
          smp_valid = 1'b0;
          -> drive_changed;
        end
        while (watching) begin
          @(posedge clk_in);
          #(period_ns * 0.1);
          if (clk_h_out === 1'b1 && release_edge >= 0 && int'(core_cycle - base) > release_edge) begin
            h_after++;
            if (h_after == 3)
              fall_edge = int'(core_cycle - base);
          end
          watching = fall_edge < 0 || taken_edge < 0;
        end
      join
      hold_last_word = 1'b0;
      feed_enable = 1'b1;
      h_ticks(16);

      // Check against the edge of the rst_h fall
      valid = taken_edge >= fall_edge;
      read_register(STATUS_ADDRESS, status);
      read_register(IRQ_STATUS_ADDRESS, causes);
      expect_equal($sformatf("STATUS.SNAPSHOT_VALID with the last word at edge %0d and rst_h falling at %0d",
                             taken_edge, fall_edge), status[STATUS_SNAPSHOT_VALID], valid);
      expect_equal($sformatf("IRQ_STATUS.CAPTURE with the last word at edge %0d and rst_h falling at %0d",
                             taken_edge, fall_edge), causes[2], valid);
      expect_equal("STATUS.CAPTURING after the last word in an h reset", status[STATUS_CAPTURING], 1'b0);
      check_register("CAPTURE_COUNT after the last word in an h reset", CAPTURE_COUNT_ADDRESS, SNAPSHOT_WORDS, 32'h7FF);
      write_register(IRQ_STATUS_ADDRESS, IRQ_ALL);
    endtask

    static task automatic test_reset_alone();
      load_case("pass_gps");
      write_register(IRQ_ENABLE_ADDRESS, IRQ_ALL);
      reset_during_capture(1'b0, 1'b0, 1'b1);
      check_engine();
      reset_during_capture(1'b0, 1'b1, 1'b0);
      check_engine();
      reset_during_capture(1'b1, 1'b0, 1'b0);
      check_engine();
      reset_during_pass(1'b0, 1'b0, 1'b1);
      reset_during_pass(1'b0, 1'b1, 1'b0);
      check_engine();
      capture_after_h_reset_in_pass();
      reset_during_pass(1'b1, 1'b0, 1'b0);
      check_engine();
      reset_q_during_predict();
      reset_q_during_start();

      // Channel words in the first cycle after each reset
      step("channel words in the first cycle after an h reset and after a core reset");
      channel_expected = $urandom;
      write_register(channel_address(2, 1), channel_expected);
      release_access = ACCESS_CHANNEL;
      pulse_resets(1'b0, 1'b1, 1'b0, $urandom_range(3), 1'b1, 32'h0);
      channel_expected = 32'h0;
      pulse_resets(1'b1, 1'b0, 1'b0, $urandom_range(3), 1'b1, 32'h0);
      release_access = ACCESS_REGISTERS;

      // Capture end in each clk_q cycle of an h reset
      step("end a capture in each clk_q cycle of an h reset");
      begin
        int stored;
        stored = 0;
        for (int delay = 0; delay < 6; delay++) begin
          bit valid;
          h_reset_capture_end_trial(delay, valid);
          if (valid) stored++;
        end
        if (stored == 0 || stored == 6)
          fail($sformatf("%0d of 6 captures ending around an h reset were stored, expected some of each", stored));
        step($sformatf("capture end around an h reset checked, %0d of 6 stored", stored));
      end
    endtask

    static task automatic test_reset_together();
      load_case("pass_gps");
      write_register(IRQ_ENABLE_ADDRESS, IRQ_ALL);
      reset_during_capture(1'b1, 1'b1, 1'b1);
      check_engine();
      reset_during_pass(1'b1, 1'b1, 1'b1);
      check_engine();
      for (int phase = 0; phase < 4; phase++) begin
        pulse_resets(1'b1, 1'b1, 1'b1, phase, 1'b1, 32'h00010000);
        check_h_reset_outcome();
      end
      check_staggered_releases();

      // Arm in the first cycle after a block reset, capture from word 0
      load_case("pass_gps");
      release_access = ACCESS_ARM;
      pulse_resets(1'b1, 1'b1, 1'b1, $urandom_range(3), 1'b1, 32'h0);
      release_access = ACCESS_REGISTERS;
      write_register(IRQ_ENABLE_ADDRESS, IRQ_ALL);
      gap_percent = 0;
      finish_capture();
      check_engine();
    endtask

    // Random inputs before the first reset
    static task automatic randomize_inputs(input int cycles);
      for (int i = 0; i < cycles; i++) begin
        #(period_ns);
        s_axi_awaddr = 12'($urandom);
        s_axi_awvalid = 1'($urandom);
        s_axi_wdata = $urandom;
        s_axi_wstrb = 4'($urandom);
        s_axi_wvalid = 1'($urandom);
        s_axi_bready = 1'($urandom);
        s_axi_araddr = 12'($urandom);
        s_axi_arvalid = 1'($urandom);
        s_axi_rready = 1'($urandom);
        smp_data = {$urandom, $urandom};
        smp_valid = 1'($urandom);
        rst_h_n = $urandom_range(7) != 0;
        rst_q_n = $urandom_range(7) != 0;
        -> drive_changed;
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
      smp_valid = 1'b0;
      rst_h_n = 1'b1;
      rst_q_n = 1'b1;
      -> drive_changed;
    endtask

    // Read a channel word and time it in clk_in edges from 'base'
    // The late ports are released after the edges 'h_delay' and 'q_delay'.
    // The results are the third clk_h and clk_q edges after each of them, at
    // which the domain reports fall, and the edges at which the read was
    // accepted and answered.
    static task automatic timed_channel_read(input longint base, input int h_delay, input int q_delay,
                                      input logic [31:0] expected, output int h_fall, output int q_fall,
                                      output int accept_edge, output int answer_edge);
      logic [31:0] data;
      logic [1:0]  response;
      bit          lost;
      bit          watching;
      bit          ready_before;
      int          h_after;
      int          q_after;
      h_fall = 0;
      q_fall = 0;
      accept_edge = 0;
      answer_edge = 0;
      h_after = 0;
      q_after = 0;
      ready_before = 1'b0;
      watching = 1'b1;
      fork
        begin
          axi_read_now(channel_address(3, 0), data, response, lost);
          if (lost)
            fail("timed channel read lost");
          expect_equal("channel 3 word 0 in a timed read", data, expected);
          watching = 1'b0;
        end
        while (watching) begin
          int index;
          @(posedge clk_in);
          #(period_ns * 0.1);
          index = int'(core_cycle - base);
          if (index == h_delay && !rst_h_n) begin
            rst_h_n = 1'b1;
            -> drive_changed;
          end
          if (index == q_delay && !rst_q_n) begin
            rst_q_n = 1'b1;
            -> drive_changed;
          end
          if (clk_h_out === 1'b1 && index > h_delay) begin
            h_after++;
            if (h_after == 3)
              h_fall = index;
          end
          if (clk_q_out === 1'b1 && index > q_delay) begin
            q_after++;
            if (q_after == 3)
              q_fall = index;
          end
          if (clk_h_out === 1'b1) begin
            if (accept_edge == 0 && ready_before)
              accept_edge = index;
            if (answer_edge == 0 && s_axi_rvalid === 1'b1)
              answer_edge = index;
          end
          if (index > 200)
            fail("no answer to a timed channel read");

          // Sample the address handshake just ahead of the next edge
          #(period_ns * 0.8);
          ready_before = s_axi_arready === 1'b1 && s_axi_arvalid === 1'b1;
        end
      join
    endtask

    // Release rst_h_n and rst_q_n after rst_core_n
    // All three ports fall together, rst_core_n rises after its minimum length,
    // and rst_h_n and rst_q_n rise 'h_delay' and 'q_delay' clk_in edges later.
    // The channel read is held ready from the release of rst_core_n on.
    static task automatic staggered_release(input int h_delay, input int q_delay, output int h_fall, output int q_fall,
                                     output int accept_edge, output int answer_edge);
      longint base;
      @(posedge clk_in);
      #(period_ns * 0.3);
      rst_core_n = 1'b0;
      rst_h_n = 1'b0;
      rst_q_n = 1'b0;
      -> drive_changed;
      capture_state = CAPTURE_IDLE;
      repeat (CORE_RESET_CYCLES) @(posedge clk_in);
      #(period_ns * 0.2);
      base = core_cycle;
      rst_core_n = 1'b1;
      rst_h_n = h_delay == 0;
      rst_q_n = q_delay == 0;
      -> drive_changed;
      timed_channel_read(base, h_delay, q_delay, 32'h0, h_fall, q_fall, accept_edge, answer_edge);
    endtask

    // Check when the core domain leaves reset after a staggered release
    // The host reads its copy of the core logic reset at 0 on the first clk_h
    // edge after the copies fall, which is one edge after the later of edge 20
    // and the edge after the last domain report falls. The latency from there
    // to the read answer is measured with all ports released together, and
    // from the read's acceptance to its answer with the core domain idle.
    static task automatic check_staggered_releases();
      int h_fall;
      int q_fall;
      int accept_edge;
      int answer_edge;
      int copy_latency;
      int access_latency;
      int copy_bound;

      // Measure the two latencies
      staggered_release(0, 0, h_fall, q_fall, accept_edge, answer_edge);
      expect_equal("edge of the rst_h fall in a joint release", h_fall, 9);
      expect_equal("edge of the rst_q fall in a joint release", q_fall, 15);
      copy_latency = answer_edge - 23;
      h_tick();
      timed_channel_read(core_cycle, -1, -1, 32'h0, h_fall, q_fall, accept_edge, answer_edge);
      access_latency = answer_edge - accept_edge;
      step($sformatf("channel read answered %0d clk_in edges after the host reads its copy at 0, %0d after its acceptance",
                     copy_latency, access_latency));

      // Sweep the late port over 24 edges
      for (int late = 0; late < 2; late++) begin
        for (int delay = 0; delay <= 24; delay++) begin
          int expected;
          int copies_fall;
          staggered_release(late == 0 ? delay : 0, late == 1 ? delay : 0, h_fall, q_fall, accept_edge, answer_edge);
          copies_fall = 21;
          if (h_fall + 2 > copies_fall) copies_fall = h_fall + 2;
          if (q_fall + 2 > copies_fall) copies_fall = q_fall + 2;
          expected = copies_fall + 2 + copy_latency;
          copy_bound = accept_edge + access_latency;
          if (copy_bound > expected) expected = copy_bound;
          if (answer_edge != expected)
            fail($sformatf("rst_%s_n %0d edges late: rst_h falls at %0d, rst_q at %0d, copies at %0d, channel read answered at edge %0d, expected %0d",
                           late == 0 ? "h" : "q", delay, h_fall, q_fall, copies_fall, answer_edge, expected));
        end
        step($sformatf("rst_%s_n released 0 to 24 edges after rst_core_n, core released as specified", late == 0 ? "h" : "q"));
      end
    endtask

    // Reset from a random state, then check the reset values
    static task automatic random_start_round(input int round);
      step($sformatf("random inputs, round %0d", round));
      monitors_on = 1'b0;
      randomize_inputs(200);
      pulse_resets(1'b1, 1'b0, 1'b0, -1, 1'b1, 32'h00010000);
      monitors_on = 1'b1;
      write_register(FREQ_OFFSET_ADDRESS, 32'h0);
      check_reset_values();
      expect_equal("irq after reset", irq, 1'b0);
      expect_equal("smp_ready after reset", smp_ready, 1'b0);
      step("reset values after a random start");
    endtask

    static task automatic test_reset_random();
      for (int round = 1; round < 3; round++)
        random_start_round(round);
      check_channel_reset_values();
      load_case("pass_gps");
      check_engine();
    endtask

    // Write MEM_CMD and assert a reset 'offset' root cycles after the clk_h
    // edge that accepts the write
    static task automatic reset_in_memory_command(input logic [31:0] command, input bit core, input bit h, input bit q,
                                                  input int offset);
      string operation;
      int    length;
      int    accepted;
      operation = command == MEM_CMD_WRITE ? "write" : "read";
      length = core ? CORE_RESET_CYCLES : h ? H_RESET_CYCLES : Q_RESET_CYCLES;

      // Write and reset in parallel
      accepted = writes_accepted;
      fork
        begin
          logic [1:0] response;
          bit lost;
          h_tick();
          axi_write_now(MEM_CMD_ADDRESS, command, 4'hF, response, lost);
          if (!lost)
            expect_equal({"MEM_CMD ", operation, " response"}, response, OKAY);
        end
        begin
          wait (writes_accepted != accepted);
          repeat (offset) @(posedge clk_in);
          #(period_ns * 0.3);
          rst_core_n = !core;
          rst_h_n = !h;
          rst_q_n = !q;
          -> drive_changed;
          if (core || q)
            capture_state = CAPTURE_IDLE;
          #(period_ns * 0.1);
          check_blocked($sformatf("at a%s%s%s reset %0d root cycles into a memory %s",
                                  core ? " core" : "", h ? " h" : "", q ? " q" : "", offset, operation));
          #(period_ns * length - period_ns * 0.1);
          rst_core_n = 1'b1;
          rst_h_n = 1'b1;
          rst_q_n = 1'b1;
          -> drive_changed;
        end
      join
    endtask

    // Reset across a memory window read, one root cycle later each time,
    // counted from the clk_h edge that accepts the MEM_CMD write
    static task automatic memory_crossing_sweep(input bit h, input bit q, input int cycles);
      logic [63:0] word;
      logic [63:0] data;
      logic [63:0] fresh;
      logic [31:0] status;
      int          errors;
      word = {$urandom, $urandom};
      memory_write(300, word);
      memory_write(301, ~word);
      errors = 0;
      for (int offset = 0; offset < cycles; offset++) begin
        write_register(MEM_ADDR_ADDRESS, 300);
        reset_in_memory_command(MEM_CMD_READ, 1'b0, h, q, offset);
        h_ticks(20);
        wait_memory(status);
        read_register(MEM_RDATA_LO_ADDRESS, data[31:0]);
        read_register(MEM_RDATA_HI_ADDRESS, data[63:32]);

        // A fresh read must not see a stale answer
        memory_read(301, fresh);
        expect_equal($sformatf("read after a reset at %0d", offset), fresh, ~word);

        // Judge the cut read
        if (h) begin
          expect_equal($sformatf("MEM_STATUS after an h reset at %0d", offset), status[1:0], 2'b00);
          expect_equal($sformatf("MEM_RDATA after an h reset at %0d", offset), data, 64'h0);
        end else if (status[1]) begin
          expect_equal($sformatf("MEM_RDATA after a q reset at %0d with ERROR", offset), data, 64'h0);
          errors++;
        end else begin
          expect_equal($sformatf("MEM_RDATA after a q reset at %0d without ERROR", offset), data, word);
        end
      end
      if (q) begin
        if (errors == 0)
          fail("no memory read was answered with ERROR over the q reset sweep");
        step($sformatf("q reset sweep over %0d root cycles, %0d reads answered with ERROR", cycles, errors));
      end else begin
        step($sformatf("h reset sweep over %0d root cycles", cycles));
      end
    endtask

    // Core reset across a memory window write, one root cycle later each time,
    // counted from the clk_h edge that accepts the MEM_CMD write
    // The word must hold its old or its new value, never another, and once a
    // write has been done at one offset it must be done at every later one.
    static task automatic memory_write_core_sweep(input int cycles);
      logic [63:0] old_word;
      logic [63:0] new_word;
      logic [63:0] guard;
      logic [63:0] data;
      logic [63:0] neighbour;
      int          done_count;
      int          first_done;
      done_count = 0;
      first_done = -1;
      guard = {$urandom, $urandom};
      for (int offset = 0; offset < cycles; offset++) begin
        old_word = {$urandom, $urandom};
        new_word = ~old_word;
        memory_write(310, old_word);
        memory_write(311, guard);
        write_register(MEM_ADDR_ADDRESS, 310);
        write_register(MEM_WDATA_LO_ADDRESS, new_word[31:0]);
        write_register(MEM_WDATA_HI_ADDRESS, new_word[63:32]);
        reset_in_memory_command(MEM_CMD_WRITE, 1'b1, 1'b0, 1'b0, offset);
        h_ticks(20);
        check_register($sformatf("MEM_STATUS after a core reset at %0d", offset), MEM_STATUS_ADDRESS, 32'h0, 32'h3);
        memory_read(310, data);
        memory_read(311, neighbour);
        expect_equal($sformatf("memory word next to a write cut by a core reset at %0d", offset), neighbour, guard);

        // Judge the cut write
        if (data === new_word) begin
          done_count++;
          if (first_done < 0)
            first_done = offset;
        end else if (data === old_word) begin
          if (first_done >= 0)
            fail($sformatf("memory write lost at a core reset %0d root cycles in, done at %0d", offset, first_done));
        end else begin
          fail($sformatf("memory word 0x%016h after a core reset %0d root cycles into its write, old 0x%016h, new 0x%016h",
                         data, offset, old_word, new_word));
        end
      end
      if (done_count == 0 || done_count == cycles)
        fail($sformatf("memory write done at %0d of %0d core reset offsets, expected some of each", done_count, cycles));
      step($sformatf("core reset sweep over a memory write, done from offset %0d on", first_done));
    endtask

    // ARM_CAPTURE around a q reset
    // With 'offset' at 0 or above, rst_q_n falls that many root cycles after
    // the clk_h edge that accepts the CMD write, else the write starts that
    // many root cycles after rst_q_n falls. Edges are counted from the start.
    // The host sends the arm on the first clk_q edge after its write response
    // at which rst_q is 0, and the ingest takes it one clk_q edge later
    // unless rst_q is then 1. rst_q is set on the first clk_q edge after the
    // assertion and falls on the third after the release.
    // A capture that runs is completed when 'full' is set, else cut short by
    // a block reset after its first words.
    static task automatic arm_q_reset_trial(input int offset, input bit full, output int outcome);
      longint base;
      int accepted;
      int assert_edge;
      int release_edge;
      int response_edge;
      int set_edge;
      int fall_edge;
      int sent_edge;
      int q_after;
      bit q_edges [128];
      bit watching;
      logic [31:0] status;
      logic [31:0] causes;

      // Clear a capture error left by an earlier trial
      // CAPTURE_ERROR falls only when the ingest takes the next arm, so a
      // block reset starts the trial from a clear flag.
      read_register(STATUS_ADDRESS, status);
      if (status[STATUS_CAPTURE_ERROR]) begin
        pulse_resets(1'b1, 1'b0, 1'b0, -1, 1'b0, 32'h0);
        write_register(IRQ_ENABLE_ADDRESS, IRQ_ALL);
      end

      // Start on a drive point after a clk_h edge
      gap_percent = 100;
      words_taken = 0;
      capture_state = CAPTURE_ARMED;
      write_register(IRQ_STATUS_ADDRESS, IRQ_ALL);
      h_tick();
      base = core_cycle;
      accepted = writes_accepted;
      assert_edge = -1;
      release_edge = -1;
      response_edge = -1;
      foreach (q_edges[i])
        q_edges[i] = 1'b0;
      watching = 1'b1;
      fork
        begin
          logic [1:0] response;
          bit lost;
          if (offset < 0) begin
            repeat (-offset) @(posedge clk_in);
            #(drive_ns);
          end
          axi_write_now(CMD_ADDRESS, CMD_ARM_CAPTURE, 4'hF, response, lost);
          expect_equal("response to ARM_CAPTURE around a q reset", response, OKAY);
        end
        begin
          if (offset >= 0) begin
            wait (writes_accepted != accepted);
            repeat (offset) @(posedge clk_in);
          end
          #(period_ns * 0.3);
          rst_q_n = 1'b0;
          -> drive_changed;
          assert_edge = int'(core_cycle - base);
          repeat (Q_RESET_CYCLES) @(posedge clk_in);
          #(period_ns * 0.2);
          rst_q_n = 1'b1;
          -> drive_changed;
          release_edge = int'(core_cycle - base);
        end
        while (watching) begin
          int index;
          @(posedge clk_in);
          #(period_ns * 0.1);
          index = int'(core_cycle - base);
          if (index < 128)
            q_edges[index] = clk_q_out === 1'b1;
          if (response_edge < 0 && s_axi_bvalid === 1'b1)
            response_edge = index;
          watching = index < 127;
        end
      join

      // Work out the edges from the specified rules
      set_edge = -1;
      fall_edge = -1;
      sent_edge = -1;
      q_after = 0;
      for (int i = 0; i < 128; i++) begin
        if (q_edges[i]) begin
          if (set_edge < 0 && i > assert_edge)
            set_edge = i;
          if (i > release_edge) begin
            q_after++;
            if (q_after == 3)
              fall_edge = i;
          end
          if (sent_edge < 0 && i > response_edge && !(i > set_edge && i <= fall_edge))
            sent_edge = i;
        end
      end
      if (set_edge < 0 || fall_edge < 0 || sent_edge < 0 || response_edge < 0)
        fail($sformatf("ARM_CAPTURE trial at offset %0d left no edges to judge", offset));
      if (sent_edge < set_edge)
        outcome = ARM_CUT;
      else if (sent_edge == set_edge)
        outcome = ARM_LOST;
      else
        outcome = ARM_RUNS;

      // Check the outcome
      h_ticks(8);
      read_register(STATUS_ADDRESS, status);
      read_register(IRQ_STATUS_ADDRESS, causes);
      case (outcome)
        ARM_RUNS: begin
          expect_equal($sformatf("STATUS.CAPTURING with the arm sent after a q reset (offset %0d)", offset),
                       status[STATUS_CAPTURING], 1'b1);
          expect_equal($sformatf("STATUS.CAPTURE_ERROR with the arm sent after a q reset (offset %0d)", offset),
                       status[STATUS_CAPTURE_ERROR], 1'b0);
          #(settle_ns);
          expect_equal($sformatf("smp_ready with the arm sent after a q reset (offset %0d)", offset), smp_ready, 1'b1);
          gap_percent = 0;
          if (full) begin
            finish_capture();
            check_engine();
          end else begin
            wait_words(4);
            gap_percent = 100;
            h_ticks(8);
            check_register($sformatf("CAPTURE_COUNT with the arm sent after a q reset (offset %0d)", offset),
                           CAPTURE_COUNT_ADDRESS, words_taken, 32'h7FF);
            pulse_resets(1'b1, 1'b0, 1'b0, -1, 1'b0, 32'h0);
            write_register(IRQ_ENABLE_ADDRESS, IRQ_ALL);
          end
        end
        ARM_CUT: begin
          expect_equal($sformatf("STATUS.CAPTURING after a q reset cut a capture (offset %0d)", offset),
                       status[STATUS_CAPTURING], 1'b0);
          expect_equal($sformatf("STATUS.SNAPSHOT_VALID after a q reset cut a capture (offset %0d)", offset),
                       status[STATUS_SNAPSHOT_VALID], 1'b0);
          expect_equal($sformatf("STATUS.CAPTURE_ERROR after a q reset cut a capture (offset %0d)", offset),
                       status[STATUS_CAPTURE_ERROR], 1'b1);
          expect_equal($sformatf("IRQ_STATUS.ERROR after a q reset cut a capture (offset %0d)", offset), causes[3], 1'b1);
        end
        default: begin
          expect_equal($sformatf("STATUS.CAPTURING after an arm lost to a q reset (offset %0d)", offset),
                       status[STATUS_CAPTURING], 1'b0);
          expect_equal($sformatf("STATUS.SNAPSHOT_VALID after an arm lost to a q reset (offset %0d)", offset),
                       status[STATUS_SNAPSHOT_VALID], 1'b0);
          expect_equal($sformatf("STATUS.CAPTURE_ERROR after an arm lost to a q reset (offset %0d)", offset),
                       status[STATUS_CAPTURE_ERROR], 1'b0);
          expect_equal($sformatf("IRQ_STATUS after an arm lost to a q reset (offset %0d)", offset), causes & IRQ_ALL, 32'h0);
        end
      endcase
      expect_equal($sformatf("STATUS.CMD_ERROR after ARM_CAPTURE around a q reset (offset %0d)", offset),
                   status[STATUS_CMD_ERROR], 1'b0);
      write_register(IRQ_STATUS_ADDRESS, IRQ_ALL);
    endtask

    static task automatic arm_q_reset_sweep();
      int outcome;
      int seen [3];
      seen = '{0, 0, 0};
      step("ARM_CAPTURE in each cycle of a q reset and after it");
      write_register(IRQ_ENABLE_ADDRESS, IRQ_ALL);
      for (int offset = 12; offset >= -30; offset--) begin
        arm_q_reset_trial(offset, seen[ARM_RUNS] == 0, outcome);
        seen[outcome]++;
      end
      step($sformatf("ARM_CAPTURE around a q reset: %0d captures ran, %0d were cut, %0d arms were lost",
                     seen[ARM_RUNS], seen[ARM_CUT], seen[ARM_LOST]));
      if (seen[ARM_RUNS] == 0 || seen[ARM_CUT] == 0 || seen[ARM_LOST] == 0)
        fail("the ARM_CAPTURE sweep missed an outcome");
    endtask

    static task automatic test_reset_crossing();
      logic [31:0] status;
      load_case("pass_gps");
      write_register(IRQ_ENABLE_ADDRESS, IRQ_ALL);

      // h to q and back
      memory_crossing_sweep(1'b0, 1'b1, 16);
      memory_crossing_sweep(1'b1, 1'b0, 16);

      // q to core, capture writes
      for (int phase = 0; phase < 4; phase++) begin
        gap_percent = 0;
        words_taken = 0;
        capture_state = CAPTURE_ARMED;
        write_register(CMD_ADDRESS, CMD_ARM_CAPTURE);
        wait_words(100);
        pulse_resets(1'b0, 1'b0, 1'b1, phase, 1'b0, 32'h0);
        h_ticks(16);
        read_register(STATUS_ADDRESS, status);
        expect_equal("STATUS.CAPTURE_ERROR after a q reset in a capture", status[STATUS_CAPTURE_ERROR], 1'b1);
        expect_equal("STATUS.CAPTURING after a q reset in a capture", status[STATUS_CAPTURING], 1'b0);
        expect_equal("STATUS.SNAPSHOT_VALID after a q reset in a capture", status[STATUS_SNAPSHOT_VALID], 1'b0);
        write_register(IRQ_STATUS_ADDRESS, IRQ_ALL);
      end
      capture_snapshot(0);

      // h to core, pass request and pass-done
      for (int offset = 0; offset < 8; offset++) begin
        logic [1:0] response;
        bit lost;
        write_shadow_words(0);
        h_tick();
        axi_write_now(CMD_ADDRESS, CMD_PASS, 4'hF, response, lost);
        fork
          begin
            repeat (offset) @(posedge clk_in);
            #(period_ns * 0.3);
            rst_h_n = 1'b0;
            -> drive_changed;
            #(period_ns * 0.1);
            check_blocked($sformatf("at an h reset %0d root cycles after PASS", offset));
            #(period_ns * H_RESET_CYCLES - period_ns * 0.1);
            rst_h_n = 1'b1;
            -> drive_changed;
          end
        join
        h_ticks(2500);
        write_register(IRQ_ENABLE_ADDRESS, IRQ_ALL);
        check_register($sformatf("IRQ_STATUS after an h reset %0d root cycles after PASS", offset),
                       IRQ_STATUS_ADDRESS, 32'h0, 32'hF);
        read_register(STATUS_ADDRESS, status);
        expect_equal("STATUS.BUSY after an h reset after PASS", status[STATUS_BUSY], 1'b0);
        expect_equal("STATUS.SNAPSHOT_VALID after an h reset after PASS", status[STATUS_SNAPSHOT_VALID], 1'b0);
        capture_snapshot(0);
        write_register(THRESHOLD_ADDRESS, config_words[1]);
      end
      step("h reset sweep over the pass request");

      // Core reset at every root phase in a memory read
      for (int phase = 0; phase < 4; phase++) begin
        write_register(MEM_ADDR_ADDRESS, 301);
        write_register(MEM_CMD_ADDRESS, MEM_CMD_READ);
        pulse_resets(1'b1, 1'b0, 1'b0, phase, 1'b1, 32'h00010000);
        check_h_reset_outcome();
      end

      // Core reset in a memory write, four times over the root phases
      memory_write_core_sweep(16);

      // q reset around ARM_CAPTURE
      load_case("pass_gps");
      arm_q_reset_sweep();
    endtask

    // Watch irq
    static task automatic monitor_interrupt();
      wait (monitors_on);
      forever begin
        h_tick();

        // Sample ahead of the drivers, which read the rise at the full settle time
        #(settle_ns / 2);
        if (irq === 1'b1 && !irq_last) begin
          irq_rise_core_cycle = core_cycle;
          irq_rise_h_cycle = h_cycle;
        end
        if (irq !== 1'b1 && irq_last)
          irq_fall_h_cycle = h_cycle;
        irq_last = irq === 1'b1;
      end
    endtask

    // Offer words with random gaps, also when no capture is armed
    static task automatic feed_samples();
      wait (monitors_on);
      q_tick();
      forever begin
        bit offer;
        bit fire;
        int resets;
        if (!feed_enable || !monitors_on) begin
          q_tick();
        end else begin
          offer = $urandom_range(99) >= gap_percent;
          if (hold_last_word && words_taken == SNAPSHOT_WORDS - 1)
            offer = 1'b0;
          smp_valid = offer;
          if (offer && words_taken < SNAPSHOT_WORDS && capture_state == CAPTURE_ARMED)
            smp_data = snapshot_words[words_taken];
          else
            smp_data = {$urandom, $urandom};
          -> drive_changed;
          #(settle_ns);
          fire = offer && (smp_ready === 1'b1);
          resets = q_reset_count;
          q_tick();
          if (fire && q_reset_count == resets)
            take_word();
        end
      end
    endtask

    // Check smp_ready against the capture state
    static task automatic check_ready();
      wait (monitors_on);
      forever begin
        q_tick();
        #(settle_ns);
        if (monitors_on && smp_ready === 1'b1 && capture_state != CAPTURE_ARMED)
          fail("smp_ready high without an armed capture with room");
        if (monitors_on && smp_ready !== 1'b0 && smp_ready !== 1'b1)
          fail("smp_ready unknown");
      end
    endtask

    // Run the test named on the command line
    static task automatic run();
      int seed;
      longint watchdog_ns;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("period_ns=%f", period_ns));
      if ($value$plusargs("seed=%d", seed))
        void'($urandom(seed));
      drive_ns = period_ns * 0.25;
      settle_ns = period_ns * 0.25;

      // Watchdog
      // The search run takes about 1.3 ms for the 294 passes of its last
      // case, and every other run under 160 us, so a hung mutant ends within
      // seconds.
      watchdog_ns = test_name == "search" ? 2000000 : 400000;
      fork
        begin
          #(watchdog_ns * 1.0);
          fail("watchdog expired");
        end
      join_none

      step($sformatf("start, clk_in period %0.6f ns", period_ns));
      if (test_name == "reset_random")
        random_start_round(0);
      else
        reset_all();
      begin
        logic [31:0] config_value;
        read_register(CONFIG_ADDRESS, config_value);
        design_channels = int'(config_value[7:0]);
        expect_equal("CONFIG.NUM_CHANNELS", config_value[7:0], 8'(NUM_CHANNELS));
      end

      case (test_name)
        "workload":          test_workload();
        "regs":              test_regs();
        "memory":            test_memory();
        "correlator_beidou": begin
          run_case("pass_beidou_nh");
          run_case("pass_saturate");
        end
        "correlator_gps": begin
          run_case("pass_gps");
          run_case("predict_gps");
          run_case("predict_beidou");
        end
        "search": begin
          run_case("search_offset");
          run_case("search_exhausted");
          run_case("search_beidou");
          run_case("search_last");
        end
        "failures": begin
          run_case("fail_few");
          run_case("fail_singular");
          run_case("verified_saturate");
          run_case("fail_converge");
          test_abort();
          test_no_visible();
          test_start_traffic();
        end
        "reset_alone":       test_reset_alone();
        "reset_together":    test_reset_together();
        "reset_random":      test_reset_random();
        "reset_crossing":    test_reset_crossing();
        "capture":           test_capture();
        default:             fail($sformatf("unknown test %s", test_name));
      endcase

      step($sformatf("done at core cycle %0d", core_cycle));
      $display("BENCH PASS");
      $finish;
    endtask

  endclass

  // Generate clk_in
  // Keep this process in the module, because Verilator does not wake the
  // clock gate latches for a clock written from a class method.
  initial begin
    int half_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ps = int'(period_ns * 500.0);
    forever begin
      #(period_ns - half_ps / 1000.0);
      clk_in = 1'b1;
      #(half_ps / 1000.0);
      clk_in = 1'b0;
    end
  end

  initial bench_driver::monitor_interrupt();
  initial bench_driver::feed_samples();
  initial bench_driver::check_ready();
  initial bench_driver::run();

endmodule
