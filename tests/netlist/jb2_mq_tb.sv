// ----------------------------------------------------------------------------
// jb2_mq_tb.sv    MQ decoder once its coded data has ended
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module jb2_mq_tb;

  localparam int TRIALS      = 180;
  localparam int LENGTH      = 96;
  localparam int CONTEXTS    = 8;
  localparam int AFTER_END   = 150;
  localparam int STALL_LIMIT = 300;
  localparam int MIN_CASES   = 20;

  // Ways of ending the data
  localparam int END_DRY     = 0;
  localparam int END_ANY     = 1;
  localparam int END_STUFFED = 2;

  // Qe, NMPS, NLPS and SWITCH of T.88 table E.1
  localparam logic [28:0] QE_TABLE [47] = '{
    {16'h5601, 6'd1,  6'd1,  1'b1}, {16'h3401, 6'd2,  6'd6,  1'b0}, {16'h1801, 6'd3,  6'd9,  1'b0},
    {16'h0AC1, 6'd4,  6'd12, 1'b0}, {16'h0521, 6'd5,  6'd29, 1'b0}, {16'h0221, 6'd38, 6'd33, 1'b0},
    {16'h5601, 6'd7,  6'd6,  1'b1}, {16'h5401, 6'd8,  6'd14, 1'b0}, {16'h4801, 6'd9,  6'd14, 1'b0},
    {16'h3801, 6'd10, 6'd14, 1'b0}, {16'h3001, 6'd11, 6'd17, 1'b0}, {16'h2401, 6'd12, 6'd18, 1'b0},
    {16'h1C01, 6'd13, 6'd20, 1'b0}, {16'h1601, 6'd29, 6'd21, 1'b0}, {16'h5601, 6'd15, 6'd14, 1'b1},
    {16'h5401, 6'd16, 6'd14, 1'b0}, {16'h5101, 6'd17, 6'd15, 1'b0}, {16'h4801, 6'd18, 6'd16, 1'b0},
    {16'h3801, 6'd19, 6'd17, 1'b0}, {16'h3401, 6'd20, 6'd18, 1'b0}, {16'h3001, 6'd21, 6'd19, 1'b0},
    {16'h2801, 6'd22, 6'd19, 1'b0}, {16'h2401, 6'd23, 6'd20, 1'b0}, {16'h2201, 6'd24, 6'd21, 1'b0},
    {16'h1C01, 6'd25, 6'd22, 1'b0}, {16'h1801, 6'd26, 6'd23, 1'b0}, {16'h1601, 6'd27, 6'd24, 1'b0},
    {16'h1401, 6'd28, 6'd25, 1'b0}, {16'h1201, 6'd29, 6'd26, 1'b0}, {16'h1101, 6'd30, 6'd27, 1'b0},
    {16'h0AC1, 6'd31, 6'd28, 1'b0}, {16'h09C1, 6'd32, 6'd29, 1'b0}, {16'h08A1, 6'd33, 6'd30, 1'b0},
    {16'h0521, 6'd34, 6'd31, 1'b0}, {16'h0441, 6'd35, 6'd32, 1'b0}, {16'h02A1, 6'd36, 6'd33, 1'b0},
    {16'h0221, 6'd37, 6'd34, 1'b0}, {16'h0141, 6'd38, 6'd35, 1'b0}, {16'h0111, 6'd39, 6'd36, 1'b0},
    {16'h0085, 6'd40, 6'd37, 1'b0}, {16'h0049, 6'd41, 6'd38, 1'b0}, {16'h0025, 6'd42, 6'd39, 1'b0},
    {16'h0015, 6'd43, 6'd40, 1'b0}, {16'h0009, 6'd44, 6'd41, 1'b0}, {16'h0005, 6'd45, 6'd42, 1'b0},
    {16'h0001, 6'd45, 6'd43, 1'b0}, {16'h5601, 6'd46, 6'd46, 1'b0}
  };

  // ==========================================================================
  // Clock and unit
  // ==========================================================================

  real  period_ns;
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
  logic       decode_start;
  logic       decode_stop;
  logic       access;
  logic       decide;
  logic [7:0] state;
  logic [7:0] new_state;
  logic       bit_out;
  logic       ready;
  logic       busy;
  logic [7:0] out_byte;
  logic       out_valid;
  logic [7:0] code_byte;
  logic       code_byte_valid;
  logic       code_byte_ready;
  logic       byte_empty;
  logic       data_end;

  jb2_mq dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .decode          (1'b1),
    .encode_start    (1'b0),
    .decode_start    (decode_start),
    .decode_stop     (decode_stop),
    .access          (access),
    .decide          (decide),
    .state           (state),
    .bit_in          (1'b0),
    .new_state       (new_state),
    .bit_out         (bit_out),
    .ready           (ready),
    .flush           (1'b0),
    .busy            (busy),
    .out_byte        (out_byte),
    .out_valid       (out_valid),
    .out_ready       (1'b1),
    .code_byte       (code_byte),
    .code_byte_valid (code_byte_valid),
    .code_byte_ready (code_byte_ready),
    .byte_empty      (byte_empty),
    .data_end        (data_end)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  int errors;
  int trial;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $error("trial %0d: %s", trial, message);
  endtask

  // ==========================================================================
  // Reference decoder
  // ==========================================================================
  // T.88 annex E, with bytes at and past the cut read as 0xFF. The
  // renormalization of a decision is left to the start of the next one, so
  // that a byte is read only when its first bit enters Chigh, by which time
  // the unit has taken it or data_end has cut it.

  logic [7:0]  stream [LENGTH];
  int          cut;
  logic [31:0] ref_c;
  logic [15:0] ref_a;
  int          ref_ct;
  int          ref_position;
  bit          ref_started;
  logic [7:0]  ref_states [CONTEXTS];

  function automatic logic [7:0] ref_byte(input int position);
    if ((cut >= 0 && position >= cut) || position >= LENGTH)
      return 8'hFF;
    return stream[position];
  endfunction

  function automatic void ref_byte_in();
    if (ref_byte(ref_position) == 8'hFF) begin
      if (ref_byte(ref_position + 1) > 8'h8F) begin
        ref_c  = ref_c + 32'h0000FF00;
        ref_ct = 8;
      end else begin
        ref_position++;
        ref_c  = ref_c + (32'(ref_byte(ref_position)) << 9);
        ref_ct = 7;
      end
    end else begin
      ref_position++;
      ref_c  = ref_c + (32'(ref_byte(ref_position)) << 8);
      ref_ct = 8;
    end
  endfunction

  function automatic void ref_decode(input int context_index, output logic decided, output logic [7:0] state_after);
    logic [28:0] entry;
    logic [15:0] qe;
    logic [5:0]  next_mps;
    logic [5:0]  next_lps;
    logic        switch_mps;
    logic        mps;

    if (!ref_started) begin
      ref_started  = 1'b1;
      ref_position = 0;
      ref_c        = 32'(ref_byte(0)) << 16;
      ref_byte_in();
      ref_c  = ref_c << 7;
      ref_ct = ref_ct - 7;
      ref_a  = 16'h8000;
    end

    while (!ref_a[15]) begin
      if (ref_ct == 0)
        ref_byte_in();
      ref_a  = ref_a << 1;
      ref_c  = ref_c << 1;
      ref_ct = ref_ct - 1;
    end

    entry      = QE_TABLE[ref_states[context_index][5:0]];
    qe         = entry[28:13];
    next_mps   = entry[12:7];
    next_lps   = entry[6:1];
    switch_mps = entry[0];
    mps        = ref_states[context_index][6];

    state_after = ref_states[context_index];
    ref_a       = ref_a - qe;
    if (ref_c[31:16] < qe) begin
      if (ref_a < qe) begin
        decided     = mps;
        state_after = {1'b0, mps, next_mps};
      end else begin
        decided     = ~mps;
        state_after = {1'b0, mps ^ switch_mps, next_lps};
      end
      ref_a = qe;
    end else begin
      ref_c = ref_c - {qe, 16'h0000};
      if (ref_a[15]) begin
        decided = mps;
      end else if (ref_a < qe) begin
        decided     = ~mps;
        state_after = {1'b0, mps ^ switch_mps, next_lps};
      end else begin
        decided     = mps;
        state_after = {1'b0, mps, next_mps};
      end
    end
    ref_states[context_index] = state_after;
  endfunction

  // ==========================================================================
  // Coder side
  // ==========================================================================
  // The decision loop of the coder: issue when ready, then the access,
  // decide and renormalization cycles, with the next issue in the last.
  // Requests from the trial sequence are taken at the next rising edge.

  bit         start_request;
  bit         stop_request;
  bit         end_request;
  bit         running;
  bit         stopping;
  logic       renorm_cycle;
  logic       waiting;
  int         context_flight;
  logic [7:0] unit_states [CONTEXTS];
  logic       expected_bit;
  int         offer_limit;
  int         accepted;
  int         decisions;
  int         after_end;
  int         end_cycles;
  int         stall;
  bit         stalled;
  bit         moved_last;
  logic       empty_last;
  int         total_decisions;
  int         total_after_end;
  int         ends_empty;
  int         ends_held;
  int         ends_stuffed;
  int         ends_marker;

  initial begin
    rst_n           = 1'b0;
    decode_start    = 1'b0;
    decode_stop     = 1'b0;
    access          = 1'b0;
    decide          = 1'b0;
    state           = 8'd0;
    code_byte       = 8'd0;
    code_byte_valid = 1'b0;
    data_end        = 1'b0;
    renorm_cycle    = 1'b0;
    waiting         = 1'b0;
    start_request   = 1'b0;
    stop_request    = 1'b0;
    end_request     = 1'b0;
    running         = 1'b0;
    stopping        = 1'b0;
    cut             = -1;
    accepted        = 0;
    offer_limit     = 0;
    moved_last      = 1'b0;
    errors          = 0;
    total_decisions = 0;
    total_after_end = 0;
    ends_empty      = 0;
    ends_held       = 0;
    ends_stuffed    = 0;
    ends_marker     = 0;
  end

  always @(posedge clk) begin
    bit moved;
    bit issue;

    moved = code_byte_valid === 1'b1 && code_byte_ready === 1'b1;

    // Bytes taken before data_end, from the count moved and byte_empty
    // in the first cycle after data_end rose
    if (data_end && cut < 0) begin
      cut = accepted - (byte_empty ? 0 : 1);
      if (byte_empty)
        ends_empty++;
      else
        ends_held++;
      if (cut >= 1 && cut < LENGTH && stream[cut - 1] == 8'hFF && !byte_empty) begin
        if (stream[cut] <= 8'h8F)
          ends_stuffed++;
        else
          ends_marker++;
      end
    end

    // byte_empty against the bytes moved
    if (running && moved_last && byte_empty !== 1'b0)
      fail("byte_empty is high in the cycle after a byte moved");
    if (!running && decode_stop !== 1'b1 && byte_empty !== 1'b0)
      fail("byte_empty is high with the decoder off");

    // No byte is taken once data_end is high
    if (data_end) begin
      end_cycles++;
      if (moved && !byte_empty)
        fail("a byte moved into a full holding register after data_end");
      if (end_cycles >= 2 && empty_last === 1'b0 && byte_empty === 1'b1)
        fail("the held byte was taken after data_end");
    end

    // Decision results: new state in the decide cycle, the bit after it
    if (decide) begin
      logic [7:0] expected_state;
      ref_decode(context_flight, expected_bit, expected_state);
      if (new_state !== expected_state)
        fail($sformatf("decision %0d: new state 0x%02h, expected 0x%02h", decisions, new_state, expected_state));
      unit_states[context_flight] = new_state;
      decisions++;
      total_decisions++;
      if (data_end) begin
        after_end++;
        total_after_end++;
      end
    end
    if (renorm_cycle && bit_out !== expected_bit)
      fail($sformatf("decision %0d: bit %b, expected %b%s", decisions - 1, bit_out, expected_bit,
                     data_end ? " after data_end" : ""));

    // Stall once data_end is high
    if (data_end && running && !stopping && !stalled) begin
      stall = decide ? 0 : stall + 1;
      if (stall == STALL_LIMIT) begin
        fail($sformatf("no decision for %0d cycles after data_end", STALL_LIMIT));
        stalled = 1'b1;
      end
    end

    // Loop
    issue = running && !stop_request && (renorm_cycle || waiting) && ready === 1'b1 && $urandom_range(99, 0) < 85;
    access       <= issue;
    decide       <= access;
    renorm_cycle <= decide;
    if (issue) begin
      waiting        <= 1'b0;
      context_flight  = $urandom_range(CONTEXTS - 1, 0);
      state          <= unit_states[context_flight];
    end else if (renorm_cycle) begin
      waiting <= 1'b1;
    end

    // Code bytes
    if (moved)
      accepted++;
    moved_last       = moved;
    empty_last       = byte_empty;
    code_byte_valid <= running && !stopping && accepted < offer_limit;
    code_byte       <= stream[accepted < LENGTH ? accepted : 0];

    // Start, end of data and stop
    decode_start <= 1'b0;
    decode_stop  <= 1'b0;
    if (start_request) begin
      start_request = 1'b0;
      running       = 1'b1;
      decode_start <= 1'b1;
      waiting      <= 1'b1;
    end
    if (end_request && running) begin
      end_request = 1'b0;
      data_end   <= 1'b1;
    end
    if (stop_request) begin
      stopping = 1'b1;
      if (!issue && !access && !decide && !renorm_cycle) begin
        stop_request = 1'b0;
        stopping     = 1'b0;
        running      = 1'b0;
        waiting     <= 1'b0;
        decode_stop <= 1'b1;
        data_end    <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Trials
  // ==========================================================================

  // Code bytes: many 0xFF, each followed by a stuffed byte of 7 bits, or
  // rarely by a marker, as an encoder writes them
  task automatic make_stream();
    for (int index = 0; index < LENGTH; index++) begin
      if (index > 0 && stream[index - 1] == 8'hFF) begin
        if ($urandom_range(99, 0) < 4)
          stream[index] = 8'(8'h90 + $urandom_range(8'h6F, 0));
        else
          stream[index] = 8'($urandom_range(8'h7F, 0));
      end else if ($urandom_range(99, 0) < 25) begin
        stream[index] = 8'hFF;
      end else begin
        stream[index] = 8'($urandom_range(8'hFE, 0));
      end
    end
  endtask

  task automatic run_trial(input int way);
    int wait_cycles;
    int taken;

    make_stream();
    for (int index = 0; index < CONTEXTS; index++) begin
      unit_states[index] = {1'b0, 1'($urandom_range(1, 0)), 6'($urandom_range(46, 0))};
      ref_states[index]  = unit_states[index];
    end
    cut         = -1;
    ref_started = 1'b0;
    accepted    = 0;
    decisions   = 0;
    after_end   = 0;
    end_cycles  = 0;
    stall       = 0;
    stalled     = 1'b0;
    offer_limit = way == END_DRY ? $urandom_range(24, 2) : LENGTH;

    @(negedge clk);
    start_request = 1'b1;
    @(negedge clk);

    case (way)
      // As the coding unit sets it: every byte sent has been taken. A
      // marker is never taken, so the wait is bounded.
      END_DRY: begin
        wait_cycles = 0;
        while (!(accepted == offer_limit && byte_empty) && wait_cycles < 3000) begin
          @(negedge clk);
          wait_cycles++;
        end
        repeat ($urandom_range(20, 0))
          @(negedge clk);
      end
      END_ANY: begin
        repeat ($urandom_range(400, 0))
          @(negedge clk);
      end
      // With a stuffed byte held after 0xFF, which the chip never has
      default: begin
        repeat ($urandom_range(300, 0))
          @(negedge clk);
        wait_cycles = 0;
        do begin
          @(negedge clk);
          taken = accepted - (byte_empty ? 0 : 1);
          wait_cycles++;
        end while (!(taken >= 1 && taken < LENGTH && !byte_empty && stream[taken - 1] == 8'hFF && stream[taken] <= 8'h8F)
                   && wait_cycles < 600);
      end
    endcase
    end_request = 1'b1;

    while (after_end < AFTER_END && !stalled)
      @(negedge clk);
    stop_request = 1'b1;
    while (running)
      @(negedge clk);
    repeat (3)
      @(negedge clk);
  endtask

  initial begin
    repeat (3)
      @(negedge clk);
    rst_n = 1'b1;
    void'($urandom(7));

    for (trial = 0; trial < TRIALS; trial++)
      run_trial(trial % 3);

    $display("mq-unit: %0d trials, %0d decisions, %0d of them after data_end", TRIALS, total_decisions, total_after_end);
    $display("mq-unit: data_end rose with no byte held in %0d trials, with a byte held in %0d, %0d of them a stuffed byte after 0xFF and %0d a marker",
             ends_empty, ends_held, ends_stuffed, ends_marker);
    if (ends_empty < MIN_CASES || ends_stuffed < MIN_CASES)
      fail($sformatf("fewer than %0d trials with no byte held or with a stuffed byte held after 0xFF", MIN_CASES));
    if (errors == 0)
      $display("PASS mq-unit: %0d decisions match the reference, %0d after data_end, and no byte was taken after data_end", total_decisions, total_after_end);
    else
      $display("FAIL mq-unit: %0d failed checks", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL mq-unit: watchdog");
    $finish;
  end

endmodule
