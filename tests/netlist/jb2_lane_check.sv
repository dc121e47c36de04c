// ----------------------------------------------------------------------------
// jb2_lane_check.sv    lane bank reads against unpruned scores
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// ============================================================================
// Shared records
// ============================================================================

package jb2_lane_check_pkg;

  import jb2_pkg::*;

  typedef struct {
    logic [SLOT_BITS-1:0]  slot;
    int                    true_score;
    bit                    pruned;
  } symbol_t;

  symbol_t  symbols [N_LANES][$];

  longint   window_reads [N_LANES];
  longint   window_wanted [N_LANES];
  longint   window_skipped [N_LANES];
  longint   run_skipped [N_LANES];
  longint   run_wanted [N_LANES];
  int       failures;

  function automatic void fail(input string text);
    failures++;
    $display("LANECHECK FAIL %s", text);
    $error("%s", text);
  endfunction

endpackage

// ============================================================================
// One lane
// ============================================================================

module jb2_lane_check
  import jb2_pkg::*;
  import jb2_lane_check_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                  clk,
  input  logic                  lane_clk,
  input  logic                  dp_rst_n,
  input  logic                  bank_wr_en,
  input  logic [8:0]            bank_wr_addr,
  input  logic [63:0]           bank_wr_data,
  input  logic                  bank_en,
  input  logic                  scan_window,
  input  logic                  scan_read,
  input  logic [3:0]            scan_word,
  input  logic                  active,
  input  logic [SLOT_BITS-1:0]  slot,
  input  logic [63:0]           rdata,
  input  logic [63:0]           broadcast,
  input  logic [5:0]            count_even,
  input  logic [5:0]            count_odd,
  input  logic                  accumulate_valid,
  input  logic                  accumulate_first,
  input  logic                  accumulate_last,
  input  logic                  symbol_active
);

  logic [63:0]           shadow [512];
  real                   window_start;
  real                   window_end;
  bit                    window_given;

  logic [2:0]            wanted_mark;
  logic [2:0]            skipped_mark;
  logic [SLOT_BITS-1:0]  slot_mark [3];
  logic [3:0]            word_mark [3];
  logic [63:0]           word_data [2];
  logic [5:0]            true_even;
  logic [5:0]            true_odd;
  int                    true_sum;
  bit                    any_skip;
  logic [SLOT_BITS-1:0]  symbol_slot;

  function automatic logic [5:0] ones(input logic [31:0] bits);
    ones = '0;
    for (int i = 0; i < 32; i++)
      ones += 6'(bits[i]);
  endfunction

  initial begin
    window_given = $value$plusargs("peak_start_ns=%f", window_start) & $value$plusargs("peak_end_ns=%f", window_end);
  end

  // Bank contents
  always @(posedge clk) begin
    if (bank_wr_en)
      shadow[bank_wr_addr] <= bank_wr_data;
  end

  // Reads in the peak window
  always @(posedge clk) begin
    if (window_given && $realtime >= window_start && $realtime < window_end) begin
      if (bank_en)
        window_reads[LANE]++;
      if (scan_read & active)
        window_wanted[LANE]++;
      if (scan_read & active & ~bank_en)
        window_skipped[LANE]++;
    end
  end

  // Pair pipeline
  // The bank's data comes two cycles after the read, as in the lane, and
  // the shadow word is taken at the read so that a later write cannot
  // change it.
  always @(posedge lane_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      wanted_mark  <= '0;
      skipped_mark <= '0;
    end else begin
      wanted_mark  <= {wanted_mark[1:0], scan_read & active};
      skipped_mark <= {skipped_mark[1:0], scan_read & active & ~bank_en};
      slot_mark[0] <= slot;
      slot_mark[1] <= slot_mark[0];
      slot_mark[2] <= slot_mark[1];
      word_mark[0] <= scan_word;
      word_mark[1] <= word_mark[0];
      word_mark[2] <= word_mark[1];
      word_data[0] <= shadow[{slot, scan_word}];
      word_data[1] <= word_data[0];
      true_even    <= ones(word_data[1][63:32] ^ broadcast[63:32]);
      true_odd     <= ones(word_data[1][31:0] ^ broadcast[31:0]);
      if (scan_read & active)
        run_wanted[LANE]++;
      if (scan_read & active & ~bank_en)
        run_skipped[LANE]++;
    end
  end

  // Read data of the pairs that were read
  always @(posedge lane_clk) begin
    if (dp_rst_n && wanted_mark[1] && !skipped_mark[1] && rdata !== word_data[1])
      fail($sformatf("lane %0d slot %0d pair %0d: bank read %h, shadow holds %h at %0t",
                     LANE, slot_mark[1], word_mark[1], rdata, word_data[1], $realtime));
  end

  // Counts of each pair
  // A skipped pair must count 0 and a read pair its true count.
  always @(posedge lane_clk) begin
    if (dp_rst_n && wanted_mark[2]) begin
      if (skipped_mark[2] && (count_even !== '0 || count_odd !== '0))
        fail($sformatf("lane %0d slot %0d pair %0d: skipped pair counts %0d+%0d, not 0 at %0t",
                       LANE, slot_mark[2], word_mark[2], count_even, count_odd, $realtime));
      if (!skipped_mark[2] && (count_even !== true_even || count_odd !== true_odd))
        fail($sformatf("lane %0d slot %0d pair %0d: read pair counts %0d+%0d, true %0d+%0d at %0t",
                       LANE, slot_mark[2], word_mark[2], count_even, count_odd, true_even, true_odd, $realtime));
    end
  end

  // Unpruned score of each symbol
  always @(posedge lane_clk or negedge dp_rst_n) begin
    int       next_sum;
    bit       next_skip;
    symbol_t  record;
    if (!dp_rst_n) begin
      true_sum <= 0;
      any_skip <= 0;
      symbols[LANE].delete();
    end else begin
      if (scan_window)
        symbols[LANE].delete();
      if (accumulate_valid) begin
        next_sum  = (accumulate_first ? 0 : true_sum) + int'(true_even) + int'(true_odd);
        next_skip = (accumulate_first ? 1'b0 : any_skip) | (wanted_mark[2] & skipped_mark[2]);
        true_sum <= next_sum;
        any_skip <= next_skip;
        if (accumulate_first)
          symbol_slot <= slot_mark[2];
        if (accumulate_last && symbol_active) begin
          record.slot       = accumulate_first ? slot_mark[2] : symbol_slot;
          record.true_score = next_sum;
          record.pruned     = next_skip;
          symbols[LANE].push_back(record);
        end
      end
    end
  end

endmodule

// ============================================================================
// Search result
// ============================================================================

module jb2_search_check
  import jb2_pkg::*;
  import jb2_lane_check_pkg::*;
#(
  parameter int READ_LIMIT = 300
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             state,
  input  logic                   best_valid,
  input  logic [SCORE_BITS-1:0]  best_score,
  input  logic [SLOT_BITS-1:0]   best_slot,
  input  logic [LANE_BITS-1:0]   best_lane
);

  localparam logic [1:0] REDUCE = 2'd2;
  localparam logic [1:0] DECIDE = 2'd3;

  logic [1:0]  last_state;
  int          searches;
  int          pruned_symbols;
  int          scored_symbols;
  int          read_limit;
  bit          window_given;
  real         window_start;
  real         window_end;

  initial begin
    window_given = $value$plusargs("peak_start_ns=%f", window_start) & $value$plusargs("peak_end_ns=%f", window_end);
    if (!$value$plusargs("read_limit=%d", read_limit))
      read_limit = READ_LIMIT;
  end

  // Each search once the reduction has taken every lane
  always @(posedge clk or negedge rst_n) begin
    int  lowest;
    int  count;
    if (!rst_n) begin
      last_state <= '0;
    end else begin
      last_state <= state;
      if (last_state == REDUCE && state == DECIDE) begin
        lowest = -1;
        count  = 0;
        for (int lane = 0; lane < N_LANES; lane++)
          foreach (symbols[lane][index]) begin
            count++;
            if (lowest < 0 || symbols[lane][index].true_score < lowest)
              lowest = symbols[lane][index].true_score;
          end
        searches++;
        scored_symbols += count;
        if (count == 0 && best_valid)
          fail($sformatf("search %0d: no symbol scored, but the result is valid at %0t", searches, $realtime));
        if (count != 0 && (!best_valid || int'(best_score) != lowest))
          fail($sformatf("search %0d: result %0d (valid %0b), lowest unpruned score %0d at %0t",
                         searches, best_score, best_valid, lowest, $realtime));
        for (int lane = 0; lane < N_LANES; lane++)
          foreach (symbols[lane][index]) begin
            if (symbols[lane][index].pruned) begin
              pruned_symbols++;
              if (symbols[lane][index].true_score <= lowest)
                fail($sformatf("search %0d: lane %0d slot %0d was skipped with score %0d, lowest %0d at %0t",
                               searches, lane, symbols[lane][index].slot, symbols[lane][index].true_score, lowest, $realtime));
              if (best_valid && best_lane == LANE_BITS'(lane) && best_slot == symbols[lane][index].slot)
                fail($sformatf("search %0d: the result is lane %0d slot %0d, which was skipped at %0t",
                               searches, lane, best_slot, $realtime));
            end
          end
      end
    end
  end

  // Summary, and the reads of the peak window
  final begin
    longint  skipped = 0;
    longint  wanted = 0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      skipped += run_skipped[lane];
      wanted  += run_wanted[lane];
    end
    $display("LANECHECK searches %0d, symbols %0d, skipped symbols %0d, pairs skipped %0d of %0d",
             searches, scored_symbols, pruned_symbols, skipped, wanted);
    if (window_given) begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        $display("LANECHECK lane %0d peak window %0.0f-%0.0f ns: reads %0d, pairs wanted %0d, skipped %0d",
                 lane, window_start, window_end, window_reads[lane], window_wanted[lane], window_skipped[lane]);
        if (window_reads[lane] > read_limit)
          fail($sformatf("lane %0d reads %0d pairs in the peak window, above %0d", lane, window_reads[lane], read_limit));
        if (window_skipped[lane] == 0)
          fail($sformatf("lane %0d skips no pair in the peak window", lane));
      end
    end
    if (failures == 0)
      $display("LANECHECK PASS");
    else
      $display("LANECHECK FAIL %0d failures", failures);
  end

endmodule

// ============================================================================
// Bound of the search
// ============================================================================

// The bound must never be below the lowest best of the lanes, and once every
// lane has had its turn it must be at or below each best that the lanes held
// N_LANES cycles before.
module jb2_bound_check
  import jb2_pkg::*;
  import jb2_lane_check_pkg::*;
(
  input  logic                               clk,
  input  logic                               dp_rst_n,
  input  logic                               scan_window,
  input  logic                               bound_valid,
  input  logic [SCORE_BITS-1:0]              bound_score,
  input  logic [N_LANES-1:0]                 lane_best_valid,
  input  logic [N_LANES-1:0][SCORE_BITS-1:0] lane_best_score
);

  logic [N_LANES-1:0]                 valid_history [N_LANES];
  logic [N_LANES-1:0][SCORE_BITS-1:0] score_history [N_LANES];
  int                                 since_window;

  always @(posedge clk or negedge dp_rst_n) begin
    int  lowest;
    if (!dp_rst_n) begin
      since_window <= 0;
    end else begin
      lowest = -1;
      for (int lane = 0; lane < N_LANES; lane++)
        if (lane_best_valid[lane] && (lowest < 0 || int'(lane_best_score[lane]) < lowest))
          lowest = int'(lane_best_score[lane]);
      if (bound_valid && (lowest < 0 || int'(bound_score) < lowest))
        fail($sformatf("bound %0d is below the lowest best of the lanes (%0d) at %0t", bound_score, lowest, $realtime));

      if (since_window >= N_LANES)
        for (int lane = 0; lane < N_LANES; lane++)
          if (valid_history[N_LANES - 1][lane] && (!bound_valid || bound_score > score_history[N_LANES - 1][lane]))
            fail($sformatf("bound %0d (valid %0b) is above lane %0d's best of %0d cycles before (%0d) at %0t",
                           bound_score, bound_valid, lane, N_LANES, score_history[N_LANES - 1][lane], $realtime));

      since_window     <= scan_window ? 0 : since_window + 1;
      valid_history[0] <= lane_best_valid;
      score_history[0] <= lane_best_score;
      for (int step = 1; step < N_LANES; step++) begin
        valid_history[step] <= valid_history[step - 1];
        score_history[step] <= score_history[step - 1];
      end
    end
  end

endmodule

// ============================================================================
// Binds
// ============================================================================

bind jb2_match_lane jb2_lane_check #(.LANE(LANE)) u_lane_check (
  .clk              (clk),
  .lane_clk         (lane_clk),
  .dp_rst_n         (dp_rst_n),
  .bank_wr_en       (bank_wr_en),
  .bank_wr_addr     (bank_wr_addr),
  .bank_wr_data     (bank_wr_data),
  .bank_en          (bank_en),
  .scan_window      (scan_window),
  .scan_read        (scan_read),
  .scan_word        (scan_word),
  .active           (active),
  .slot             (slot),
  .rdata            (rdata),
  .broadcast        (broadcast),
  .count_even       (count_even),
  .count_odd        (count_odd),
  .accumulate_valid (accumulate_valid),
  .accumulate_first (accumulate_first),
  .accumulate_last  (accumulate_last),
  .symbol_active    (symbol_active)
);

bind jb2_reduce jb2_search_check u_search_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .state      (state),
  .best_valid (best_valid),
  .best_score (best_score),
  .best_slot  (best_slot),
  .best_lane  (best_lane)
);

bind jb2_search jb2_bound_check u_bound_check (
  .clk             (clk),
  .dp_rst_n        (dp_rst_n),
  .scan_window     (scan_window),
  .bound_valid     (bound_valid),
  .bound_score     (bound_score),
  .lane_best_valid (lane_best_valid),
  .lane_best_score (lane_best_score)
);
