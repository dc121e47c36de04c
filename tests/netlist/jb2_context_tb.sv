// ----------------------------------------------------------------------------
// jb2_context_tb.sv    context word written and read one period apart
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module jb2_context_tb;

  import jb2_pkg::*;

  localparam int MEMORIES  = 3;
  localparam int WORDS     = 512;
  localparam int LANES     = 4;
  localparam int DECISIONS = 20000;

  // ==========================================================================
  // Clock and unit
  // ==========================================================================

  real period_ns;
  logic clk;

  initial begin
    period_ns = 8.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  logic       rst_n;
  logic       dp_rst_n;
  logic       rd_en;
  logic [1:0] rd_memory;
  logic [8:0] rd_word;
  logic [1:0] rd_lane;
  logic [7:0] state;
  logic       wr_en;
  logic [7:0] wr_state;
  logic       clear_start;
  logic       clear_busy;
  logic [5:0] bist_fail;

  jb2_context dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .dp_rst_n    (dp_rst_n),
    .scan_en     (1'b0),
    .rd_en       (rd_en),
    .rd_memory   (rd_memory),
    .rd_word     (rd_word),
    .rd_lane     (rd_lane),
    .state       (state),
    .wr_en       (wr_en),
    .wr_state    (wr_state),
    .clear_start (clear_start),
    .clear_busy  (clear_busy),
    .bist_cmd    ('0),
    .bist_sel    (6'd0),
    .bist_fail   (bist_fail)
  );

  // ==========================================================================
  // Expected contents
  // ==========================================================================

  logic [7:0] expected [MEMORIES][WORDS][LANES];

  int errors;
  int checked;
  int same_lane;
  int other_lane;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $error("%s", message);
  endtask

  // ==========================================================================
  // One decision of the coder's loop
  // ==========================================================================

  int last_memory;
  int last_word;
  int last_lane;
  bit last_written;

  // The read is issued in the cycle before the first edge, as the coder
  // issues the next decision in the third cycle of the one before. The state
  // is checked in the second cycle, where the probability lookup takes it,
  // and the new state is written at the third edge.
  task automatic decision(input int memory, input int word, input int lane, input logic [7:0] new_state);
    bit written_before;

    written_before = last_written && last_memory == memory && last_word == word;
    if (written_before && last_lane == lane)
      same_lane++;
    else if (written_before)
      other_lane++;

    rd_en     <= 1'b1;
    rd_memory <= 2'(memory);
    rd_word   <= 9'(word);
    rd_lane   <= 2'(lane);
    @(posedge clk);
    rd_en <= 1'b0;
    @(posedge clk);
    wr_en <= 1'b1;
    @(negedge clk);
    checked++;
    if (state !== expected[memory][word][lane])
      fail($sformatf("memory %0d word %0d lane %0d reads 0x%02h, expected 0x%02h%s", memory, word, lane, state,
                     expected[memory][word][lane], written_before ? ", written one period before" : ""));
    wr_state = new_state;
    @(posedge clk);
    expected[memory][word][lane] = new_state;
    wr_en <= 1'b0;

    last_memory  = memory;
    last_word    = word;
    last_lane    = lane;
    last_written = 1'b1;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int memory;
    int word;
    int lane;

    errors      = 0;
    checked     = 0;
    same_lane   = 0;
    other_lane  = 0;
    rst_n       = 1'b0;
    dp_rst_n    = 1'b0;
    rd_en       = 1'b0;
    rd_memory   = 2'd0;
    rd_word     = 9'd0;
    rd_lane     = 2'd0;
    wr_en       = 1'b0;
    wr_state    = 8'd0;
    clear_start = 1'b0;
    last_memory  = 0;
    last_word    = 0;
    last_lane    = 0;
    last_written = 1'b0;
    void'($urandom(7));

    // Reset and page clear
    repeat (4) @(posedge clk);
    rst_n    <= 1'b1;
    dp_rst_n <= 1'b1;
    @(posedge clk);
    clear_start <= 1'b1;
    @(posedge clk);
    clear_start <= 1'b0;
    @(posedge clk);
    while (clear_busy === 1'b1)
      @(posedge clk);
    if (clear_busy !== 1'b0)
      fail("page clear does not end");
    foreach (expected[m, w, l])
      expected[m][w][l] = 8'd0;

    // Every lane of the first and last word of each memory, read back in the
    // next decision, then the next lane of the same word
    for (int m = 0; m < MEMORIES; m++) begin
      for (int l = 0; l < LANES; l++) begin
        decision(m, 0, l, 8'(8'h11 * (l + 1)));
        decision(m, 0, l, 8'(8'h80 | m << 2 | l));
        decision(m, 0, (l + 1) % LANES, 8'(8'h40 | l));
        decision(m, WORDS - 1, l, 8'(8'hC0 | l));
        decision(m, WORDS - 1, l, 8'(8'h2A ^ l));
      end
    end

    // Random decisions, most of them on the word that the one before wrote
    for (int count = 0; count < DECISIONS; count++) begin
      memory = last_memory;
      word   = last_word;
      lane   = last_lane;
      case ($urandom_range(3, 0))
        0: lane = $urandom_range(LANES - 1, 0);
        1: begin
          memory = $urandom_range(MEMORIES - 1, 0);
          word   = $urandom_range(3, 0) * 170;
          lane   = $urandom_range(LANES - 1, 0);
        end
        default: begin
        end
      endcase
      decision(memory, word, lane, 8'($urandom));
    end

    // Every check must have been made often enough to mean something
    if (same_lane < 1000 || other_lane < 1000)
      fail($sformatf("only %0d reads of the lane and %0d of another lane written one period before", same_lane,
                     other_lane));
    if (bist_fail !== 6'd0)
      fail($sformatf("BIST fail bits 0x%02h with BIST idle", bist_fail));

    if (errors == 0)
      $display("PASS context-sim: %0d decisions at %0.3f ns, %0d reads of the lane and %0d of another lane of the word written one period before",
               checked, period_ns, same_lane, other_lane);
    else
      $display("FAIL context-sim: %0d failed checks", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(period_ns * 3.0 * (DECISIONS + 1000));
    fail("watchdog");
    $display("FAIL context-sim: watchdog");
    $finish;
  end

endmodule
