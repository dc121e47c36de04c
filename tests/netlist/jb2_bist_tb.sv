// ----------------------------------------------------------------------------
// jb2_bist_tb.sv    memory BIST through the TAP, with planted faults
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module jb2_bist_tb;

  import jb2_pkg::N_LANES;

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE          = 32'h0A32B001;

  localparam real CORE_PERIOD_NS = 8.0;
  localparam real COMP_PERIOD_NS = 10.0;
  localparam real RESET_NS       = 100.0;
  localparam real GROUP_LIMIT_NS = 400000.0;
  localparam int  PORTS          = 16;
  localparam int  GROUPS         = 4;

  // Groups whose power stays under the peak load, as MBIST_CTRL selects
  // them and as MBIST_STATUS numbers their ports. Banks from N_LANES up do
  // not exist.
  localparam logic [10:0] BANKS        = 11'((1 << N_LANES) - 1);
  localparam logic [10:0] GROUP_SELECT [GROUPS] = '{BANKS & 11'h007, BANKS & 11'h038, 11'h1C0, 11'h600};
  localparam logic [15:0] GROUP_PORTS  [GROUPS] = '{16'(BANKS & 11'h007), 16'(BANKS & 11'h038), 16'h0FC0, 16'hF000};
  localparam string       GROUP_NAME   [GROUPS] = '{"low banks", "high banks", "context memories", "queues"};

  // ==========================================================================
  // Pins and chip
  // ==========================================================================

  logic        core_clk;
  logic        rst_n;
  logic        comp_clk;
  logic [15:0] comp_data;
  logic        comp_valid;
  logic        comp_ready;
  logic        code_clk;
  logic [15:0] code_data;
  logic        code_valid;
  logic        code_ready;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic        jtag_tck;
  logic        jtag_tms;
  logic        jtag_tdi;
  logic        jtag_trst_n;
  logic        jtag_tdo;

  jb2_chip dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .comp_clk    (comp_clk),
    .comp_data   (comp_data),
    .comp_valid  (comp_valid),
    .comp_ready  (comp_ready),
    .code_clk    (code_clk),
    .code_data   (code_data),
    .code_valid  (code_valid),
    .code_ready  (code_ready),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tdo    (jtag_tdo)
  );

  jb2_tb_jtag u_jtag (
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tdo    (jtag_tdo)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    #0.7;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    comp_clk = 1'b0;
    #3.3;
    forever begin
      #(COMP_PERIOD_NS / 2.0);
      comp_clk = ~comp_clk;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  int errors;
  bit locked;

  initial begin
    errors = 0;
    locked = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // The image processor offers words throughout, and neither stream port
  // may move one from BIST entry on
  always @(posedge comp_clk) begin
    if (locked && (comp_ready !== 1'b0 || code_valid !== 1'b0)) begin
      fail($sformatf("comp_ready %b code_valid %b during BIST", comp_ready, code_valid));
      locked = 1'b0;
    end
  end

  // ==========================================================================
  // Planted faults
  // ==========================================================================

  // A fault is one read data bit of one port stuck at 0 or 1, forced on the
  // macro model's output while planted names the port, so that only that
  // port's reads see it. Ports are numbered as the MBIST_STATUS fail bits.
  int planted;

  initial
    planted = -1;

  `define JB2_FAULT(PORT, PIN, VALUE) \
    initial forever begin \
      wait (planted == PORT); \
      force PIN = VALUE; \
      wait (planted != PORT); \
      release PIN; \
    end

  `JB2_FAULT(0,  dut.\u_core.u_search.g_lane[0].u_lane.u_bank.u_sram .A_DOUT[3],  1'b0)
  `JB2_FAULT(1,  dut.\u_core.u_search.g_lane[1].u_lane.u_bank.u_sram .A_DOUT[17], 1'b1)
  `JB2_FAULT(2,  dut.\u_core.u_search.g_lane[2].u_lane.u_bank.u_sram .A_DOUT[31], 1'b0)
  `JB2_FAULT(3,  dut.\u_core.u_search.g_lane[3].u_lane.u_bank.u_sram .A_DOUT[32], 1'b1)

  if (N_LANES > 4) begin : g_bank4
    `JB2_FAULT(4,  dut.\u_core.u_search.g_lane[4].u_lane.u_bank.u_sram .A_DOUT[50], 1'b0)
  end

  if (N_LANES > 5) begin : g_bank5
    `JB2_FAULT(5,  dut.\u_core.u_search.g_lane[5].u_lane.u_bank.u_sram .A_DOUT[63], 1'b1)
  end

  `JB2_FAULT(6,  dut.\u_core.u_coding.u_context.u_ctx0.u_sram .A_DOUT[0],  1'b1)
  `JB2_FAULT(7,  dut.\u_core.u_coding.u_context.u_ctx0.u_sram .B_DOUT[9],  1'b0)
  `JB2_FAULT(8,  dut.\u_core.u_coding.u_context.u_ctx1.u_sram .A_DOUT[14], 1'b1)
  `JB2_FAULT(9,  dut.\u_core.u_coding.u_context.u_ctx1.u_sram .B_DOUT[21], 1'b0)
  `JB2_FAULT(10, dut.\u_core.u_coding.u_context.u_ctx2.u_sram .A_DOUT[26], 1'b1)
  `JB2_FAULT(11, dut.\u_core.u_coding.u_context.u_ctx2.u_sram .B_DOUT[31], 1'b0)
  `JB2_FAULT(12, dut.\u_core.u_in_queue.u_sram.u_sram .A_DOUT[1],  1'b0)
  `JB2_FAULT(13, dut.\u_core.u_in_queue.u_sram.u_sram .B_DOUT[6],  1'b1)
  `JB2_FAULT(14, dut.\u_core.u_out_queue.u_sram.u_sram .A_DOUT[11], 1'b0)
  `JB2_FAULT(15, dut.\u_core.u_out_queue.u_sram.u_sram .B_DOUT[15], 1'b1)

  `undef JB2_FAULT

  // ==========================================================================
  // TAP access
  // ==========================================================================

  task automatic run_group(input string label, input int group, input logic [15:0] expected);
    logic [31:0] unused;
    logic [31:0] status;
    realtime     deadline;
    realtime     started;

    u_jtag.instruction(IR_MBIST_CTRL);
    u_jtag.data(11, {21'h0, GROUP_SELECT[group]}, unused);
    started  = u_jtag.update_ns;
    locked   = 1'b1;
    deadline = $realtime + GROUP_LIMIT_NS;

    u_jtag.instruction(IR_MBIST_STATUS);
    u_jtag.data(18, 32'h0, status);
    if (status[0] !== 1'b1)
      fail($sformatf("%s, %s: MBIST_STATUS 0x%05h not busy after the start", label, GROUP_NAME[group], status[17:0]));
    while (!(status[1] === 1'b1 && status[0] === 1'b0) && $realtime < deadline)
      u_jtag.data(18, 32'h0, status);

    if (!(status[1] === 1'b1 && status[0] === 1'b0))
      fail($sformatf("%s, %s: not done after %0.0f us, MBIST_STATUS 0x%05h",
                     label, GROUP_NAME[group], GROUP_LIMIT_NS / 1000.0, status[17:0]));
    else if (status[17:2] !== expected)
      fail($sformatf("%s, %s: fail bits 0x%04h, expected 0x%04h", label, GROUP_NAME[group], status[17:2], expected));
    $display("%s, %s: %0.1f us, fail bits 0x%04h, expected 0x%04h",
             label, GROUP_NAME[group], ($realtime - started) / 1000.0, status[17:2], expected);
  endtask

  function automatic int group_of(int port);
    for (int group = 0; group < GROUPS; group++)
      if (GROUP_PORTS[group][port])
        return group;
    return -1;
  endfunction

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    int          only;
    int          faults;
    logic [31:0] identity;

    // Functional mode from an unknown state
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    rst_n      = 1'b1;
    spi_sclk   = 1'b0;
    spi_cs_n   = 1'b1;
    spi_mosi   = 1'b0;
    comp_valid = 1'b1;
    comp_data  = 16'h3000;
    code_ready = 1'b1;
    faults     = 0;

    only = -1;
    void'($value$plusargs("port=%d", only));

    #10;
    rst_n = 1'b0;
    #(RESET_NS);
    u_jtag.trst(RESET_NS);
    rst_n = 1'b1;
    #200;

    u_jtag.reset_tap();
    u_jtag.instruction(IR_IDCODE);
    u_jtag.data(32, 32'h0, identity);
    if (identity !== IDCODE)
      fail($sformatf("IDCODE reads 0x%08h", identity));

    // Every group clean, then each port's fault in its own group alone
    if (only < 0)
      for (int group = 0; group < GROUPS; group++)
        run_group("clean", group, 16'h0000);

    for (int port = 0; port < PORTS; port++) begin
      if (group_of(port) >= 0 && (only < 0 || only == port)) begin
        planted = port;
        #1;
        run_group($sformatf("fault in port %0d", port), group_of(port), 16'h0001 << port);
        planted = -1;
        #1;
        faults++;
      end
    end

    if (only >= 0 && faults == 0)
      fail($sformatf("port %0d has no SRAM at %0d lanes", only, N_LANES));

    // The chip has eleven SRAMs with sixteen ports, and every one of them
    // must have been tested with a fault
    if (only < 0 && faults != PORTS)
      fail($sformatf("faults were planted in %0d of the %0d ports", faults, PORTS));

    if (errors == 0)
      $display("PASS bist-sim: %0s%0d planted faults each set exactly their own fail bit, at %0d lanes",
               only < 0 ? "all ports pass clean, and " : "", faults, N_LANES);
    else
      $display("FAIL bist-sim: %0d failed checks", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(25.0 * GROUP_LIMIT_NS);
    fail("watchdog");
    $display("FAIL bist-sim: watchdog");
    $finish;
  end

endmodule
