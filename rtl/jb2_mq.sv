// ----------------------------------------------------------------------------
// jb2_mq.sv    MQ arithmetic coder, encode and decode
// ----------------------------------------------------------------------------

module jb2_mq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       decode,
  input  logic       encode_start,
  input  logic       decode_start,
  input  logic       decode_stop,
  input  logic       access,
  input  logic       decide,
  input  logic [7:0] state,
  input  logic       bit_in,
  output logic [7:0] new_state,
  output logic       bit_out,
  output logic       ready,
  input  logic       flush,
  output logic       busy,
  output logic [7:0] out_byte,
  output logic       out_valid,
  input  logic       out_ready,
  input  logic [7:0] code_byte,
  input  logic       code_byte_valid,
  output logic       code_byte_ready,
  // Release 3.1: coded data that ends without a marker. byte_empty is high
  // while the decoder runs with no code byte held; data_end, from a register
  // of the coding unit, makes the decoder read 1 bits as past a marker.
  output logic       byte_empty,
  input  logic       data_end
);

  // --------------------------------------------------------------------------
  // Probability estimate
  // --------------------------------------------------------------------------

  logic [5:0]  index;
  logic        mps;
  logic [48:0] entry;
  logic [15:0] qe;
  logic [15:0] qe_norm;
  logic [3:0]  qe_shift;
  logic [5:0]  next_mps;
  logic [5:0]  next_lps;
  logic        switch_mps;

  assign index = state[5:0];
  assign mps   = state[6];

  // Qe, Qe normalized, its renormalization shift, NMPS, NLPS, SWITCH
  always_comb begin
    case (index)
      6'd0:    entry = {16'h5601, 16'hAC02, 4'd1,  6'd1,  6'd1,  1'b1};
      6'd1:    entry = {16'h3401, 16'hD004, 4'd2,  6'd2,  6'd6,  1'b0};
      6'd2:    entry = {16'h1801, 16'hC008, 4'd3,  6'd3,  6'd9,  1'b0};
      6'd3:    entry = {16'h0AC1, 16'hAC10, 4'd4,  6'd4,  6'd12, 1'b0};
      6'd4:    entry = {16'h0521, 16'hA420, 4'd5,  6'd5,  6'd29, 1'b0};
      6'd5:    entry = {16'h0221, 16'h8840, 4'd6,  6'd38, 6'd33, 1'b0};
      6'd6:    entry = {16'h5601, 16'hAC02, 4'd1,  6'd7,  6'd6,  1'b1};
      6'd7:    entry = {16'h5401, 16'hA802, 4'd1,  6'd8,  6'd14, 1'b0};
      6'd8:    entry = {16'h4801, 16'h9002, 4'd1,  6'd9,  6'd14, 1'b0};
      6'd9:    entry = {16'h3801, 16'hE004, 4'd2,  6'd10, 6'd14, 1'b0};
      6'd10:   entry = {16'h3001, 16'hC004, 4'd2,  6'd11, 6'd17, 1'b0};
      6'd11:   entry = {16'h2401, 16'h9004, 4'd2,  6'd12, 6'd18, 1'b0};
      6'd12:   entry = {16'h1C01, 16'hE008, 4'd3,  6'd13, 6'd20, 1'b0};
      6'd13:   entry = {16'h1601, 16'hB008, 4'd3,  6'd29, 6'd21, 1'b0};
      6'd14:   entry = {16'h5601, 16'hAC02, 4'd1,  6'd15, 6'd14, 1'b1};
      6'd15:   entry = {16'h5401, 16'hA802, 4'd1,  6'd16, 6'd14, 1'b0};
      6'd16:   entry = {16'h5101, 16'hA202, 4'd1,  6'd17, 6'd15, 1'b0};
      6'd17:   entry = {16'h4801, 16'h9002, 4'd1,  6'd18, 6'd16, 1'b0};
      6'd18:   entry = {16'h3801, 16'hE004, 4'd2,  6'd19, 6'd17, 1'b0};
      6'd19:   entry = {16'h3401, 16'hD004, 4'd2,  6'd20, 6'd18, 1'b0};
      6'd20:   entry = {16'h3001, 16'hC004, 4'd2,  6'd21, 6'd19, 1'b0};
      6'd21:   entry = {16'h2801, 16'hA004, 4'd2,  6'd22, 6'd19, 1'b0};
      6'd22:   entry = {16'h2401, 16'h9004, 4'd2,  6'd23, 6'd20, 1'b0};
      6'd23:   entry = {16'h2201, 16'h8804, 4'd2,  6'd24, 6'd21, 1'b0};
      6'd24:   entry = {16'h1C01, 16'hE008, 4'd3,  6'd25, 6'd22, 1'b0};
      6'd25:   entry = {16'h1801, 16'hC008, 4'd3,  6'd26, 6'd23, 1'b0};
      6'd26:   entry = {16'h1601, 16'hB008, 4'd3,  6'd27, 6'd24, 1'b0};
      6'd27:   entry = {16'h1401, 16'hA008, 4'd3,  6'd28, 6'd25, 1'b0};
      6'd28:   entry = {16'h1201, 16'h9008, 4'd3,  6'd29, 6'd26, 1'b0};
      6'd29:   entry = {16'h1101, 16'h8808, 4'd3,  6'd30, 6'd27, 1'b0};
      6'd30:   entry = {16'h0AC1, 16'hAC10, 4'd4,  6'd31, 6'd28, 1'b0};
      6'd31:   entry = {16'h09C1, 16'h9C10, 4'd4,  6'd32, 6'd29, 1'b0};
      6'd32:   entry = {16'h08A1, 16'h8A10, 4'd4,  6'd33, 6'd30, 1'b0};
      6'd33:   entry = {16'h0521, 16'hA420, 4'd5,  6'd34, 6'd31, 1'b0};
      6'd34:   entry = {16'h0441, 16'h8820, 4'd5,  6'd35, 6'd32, 1'b0};
      6'd35:   entry = {16'h02A1, 16'hA840, 4'd6,  6'd36, 6'd33, 1'b0};
      6'd36:   entry = {16'h0221, 16'h8840, 4'd6,  6'd37, 6'd34, 1'b0};
      6'd37:   entry = {16'h0141, 16'hA080, 4'd7,  6'd38, 6'd35, 1'b0};
      6'd38:   entry = {16'h0111, 16'h8880, 4'd7,  6'd39, 6'd36, 1'b0};
      6'd39:   entry = {16'h0085, 16'h8500, 4'd8,  6'd40, 6'd37, 1'b0};
      6'd40:   entry = {16'h0049, 16'h9200, 4'd9,  6'd41, 6'd38, 1'b0};
      6'd41:   entry = {16'h0025, 16'h9400, 4'd10, 6'd42, 6'd39, 1'b0};
      6'd42:   entry = {16'h0015, 16'hA800, 4'd11, 6'd43, 6'd40, 1'b0};
      6'd43:   entry = {16'h0009, 16'h9000, 4'd12, 6'd44, 6'd41, 1'b0};
      6'd44:   entry = {16'h0005, 16'hA000, 4'd13, 6'd45, 6'd42, 1'b0};
      6'd45:   entry = {16'h0001, 16'h8000, 4'd15, 6'd45, 6'd43, 1'b0};
      default: entry = {16'h5601, 16'hAC02, 4'd1,  6'd46, 6'd46, 1'b0};
    endcase
  end

  assign qe         = entry[48:33];
  assign qe_norm    = entry[32:17];
  assign qe_shift   = entry[16:13];
  assign next_mps   = entry[12:7];
  assign next_lps   = entry[6:1];
  assign switch_mps = entry[0];

  // --------------------------------------------------------------------------
  // Interval update and decision
  // --------------------------------------------------------------------------

  logic [15:0] a;
  logic [15:0] chigh;
  logic [15:0] a_less;
  logic        exchange;
  logic        mps_stays;
  logic        lower;
  logic        upper;
  logic        decided;
  logic        renorm;
  logic [15:0] a_next;
  logic [3:0]  shift_next;
  logic [7:0]  renorm_state;

  // Qe comparisons, made in the access cycle against every value of Qe so
  // that the state's index only selects among them. This keeps the decide
  // cycle, which ends at the memory's write port, short. A byte added to the
  // code register in the same access cycle is missed, which is exact because
  // the register already holds 15 bits below Chigh.
  localparam logic [15:0] QE_VALUE [32] = '{
    16'h5601, 16'h3401, 16'h1801, 16'h0AC1, 16'h0521, 16'h0221, 16'h5401, 16'h4801,
    16'h3801, 16'h3001, 16'h2401, 16'h1C01, 16'h1601, 16'h5101, 16'h2801, 16'h2201,
    16'h1401, 16'h1201, 16'h1101, 16'h09C1, 16'h08A1, 16'h0441, 16'h02A1, 16'h0141,
    16'h0111, 16'h0085, 16'h0049, 16'h0025, 16'h0015, 16'h0009, 16'h0005, 16'h0001
  };

  // Qe of each index, as a position in QE_VALUE
  localparam int QE_CLASS [47] = '{
    0,  1,  2,  3,  4,  5,  0,  6,  7,  8,  9,  10, 11, 12, 0,  6,
    13, 7,  8,  1,  9,  14, 10, 15, 11, 2,  12, 16, 17, 18, 3,  19,
    20, 4,  21, 22, 5,  23, 24, 25, 26, 27, 28, 29, 30, 31, 0
  };

  logic [31:0] below_qe;
  logic [31:0] stays_qe;
  logic [31:0] exchange_qe;
  logic [63:0] below_index;
  logic [63:0] stays_index;
  logic [63:0] exchange_index;

  // A is normalized, so A - Qe >= 0x8000 compares its low 15 bits with Qe,
  // and A < 2 Qe compares A / 2 with Qe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      below_qe    <= 32'd0;
      stays_qe    <= 32'd0;
      exchange_qe <= 32'd0;
    end else if (access) begin
      for (int k = 0; k < 32; k++) begin
        below_qe[k]    <= chigh < QE_VALUE[k];
        stays_qe[k]    <= a[14:0] >= QE_VALUE[k][14:0];
        exchange_qe[k] <= a[15:1] < QE_VALUE[k][14:0];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      below_index[i]    = below_qe[i < 47 ? QE_CLASS[i] : 0];
      stays_index[i]    = stays_qe[i < 47 ? QE_CLASS[i] : 0];
      exchange_index[i] = exchange_qe[i < 47 ? QE_CLASS[i] : 0];
    end
  end

  assign a_less    = a - qe;
  assign exchange  = exchange_index[index];
  assign mps_stays = stays_index[index];
  assign lower     = below_index[index];
  assign upper     = decode ? ~lower : ((bit_in == mps) ^ exchange);
  assign renorm    = ~(upper & mps_stays);

  always_comb begin
    if (!decode) begin
      decided = bit_in;
    end else if (!upper) begin
      decided = mps ^ ~exchange;
    end else if (mps_stays) begin
      decided = mps;
    end else begin
      decided = mps ^ exchange;
    end
  end

  // Upper part: A - Qe, shifted once or twice when it fell below 0x8000
  always_comb begin
    if (!upper) begin
      a_next     = qe_norm;
      shift_next = qe_shift;
    end else if (mps_stays) begin
      a_next     = a_less;
      shift_next = 4'd0;
    end else if (a_less[14]) begin
      a_next     = {a_less[14:0], 1'b0};
      shift_next = 4'd1;
    end else begin
      a_next     = {a_less[13:0], 2'b00};
      shift_next = 4'd2;
    end
  end

  always_comb begin
    if (decided == mps) begin
      renorm_state = {1'b0, mps, next_mps};
    end else begin
      renorm_state = {1'b0, mps ^ switch_mps, next_lps};
    end
  end

  assign new_state = renorm ? renorm_state : state;

  logic       shift_cycle;
  logic [3:0] shift_amount;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a            <= 16'h8000;
      bit_out      <= 1'b0;
      shift_cycle  <= 1'b0;
      shift_amount <= 4'd0;
    end else begin
      shift_cycle <= decide & decode;
      if (encode_start | decode_start) begin
        a <= 16'h8000;
      end else if (decide) begin
        a            <= a_next;
        bit_out      <= decided;
        shift_amount <= shift_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decoder code register
  // --------------------------------------------------------------------------
  // The code register holds Chigh and 24 bits below it. Bytes are added as
  // soon as there is room, which T.88 does only when CT reaches zero. The
  // early bits lie between the standard register and the full code value,
  // so every comparison with Qe gives the same decision.

  // Increment by a parallel prefix of ANDs, six gates deep over 40 bits
  function automatic logic [39:0] increment(input logic [39:0] value);
    logic [39:0] ones;
    logic [39:0] toggle;
    ones = value;
    for (int span = 1; span < 40; span = span * 2) begin
      for (int i = 39; i >= span; i--) begin
        ones[i] = ones[i] & ones[i-span];
      end
    end
    toggle = {ones[38:0], 1'b1};
    return value ^ toggle;
  endfunction

  typedef enum logic [1:0] {
    DECODER_OFF,
    DECODER_FILL,
    DECODER_SHIFT,
    DECODER_RUN
  } decoder_phase_t;

  decoder_phase_t  decoder_phase;
  logic [23:0] lookahead;
  logic [4:0]  fill;
  logic        previous_ff;
  logic        marker;
  logic        ones;
  logic        held_valid;
  logic [7:0]  held_byte;
  logic        refill;
  logic        stuffed;
  logic        take_byte;
  logic [7:0]  fill_byte;
  logic [4:0]  gap;
  logic [23:0] byte_bits;
  logic        carry;
  logic [4:0]  carry_position;
  logic [39:0] below_carry;
  logic [39:0] code_ones;
  logic [39:0] code_carried;
  logic [39:0] code_filled;
  logic [4:0]  fill_next;
  logic [39:0] code_shifted;

  // A byte after 0xFF carries 7 bits and a carry at the top; a following byte
  // above 0x8F is a marker, which is not taken and reads as 1 bits.
  // Release 3.1: once the coded data has ended without a marker (data_end),
  // the decoder reads 1 bits in the same way, as T.88 annex E gives, so
  // ones stands for marker in each of the three terms below.
  assign ones    = marker | data_end;
  assign stuffed = previous_ff & ~ones & (held_byte <= 8'h8F);
  assign refill  = (decoder_phase == DECODER_FILL | decoder_phase == DECODER_RUN)
                   & ~decide & ~shift_cycle & (fill <= 5'd16)
                   & (ones | held_valid);
  assign take_byte = refill & ~ones & ~(previous_ff & ~stuffed);
  assign fill_byte = take_byte ? held_byte : 8'hFF;
  // The bits of a byte land below the valid bits, where the register holds
  // zeros, so they are ORed in. Only the top bit of a byte after 0xFF falls
  // on the lowest valid bit, and it is added there by an increment that
  // depends on the registers alone.
  assign byte_bits      = stuffed ? {16'd0, fill_byte[6:0], 1'b0} << gap : {16'd0, fill_byte} << gap;
  assign carry          = stuffed & fill_byte[7];
  assign carry_position = gap + 5'd8;
  assign below_carry    = (40'd1 << carry_position) - 40'd1;
  assign code_ones      = {chigh, lookahead} | below_carry;
  assign code_carried   = (increment(code_ones) & ~below_carry) | ({chigh, lookahead} & below_carry);
  assign code_filled    = (carry ? code_carried : {chigh, lookahead}) | {16'd0, byte_bits};

  // Code bytes wait in a register of their own, taken only while decoding
  assign code_byte_ready = decoder_phase != DECODER_OFF & (~held_valid | take_byte);

  // Release 3.1: every byte that reached the decoder has been taken into the
  // code register (the parser's own bytes are gone before it passes END on)
  assign byte_empty = decoder_phase != DECODER_OFF & ~held_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_byte  <= 8'd0;
    end else if (encode_start | decode_stop) begin
      held_valid <= 1'b0;
    end else if (code_byte_valid & code_byte_ready) begin
      held_valid <= 1'b1;
      held_byte  <= code_byte;
    end else if (take_byte) begin
      held_valid <= 1'b0;
    end
  end

  // Renormalization and byte intake
  assign code_shifted = {chigh, lookahead} << shift_amount;

  always_comb begin
    if (shift_cycle) begin
      fill_next = fill - {1'b0, shift_amount};
    end else if (refill) begin
      fill_next = fill + (stuffed ? 5'd7 : 5'd8);
    end else begin
      fill_next = fill;
    end
  end

  // Bits between the valid bits and the bottom of a byte slot, 16 - fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 5'd16;
    end else if (decode_start) begin
      gap <= 5'd16;
    end else if (decoder_phase == DECODER_SHIFT) begin
      gap <= gap + 5'd15;
    end else begin
      gap <= 5'd16 - fill_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoder_phase <= DECODER_OFF;
      chigh         <= 16'd0;
      lookahead     <= 24'd0;
      fill          <= 5'd0;
      previous_ff   <= 1'b0;
      marker        <= 1'b0;
    end else if (encode_start | decode_stop) begin
      decoder_phase <= DECODER_OFF;
      chigh         <= 16'd0;
    end else if (decode_start) begin
      decoder_phase <= DECODER_FILL;
      chigh         <= 16'd0;
      lookahead     <= 24'd0;
      fill          <= 5'd0;
      previous_ff   <= 1'b0;
      marker        <= 1'b0;
    end else if (decide & decode) begin
      if (upper) begin
        chigh <= chigh - qe;
      end
    end else if (shift_cycle) begin
      chigh     <= code_shifted[39:24];
      lookahead <= code_shifted[23:0];
      fill      <= fill_next;
    end else if (decoder_phase == DECODER_SHIFT) begin
      chigh         <= {chigh[0], lookahead[23:9]};
      lookahead     <= {lookahead[8:0], 15'd0};
      fill          <= fill - 5'd15;
      decoder_phase <= DECODER_RUN;
    end else if (refill) begin
      chigh     <= code_filled[39:24];
      lookahead <= code_filled[23:0];
      fill      <= fill_next;
      if (take_byte) begin
        previous_ff <= held_byte == 8'hFF;
      end
      if (previous_ff & ~stuffed) begin
        marker <= 1'b1;
      end
      if (decoder_phase == DECODER_FILL & fill_next >= 5'd15) begin
        decoder_phase <= DECODER_SHIFT;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Encoder events
  // --------------------------------------------------------------------------
  // Each decision leaves one event: add Qe to C, then shift C. An event with
  // an add never shifts by more than two, so every event takes at most three
  // steps of the code register, which keeps pace with the three-cycle loop.

  logic [1:0]  event_valid;
  logic [1:0]  event_add;
  logic [15:0] event_qe [2];
  logic [3:0]  event_shift [2];
  logic        event_push;
  logic        event_pop;
  logic        event_head_add;
  logic [3:0]  event_head_shift;

  assign event_push = decide & ~decode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid    <= 2'b00;
      event_add      <= 2'b00;
      event_shift[0] <= 4'd0;
      event_shift[1] <= 4'd0;
      event_qe[0]    <= 16'd0;
      event_qe[1]    <= 16'd0;
    end else if (encode_start) begin
      event_valid <= 2'b00;
    end else begin
      if (event_pop) begin
        event_valid[0] <= event_valid[1] | event_push;
        event_valid[1] <= 1'b0;
        event_add[0]   <= event_valid[1] ? event_add[1] : upper;
        event_shift[0] <= event_valid[1] ? event_shift[1] : shift_next;
        event_qe[0]    <= event_valid[1] ? event_qe[1] : qe;
        if (event_valid[1] & event_push) begin
          event_valid[1] <= 1'b1;
          event_add[1]   <= upper;
          event_shift[1] <= shift_next;
          event_qe[1]    <= qe;
        end
      end else begin
        if (event_valid[0]) begin
          event_add[0]   <= event_head_add;
          event_shift[0] <= event_head_shift;
        end
        if (event_push & ~event_valid[0]) begin
          event_valid[0] <= 1'b1;
          event_add[0]   <= upper;
          event_shift[0] <= shift_next;
          event_qe[0]    <= qe;
        end else if (event_push) begin
          event_valid[1] <= 1'b1;
          event_add[1]   <= upper;
          event_shift[1] <= shift_next;
          event_qe[1]    <= qe;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Encoder code register and byte output
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    FLUSH_IDLE,
    FLUSH_WAIT,
    FLUSH_SUM,
    FLUSH_COMPARE,
    FLUSH_SET,
    FLUSH_OUT,
    FLUSH_HELD,
    FLUSH_MARKER,
    FLUSH_END
  } flush_phase_t;

  flush_phase_t flush_phase;
  logic        flush_second;
  logic [27:0] c;
  logic [3:0]  ct;
  logic [7:0]  b;
  logic        held;
  logic [28:0] bound;
  logic        over_bound;
  logic [27:0] c_set;
  logic        events_on;

  logic        step_add;
  logic        step_shift;
  logic [3:0]  step;
  logic [27:0] c_stepped;
  logic        byte_done;
  logic [27:0] c_out;
  logic [3:0]  ct_out;
  logic [7:0]  b_out;
  logic [7:0]  gather_byte;
  logic        gather;
  logic        can_gather;
  logic        step_go;

  // Step on the head event, or the two shifts of FLUSH
  assign events_on  = flush_phase == FLUSH_IDLE | flush_phase == FLUSH_WAIT;
  assign step_add   = event_valid[0] & event_add[0] & events_on;
  assign step_shift = (event_valid[0] & ~event_add[0] & events_on)
                    | flush_phase == FLUSH_OUT;

  always_comb begin
    if (flush_phase == FLUSH_OUT | event_shift[0] >= ct) begin
      step = ct;
    end else begin
      step = event_shift[0];
    end
  end

  assign c_stepped = c << step;
  assign byte_done = step_shift & step == ct;

  // BYTEOUT, with the carry into the held byte
  always_comb begin
    gather_byte = b;
    if (b == 8'hFF) begin
      b_out  = c_stepped[27:20];
      c_out  = {8'd0, c_stepped[19:0]};
      ct_out = 4'd7;
    end else if (!c_stepped[27]) begin
      b_out  = c_stepped[26:19];
      c_out  = {9'd0, c_stepped[18:0]};
      ct_out = 4'd8;
    end else if (b == 8'hFE) begin
      gather_byte = 8'hFF;
      b_out       = {1'b0, c_stepped[26:20]};
      c_out       = {8'd0, c_stepped[19:0]};
      ct_out      = 4'd7;
    end else begin
      gather_byte = b + 8'd1;
      b_out       = c_stepped[26:19];
      c_out       = {9'd0, c_stepped[18:0]};
      ct_out      = 4'd8;
    end
  end

  // The first BYTEOUT of a region replaces no byte
  assign gather     = byte_done & held;
  assign can_gather = ~out_valid | out_ready;
  assign step_go    = ~gather | can_gather;

  // Event heads after this step
  always_comb begin
    event_head_add   = event_add[0];
    event_head_shift = event_shift[0];
    event_pop        = 1'b0;
    if (step_add) begin
      event_head_add = 1'b0;
      event_pop      = event_shift[0] == 4'd0;
    end else if (step_shift & events_on & step_go) begin
      event_head_shift = event_shift[0] - step;
      event_pop        = event_shift[0] == step;
    end
  end

  assign c_set = c | 28'h000FFFF;

  // C + Qe: a 16-bit add, and the carry into the upper bits by increment
  logic [16:0] c_low_sum;
  logic [11:0] c_high_carried;
  logic [27:0] c_added;

  assign c_low_sum      = {1'b0, c[15:0]} + {1'b0, event_qe[0]};
  assign c_high_carried = 12'(increment({28'd0, c[27:16]}));
  assign c_added        = {c_low_sum[16] ? c_high_carried : c[27:16], c_low_sum[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c            <= 28'd0;
      ct           <= 4'd12;
      b            <= 8'd0;
      held         <= 1'b0;
      flush_phase  <= FLUSH_IDLE;
      flush_second <= 1'b0;
      bound        <= 29'd0;
      over_bound   <= 1'b0;
      out_valid    <= 1'b0;
      out_byte     <= 8'd0;
    end else if (encode_start) begin
      c            <= 28'd0;
      ct           <= 4'd12;
      b            <= 8'd0;
      held         <= 1'b0;
      flush_phase  <= FLUSH_IDLE;
      flush_second <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      if (out_ready) begin
        out_valid <= 1'b0;
      end

      // Events
      if (step_add) begin
        c <= c_added;
      end else if (step_shift & step_go) begin
        if (byte_done) begin
          c    <= c_out;
          ct   <= ct_out;
          b    <= b_out;
          held <= 1'b1;
        end else begin
          c  <= c_stepped;
          ct <= ct - step;
        end
        if (gather) begin
          out_valid <= 1'b1;
          out_byte  <= gather_byte;
        end
      end

      // FLUSH
      case (flush_phase)
        FLUSH_IDLE: begin
          if (flush) begin
            flush_phase <= FLUSH_WAIT;
          end
        end
        FLUSH_WAIT: begin
          if (!event_valid[0]) begin
            flush_phase <= FLUSH_SUM;
          end
        end
        FLUSH_SUM: begin
          bound       <= {1'b0, c} + {13'd0, a};
          flush_phase <= FLUSH_COMPARE;
        end
        FLUSH_COMPARE: begin
          over_bound  <= {1'b0, c_set} >= bound;
          flush_phase <= FLUSH_SET;
        end
        FLUSH_SET: begin
          // The low 16 bits of C are all ones here, so subtracting 0x8000
          // clears bit 15
          c           <= {c_set[27:16], ~over_bound, c_set[14:0]};
          flush_phase <= FLUSH_OUT;
        end
        FLUSH_OUT: begin
          if (step_go) begin
            flush_second <= ~flush_second;
            if (flush_second) begin
              flush_phase <= FLUSH_HELD;
            end
          end
        end
        FLUSH_HELD: begin
          if (can_gather) begin
            out_valid   <= 1'b1;
            out_byte    <= b;
            flush_phase <= b == 8'hFF ? FLUSH_END : FLUSH_MARKER;
          end
        end
        FLUSH_MARKER: begin
          if (can_gather) begin
            out_valid   <= 1'b1;
            out_byte    <= 8'hFF;
            flush_phase <= FLUSH_END;
          end
        end
        FLUSH_END: begin
          if (can_gather) begin
            out_valid   <= 1'b1;
            out_byte    <= 8'hAC;
            held        <= 1'b0;
            flush_phase <= FLUSH_IDLE;
          end
        end
        default: begin
          flush_phase <= FLUSH_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Loop control
  // --------------------------------------------------------------------------

  assign ready = decode ? (decoder_phase == DECODER_RUN & fill_next >= 5'd15)
                        : ~event_valid[1];

  assign busy = event_valid[0] | out_valid | flush_phase != FLUSH_IDLE
              | decoder_phase == DECODER_FILL | decoder_phase == DECODER_SHIFT;

endmodule
