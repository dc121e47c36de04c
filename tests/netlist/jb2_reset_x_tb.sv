// ----------------------------------------------------------------------------
// jb2_reset_x_tb.sv    control outputs known after reset from X
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module jb2_reset_x_tb;

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [31:0] IDCODE         = 32'h0A32B001;
  localparam real         CORE_PERIOD_NS = 8.0;
  localparam real         COMP_PERIOD_NS = 10.0;
  localparam real         RESET_NS       = 100.0;
  localparam real         IDLE_NS        = 3000.0;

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
  // Unknown control outputs
  // ==========================================================================

  int errors;
  bit watching;
  int changes;

  initial begin
    errors   = 0;
    watching = 1'b0;
    changes  = 0;
  end

  // Every change of a control output is judged, from the end of reset on
  always @(comp_ready, code_valid, irq, spi_miso, jtag_tdo, code_clk, watching) begin
    if (watching) begin
      changes++;
      if ($isunknown({comp_ready, code_valid, irq, spi_miso, jtag_tdo, code_clk})) begin
        errors++;
        if (errors <= 10)
          $error("unknown control output at %0.1f ns: comp_ready %b code_valid %b irq %b spi_miso %b jtag_tdo %b code_clk %b",
                 $realtime, comp_ready, code_valid, irq, spi_miso, jtag_tdo, code_clk);
      end
    end
  end

  // ==========================================================================
  // Test
  // ==========================================================================

  // Both pad resets get a real active edge and are held for their minimum
  // length. The state before them is left unknown.
  initial begin
    logic [31:0] identity;
    string       view;

    view = "the chip";
    void'($value$plusargs("view=%s", view));

    test_mode  = 1'b0;
    scan_en    = 1'b0;
    rst_n      = 1'b1;
    spi_sclk   = 1'b0;
    spi_cs_n   = 1'b1;
    spi_mosi   = 1'b0;
    comp_valid = 1'b0;
    comp_data  = 16'h0000;
    code_ready = 1'b1;
    #10;

    rst_n = 1'b0;
    fork
      u_jtag.trst(RESET_NS);
      #(RESET_NS);
    join
    rst_n    = 1'b1;
    watching = 1'b1;

    // Idle, then a TAP access that moves jtag_tdo
    #(IDLE_NS);
    u_jtag.reset_tap();
    u_jtag.instruction(IR_IDCODE);
    u_jtag.data(32, 32'h0, identity);
    if (identity !== IDCODE) begin
      errors++;
      $error("IDCODE reads 0x%08h", identity);
    end
    #(IDLE_NS);

    if (errors == 0)
      $display("PASS reset-x on %s: no control output unknown in %0.1f us after reset, %0d changes judged",
               view, ($realtime - 10.0 - RESET_NS) / 1000.0, changes);
    else
      $display("FAIL reset-x on %s: %0d failed checks", view, errors);
    $finish;
  end

endmodule
