// ----------------------------------------------------------------------------
// jb2_coding.sv    coding side: coder, MQ, contexts, window, emitter
// ----------------------------------------------------------------------------

module jb2_coding
  import jb2_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   dp_rst_n,
  input  logic                   scan_en,

  input  job_t                   job,
  input  logic                   job_valid,
  output logic                   job_ready,

  output logic                   cand_rd_en,
  output logic                   cand_rd_buffer,
  output logic [4:0]             cand_rd_row,
  input  logic [31:0]            cand_rd_data,
  output logic                   cand_release,

  output logic                   ref_rd_en,
  output logic [LANE_BITS-1:0]   ref_rd_bank,
  output logic [SLOT_BITS-1:0]   ref_rd_slot,
  output logic [3:0]             ref_rd_word,
  input  logic [63:0]            ref_rd_data,
  input  logic                   ref_rd_valid,

  output logic [SYMBOL_BITS-1:0] size_rd_symbol,
  input  logic [4:0]             size_rd_width_m1,
  input  logic [4:0]             size_rd_height_m1,
  input  logic [LANE_BITS-1:0]   size_rd_bank,
  input  logic [SLOT_BITS-1:0]   size_rd_slot,

  input  logic [7:0]             code_byte,
  input  logic                   code_byte_valid,
  output logic                   code_byte_ready,
  output logic                   decode_done,
  output logic                   coder_idle,
  input  logic [SYMBOL_BITS-1:0] symbol_count,

  output logic [15:0]            oq_data,
  output logic                   oq_valid,
  input  logic                   oq_ready,

  output logic                   end_done,
  output logic                   page_open,
  output logic                   page_decode,
  output logic [15:0]            instances,
  output logic [15:0]            unmatched,
  // A decoded ID at or above SYMBOLS is reported as IRQ bit 3
  output logic                   id_range,

  input  bist_cmd_t              bist_cmd,
  input  logic [5:0]             bist_sel,
  output logic [5:0]             bist_fail
);

  // Coder to context memory
  logic       context_rd_en;
  logic [1:0] context_rd_memory;
  logic [8:0] context_rd_word;
  logic [1:0] context_rd_lane;
  logic [7:0] context_state;
  logic       context_wr_en;
  logic [7:0] context_wr_state;
  logic       context_clear_start;
  logic       context_clear_busy;

  // Coder to MQ coder
  logic       mq_encode_start;
  logic       mq_decode_start;
  logic       mq_decode_stop;
  logic       mq_access;
  logic       mq_decide;
  logic       mq_bit;
  logic       mq_flush;
  logic       mq_bit_out;
  logic       mq_ready;
  logic       mq_busy;
  logic       end_waiting;
  logic       byte_empty;
  logic       data_end;
  logic [7:0] mq_byte;
  logic       mq_byte_valid;
  logic       mq_byte_ready;

  // Coder to reference window
  logic                 ref_start;
  logic [LANE_BITS-1:0] ref_bank;
  logic [SLOT_BITS-1:0] ref_slot;
  logic signed [7:0]    ref_dx;
  logic signed [7:0]    ref_dy;
  logic [4:0]           ref_height_m1;
  logic                 ref_row_ready;
  logic                 ref_advance_pixel;
  logic                 ref_advance_row;
  logic [5:0]           ref_pixel_bits;
  logic [5:0]           ref_row_bits;

  // Coder to emitter
  logic             item_valid;
  logic             item_done;
  logic [1:0]       item_kind;
  logic [3:0][15:0] item_words;
  logic             item_buffer;
  logic             emit_idle;

  // Candidate reads of the coder and of the emitter
  logic       coder_cand_en;
  logic       coder_cand_buffer;
  logic [4:0] coder_cand_row;
  logic       coder_release;
  logic       emit_cand_en;
  logic       emit_cand_buffer;
  logic [4:0] emit_cand_row;
  logic       emit_release;

  logic coder_side_idle;
  logic gclk;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  // The context memories stay on clk: their wrappers gate the SRAM clocks,
  // and the page clear and BIST run on them.

  assign coder_idle = coder_side_idle & emit_idle & ~mq_busy & ~context_clear_busy
                    & ~end_done & ~emit_release;

  jb2_clock_gate u_gate (
    .clk         (clk),
    .enable      (job_valid | ~coder_idle),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  jb2_coder u_coder (
    .clk               (gclk),
    .rst_n             (dp_rst_n),
    .job               (job),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .symbol_count      (symbol_count),
    .cand_rd_en        (coder_cand_en),
    .cand_rd_buffer    (coder_cand_buffer),
    .cand_rd_row       (coder_cand_row),
    .cand_rd_data      (cand_rd_data),
    .cand_release      (coder_release),
    .size_rd_symbol    (size_rd_symbol),
    .size_rd_width_m1  (size_rd_width_m1),
    .size_rd_height_m1 (size_rd_height_m1),
    .size_rd_bank      (size_rd_bank),
    .size_rd_slot      (size_rd_slot),
    .ref_start         (ref_start),
    .ref_bank          (ref_bank),
    .ref_slot          (ref_slot),
    .ref_dx            (ref_dx),
    .ref_dy            (ref_dy),
    .ref_height_m1     (ref_height_m1),
    .ref_row_ready     (ref_row_ready),
    .ref_advance_pixel (ref_advance_pixel),
    .ref_advance_row   (ref_advance_row),
    .ref_pixel_bits    (ref_pixel_bits),
    .ref_row_bits      (ref_row_bits),
    .context_rd_en         (context_rd_en),
    .context_rd_memory     (context_rd_memory),
    .context_rd_word       (context_rd_word),
    .context_rd_lane       (context_rd_lane),
    .context_wr_en         (context_wr_en),
    .context_clear_start   (context_clear_start),
    .context_clear_busy    (context_clear_busy),
    .mq_encode_start   (mq_encode_start),
    .mq_decode_start   (mq_decode_start),
    .mq_decode_stop    (mq_decode_stop),
    .mq_access         (mq_access),
    .mq_decide         (mq_decide),
    .mq_bit            (mq_bit),
    .mq_flush          (mq_flush),
    .mq_bit_out        (mq_bit_out),
    .mq_ready          (mq_ready),
    .mq_busy           (mq_busy),
    .item_valid        (item_valid),
    .item_done         (item_done),
    .item_kind         (item_kind),
    .item_words        (item_words),
    .item_buffer       (item_buffer),
    .emit_idle         (emit_idle),
    .decode_done       (decode_done),
    .page_open         (page_open),
    .page_decode       (page_decode),
    .instances         (instances),
    .unmatched         (unmatched),
    // A decoded ID at or above SYMBOLS is reported as IRQ bit 3
    .id_range          (id_range),
    .end_waiting       (end_waiting),
    .idle              (coder_side_idle)
  );

  // --------------------------------------------------------------------------
  // End of the coded data (release 3.1)
  // --------------------------------------------------------------------------
  // Coded data that runs out without a marker left the decoder waiting for
  // CODE records that never come, with the END record waiting behind it
  // (finding F2). data_end is set when an END record waits in the coder's
  // slot while the decoder runs with no code byte held: no more code bytes
  // can come, so the decoder reads 1 bits from then on, as it does past a
  // marker (T.88 annex E), the region completes with its SBNUMINSTANCES
  // instances, and the END record is then taken as before. The register is
  // on the ungated clock and is cleared when the decoding stops and by the
  // datapath reset and rst_n.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      data_end <= 1'b0;
    end else if (mq_decode_stop) begin
      data_end <= 1'b0;
    end else if (end_waiting & byte_empty) begin
      data_end <= 1'b1;
    end
  end

  jb2_mq u_mq (
    .clk             (gclk),
    .rst_n           (dp_rst_n),
    .decode          (page_decode),
    .encode_start    (mq_encode_start),
    .decode_start    (mq_decode_start),
    .decode_stop     (mq_decode_stop),
    .access          (mq_access),
    .decide          (mq_decide),
    .state           (context_state),
    .bit_in          (mq_bit),
    .new_state       (context_wr_state),
    .bit_out         (mq_bit_out),
    .ready           (mq_ready),
    .flush           (mq_flush),
    .busy            (mq_busy),
    .out_byte        (mq_byte),
    .out_valid       (mq_byte_valid),
    .out_ready       (mq_byte_ready),
    .code_byte       (code_byte),
    .code_byte_valid (code_byte_valid),
    .code_byte_ready (code_byte_ready),
    .byte_empty      (byte_empty),
    .data_end        (data_end)
  );

  jb2_context u_context (
    .clk         (clk),
    .rst_n       (rst_n),
    .dp_rst_n    (dp_rst_n),
    .scan_en     (scan_en),
    .rd_en       (context_rd_en),
    .rd_memory   (context_rd_memory),
    .rd_word     (context_rd_word),
    .rd_lane     (context_rd_lane),
    .state       (context_state),
    .wr_en       (context_wr_en),
    .wr_state    (context_wr_state),
    .clear_start (context_clear_start),
    .clear_busy  (context_clear_busy),
    .bist_cmd    (bist_cmd),
    .bist_sel    (bist_sel),
    .bist_fail   (bist_fail)
  );

  jb2_reference u_reference (
    .clk           (gclk),
    .rst_n         (dp_rst_n),
    .start         (ref_start),
    .bank          (ref_bank),
    .slot          (ref_slot),
    .dx            (ref_dx),
    .dy            (ref_dy),
    .height_m1     (ref_height_m1),
    .row_ready     (ref_row_ready),
    .advance_pixel (ref_advance_pixel),
    .advance_row   (ref_advance_row),
    .pixel_bits    (ref_pixel_bits),
    .row_bits      (ref_row_bits),
    .ref_rd_en     (ref_rd_en),
    .ref_rd_bank   (ref_rd_bank),
    .ref_rd_slot   (ref_rd_slot),
    .ref_rd_word   (ref_rd_word),
    .ref_rd_data   (ref_rd_data),
    .ref_rd_valid  (ref_rd_valid)
  );

  jb2_emit u_emit (
    .clk            (gclk),
    .rst_n          (dp_rst_n),
    .code_byte      (mq_byte),
    .code_valid     (mq_byte_valid),
    .code_ready     (mq_byte_ready),
    .item_valid     (item_valid),
    .item_done      (item_done),
    .item_kind      (item_kind),
    .item_words     (item_words),
    .item_buffer    (item_buffer),
    .cand_rd_en     (emit_cand_en),
    .cand_rd_buffer (emit_cand_buffer),
    .cand_rd_row    (emit_cand_row),
    .cand_rd_data   (cand_rd_data),
    .cand_release   (emit_release),
    .oq_data        (oq_data),
    .oq_valid       (oq_valid),
    .oq_ready       (oq_ready),
    .end_done       (end_done),
    .idle           (emit_idle)
  );

  // The emitter reads a candidate buffer only for an unmatched component,
  // while the coder is stopped
  assign cand_rd_en     = coder_cand_en | emit_cand_en;
  assign cand_rd_buffer = emit_cand_en ? emit_cand_buffer : coder_cand_buffer;
  assign cand_rd_row    = emit_cand_en ? emit_cand_row : coder_cand_row;
  assign cand_release   = coder_release | emit_release;

endmodule
