// ----------------------------------------------------------------------------
// jb2_search.sv    search side: parser, candidates, lanes, reduction
// ----------------------------------------------------------------------------

module jb2_search
  import jb2_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   dp_rst_n,
  input  logic                   scan_en,

  input  logic [15:0]            iq_data,
  input  logic                   iq_valid,
  output logic                   iq_ready,
  input  logic [SCORE_BITS-1:0]  threshold,

  output job_t                   job,
  output logic                   job_valid,
  input  logic                   job_ready,
  input  logic                   cand_rd_en,
  input  logic                   cand_rd_buffer,
  input  logic [4:0]             cand_rd_row,
  output logic [31:0]            cand_rd_data,
  input  logic                   cand_release,
  input  logic                   ref_rd_en,
  input  logic [LANE_BITS-1:0]   ref_rd_bank,
  input  logic [SLOT_BITS-1:0]   ref_rd_slot,
  input  logic [3:0]             ref_rd_word,
  output logic [63:0]            ref_rd_data,
  output logic                   ref_rd_valid,
  input  logic [SYMBOL_BITS-1:0] size_rd_symbol,
  output logic [4:0]             size_rd_width_m1,
  output logic [4:0]             size_rd_height_m1,
  output logic [LANE_BITS-1:0]   size_rd_bank,
  output logic [SLOT_BITS-1:0]   size_rd_slot,
  output logic [7:0]             code_byte,
  output logic                   code_byte_valid,
  input  logic                   code_byte_ready,
  input  logic                   decode_done,
  input  logic                   coder_idle,
  output logic [SYMBOL_BITS-1:0] symbol_count,

  output logic                   busy,
  output logic                   bad_record,
  output logic                   overflow,

  input  bist_cmd_t              bist_cmd,
  input  logic [5:0]             bist_sel,
  output logic [5:0]             bist_fail
);

  // Parser outputs
  logic [N_LANES-1:0]     bank_wr_lane;
  logic [8:0]             bank_wr_addr;
  logic [63:0]            pair_data;
  logic [N_LANES-1:0]     size_wr_lane;
  logic [SLOT_BITS-1:0]   size_wr_slot;
  logic [4:0]             record_width_m1;
  logic [4:0]             record_height_m1;
  logic [SLOT_BITS:0]     next_slot;
  logic [LANE_BITS-1:0]   next_bank;
  logic                   load_valid;
  logic                   load_buffer;
  logic                   search_valid;
  logic                   search_ready;
  logic [15:0]            comp_x;
  logic [15:0]            comp_y;
  logic                   record_job_valid;
  logic                   record_job_ready;
  logic [1:0]             record_job_kind;
  logic                   record_job_decode;
  logic [1:0]             record_job_log_strips;
  logic [15:0]            record_job_instances;
  logic                   parser_busy;

  // Search control
  logic                   start;
  logic                   comp_buffer;
  logic [4:0]             comp_width_m1;
  logic [4:0]             comp_height_m1;
  logic [4:0]             window_low;
  logic [4:0]             window_high;
  logic                   search_done;
  logic                   search_idle;
  logic                   reduce_busy;
  logic                   any_active;
  logic                   scan_busy;
  logic                   scan_window;
  logic                   scan_pick;
  logic                   scan_read;
  logic [3:0]             scan_word;
  logic                   count_valid;
  logic                   count_first;
  logic                   count_last;
  logic [63:0]            broadcast;
  logic [SLOT_BITS-1:0]   lookup_slot;

  // Lane results
  logic [N_LANES-1:0]                 lane_more;
  logic [N_LANES-1:0]                 lane_best_valid;
  logic [N_LANES-1:0][SCORE_BITS-1:0] lane_best_score;
  logic [N_LANES-1:0]                 lane_best_differs;
  logic [N_LANES-1:0][SLOT_BITS-1:0]  lane_best_slot;
  logic [N_LANES-1:0][4:0]            lane_best_width_m1;
  logic [N_LANES-1:0][4:0]            lane_best_height_m1;
  logic [N_LANES-1:0][63:0]           lane_rdata;
  logic [N_LANES-1:0][4:0]            lane_lookup_width_m1;
  logic [N_LANES-1:0][4:0]            lane_lookup_height_m1;

  logic                               bound_valid;
  logic [SCORE_BITS-1:0]              bound_score;
  logic [LANE_BITS-1:0]               bound_lane;

  assign any_active = |lane_more;
  assign busy       = parser_busy | reduce_busy;

  jb2_parser u_parser (
    .clk                   (clk),
    .rst_n                 (dp_rst_n),
    .iq_data               (iq_data),
    .iq_valid              (iq_valid),
    .iq_ready              (iq_ready),
    .coder_idle            (coder_idle),
    .job_taken             (job_valid & job_ready),
    .cand_release          (cand_release),
    .decode_done           (decode_done),
    .search_idle           (search_idle),
    .bank_wr_lane          (bank_wr_lane),
    .bank_wr_addr          (bank_wr_addr),
    .pair_data             (pair_data),
    .size_wr_lane          (size_wr_lane),
    .size_wr_slot          (size_wr_slot),
    .record_width_m1       (record_width_m1),
    .record_height_m1      (record_height_m1),
    .next_slot             (next_slot),
    .next_bank             (next_bank),
    .symbol_count          (symbol_count),
    .load_valid            (load_valid),
    .load_buffer           (load_buffer),
    .search_valid          (search_valid),
    .search_ready          (search_ready),
    .comp_x                (comp_x),
    .comp_y                (comp_y),
    .record_job_valid      (record_job_valid),
    .record_job_ready      (record_job_ready),
    .record_job_kind       (record_job_kind),
    .record_job_decode     (record_job_decode),
    .record_job_log_strips (record_job_log_strips),
    .record_job_instances  (record_job_instances),
    .code_byte             (code_byte),
    .code_byte_valid       (code_byte_valid),
    .code_byte_ready       (code_byte_ready),
    .busy                  (parser_busy),
    .bad_record            (bad_record),
    .overflow              (overflow)
  );

  jb2_candidate u_candidate (
    .clk            (clk),
    .rst_n          (dp_rst_n),
    .scan_en        (scan_en),
    .load_valid     (load_valid),
    .load_buffer    (load_buffer),
    .load_pair      (pair_data),
    .start          (start),
    .start_buffer   (comp_buffer),
    .ref_rd_en      (ref_rd_en),
    .any_active     (any_active),
    .scan_busy      (scan_busy),
    .scan_window    (scan_window),
    .scan_pick      (scan_pick),
    .scan_read      (scan_read),
    .scan_word      (scan_word),
    .count_valid    (count_valid),
    .count_first    (count_first),
    .count_last     (count_last),
    .broadcast      (broadcast),
    .search_done    (search_done),
    .cand_rd_en     (cand_rd_en),
    .cand_rd_buffer (cand_rd_buffer),
    .cand_rd_row    (cand_rd_row),
    .cand_rd_data   (cand_rd_data)
  );

  // Bound on the search's best score
  // A symbol whose partial score is above it can no longer win the search,
  // so its lane stops reading it. The bound takes one lane's best a cycle
  // in turn, and best scores only fall during a search, so it is never below
  // the lowest of them.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      bound_lane  <= '0;
      bound_valid <= 1'b0;
      bound_score <= '0;
    end else begin
      bound_lane <= (bound_lane == LANE_BITS'(N_LANES - 1)) ? '0 : bound_lane + 1'b1;
      if (scan_window) begin
        bound_valid <= 1'b0;
      end else if (lane_best_valid[bound_lane] & (~bound_valid | (lane_best_score[bound_lane] < bound_score))) begin
        bound_valid <= 1'b1;
        bound_score <= lane_best_score[bound_lane];
      end
    end
  end

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane
    jb2_match_lane #(
      .LANE (lane)
    ) u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .dp_rst_n          (dp_rst_n),
      .scan_en           (scan_en),
      .bank_wr_en        (bank_wr_lane[lane]),
      .bank_wr_addr      (bank_wr_addr),
      .bank_wr_data      (pair_data),
      .size_wr_en        (size_wr_lane[lane]),
      .size_wr_slot      (size_wr_slot),
      .size_wr_width_m1  (record_width_m1),
      .size_wr_height_m1 (record_height_m1),
      .next_slot         (next_slot),
      .next_bank         (next_bank),
      .comp_width_m1     (comp_width_m1),
      .comp_height_m1    (comp_height_m1),
      .window_low        (window_low),
      .window_high       (window_high),
      .scan_busy         (scan_busy),
      .scan_window       (scan_window),
      .scan_pick         (scan_pick),
      .scan_read         (scan_read),
      .scan_word         (scan_word),
      .count_valid       (count_valid),
      .count_first       (count_first),
      .count_last        (count_last),
      .broadcast         (broadcast),
      .bound_valid       (bound_valid),
      .bound_score       (bound_score),
      .more              (lane_more[lane]),
      .best_valid        (lane_best_valid[lane]),
      .best_score        (lane_best_score[lane]),
      .best_differs      (lane_best_differs[lane]),
      .best_slot         (lane_best_slot[lane]),
      .best_width_m1     (lane_best_width_m1[lane]),
      .best_height_m1    (lane_best_height_m1[lane]),
      .ref_rd_en         (ref_rd_en),
      .ref_rd_bank       (ref_rd_bank),
      .ref_rd_slot       (ref_rd_slot),
      .ref_rd_word       (ref_rd_word),
      .rdata             (lane_rdata[lane]),
      .lookup_slot       (lookup_slot),
      .lookup_width_m1   (lane_lookup_width_m1[lane]),
      .lookup_height_m1  (lane_lookup_height_m1[lane]),
      .bist_cmd          (bist_cmd),
      .bist_sel          (bist_sel[lane]),
      .bist_fail         (bist_fail[lane])
    );
  end

  // Banks that this lane count leaves out
  for (genvar lane = N_LANES; lane < 6; lane++) begin : g_absent
    assign bist_fail[lane] = 1'b0;
  end

  jb2_reduce u_reduce (
    .clk                   (clk),
    .rst_n                 (dp_rst_n),
    .search_valid          (search_valid),
    .search_ready          (search_ready),
    .search_buffer         (load_buffer),
    .search_x              (comp_x),
    .search_y              (comp_y),
    .search_width_m1       (record_width_m1),
    .search_height_m1      (record_height_m1),
    .threshold             (threshold),
    .start                 (start),
    .comp_buffer           (comp_buffer),
    .comp_width_m1         (comp_width_m1),
    .comp_height_m1        (comp_height_m1),
    .window_low            (window_low),
    .window_high           (window_high),
    .search_done           (search_done),
    .lane_best_valid       (lane_best_valid),
    .lane_best_score       (lane_best_score),
    .lane_best_differs     (lane_best_differs),
    .lane_best_slot        (lane_best_slot),
    .lane_best_width_m1    (lane_best_width_m1),
    .lane_best_height_m1   (lane_best_height_m1),
    .record_job_valid      (record_job_valid),
    .record_job_ready      (record_job_ready),
    .record_job_kind       (record_job_kind),
    .record_job_decode     (record_job_decode),
    .record_job_log_strips (record_job_log_strips),
    .record_job_instances  (record_job_instances),
    .job                   (job),
    .job_valid             (job_valid),
    .job_ready             (job_ready),
    .search_idle           (search_idle),
    .busy                  (reduce_busy),
    .ref_rd_en             (ref_rd_en),
    .ref_rd_bank           (ref_rd_bank),
    .lane_rdata            (lane_rdata),
    .ref_rd_data           (ref_rd_data),
    .ref_rd_valid          (ref_rd_valid),
    .size_rd_symbol        (size_rd_symbol),
    .symbol_count          (symbol_count),
    .lookup_slot           (lookup_slot),
    .lane_lookup_width_m1  (lane_lookup_width_m1),
    .lane_lookup_height_m1 (lane_lookup_height_m1),
    .size_rd_width_m1      (size_rd_width_m1),
    .size_rd_height_m1     (size_rd_height_m1),
    .size_rd_bank          (size_rd_bank),
    .size_rd_slot          (size_rd_slot)
  );

endmodule
