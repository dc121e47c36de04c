// ----------------------------------------------------------------------------
// jb2_parser.sv    input record parser and dictionary loader
// ----------------------------------------------------------------------------

module jb2_parser
  import jb2_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [15:0]            iq_data,
  input  logic                   iq_valid,
  output logic                   iq_ready,

  input  logic                   coder_idle,
  input  logic                   job_taken,
  input  logic                   cand_release,
  input  logic                   decode_done,
  input  logic                   search_idle,

  output logic [N_LANES-1:0]     bank_wr_lane,
  output logic [8:0]             bank_wr_addr,
  output logic [63:0]            pair_data,
  output logic [N_LANES-1:0]     size_wr_lane,
  output logic [SLOT_BITS-1:0]   size_wr_slot,
  output logic [4:0]             record_width_m1,
  output logic [4:0]             record_height_m1,
  output logic [SLOT_BITS:0]     next_slot,
  output logic [LANE_BITS-1:0]   next_bank,
  output logic [SYMBOL_BITS-1:0] symbol_count,

  output logic                   load_valid,
  output logic                   load_buffer,
  output logic                   search_valid,
  input  logic                   search_ready,
  output logic [15:0]            comp_x,
  output logic [15:0]            comp_y,

  output logic                   record_job_valid,
  input  logic                   record_job_ready,
  output logic [1:0]             record_job_kind,
  output logic                   record_job_decode,
  output logic [1:0]             record_job_log_strips,
  output logic [15:0]            record_job_instances,

  output logic [7:0]             code_byte,
  output logic                   code_byte_valid,
  input  logic                   code_byte_ready,

  output logic                   busy,
  output logic                   bad_record,
  output logic                   overflow
);

  typedef enum logic [4:0] {
    HEADER,
    PAGE_COUNT,
    PAGE_WAIT,
    PAGE_JOB,
    SYMBOL_WAIT,
    SYMBOL_ROWS,
    SYMBOL_FILL,
    SYMBOL_DONE,
    SYMBOL_DROP,
    COMP_X,
    COMP_Y,
    COMP_WAIT,
    COMP_ROWS,
    COMP_FILL,
    COMP_SEARCH,
    CODE_START,
    CODE_JOB,
    CODE_DATA,
    END_WAIT,
    END_JOB
  } state_t;

  state_t             state;
  logic               take;
  logic [3:0]         record_type;
  logic [31:0]        row_mask;
  logic [15:0]        row_word;
  logic [4:0]         row;
  logic               half;
  logic               last_word;
  logic               pair_end;
  logic [3:0]         pair_index;
  logic [11:0]        code_left;
  logic [15:0]        code_word;
  logic [1:0]         code_bytes;
  logic               byte_room;
  logic               feeding;
  logic               region_open;
  logic               dictionary_phase;
  logic               page_decode;
  logic               decode_started;
  logic               decode_finished;
  logic [1:0]         quiet;
  logic               pipeline_empty;
  logic               symbol_free;
  logic [1:0]         buffer_busy;
  logic               fill_buffer;
  logic               release_buffer;
  logic               dictionary_full;
  logic               length_fixed;
  logic               length_full;
  logic [N_LANES-1:0] lane_select;

  // ==========================================================================
  // Input words
  // ==========================================================================

  assign take        = iq_valid & iq_ready;
  assign record_type = iq_data[15:12];
  assign feeding     = page_decode & region_open & decode_started & ~decode_finished;

  // A new code word waits until both bytes of the last one have gone, so that
  // code_byte_ready has no path to iq_ready.
  assign byte_room = code_bytes == 2'd0;

  always_comb begin
    case (state)
      HEADER,
      PAGE_COUNT,
      SYMBOL_ROWS,
      SYMBOL_DROP,
      COMP_X,
      COMP_Y,
      COMP_ROWS: iq_ready = 1'b1;
      CODE_DATA: iq_ready = ~feeding | byte_room;
      default:   iq_ready = 1'b0;
    endcase
  end

  // Row assembly
  assign row_word  = iq_data & (half ? row_mask[15:0] : row_mask[31:16]);
  assign last_word = half & (row == record_height_m1);
  assign pair_end  = half & (row[0] | (row == record_height_m1));

  // Hold conditions
  // coder_idle can still read high for a cycle or two after a job is taken,
  // so it is trusted only once no job has moved for three cycles.
  assign pipeline_empty  = search_idle & coder_idle & (quiet == 2'd0) & (buffer_busy == 2'b00);

  // Symbols that follow a PAGE directly are written while the coder clears
  // its contexts, since nothing of the page reads the banks yet.
  assign symbol_free = dictionary_phase | pipeline_empty;
  assign dictionary_full = symbol_count == SYMBOL_BITS'(MAX_SYMBOLS);

  // Once an encode page has taken a component, its IDs are coded in the
  // length of the count at that time. A symbol that would lengthen them is
  // dropped like one beyond the last slot, so the region keeps one
  // SBSYMCODELEN.
  assign length_full = length_fixed & ~page_decode & (symbol_count != '0)
                     & ((symbol_count & (symbol_count - 1'b1)) == '0);

  // Quiet time after a job moves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= '0;
    end else if (job_taken) begin
      quiet <= 2'd3;
    end else if (quiet != 2'd0) begin
      quiet <= quiet - 2'd1;
    end
  end

  // Bank of the next symbol
  always_comb begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      lane_select[lane] = next_bank == LANE_BITS'(lane);
    end
  end

  // ==========================================================================
  // Record sequence
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state                 <= HEADER;
      record_width_m1       <= '0;
      record_height_m1      <= '0;
      row_mask              <= '0;
      row                   <= '0;
      half                  <= 1'b0;
      pair_index            <= '0;
      pair_data             <= '0;
      bank_wr_lane          <= '0;
      bank_wr_addr          <= '0;
      size_wr_lane          <= '0;
      size_wr_slot          <= '0;
      load_valid            <= 1'b0;
      next_slot             <= '0;
      next_bank             <= '0;
      symbol_count          <= '0;
      comp_x                <= '0;
      comp_y                <= '0;
      code_left             <= '0;
      record_job_decode     <= 1'b0;
      record_job_log_strips <= '0;
      record_job_instances  <= '0;
      page_decode           <= 1'b0;
      region_open           <= 1'b0;
      dictionary_phase      <= 1'b0;
      length_fixed          <= 1'b0;
      decode_started        <= 1'b0;
      buffer_busy           <= '0;
      fill_buffer           <= 1'b0;
      release_buffer        <= 1'b0;
      bad_record            <= 1'b0;
      overflow              <= 1'b0;
    end else begin
      bank_wr_lane <= '0;
      size_wr_lane <= '0;
      load_valid   <= 1'b0;
      bad_record   <= 1'b0;
      overflow     <= 1'b0;
      bank_wr_addr <= {next_slot[SLOT_BITS-1:0], pair_index};

      if (cand_release) begin
        buffer_busy[release_buffer] <= 1'b0;
        release_buffer              <= ~release_buffer;
      end

      // Rows of a symbol or component, two rows a bank word
      if (take & ((state == SYMBOL_ROWS) | (state == COMP_ROWS) | (state == SYMBOL_DROP))) begin
        half <= ~half;
        if (half) begin
          row <= row + 5'd1;
        end
        case ({row[0], half})
          2'b00:   pair_data        <= {row_word, 48'h0};
          2'b01:   pair_data[47:32] <= row_word;
          2'b10:   pair_data[31:16] <= row_word;
          default: pair_data[15:0]  <= row_word;
        endcase
      end

      if (((state == SYMBOL_ROWS) | (state == COMP_ROWS)) & take & pair_end) begin
        pair_index <= pair_index + 4'd1;
      end

      // Zero pairs up to the sixteenth
      if ((state == SYMBOL_FILL) | (state == COMP_FILL)) begin
        pair_data  <= '0;
        pair_index <= pair_index + 4'd1;
      end

      if (((state == SYMBOL_ROWS) & take & pair_end) | (state == SYMBOL_FILL)) begin
        bank_wr_lane <= lane_select;
      end

      if (((state == COMP_ROWS) & take & pair_end) | (state == COMP_FILL)) begin
        load_valid <= 1'b1;
      end

      case (state)
        HEADER: begin
          row        <= '0;
          half       <= 1'b0;
          pair_index <= '0;
          if (take) begin
            case (record_type)
              REC_PAGE: begin
                record_job_decode     <= iq_data[11];
                record_job_log_strips <= iq_data[9:8];
                state                 <= PAGE_COUNT;
              end
              REC_SYMBOL: begin
                record_width_m1  <= iq_data[9:5];
                record_height_m1 <= iq_data[4:0];
                row_mask         <= ~(32'h7fff_ffff >> iq_data[9:5]);
                state            <= SYMBOL_WAIT;
              end
              REC_COMPONENT: begin
                dictionary_phase <= 1'b0;
                length_fixed     <= 1'b1;
                record_width_m1  <= iq_data[9:5];
                record_height_m1 <= iq_data[4:0];
                row_mask         <= ~(32'h7fff_ffff >> iq_data[9:5]);
                state            <= COMP_X;
              end
              REC_CODE: begin
                dictionary_phase <= 1'b0;
                code_left        <= iq_data[11:0];
                state            <= CODE_START;
              end
              REC_END: begin
                dictionary_phase <= 1'b0;
                state            <= END_WAIT;
              end
              default: begin
                bad_record <= 1'b1;
              end
            endcase
          end
        end

        // Page
        PAGE_COUNT: begin
          if (take) begin
            record_job_instances <= iq_data;
            state                <= PAGE_WAIT;
          end
        end

        PAGE_WAIT: begin
          if (pipeline_empty) begin
            state <= PAGE_JOB;
          end
        end

        PAGE_JOB: begin
          if (record_job_ready) begin
            symbol_count   <= '0;
            next_slot      <= '0;
            next_bank      <= '0;
            page_decode      <= record_job_decode;
            region_open      <= 1'b1;
            dictionary_phase <= 1'b1;
            length_fixed     <= 1'b0;
            decode_started   <= 1'b0;
            state            <= HEADER;
          end
        end

        // Symbol
        SYMBOL_WAIT: begin
          if (symbol_free) begin
            if (dictionary_full | length_full) begin
              overflow <= 1'b1;
              state    <= SYMBOL_DROP;
            end else begin
              state <= SYMBOL_ROWS;
            end
          end
        end

        SYMBOL_ROWS: begin
          if (take & last_word) begin
            state <= (pair_index == 4'd15) ? SYMBOL_DONE : SYMBOL_FILL;
          end
        end

        SYMBOL_FILL: begin
          if (pair_index == 4'd15) begin
            state <= SYMBOL_DONE;
          end
        end

        SYMBOL_DONE: begin
          size_wr_lane <= lane_select;
          size_wr_slot <= next_slot[SLOT_BITS-1:0];
          symbol_count <= symbol_count + 1'b1;
          if (next_bank == LANE_BITS'(N_LANES - 1)) begin
            next_bank <= '0;
            next_slot <= next_slot + 1'b1;
          end else begin
            next_bank <= next_bank + 1'b1;
          end
          state <= HEADER;
        end

        SYMBOL_DROP: begin
          if (take & last_word) begin
            state <= HEADER;
          end
        end

        // Component
        COMP_X: begin
          if (take) begin
            comp_x <= iq_data;
            state  <= COMP_Y;
          end
        end

        COMP_Y: begin
          if (take) begin
            comp_y <= iq_data;
            state  <= COMP_WAIT;
          end
        end

        COMP_WAIT: begin
          if (!buffer_busy[fill_buffer]) begin
            buffer_busy[fill_buffer] <= 1'b1;
            state                    <= COMP_ROWS;
          end
        end

        COMP_ROWS: begin
          if (take & last_word) begin
            state <= (pair_index == 4'd15) ? COMP_SEARCH : COMP_FILL;
          end
        end

        COMP_FILL: begin
          if (pair_index == 4'd15) begin
            state <= COMP_SEARCH;
          end
        end

        COMP_SEARCH: begin
          if (search_ready) begin
            fill_buffer <= ~fill_buffer;
            state       <= HEADER;
          end
        end

        // Code
        CODE_START: begin
          if (code_left == 12'd0) begin
            state <= HEADER;
          end else if (page_decode & region_open & ~decode_started & ~decode_finished) begin
            if (search_idle) begin
              state <= CODE_JOB;
            end
          end else begin
            state <= CODE_DATA;
          end
        end

        CODE_JOB: begin
          if (record_job_ready) begin
            decode_started <= 1'b1;
            state          <= CODE_DATA;
          end
        end

        CODE_DATA: begin
          if (take) begin
            code_left <= code_left - 12'd1;
            if (code_left == 12'd1) begin
              state <= HEADER;
            end
          end
        end

        // End
        END_WAIT: begin
          if (search_idle & (code_bytes == 2'd0)) begin
            state <= END_JOB;
          end
        end

        END_JOB: begin
          if (record_job_ready) begin
            region_open    <= 1'b0;
            decode_started <= 1'b0;
            state          <= HEADER;
          end
        end

        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

  // Buffer and job outputs
  assign load_buffer      = fill_buffer;
  assign search_valid     = state == COMP_SEARCH;
  assign record_job_valid = (state == PAGE_JOB) | (state == CODE_JOB) | (state == END_JOB);

  always_comb begin
    case (state)
      PAGE_JOB: record_job_kind = JOB_PAGE;
      CODE_JOB: record_job_kind = JOB_DECODE;
      default:  record_job_kind = JOB_END;
    endcase
  end

  // ==========================================================================
  // Decode bytes
  // ==========================================================================

  // High byte first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_word       <= '0;
      code_bytes      <= '0;
      decode_finished <= 1'b0;
    end else begin
      if (decode_done) begin
        decode_finished <= 1'b1;
      end else if ((state == PAGE_JOB) | (state == END_JOB)) begin
        decode_finished <= 1'b0;
      end

      if (decode_done) begin
        code_bytes <= '0;
      end else if ((state == CODE_DATA) & take & feeding) begin
        code_word  <= iq_data;
        code_bytes <= 2'd2;
      end else if (code_byte_valid & code_byte_ready) begin
        code_word  <= {code_word[7:0], 8'h00};
        code_bytes <= code_bytes - 2'd1;
      end
    end
  end

  assign code_byte       = code_word[15:8];
  assign code_byte_valid = code_bytes != 2'd0;

  assign busy = (state != HEADER) | (code_bytes != 2'd0);

endmodule
