// ----------------------------------------------------------------------------
// jb2_coder.sv    instance sequence of the text region coder
// ----------------------------------------------------------------------------

module jb2_coder
  import jb2_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  job_t                   job,
  input  logic                   job_valid,
  output logic                   job_ready,
  input  logic [SYMBOL_BITS-1:0] symbol_count,

  output logic                   cand_rd_en,
  output logic                   cand_rd_buffer,
  output logic [4:0]             cand_rd_row,
  input  logic [31:0]            cand_rd_data,
  output logic                   cand_release,

  output logic [SYMBOL_BITS-1:0] size_rd_symbol,
  input  logic [4:0]             size_rd_width_m1,
  input  logic [4:0]             size_rd_height_m1,
  input  logic [LANE_BITS-1:0]   size_rd_bank,
  input  logic [SLOT_BITS-1:0]   size_rd_slot,

  output logic                   ref_start,
  output logic [LANE_BITS-1:0]   ref_bank,
  output logic [SLOT_BITS-1:0]   ref_slot,
  output logic signed [7:0]      ref_dx,
  output logic signed [7:0]      ref_dy,
  output logic [4:0]             ref_height_m1,
  input  logic                   ref_row_ready,
  output logic                   ref_advance_pixel,
  output logic                   ref_advance_row,
  input  logic [5:0]             ref_pixel_bits,
  input  logic [5:0]             ref_row_bits,

  output logic                   context_rd_en,
  output logic [1:0]             context_rd_memory,
  output logic [8:0]             context_rd_word,
  output logic [1:0]             context_rd_lane,
  output logic                   context_wr_en,
  output logic                   context_clear_start,
  input  logic                   context_clear_busy,

  output logic                   mq_encode_start,
  output logic                   mq_decode_start,
  output logic                   mq_decode_stop,
  output logic                   mq_access,
  output logic                   mq_decide,
  output logic                   mq_bit,
  output logic                   mq_flush,
  input  logic                   mq_bit_out,
  input  logic                   mq_ready,
  input  logic                   mq_busy,

  output logic                   item_valid,
  input  logic                   item_done,
  output logic [1:0]             item_kind,
  output logic [3:0][15:0]       item_words,
  output logic                   item_buffer,
  input  logic                   emit_idle,

  output logic                   decode_done,
  output logic                   page_open,
  output logic                   page_decode,
  output logic [15:0]            instances,
  output logic [15:0]            unmatched,
  // A decoded ID at or above SYMBOLS is reported as IRQ bit 3
  output logic                   id_range,
  // Release 3.1: an END record waits in the job slot
  output logic                   end_waiting,
  output logic                   idle
);

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------

  // Procedure steps of an instance, in coding order
  localparam logic [3:0] SEQ_INIT_DT = 4'd0;
  localparam logic [3:0] SEQ_OOB_DS  = 4'd1;
  localparam logic [3:0] SEQ_DT      = 4'd2;
  localparam logic [3:0] SEQ_FS      = 4'd3;
  localparam logic [3:0] SEQ_DS      = 4'd4;
  localparam logic [3:0] SEQ_IT      = 4'd5;
  localparam logic [3:0] SEQ_ID      = 4'd6;
  localparam logic [3:0] SEQ_RI      = 4'd7;
  localparam logic [3:0] SEQ_RDW     = 4'd8;
  localparam logic [3:0] SEQ_RDH     = 4'd9;
  localparam logic [3:0] SEQ_RDX     = 4'd10;
  localparam logic [3:0] SEQ_RDY     = 4'd11;
  localparam logic [3:0] SEQ_PIX     = 4'd12;
  localparam logic [3:0] SEQ_NONE    = 4'd15;

  // Decision kinds
  localparam logic [2:0] KIND_NONE  = 3'd0;
  localparam logic [2:0] KIND_START = 3'd1;
  localparam logic [2:0] KIND_INT   = 3'd2;
  localparam logic [2:0] KIND_ID    = 3'd3;
  localparam logic [2:0] KIND_PIX   = 3'd4;

  // Integer procedure phases
  localparam logic [1:0] PHASE_SIGN   = 2'd0;
  localparam logic [1:0] PHASE_PREFIX = 2'd1;
  localparam logic [1:0] PHASE_VALUE  = 2'd2;

  // Emitter items
  localparam logic [1:0] ITEM_HEAD      = 2'd0;
  localparam logic [1:0] ITEM_ROW       = 2'd1;
  localparam logic [1:0] ITEM_COMPONENT = 2'd2;
  localparam logic [1:0] ITEM_END       = 2'd3;

  // Procedure of a step: memory in bits [3:2], quarter of the memory in [1:0]
  function automatic logic [3:0] procedure(input logic [3:0] seq);
    case (seq)
      SEQ_INIT_DT: return 4'b0100;
      SEQ_DT:      return 4'b0100;
      SEQ_FS:      return 4'b0101;
      SEQ_OOB_DS:  return 4'b0110;
      SEQ_DS:      return 4'b0110;
      SEQ_IT:      return 4'b0111;
      SEQ_ID:      return 4'b1000;
      SEQ_RI:      return 4'b1001;
      SEQ_RDW:     return 4'b1010;
      SEQ_RDH:     return 4'b1011;
      SEQ_RDX:     return 4'b0010;
      SEQ_RDY:     return 4'b0011;
      default:     return 4'b0000;
    endcase
  endfunction

  // Value bits of each magnitude range of the integer procedures
  function automatic logic [5:0] range_width(input logic [2:0] range);
    case (range)
      3'd0:    return 6'd2;
      3'd1:    return 6'd4;
      3'd2:    return 6'd6;
      3'd3:    return 6'd8;
      3'd4:    return 6'd12;
      default: return 6'd32;
    endcase
  endfunction

  function automatic logic [16:0] range_offset(input logic [2:0] range);
    case (range)
      3'd0:    return 17'd0;
      3'd1:    return 17'd4;
      3'd2:    return 17'd20;
      3'd3:    return 17'd84;
      3'd4:    return 17'd340;
      default: return 17'd4436;
    endcase
  endfunction

  // SBSYMCODELEN, the bit length of the symbol count minus one
  function automatic logic [3:0] code_length(input logic [SYMBOL_BITS-1:0] count);
    logic [SYMBOL_BITS-1:0] top;
    logic [3:0]             length;
    top    = count - SYMBOL_BITS'(1);
    length = 4'd0;
    if (count > SYMBOL_BITS'(1)) begin
      for (int i = 0; i < SYMBOL_BITS; i++) begin
        if (top[i]) begin
          length = 4'(i + 1);
        end
      end
    end
    return length;
  endfunction

  // --------------------------------------------------------------------------
  // Job slot
  // --------------------------------------------------------------------------
  // A job waits here while the one before it is coded, so that the next
  // instance starts in the cycle after the last decision of the previous one.
  // The integer values of an encoded instance are taken here, against the
  // strip and S positions left by the jobs before it.

  logic               slot_valid;
  logic               slot_ready;
  job_t               slot_job;
  logic signed [17:0] slot_dt;
  logic signed [17:0] slot_s;
  logic [12:0]        slot_steps;
  logic               slot_matched;

  logic        page_decode_r;
  logic [1:0]  log_strips;
  logic [15:0] decode_count;
  logic [15:0] region_count;
  logic [15:0] strip_t;
  logic [15:0] first_s;
  logic [16:0] cur_s;
  logic [3:0]  code_len;

  logic [15:0]        strip_mask;
  logic [15:0]        job_strip;
  logic               job_first;
  logic               job_change;
  logic               slot_split;
  logic [15:0]        slot_strip;
  logic               slot_first;
  logic               slot_change;
  logic signed [17:0] job_dt_full;
  logic signed [17:0] job_dt;
  logic signed [17:0] job_s;
  logic               job_refine;
  logic [12:0]        job_steps;
  logic               prep;
  logic               prep_values;

  assign job_ready    = ~slot_valid;
  assign slot_matched = slot_job.kind == JOB_COMPONENT & slot_job.match != MATCH_NONE;

  // Two cycles: the strip first, then the differences
  assign prep        = slot_valid & ~slot_ready & ~slot_split;
  assign prep_values = slot_valid & ~slot_ready & slot_split;

  assign strip_mask  = ~((16'd1 << log_strips) - 16'd1);
  assign job_strip   = slot_job.y & strip_mask;
  assign job_first   = region_count == 16'd0;
  assign job_change  = job_first | job_strip != strip_t;
  assign job_dt_full = $signed({2'b00, slot_strip}) - $signed({2'b00, strip_t});
  assign job_dt      = job_dt_full >>> log_strips;
  assign job_s       = slot_change ? $signed({2'b00, slot_job.x}) - $signed({2'b00, first_s})
                                   : $signed({2'b00, slot_job.x}) - $signed({1'b0, cur_s});
  assign job_refine = slot_job.match == MATCH_REFINE;

  // Steps of an encoded instance, bit n for step n
  always_comb begin
    job_steps              = 13'd0;
    job_steps[SEQ_INIT_DT] = slot_first;
    job_steps[SEQ_OOB_DS]  = slot_change & ~slot_first;
    job_steps[SEQ_DT]      = slot_change;
    job_steps[SEQ_FS]      = slot_change;
    job_steps[SEQ_DS]      = ~slot_change;
    job_steps[SEQ_IT]      = log_strips != 2'd0;
    job_steps[SEQ_ID]      = code_len != 4'd0;
    job_steps[SEQ_RI]      = 1'b1;
    job_steps[SEQ_RDW]     = job_refine;
    job_steps[SEQ_RDH]     = job_refine;
    job_steps[SEQ_RDX]     = job_refine;
    job_steps[SEQ_RDY]     = job_refine;
    job_steps[SEQ_PIX]     = job_refine;
  end

  // --------------------------------------------------------------------------
  // Job in progress
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [2:0]             curt;
    logic [4:0]             width_m1;
    logic [4:0]             height_m1;
    logic                   refine;
    logic [SYMBOL_BITS-1:0] symbol;
    logic [LANE_BITS-1:0]   bank;
    logic [SLOT_BITS-1:0]   slot;
    logic [4:0]             symbol_width_m1;
    logic [4:0]             symbol_height_m1;
    logic                   buffer;
  } work_t;

  work_t              work_job;
  work_t              slot_work;
  logic [12:0]        work_steps;
  logic signed [17:0] work_dt;
  logic signed [17:0] work_s;
  logic               work_end;
  logic               job_loaded;

  logic [4:0]        width_m1;
  logic [4:0]        height_m1;
  logic signed [5:0] work_rdw;
  logic signed [5:0] work_rdh;
  logic              work_refine;

  assign work_rdw    = $signed({1'b0, work_job.width_m1}) - $signed({1'b0, work_job.symbol_width_m1});
  assign work_rdh    = $signed({1'b0, work_job.height_m1}) - $signed({1'b0, work_job.symbol_height_m1});
  assign work_refine = work_job.refine;

  assign slot_work.curt             = slot_job.y[2:0] & ~strip_mask[2:0];
  assign slot_work.width_m1         = slot_job.width_m1;
  assign slot_work.height_m1        = slot_job.height_m1;
  assign slot_work.refine           = slot_job.match == MATCH_REFINE;
  assign slot_work.symbol           = slot_job.symbol;
  assign slot_work.bank             = slot_job.bank;
  assign slot_work.slot             = slot_job.slot;
  assign slot_work.symbol_width_m1  = slot_job.symbol_width_m1;
  assign slot_work.symbol_height_m1 = slot_job.symbol_height_m1;
  assign slot_work.buffer           = slot_job.buffer;

  // --------------------------------------------------------------------------
  // Decision state
  // --------------------------------------------------------------------------
  // The issued_ registers describe the decision last issued. The next one is
  // formed in that decision's third cycle from the decided bit, and issued
  // at once if the memories, rows and emitter are ready for it.

  logic [2:0]  issued_kind;
  logic [3:0]  issued_seq;
  logic [1:0]  issued_phase;
  logic [5:0]  issued_count;
  logic [8:0]  issued_prev;
  logic        issued_sign;
  logic [2:0]  issued_range;
  logic [31:0] issued_bits;
  logic [4:0]  issued_x;
  logic [4:0]  issued_y;

  logic access_valid;
  logic decide_valid;
  logic renorm_valid;
  logic waiting;
  logic evaluate;
  logic decided;

  assign decided  = mq_bit_out;
  assign evaluate = renorm_valid | waiting;

  // Coded rows as shift registers: the previous row with bit 31 at the pixel
  // in progress, and the pixels of the current row after it
  logic [31:0] prev_row;
  logic [30:0] code_row;
  logic [31:0] cur_raw;
  logic [31:0] next_raw;
  logic        next_raw_valid;
  logic [31:0] decoded_row;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    CONTROL_IDLE,
    CONTROL_CLEAR,
    CONTROL_CODE,
    CONTROL_UNMATCHED,
    CONTROL_WAIT_EMIT,
    CONTROL_FLUSH,
    CONTROL_FLUSH_WAIT,
    CONTROL_END_RECORD,
    CONTROL_END_WAIT
  } control_t;

  control_t control;

  // --------------------------------------------------------------------------
  // Decoded values
  // --------------------------------------------------------------------------

  logic [15:0]          decoded_strip_t;
  logic [15:0]          decoded_first_s;
  logic [15:0]          decoded_cur_s;
  logic [15:0]          decoded_cur_t;
  logic [7:0]           decoded_id;
  logic                 decoded_refined;
  logic [4:0]           decoded_rdw;
  logic [4:0]           decoded_rdh;
  logic                 decoded_rdx_set;
  logic signed [33:0]   reference_x;
  logic signed [33:0]   reference_y;
  logic [4:0]           symbol_width_m1;
  logic [4:0]           symbol_height_m1;
  logic [LANE_BITS-1:0] symbol_bank;
  logic [SLOT_BITS-1:0] symbol_slot;

  assign size_rd_symbol = decoded_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_width_m1  <= 5'd0;
      symbol_height_m1 <= 5'd0;
      symbol_bank      <= '0;
      symbol_slot      <= '0;
    end else begin
      symbol_width_m1  <= size_rd_width_m1;
      symbol_height_m1 <= size_rd_height_m1;
      symbol_bank      <= size_rd_bank;
      symbol_slot      <= size_rd_slot;
    end
  end

  // Refined size of a decoded instance
  logic [4:0] decoded_width_m1;
  logic [4:0] decoded_height_m1;

  logic [4:0] refined_width_m1;
  logic [4:0] refined_height_m1;

  // T.88 allows refined sizes outside 1 to 32, which a record cannot carry;
  // such a stream is malformed, and its sizes wrap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refined_width_m1  <= 5'd0;
      refined_height_m1 <= 5'd0;
    end else begin
      refined_width_m1  <= symbol_width_m1 + decoded_rdw;
      refined_height_m1 <= symbol_height_m1 + decoded_rdh;
    end
  end

  assign decoded_width_m1  = decoded_refined ? refined_width_m1 : symbol_width_m1;
  assign decoded_height_m1 = decoded_refined ? refined_height_m1 : symbol_height_m1;

  assign width_m1  = page_decode_r ? decoded_width_m1 : work_job.width_m1;
  assign height_m1 = page_decode_r ? decoded_height_m1 : work_job.height_m1;

  // --------------------------------------------------------------------------
  // Next decision
  // --------------------------------------------------------------------------

  logic        last_bit;
  logic [31:0] bits_final;
  logic [8:0]  prev_update;
  logic        oob;
  logic        refined;
  logic        rdy_zero;
  logic        instances_done;
  logic [3:0]  after_s;
  logic [3:0]  procedure_next;
  logic        procedure_new_job;
  logic [12:0] steps_above;
  logic        slot_next;

  logic        next_valid;
  logic [2:0]  next_kind;
  logic [3:0]  next_seq;
  logic [1:0]  next_phase;
  logic [5:0]  next_count;
  logic [8:0]  next_prev;
  logic        next_sign;
  logic [2:0]  next_range;
  logic [31:0] next_bits;
  logic [4:0]  next_x;
  logic [4:0]  next_y;
  logic        next_first_pixel;
  logic        next_new_row;
  logic        next_same_row;
  logic        next_new_job;
  logic [3:0]  next_proc;
  logic [9:0]  next_context;
  logic        next_push;
  logic        next_ready;
  logic        issue;
  logic        push_now;

  logic        row_bit_0;
  logic        row_bit_1;
  logic [31:0] row_done;

  assign bits_final  = {issued_bits[30:0], decided};
  assign prev_update = issued_prev[8] ? {1'b1, issued_prev[6:0], decided} : {issued_prev[7:0], decided};

  // Last step of an integer procedure or of the symbol ID
  assign last_bit = (issued_kind == KIND_INT & issued_phase == PHASE_VALUE & issued_count == 6'd1)
                  | (issued_kind == KIND_ID & issued_count == 6'd1);

  assign oob            = issued_sign & issued_range == 3'd0 & bits_final == '0;
  assign refined        = issued_range != 3'd0 | bits_final != '0;
  assign rdy_zero       = ~issued_sign & issued_range == 3'd0 & bits_final == '0;
  assign instances_done = instances == decode_count;

  // After the S position come CURT, the symbol ID and RI, where present
  always_comb begin
    if (log_strips != 2'd0) begin
      after_s = SEQ_IT;
    end else if (code_len != 4'd0) begin
      after_s = SEQ_ID;
    end else begin
      after_s = SEQ_RI;
    end
  end

  function automatic logic [3:0] lowest(input logic [12:0] steps);
    logic [3:0] found;
    found = SEQ_NONE;
    for (int i = 12; i >= 0; i--) begin
      if (steps[i]) begin
        found = 4'(i);
      end
    end
    return found;
  endfunction

  assign steps_above = work_steps & ~((13'd2 << issued_seq) - 13'd1);
  assign slot_next   = ~work_end & slot_valid & slot_ready & slot_matched;

  // Procedure after the issued one
  always_comb begin
    procedure_next    = SEQ_NONE;
    procedure_new_job = 1'b0;
    if (!page_decode_r) begin
      if (issued_kind == KIND_START) begin
        procedure_next = lowest(work_steps);
      end else if (steps_above != 13'd0) begin
        procedure_next = lowest(steps_above);
      end else if (slot_next) begin
        procedure_next    = lowest(slot_steps);
        procedure_new_job = 1'b1;
      end
    end else if (issued_kind == KIND_START) begin
      procedure_next = SEQ_INIT_DT;
    end else begin
      case (issued_seq)
        SEQ_INIT_DT: procedure_next = decode_count == 16'd0 ? SEQ_NONE : SEQ_DT;
        SEQ_DT:      procedure_next = SEQ_FS;
        SEQ_FS:      procedure_next = after_s;
        SEQ_DS: begin
          if (instances_done) begin
            procedure_next = SEQ_NONE;
          end else if (oob) begin
            procedure_next = SEQ_DT;
          end else begin
            procedure_next = after_s;
          end
        end
        SEQ_IT:      procedure_next = code_len != 4'd0 ? SEQ_ID : SEQ_RI;
        SEQ_ID:      procedure_next = SEQ_RI;
        SEQ_RI:      procedure_next = refined ? SEQ_RDW : SEQ_DS;
        SEQ_RDW:     procedure_next = SEQ_RDH;
        SEQ_RDH:     procedure_next = SEQ_RDX;
        SEQ_RDX:     procedure_next = SEQ_RDY;
        SEQ_RDY:     procedure_next = SEQ_PIX;
        SEQ_PIX:     procedure_next = SEQ_DS;
        default:     procedure_next = SEQ_NONE;
      endcase
    end
  end

  // Completed coded row, with the pixel just decided
  always_comb begin
    row_done = page_decode_r ? decoded_row : cur_raw;
    if (page_decode_r) begin
      row_done[5'd31 - issued_x] = decided;
    end
  end

  assign row_bit_0 = width_m1 == 5'd0 ? decided : row_done[31];
  assign row_bit_1 = width_m1 == 5'd1 ? decided : row_done[30];

  always_comb begin
    next_valid       = 1'b1;
    next_kind        = issued_kind;
    next_seq         = issued_seq;
    next_phase       = issued_phase;
    next_count       = issued_count;
    next_prev        = prev_update;
    next_sign        = issued_sign;
    next_range       = issued_range;
    next_bits        = issued_bits;
    next_x           = issued_x;
    next_y           = issued_y;
    next_first_pixel = 1'b0;
    next_new_row     = 1'b0;
    next_same_row    = 1'b0;
    next_new_job     = 1'b0;

    if (issued_kind == KIND_INT & !last_bit) begin
      case (issued_phase)
        PHASE_SIGN: begin
          next_phase = PHASE_PREFIX;
          next_count = 6'd0;
          next_sign  = decided;
        end
        PHASE_PREFIX: begin
          if (!decided) begin
            next_phase = PHASE_VALUE;
            next_count = range_width(issued_count[2:0]);
            next_range = issued_count[2:0];
          end else if (issued_count == 6'd4) begin
            next_phase = PHASE_VALUE;
            next_count = 6'd32;
            next_range = 3'd5;
          end else begin
            next_count = issued_count + 6'd1;
          end
        end
        default: begin
          next_count = issued_count - 6'd1;
          next_bits  = bits_final;
        end
      endcase
    end else if (issued_kind == KIND_ID & !last_bit) begin
      next_count = issued_count - 6'd1;
    end else if (issued_kind == KIND_PIX & issued_x != width_m1) begin
      next_x        = issued_x + 5'd1;
      next_same_row = 1'b1;
    end else if (issued_kind == KIND_PIX & issued_y != height_m1) begin
      next_x       = 5'd0;
      next_y       = issued_y + 5'd1;
      next_new_row = 1'b1;
    end else begin
      next_seq     = procedure_next;
      next_valid   = procedure_next != SEQ_NONE;
      next_new_job = procedure_new_job;
      next_phase   = PHASE_SIGN;
      next_prev    = 9'd1;
      next_sign    = 1'b0;
      next_range   = 3'd0;
      next_bits    = '0;
      next_x       = 5'd0;
      next_y       = 5'd0;
      if (procedure_next == SEQ_PIX) begin
        next_kind        = KIND_PIX;
        next_first_pixel = 1'b1;
      end else if (procedure_next == SEQ_ID) begin
        next_kind  = KIND_ID;
        next_count = 6'(code_len);
      end else begin
        next_kind  = KIND_INT;
        next_count = 6'd0;
      end
    end
  end

  assign next_proc = procedure(next_seq);

  // Refinement context of the next pixel
  always_comb begin
    if (next_same_row) begin
      next_context = {ref_pixel_bits, prev_row[31], prev_row[30], prev_row[29], decided};
    end else if (next_new_row) begin
      next_context = {ref_row_bits, 1'b0, row_bit_0, row_bit_1, 1'b0};
    end else begin
      next_context = {ref_row_bits, 4'd0};
    end
  end

  always_comb begin
    if (next_kind == KIND_PIX) begin
      context_rd_memory = 2'd0;
      context_rd_word   = {1'b0, next_context[9:2]};
      context_rd_lane   = next_context[1:0];
    end else begin
      context_rd_memory = next_proc[3:2];
      context_rd_word   = {next_proc[1:0], next_prev[8:2]};
      context_rd_lane   = next_prev[1:0];
    end
  end

  // A decoded instance's header goes out in the third cycle of the last RI
  // or RDY decision, and each row in that of its last pixel. The item
  // register must be free when such a decision is issued.
  assign next_push = page_decode_r
                   & ((next_kind == KIND_INT & (next_seq == SEQ_RI | next_seq == SEQ_RDY))
                      | (next_kind == KIND_PIX & next_x == width_m1));

  // The window was fetched for RDX and RDY of zero; other values refetch it
  logic ref_wait;
  logic window_miss;

  assign window_miss = page_decode_r & renorm_valid & issued_seq == SEQ_RDY & last_bit
                   & (decoded_rdx_set | ~rdy_zero);

  always_comb begin
    next_ready = mq_ready;
    if (next_push & (item_valid | push_now)) begin
      next_ready = 1'b0;
    end
    if (next_first_pixel | next_new_row) begin
      if (!ref_row_ready | ref_wait | ref_start | window_miss) begin
        next_ready = 1'b0;
      end
      if (!page_decode_r & !next_raw_valid) begin
        next_ready = 1'b0;
      end
    end
  end

  assign issue         = control == CONTROL_CODE & evaluate & next_valid & next_ready;
  assign context_rd_en = issue;

  assign ref_advance_pixel = issue & next_same_row;
  assign ref_advance_row   = issue & (next_new_row | next_first_pixel);

  // --------------------------------------------------------------------------
  // Loop
  // --------------------------------------------------------------------------

  logic               start_job;
  logic               access_bit;
  logic [2:0]         active_range;
  logic [16:0]        active_bits;
  logic               value_oob;
  logic signed [17:0] value;
  logic               active_take;
  logic [16:0]        active_magnitude;
  logic [31:0]        active_word;
  logic               access_pixel;
  logic               class_sign;
  logic [16:0]        class_magnitude;
  logic [2:0]         class_range;
  logic [16:0]        class_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      decide_valid <= 1'b0;
      renorm_valid <= 1'b0;
      waiting      <= 1'b0;
      issued_kind  <= KIND_NONE;
      issued_seq   <= SEQ_NONE;
      issued_phase <= PHASE_SIGN;
      issued_count <= 6'd0;
      issued_prev  <= 9'd1;
      issued_sign  <= 1'b0;
      issued_range <= 3'd0;
      issued_bits  <= '0;
      issued_x     <= 5'd0;
      issued_y     <= 5'd0;
      mq_bit       <= 1'b0;
    end else begin
      access_valid <= issue;
      decide_valid <= access_valid;
      renorm_valid <= decide_valid;
      if (access_valid) begin
        mq_bit <= access_bit;
      end

      if (issue) begin
        waiting      <= 1'b0;
        issued_kind  <= next_kind;
        issued_seq   <= next_seq;
        issued_phase <= next_phase;
        issued_count <= next_count;
        issued_prev  <= next_prev;
        issued_sign  <= next_sign;
        issued_range <= next_range;
        issued_bits  <= next_bits;
        issued_x     <= next_x;
        issued_y     <= next_y;
      end else if (start_job) begin
        waiting     <= 1'b1;
        issued_kind <= KIND_START;
        issued_seq  <= SEQ_NONE;
      end else if (evaluate & control == CONTROL_CODE) begin
        waiting <= next_valid;
        if (!next_valid) begin
          issued_kind <= KIND_NONE;
        end
      end
    end
  end

  assign mq_access     = access_valid;
  assign mq_decide     = decide_valid;
  assign context_wr_en = decide_valid;

  // --------------------------------------------------------------------------
  // Encoded bits
  // --------------------------------------------------------------------------
  // The bit to code is found in the decision's access cycle

  always_comb begin
    value_oob = 1'b0;
    value     = 18'sd0;
    case (issued_seq)
      SEQ_OOB_DS:  value_oob = 1'b1;
      SEQ_DT:      value     = work_dt;
      SEQ_FS:      value     = work_s;
      SEQ_DS:      value     = work_s;
      SEQ_IT:      value     = {15'd0, work_job.curt};
      SEQ_RI:      value     = 18'(work_refine);
      SEQ_RDW:     value     = 18'(work_rdw);
      SEQ_RDH:     value     = 18'(work_rdh);
      default:     value     = 18'sd0;
    endcase
  end

  assign class_sign = value_oob | value[17];

  always_comb begin
    class_magnitude = value[17] ? 17'(-value) : value[16:0];
    if (value_oob) begin
      class_magnitude = 17'd0;
    end
  end

  always_comb begin
    if (active_magnitude < 17'd4) begin
      class_range = 3'd0;
    end else if (active_magnitude < 17'd20) begin
      class_range = 3'd1;
    end else if (active_magnitude < 17'd84) begin
      class_range = 3'd2;
    end else if (active_magnitude < 17'd340) begin
      class_range = 3'd3;
    end else if (active_magnitude < 17'd4436) begin
      class_range = 3'd4;
    end else begin
      class_range = 3'd5;
    end
    class_bits = active_magnitude - range_offset(class_range);
  end

  // The largest range has 32 value bits, of which the upper 15 are zero here
  assign active_word = {15'd0, active_bits};

  always_comb begin
    case (issued_kind)
      KIND_PIX: access_bit = access_pixel;
      KIND_ID:  access_bit = work_job.symbol[issued_count[2:0] - 3'd1];
      default: begin
        if (issued_phase == PHASE_SIGN) begin
          access_bit = class_sign;
        end else if (issued_phase == PHASE_PREFIX) begin
          access_bit = issued_count[2:0] < active_range;
        end else begin
          access_bit = active_word[issued_count[4:0] - 5'd1];
        end
      end
    endcase
  end

  // The magnitude is taken while the sign is coded, and its range in the next
  // cycle, which is still before the first prefix bit needs the range.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_take      <= 1'b0;
      active_magnitude <= 17'd0;
      active_range     <= 3'd0;
      active_bits      <= 17'd0;
    end else begin
      active_take <= access_valid & issued_kind == KIND_INT & issued_phase == PHASE_SIGN;
      if (access_valid & issued_kind == KIND_INT & issued_phase == PHASE_SIGN) begin
        active_magnitude <= class_magnitude;
      end
      if (active_take) begin
        active_range <= class_range;
        active_bits  <= class_bits;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Coded rows
  // --------------------------------------------------------------------------

  logic       fetch;
  logic [4:0] fetch_row;
  logic       fetch_pending;
  logic       fetch_last;
  logic       row_fetch;
  logic [4:0] row_fetch_row;
  logic       row_beyond;
  logic       release_now;

  // The row after the one started, or row 0 when a refined job is loaded
  assign row_fetch     = issue & (next_first_pixel | next_new_row) & ~page_decode_r;
  assign row_fetch_row = next_y + 5'd1;
  assign row_beyond    = next_y == height_m1;
  assign fetch         = (row_fetch & ~row_beyond)
                       | (job_loaded & ~page_decode_r & work_refine);
  assign fetch_row = job_loaded ? 5'd0 : row_fetch_row;

  // Reads leave from registers, a cycle after the step that asks for them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_rd_en     <= 1'b0;
      cand_rd_buffer <= 1'b0;
      cand_rd_row    <= 5'd0;
    end else begin
      cand_rd_en <= fetch;
      if (fetch) begin
        cand_rd_buffer <= work_job.buffer;
        cand_rd_row    <= fetch_row;
      end
    end
  end

  // The row registers step one cycle after the issue, which keeps their
  // enables off the issue path; only the pixel to code is taken at once.
  logic        row_step_same;
  logic        row_step_new;
  logic        row_step_first;
  logic        row_step_beyond;
  logic [4:0]  row_step_x;
  logic [31:0] row_step_done;

  always_comb begin
    row_step_done = page_decode_r ? decoded_row : cur_raw;
    if (page_decode_r) begin
      row_step_done[5'd31 - row_step_x] = decided;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_row        <= 32'd0;
      code_row        <= 31'd0;
      cur_raw         <= 32'd0;
      next_raw        <= 32'd0;
      next_raw_valid  <= 1'b0;
      decoded_row     <= 32'd0;
      fetch_pending   <= 1'b0;
      fetch_last      <= 1'b0;
      release_now     <= 1'b0;
      row_step_same   <= 1'b0;
      row_step_new    <= 1'b0;
      row_step_first  <= 1'b0;
      row_step_beyond <= 1'b0;
      row_step_x      <= 5'd0;
      access_pixel    <= 1'b0;
    end else begin
      fetch_pending <= cand_rd_en;
      if (fetch) begin
        fetch_last <= fetch_row == height_m1;
      end
      release_now     <= fetch_pending & fetch_last;
      row_step_same   <= issue & next_same_row;
      row_step_new    <= issue & next_new_row;
      row_step_first  <= issue & next_first_pixel;
      row_step_beyond <= row_beyond;
      row_step_x      <= issued_x;

      if (issue) begin
        access_pixel <= next_same_row ? code_row[30] : next_raw[31];
      end

      if (fetch_pending) begin
        next_raw       <= cand_rd_data;
        next_raw_valid <= 1'b1;
      end
      if (fetch) begin
        next_raw_valid <= 1'b0;
      end

      if (job_loaded & ~page_decode_r) begin
        cur_raw <= 32'd0;
      end else if (row_step_new | row_step_first) begin
        prev_row    <= row_step_first ? 32'd0 : row_step_done;
        code_row    <= next_raw[30:0];
        cur_raw     <= next_raw;
        decoded_row <= 32'd0;
        if (row_step_beyond) begin
          next_raw <= 32'd0;
        end
      end else if (row_step_same) begin
        prev_row    <= {prev_row[30:0], 1'b0};
        code_row    <= {code_row[29:0], 1'b0};
        decoded_row <= row_step_done;
      end
    end
  end

  // Buffers are released in order: an exact match's when its job is loaded,
  // a refinement's when its last row has been read
  assign cand_release = release_now | (job_loaded & ~page_decode_r & ~work_refine);

  // --------------------------------------------------------------------------
  // Decoded integers
  // --------------------------------------------------------------------------
  // An integer's value is formed in the two cycles after its last decision,
  // well before anything that depends on it is issued.

  logic        result_valid;
  logic [3:0]  result_seq;
  logic        result_sign;
  logic [2:0]  result_range;
  logic [31:0] result_bits;
  logic        value_valid;
  logic [3:0]  value_seq;
  logic [32:0]        magnitude;
  logic signed [33:0] value_base;
  logic signed [33:0] value_decoded;
  logic        instance_end;
  logic        ref_spec_start;
  logic        ref_restart;
  logic        ref_spec_next;
  logic        ref_restart_next;
  logic [15:0] strip_step;

  // The result registers hold until the next integer's last decision, so the
  // value is formed from them in the cycle that applies it. RDX and RDY are
  // added to floor(RDW / 2) and floor(RDH / 2) by the same adder, exactly
  // for any values.
  assign magnitude = {1'b0, result_bits} + 33'(range_offset(result_range));

  always_comb begin
    case (value_seq)
      SEQ_RDX: value_base = reference_x;
      SEQ_RDY: value_base = reference_y;
      default: value_base = '0;
    endcase
  end

  assign value_decoded = result_sign ? value_base - $signed({1'b0, magnitude})
                                     : value_base + $signed({1'b0, magnitude});
  assign strip_step    = value_decoded[15:0] << log_strips;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid     <= 1'b0;
      result_seq       <= SEQ_NONE;
      result_sign      <= 1'b0;
      result_range     <= 3'd0;
      result_bits      <= '0;
      value_valid      <= 1'b0;
      value_seq        <= SEQ_NONE;
      instance_end     <= 1'b0;
      decoded_strip_t  <= 16'd0;
      decoded_first_s  <= 16'd0;
      decoded_cur_s    <= 16'd0;
      decoded_cur_t    <= 16'd0;
      decoded_id       <= 8'd0;
      decoded_refined  <= 1'b0;
      decoded_rdw      <= 5'd0;
      decoded_rdh      <= 5'd0;
      decoded_rdx_set  <= 1'b0;
      reference_x      <= '0;
      reference_y      <= '0;
      ref_spec_start   <= 1'b0;
      ref_restart      <= 1'b0;
      ref_spec_next    <= 1'b0;
      ref_restart_next <= 1'b0;
      ref_wait         <= 1'b0;
    end else if (mq_decode_start) begin
      result_valid     <= 1'b0;
      value_valid      <= 1'b0;
      instance_end     <= 1'b0;
      decoded_strip_t  <= 16'd0;
      decoded_first_s  <= 16'd0;
      decoded_cur_s    <= 16'd0;
      decoded_cur_t    <= 16'd0;
      decoded_id       <= 8'd0;
      decoded_refined  <= 1'b0;
      ref_spec_start   <= 1'b0;
      ref_restart      <= 1'b0;
      ref_spec_next    <= 1'b0;
      ref_restart_next <= 1'b0;
      ref_wait         <= 1'b0;
    end else begin
      result_valid     <= 1'b0;
      instance_end     <= 1'b0;
      ref_spec_next    <= 1'b0;
      ref_restart_next <= 1'b0;
      ref_spec_start   <= ref_spec_next;
      ref_restart      <= ref_restart_next;

      // Third cycle of a decoded decision
      if (renorm_valid & page_decode_r & last_bit & issued_kind == KIND_INT) begin
        result_valid <= 1'b1;
        result_seq   <= issued_seq;
        result_sign  <= issued_sign;
        result_range <= issued_range;
        result_bits  <= bits_final;
      end
      if (renorm_valid & page_decode_r & last_bit & issued_kind == KIND_ID) begin
        decoded_id <= prev_update[7:0] & ~(8'hFF << code_len);
      end
      if (renorm_valid & page_decode_r & last_bit & issued_seq == SEQ_RI) begin
        decoded_refined <= refined;
        decoded_rdx_set <= 1'b0;
        if (!refined) begin
          instance_end <= 1'b1;
        end
      end
      if (renorm_valid & page_decode_r & issued_kind == KIND_PIX
          & issued_x == width_m1 & issued_y == height_m1) begin
        instance_end <= 1'b1;
      end
      if (window_miss) begin
        ref_wait <= 1'b1;
      end

      // Value
      value_valid   <= result_valid;
      value_seq     <= result_seq;

      // Apply
      if (value_valid) begin
        case (value_seq)
          SEQ_INIT_DT: decoded_strip_t <= 16'd0 - strip_step;
          SEQ_DT:      decoded_strip_t <= decoded_strip_t + strip_step;
          SEQ_FS: begin
            decoded_first_s <= decoded_first_s + value_decoded[15:0];
            decoded_cur_s   <= decoded_first_s + value_decoded[15:0];
          end
          SEQ_DS:      decoded_cur_s <= decoded_cur_s + value_decoded[15:0];
          SEQ_IT:      decoded_cur_t <= value_decoded[15:0];
          SEQ_RDW: begin
            decoded_rdw <= value_decoded[4:0];
            reference_x <= value_decoded >>> 1;
          end
          SEQ_RDH: begin
            decoded_rdh   <= value_decoded[4:0];
            reference_y   <= value_decoded >>> 1;
            ref_spec_next <= 1'b1;
          end
          SEQ_RDX: begin
            decoded_rdx_set <= magnitude != '0;
            reference_x     <= value_decoded;
          end
          SEQ_RDY: begin
            reference_y      <= value_decoded;
            ref_restart_next <= ref_wait;
          end
          default: begin
          end
        endcase
      end
      if (instance_end) begin
        decoded_cur_s <= decoded_cur_s + {11'd0, width_m1};
      end
      if (ref_restart) begin
        ref_wait <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reference window
  // --------------------------------------------------------------------------

  function automatic logic signed [7:0] saturate(input logic signed [33:0] offset);
    if (offset > 34'sd127) begin
      return 8'sd127;
    end else if (offset < -34'sd128) begin
      return -8'sd128;
    end else begin
      return offset[7:0];
    end
  endfunction

  // GRREFERENCEDX and DY. The reference unit takes them at its start, which
  // comes after RDH for the first fetch, before RDX is added, and after RDY
  // for a refetch.
  logic signed [7:0] window_dx;
  logic signed [7:0] window_dy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_dx <= 8'sd0;
      window_dy <= 8'sd0;
    end else begin
      window_dx <= saturate(reference_x);
      window_dy <= saturate(reference_y);
    end
  end

  always_comb begin
    if (page_decode_r) begin
      ref_start     = ref_spec_start | ref_restart;
      ref_bank      = symbol_bank;
      ref_slot      = symbol_slot;
      ref_dx        = window_dx;
      ref_dy        = window_dy;
      ref_height_m1 = decoded_height_m1;
    end else begin
      ref_start     = job_loaded & work_refine;
      ref_bank      = work_job.bank;
      ref_slot      = work_job.slot;
      ref_dx        = 8'(work_rdw >>> 1);
      ref_dy        = 8'(work_rdh >>> 1);
      ref_height_m1 = work_job.height_m1;
    end
  end

  // --------------------------------------------------------------------------
  // Items for the emitter
  // --------------------------------------------------------------------------

  logic        push_head;
  logic        push_row;
  logic        push_component;
  logic        push_end;
  logic [15:0] head_word;

  assign push_head = renorm_valid & page_decode_r & last_bit
                   & ((issued_seq == SEQ_RI & ~refined) | issued_seq == SEQ_RDY);
  assign push_row  = renorm_valid & page_decode_r & issued_kind == KIND_PIX & issued_x == width_m1;
  assign push_now  = push_head | push_row;

  // A decoded ID at or above SYMBOLS is reported as IRQ bit 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      id_range <= 1'b0;
    end else begin
      id_range <= push_head & (decoded_id >= symbol_count);
    end
  end

  // An unrefined instance has its symbol's size
  assign head_word = {REC_INSTANCE, 1'b0, issued_seq == SEQ_RDY,
                      issued_seq == SEQ_RDY ? decoded_width_m1 : symbol_width_m1,
                      issued_seq == SEQ_RDY ? decoded_height_m1 : symbol_height_m1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid  <= 1'b0;
      item_kind   <= ITEM_HEAD;
      item_words  <= '0;
      item_buffer <= 1'b0;
    end else begin
      if (item_done) begin
        item_valid <= 1'b0;
      end
      if (push_head) begin
        item_valid    <= 1'b1;
        item_kind     <= ITEM_HEAD;
        item_words[0] <= head_word;
        item_words[1] <= decoded_cur_s;
        item_words[2] <= decoded_strip_t + decoded_cur_t;
        item_words[3] <= {8'd0, decoded_id};
      end else if (push_row) begin
        item_valid    <= 1'b1;
        item_kind     <= ITEM_ROW;
        item_words[0] <= row_done[31:16];
        item_words[1] <= row_done[15:0];
      end else if (push_component) begin
        item_valid    <= 1'b1;
        item_kind     <= ITEM_COMPONENT;
        item_words[0] <= {REC_COMPONENT, 2'b00, slot_job.width_m1, slot_job.height_m1};
        item_words[1] <= slot_job.x;
        item_words[2] <= slot_job.y;
        item_buffer   <= slot_job.buffer;
      end else if (push_end) begin
        item_valid    <= 1'b1;
        item_kind     <= ITEM_END;
        item_words[0] <= {REC_END, page_decode_r, 11'd0};
        item_words[1] <= instances;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic loop_idle;
  logic take_page;
  logic take_matched;
  logic take_unmatched;
  logic take_end;
  logic take_decode;

  assign loop_idle = issued_kind == KIND_NONE & ~access_valid & ~decide_valid & ~renorm_valid;

  assign take_page      = control == CONTROL_IDLE & slot_valid & slot_job.kind == JOB_PAGE;
  assign take_matched   = control == CONTROL_IDLE & slot_valid & slot_ready & slot_matched;
  assign take_unmatched = control == CONTROL_IDLE & slot_valid & slot_job.kind == JOB_COMPONENT
                        & slot_job.match == MATCH_NONE;
  assign take_end    = control == CONTROL_IDLE & slot_valid & slot_job.kind == JOB_END;
  assign take_decode = control == CONTROL_IDLE & slot_valid & slot_job.kind == JOB_DECODE;

  assign start_job = take_matched | (take_end & ~page_decode_r & region_count != 16'd0)
                   | take_decode;

  assign push_component = control == CONTROL_UNMATCHED & ~mq_busy & ~item_valid;
  assign push_end       = (control == CONTROL_END_RECORD | (control == CONTROL_FLUSH_WAIT & ~mq_busy))
                        & ~item_valid;

  assign context_clear_start = take_page;
  assign mq_encode_start     = take_page;
  assign mq_decode_start     = take_decode;
  assign mq_flush            = control == CONTROL_FLUSH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control        <= CONTROL_IDLE;
      slot_valid     <= 1'b0;
      slot_ready     <= 1'b0;
      slot_job       <= '0;
      slot_split     <= 1'b0;
      slot_strip     <= 16'd0;
      slot_first     <= 1'b0;
      slot_change    <= 1'b0;
      slot_dt        <= 18'sd0;
      slot_s         <= 18'sd0;
      slot_steps     <= 13'd0;
      work_job       <= '0;
      work_steps     <= 13'd0;
      work_dt        <= 18'sd0;
      work_s         <= 18'sd0;
      work_end       <= 1'b0;
      job_loaded     <= 1'b0;
      page_open      <= 1'b0;
      page_decode_r  <= 1'b0;
      log_strips     <= 2'd0;
      decode_count   <= 16'd0;
      region_count   <= 16'd0;
      strip_t        <= 16'd0;
      first_s        <= 16'd0;
      cur_s          <= 17'd0;
      code_len       <= 4'd0;
      instances      <= 16'd0;
      unmatched      <= 16'd0;
      decode_done    <= 1'b0;
      mq_decode_stop <= 1'b0;
    end else begin
      job_loaded     <= 1'b0;
      decode_done    <= 1'b0;
      mq_decode_stop <= 1'b0;
      code_len       <= code_length(symbol_count);

      // Slot
      if (job_valid & job_ready) begin
        slot_valid <= 1'b1;
        slot_ready <= 1'b0;
        slot_split <= 1'b0;
        slot_job   <= job;
      end

      // Strip and S values of an encoded instance
      if (prep) begin
        slot_split  <= 1'b1;
        slot_strip  <= job_strip;
        slot_first  <= job_first;
        slot_change <= job_change;
        if (!slot_matched | page_decode_r) begin
          slot_ready <= 1'b1;
        end
      end
      if (prep_values) begin
        slot_ready   <= 1'b1;
        slot_dt      <= job_dt;
        slot_s       <= job_s;
        slot_steps   <= job_steps;
        region_count <= region_count + 16'd1;
        strip_t      <= slot_strip;
        if (slot_change) begin
          first_s <= slot_job.x;
        end
        cur_s <= {1'b0, slot_job.x} + {12'd0, slot_job.width_m1};
      end

      // Next job, straight after the last decision of this one
      if (issue & next_new_job) begin
        work_job   <= slot_work;
        work_steps <= slot_steps;
        work_dt    <= slot_dt;
        work_s     <= slot_s;
        slot_valid <= 1'b0;
        job_loaded <= 1'b1;
        instances  <= instances + 16'd1;
      end

      if (instance_end) begin
        instances <= instances + 16'd1;
      end

      case (control)
        CONTROL_IDLE: begin
          if (take_page) begin
            slot_valid    <= 1'b0;
            page_open     <= 1'b1;
            page_decode_r <= slot_job.decode;
            log_strips    <= slot_job.log_strips;
            decode_count  <= slot_job.instances;
            region_count  <= 16'd0;
            strip_t       <= 16'd0;
            first_s       <= 16'd0;
            cur_s         <= 17'd0;
            instances     <= 16'd0;
            unmatched     <= 16'd0;
            control       <= CONTROL_CLEAR;
          end else if (take_matched) begin
            work_job   <= slot_work;
            work_steps <= slot_steps;
            work_dt    <= slot_dt;
            work_s     <= slot_s;
            work_end   <= 1'b0;
            slot_valid <= 1'b0;
            job_loaded <= 1'b1;
            instances  <= instances + 16'd1;
            control    <= CONTROL_CODE;
          end else if (take_unmatched) begin
            control <= CONTROL_UNMATCHED;
          end else if (take_end) begin
            slot_valid <= 1'b0;
            if (page_decode_r) begin
              control <= CONTROL_END_RECORD;
            end else if (region_count != 16'd0) begin
              work_steps             <= 13'd0;
              work_steps[SEQ_OOB_DS] <= 1'b1;
              work_end               <= 1'b1;
              control                <= CONTROL_CODE;
            end else begin
              control <= CONTROL_FLUSH;
            end
          end else if (take_decode) begin
            slot_valid <= 1'b0;
            control    <= CONTROL_CODE;
          end
        end
        CONTROL_CLEAR: begin
          if (!context_clear_busy) begin
            control <= CONTROL_IDLE;
          end
        end
        CONTROL_CODE: begin
          if (evaluate & ~next_valid) begin
            if (page_decode_r) begin
              decode_done    <= 1'b1;
              mq_decode_stop <= 1'b1;
              control        <= CONTROL_IDLE;
            end else if (work_end) begin
              control <= CONTROL_FLUSH;
            end else begin
              control <= CONTROL_IDLE;
            end
          end
        end
        CONTROL_UNMATCHED: begin
          if (push_component) begin
            slot_valid <= 1'b0;
            unmatched  <= unmatched + 16'd1;
            control    <= CONTROL_WAIT_EMIT;
          end
        end
        CONTROL_WAIT_EMIT: begin
          if (emit_idle & ~item_valid) begin
            control <= CONTROL_IDLE;
          end
        end
        CONTROL_FLUSH: begin
          control <= CONTROL_FLUSH_WAIT;
        end
        CONTROL_FLUSH_WAIT: begin
          if (push_end) begin
            control <= CONTROL_END_WAIT;
          end
        end
        CONTROL_END_RECORD: begin
          if (push_end) begin
            control <= CONTROL_END_WAIT;
          end
        end
        CONTROL_END_WAIT: begin
          if (emit_idle & ~item_valid) begin
            page_open <= 1'b0;
            control   <= CONTROL_IDLE;
          end
        end
        default: begin
          control <= CONTROL_IDLE;
        end
      endcase
    end
  end

  assign page_decode = page_decode_r;

  // Release 3.1: the parser passes an END record on only once every CODE
  // byte before it has gone to the decoder, so an END record in the slot
  // while the decoder still runs means that the coded data has ended
  assign end_waiting = slot_valid & slot_job.kind == JOB_END;

  assign idle = control == CONTROL_IDLE & ~slot_valid & loop_idle & ~item_valid & ~job_loaded
              & ~cand_rd_en & ~fetch_pending & ~release_now & ~result_valid & ~value_valid
              & ~instance_end & ~decode_done & ~ref_spec_start & ~ref_restart
              & ~ref_spec_next & ~ref_restart_next & ~active_take;

endmodule
