// ----------------------------------------------------------------------------
// jb2_lockstep.sv    release 3.1 chip beside the chip under test
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module jb2_lockstep (
  input logic        core_clk,
  input logic        rst_n,
  input logic        comp_clk,
  input logic [15:0] comp_data,
  input logic        comp_valid,
  input logic        comp_ready,
  input logic        code_clk,
  input logic [15:0] code_data,
  input logic        code_valid,
  input logic        code_ready,
  input logic        spi_sclk,
  input logic        spi_cs_n,
  input logic        spi_mosi,
  input logic        spi_miso,
  input logic        irq,
  input logic        scan_en,
  input logic        test_mode,
  input logic        jtag_tck,
  input logic        jtag_tms,
  input logic        jtag_tdi,
  input logic        jtag_trst_n,
  input logic        jtag_tdo
);

  typedef struct packed {
    logic        comp_ready;
    logic        code_clk;
    logic [15:0] code_data;
    logic        code_valid;
    logic        spi_miso;
    logic        irq;
    logic        jtag_tdo;
  } outputs_t;

  outputs_t under_test;
  outputs_t release31;
  int       core_cycles;
  int       comp_cycles;
  int       spi_cycles;
  int       jtag_cycles;
  int       differences;
  int       skipped_reads [jb2_pkg::N_LANES];

  // ==========================================================================
  // Release 3.1 chip on the same pins
  // ==========================================================================

  r31_jb2_chip u_release31 (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .comp_clk    (comp_clk),
    .comp_data   (comp_data),
    .comp_valid  (comp_valid),
    .comp_ready  (release31.comp_ready),
    .code_clk    (release31.code_clk),
    .code_data   (release31.code_data),
    .code_valid  (release31.code_valid),
    .code_ready  (code_ready),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (release31.spi_miso),
    .irq         (release31.irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tdo    (release31.jtag_tdo)
  );

  assign under_test = '{comp_ready, code_clk, code_data, code_valid, spi_miso, irq, jtag_tdo};

  // Release 3.1's banks read every pair, so the bench's read check follows
  // the banks of the chip under test alone
  initial jb2_tb_reads_pkg::ignore_scope($sformatf("%m.u_release31"));

  // ==========================================================================
  // Comparison at both edges of every clock
  // ==========================================================================

  // Both chips are sampled in the step before the edge, so that an output
  // that changes at the edge is compared at the next one and neither chip
  // wins a race against the other
  clocking core_edge @(posedge core_clk or negedge core_clk);
    input #1step under_test, release31;
  endclocking

  clocking comp_edge @(posedge comp_clk or negedge comp_clk);
    input #1step under_test, release31;
  endclocking

  clocking spi_edge @(posedge spi_sclk or negedge spi_sclk);
    input #1step under_test, release31;
  endclocking

  clocking jtag_edge @(posedge jtag_tck or negedge jtag_tck);
    input #1step under_test, release31;
  endclocking

  function automatic void report(string clock, string port, logic [15:0] tested, logic [15:0] reference);
    differences++;
    if (differences == 1)
      $error("LOCKSTEP FAIL at %0.3f ns, %s edge: %s is %h in the chip under test and %h in release 3.1",
             $realtime, clock, port, tested, reference);
  endfunction

  function automatic void compare(string clock, outputs_t tested, outputs_t reference);
    if (tested.comp_ready !== reference.comp_ready)
      report(clock, "comp_ready", 16'(tested.comp_ready), 16'(reference.comp_ready));
    if (tested.code_clk !== reference.code_clk)
      report(clock, "code_clk", 16'(tested.code_clk), 16'(reference.code_clk));
    if (tested.code_data !== reference.code_data)
      report(clock, "code_data", tested.code_data, reference.code_data);
    if (tested.code_valid !== reference.code_valid)
      report(clock, "code_valid", 16'(tested.code_valid), 16'(reference.code_valid));
    if (tested.spi_miso !== reference.spi_miso)
      report(clock, "spi_miso", 16'(tested.spi_miso), 16'(reference.spi_miso));
    if (tested.irq !== reference.irq)
      report(clock, "irq", 16'(tested.irq), 16'(reference.irq));
    if (tested.jtag_tdo !== reference.jtag_tdo)
      report(clock, "jtag_tdo", 16'(tested.jtag_tdo), 16'(reference.jtag_tdo));
  endfunction

  initial begin
    core_cycles = 0;
    comp_cycles = 0;
    spi_cycles  = 0;
    jtag_cycles = 0;
    differences = 0;
  end

  always @(core_edge) begin
    core_cycles += core_clk;
    compare("core_clk", core_edge.under_test, core_edge.release31);
  end

  always @(comp_edge) begin
    comp_cycles += comp_clk;
    compare("comp_clk", comp_edge.under_test, comp_edge.release31);
  end

  always @(spi_edge) begin
    spi_cycles += spi_sclk;
    compare("spi_sclk", spi_edge.under_test, spi_edge.release31);
  end

  always @(jtag_edge) begin
    jtag_cycles += jtag_tck;
    compare("jtag_tck", jtag_edge.under_test, jtag_edge.release31);
  end

  // ==========================================================================
  // Bank reads that the lanes under test skip
  // ==========================================================================

  // A run in which no lane skips a read never exercised the change that this
  // check is for, so the count is printed with the verdict
  for (genvar lane = 0; lane < jb2_pkg::N_LANES; lane++) begin : g_lane
    initial skipped_reads[lane] = 0;

    always @(posedge u_core.u_search.g_lane[lane].u_lane.lane_clk)
      skipped_reads[lane] += u_core.u_search.g_lane[lane].u_lane.skip_mark[0];
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  // A run without a core_clk cycle compared nothing and fails
  final begin
    int skipped;

    skipped = 0;
    foreach (skipped_reads[lane])
      skipped += skipped_reads[lane];

    if (differences == 0 && core_cycles > 0)
      $display("LOCKSTEP PASS: %0d core_clk, %0d comp_clk, %0d spi_sclk and %0d jtag_tck cycles, no difference, %0d bank reads skipped",
               core_cycles, comp_cycles, spi_cycles, jtag_cycles, skipped);
    else
      $display("LOCKSTEP FAIL: %0d core_clk, %0d comp_clk, %0d spi_sclk and %0d jtag_tck cycles, %0d port samples differ, %0d bank reads skipped",
               core_cycles, comp_cycles, spi_cycles, jtag_cycles, differences, skipped);
  end

endmodule

bind jb2_chip jb2_lockstep u_lockstep (.*);
