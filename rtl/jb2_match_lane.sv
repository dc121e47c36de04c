// ----------------------------------------------------------------------------
// jb2_match_lane.sv    one dictionary bank, its size table and scorer
// ----------------------------------------------------------------------------

module jb2_match_lane
  import jb2_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   dp_rst_n,
  input  logic                   scan_en,

  input  logic                   bank_wr_en,
  input  logic [8:0]             bank_wr_addr,
  input  logic [63:0]            bank_wr_data,
  input  logic                   size_wr_en,
  input  logic [SLOT_BITS-1:0]   size_wr_slot,
  input  logic [4:0]             size_wr_width_m1,
  input  logic [4:0]             size_wr_height_m1,
  input  logic [SLOT_BITS:0]     next_slot,
  input  logic [LANE_BITS-1:0]   next_bank,

  input  logic [4:0]             comp_width_m1,
  input  logic [4:0]             comp_height_m1,
  input  logic [4:0]             window_low,
  input  logic [4:0]             window_high,
  input  logic                   scan_busy,
  input  logic                   scan_window,
  input  logic                   scan_pick,
  input  logic                   scan_read,
  input  logic [3:0]             scan_word,
  input  logic                   count_valid,
  input  logic                   count_first,
  input  logic                   count_last,
  input  logic [63:0]            broadcast,
  input  logic                   bound_valid,
  input  logic [SCORE_BITS-1:0]  bound_score,
  output logic                   more,
  output logic                   best_valid,
  output logic [SCORE_BITS-1:0]  best_score,
  output logic                   best_differs,
  output logic [SLOT_BITS-1:0]   best_slot,
  output logic [4:0]             best_width_m1,
  output logic [4:0]             best_height_m1,

  input  logic                   ref_rd_en,
  input  logic [LANE_BITS-1:0]   ref_rd_bank,
  input  logic [SLOT_BITS-1:0]   ref_rd_slot,
  input  logic [3:0]             ref_rd_word,
  output logic [63:0]            rdata,
  input  logic [SLOT_BITS-1:0]   lookup_slot,
  output logic [4:0]             lookup_width_m1,
  output logic [4:0]             lookup_height_m1,

  input  bist_cmd_t              bist_cmd,
  input  logic                   bist_sel,
  output logic                   bist_fail
);

  logic                    lane_clk;
  logic                    active;
  logic                    ref_select;
  logic                    bank_en;
  logic [8:0]              bank_addr;
  logic [4:0]              width_table [BANK_SYMBOLS];
  logic [4:0]              height_table [BANK_SYMBOLS];
  logic [SLOT_BITS:0]      lane_loaded;
  logic [SLOT_BITS:0]      probe_end;
  logic [SLOT_BITS:0]      probe;
  logic                    probe_left;
  logic [SLOT_BITS-1:0]    table_slot;
  logic [4:0]              probe_width_m1;
  logic [4:0]              probe_height_m1;
  logic                    probe_differs;
  logic                    probing;
  logic                    probe_hit;
  logic                    next_valid;
  logic [SLOT_BITS-1:0]    next_slot_found;
  logic                    next_differs;
  logic                    pick_valid;
  logic [SLOT_BITS-1:0]    pick_slot;
  logic                    pick_differs;
  logic [SLOT_BITS-1:0]    slot;
  logic                    slot_differs;
  logic                    word_used;
  logic [1:0]              skip_mark;
  logic                    sum_over;
  logic [63:0]             difference;
  logic [5:0]              count_even;
  logic [5:0]              count_odd;
  logic                    accumulate_valid;
  logic                    accumulate_first;
  logic                    accumulate_last;
  logic [6:0]              pair_count;
  logic [SCORE_BITS-1:0]   accumulated;
  logic [SCORE_BITS-1:0]   accumulated_next;
  logic                    symbol_active;
  logic [SLOT_BITS-1:0]    symbol_slot;
  logic                    symbol_differs;
  logic                    result_valid;
  logic [SCORE_BITS-1:0]   result_score;
  logic                    better;

  // Population count of one row, as an adder tree
  function automatic logic [5:0] popcount32(input logic [31:0] bits);
    logic [1:0] sum2 [16];
    logic [2:0] sum4 [8];
    logic [3:0] sum8 [4];
    logic [4:0] sum16 [2];
    for (int i = 0; i < 16; i++) begin
      sum2[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      sum4[i] = {1'b0, sum2[2*i]} + {1'b0, sum2[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      sum8[i] = {1'b0, sum4[2*i]} + {1'b0, sum4[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      sum16[i] = {1'b0, sum8[2*i]} + {1'b0, sum8[2*i+1]};
    end
    return {1'b0, sum16[0]} + {1'b0, sum16[1]};
  endfunction

  // ==========================================================================
  // Bank port
  // ==========================================================================

  jb2_clock_gate u_gate (
    .clk         (clk),
    .enable      (scan_busy),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  // Reference reads come straight from the coding side so that their data
  // returns three cycles later. The search is stalled in that cycle.
  // From the fifth row pair on, the accumulator holds the symbol's own
  // partial score. Once that is above the lowest best of all lanes the
  // symbol can no longer win, so the bank is not read for its other pairs
  // and their counts are forced to 0. The search's result is unchanged.
  assign ref_select = ref_rd_en & (ref_rd_bank == LANE_BITS'(LANE));
  assign word_used  = ~(sum_over & (scan_word[3:2] != 2'd0));
  assign bank_en    = ref_select | bank_wr_en | (scan_read & active & word_used);

  always_comb begin
    if (bank_wr_en) begin
      bank_addr = bank_wr_addr;
    end else if (ref_select) begin
      bank_addr = {ref_rd_slot, ref_rd_word};
    end else begin
      bank_addr = {slot, scan_word};
    end
  end

  jb2_sram_1p512x64 u_bank (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .en        (bank_en),
    .write     (bank_wr_en),
    .addr      (bank_addr),
    .wdata     (bank_wr_data),
    .rdata     (rdata),
    .bist_cmd  (bist_cmd),
    .bist_sel  (bist_sel),
    .bist_fail (bist_fail)
  );

  // ==========================================================================
  // Size table
  // ==========================================================================

  // Each entry is written once a page, so it has its own clock gate in place
  // of a hold multiplexer on every bit.
  for (genvar entry = 0; entry < BANK_SYMBOLS; entry++) begin : g_entry
    logic       entry_clk;
    logic [4:0] entry_width_m1;
    logic [4:0] entry_height_m1;

    jb2_clock_gate u_gate (
      .clk         (clk),
      .enable      (size_wr_en & (size_wr_slot == SLOT_BITS'(entry))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_width_m1  <= size_wr_width_m1;
      entry_height_m1 <= size_wr_height_m1;
    end

    assign width_table[entry]  = entry_width_m1;
    assign height_table[entry] = entry_height_m1;
  end

  assign lookup_width_m1  = width_table[lookup_slot];
  assign lookup_height_m1 = height_table[lookup_slot];

  // ==========================================================================
  // Candidate probe
  // ==========================================================================

  // One slot a cycle is checked against the height window, which keeps a
  // candidate ready well inside the 16 cycles of a symbol. Once every slot
  // has been probed, the same multiplexer gives the size of the best symbol.
  assign lane_loaded     = next_slot + SLOT_BITS'(LANE_BITS'(LANE) < next_bank);
  assign table_slot      = probe_left ? probe[SLOT_BITS-1:0] : best_slot;
  assign probe_width_m1  = width_table[table_slot];
  assign probe_height_m1 = height_table[table_slot];
  assign probe_differs   = (probe_width_m1 != comp_width_m1) | (probe_height_m1 != comp_height_m1);
  assign probing         = ~next_valid & probe_left;
  assign probe_hit       = probing & (probe_height_m1 >= window_low) & (probe_height_m1 <= window_high);
  assign best_width_m1   = probe_width_m1;
  assign best_height_m1  = probe_height_m1;

  always_comb begin
    if (next_valid) begin
      pick_valid   = 1'b1;
      pick_slot    = next_slot_found;
      pick_differs = next_differs;
    end else begin
      pick_valid   = probe_hit;
      pick_slot    = probe[SLOT_BITS-1:0];
      pick_differs = probe_differs;
    end
  end

  always_ff @(posedge lane_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      probe           <= '0;
      probe_end       <= '0;
      probe_left      <= 1'b0;
      next_valid      <= 1'b0;
      next_slot_found <= '0;
      next_differs    <= 1'b0;
      active          <= 1'b0;
      slot            <= '0;
      slot_differs    <= 1'b0;
    end else if (scan_window) begin
      probe      <= '0;
      probe_end  <= lane_loaded;
      probe_left <= lane_loaded != '0;
      next_valid <= 1'b0;
    end else begin
      if (probing) begin
        probe      <= probe + 1'b1;
        probe_left <= probe + 1'b1 != probe_end;
      end
      if (scan_pick) begin
        next_valid   <= 1'b0;
        active       <= pick_valid;
        slot         <= pick_slot;
        slot_differs <= pick_differs;
      end else if (probe_hit) begin
        next_valid      <= 1'b1;
        next_slot_found <= probe[SLOT_BITS-1:0];
        next_differs    <= probe_differs;
      end
    end
  end

  // A lane has work left while it scores a symbol, holds the next one or
  // still has slots to probe.
  assign more = active | next_valid | probe_left;

  // ==========================================================================
  // Score
  // ==========================================================================

  // Population counts
  assign difference = rdata ^ broadcast;

  always_ff @(posedge lane_clk) begin
    count_even <= skip_mark[1] ? '0 : popcount32(difference[63:32]);
    count_odd  <= skip_mark[1] ? '0 : popcount32(difference[31:0]);
  end

  // Each lane keeps its own copy of the step marks, so that the candidate
  // unit's marks drive one flip-flop a lane rather than every accumulator.
  always_ff @(posedge lane_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      accumulate_valid <= 1'b0;
      accumulate_first <= 1'b0;
      accumulate_last  <= 1'b0;
      skip_mark        <= '0;
    end else begin
      accumulate_valid <= count_valid;
      accumulate_first <= count_first;
      accumulate_last  <= count_last;
      skip_mark        <= {skip_mark[0], scan_read & active & ~word_used};
    end
  end

  // Sum and accumulate
  assign pair_count       = {1'b0, count_even} + {1'b0, count_odd};
  assign accumulated_next = (accumulate_first ? '0 : accumulated) + SCORE_BITS'(pair_count);

  always_ff @(posedge lane_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      accumulated    <= '0;
      sum_over       <= 1'b0;
      symbol_active  <= 1'b0;
      symbol_slot    <= '0;
      symbol_differs <= 1'b0;
      result_valid   <= 1'b0;
      result_score   <= '0;
    end else begin
      if (accumulate_valid) begin
        accumulated <= accumulated_next;
        sum_over    <= bound_valid & (accumulated_next > bound_score);
      end
      if (accumulate_valid & accumulate_first) begin
        symbol_active  <= active;
        symbol_slot    <= slot;
        symbol_differs <= slot_differs;
      end
      result_valid <= accumulate_valid & accumulate_last & symbol_active;
      result_score <= accumulated_next;
    end
  end

  // ==========================================================================
  // Best of the lane
  // ==========================================================================

  // The symbol registers change one cycle after a result, so the compare
  // below still sees the symbol that the result belongs to.
  assign better = ~best_valid | ({result_score, symbol_differs} < {best_score, best_differs});

  always_ff @(posedge lane_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      best_valid   <= 1'b0;
      best_score   <= '0;
      best_differs <= 1'b0;
      best_slot    <= '0;
    end else if (scan_window) begin
      best_valid <= 1'b0;
    end else if (result_valid & better) begin
      best_valid   <= 1'b1;
      best_score   <= result_score;
      best_differs <= symbol_differs;
      best_slot    <= symbol_slot;
    end
  end

endmodule
