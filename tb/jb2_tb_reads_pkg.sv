// ----------------------------------------------------------------------------
// jb2_tb_reads_pkg.sv    lane bank reads against the read rule
// ----------------------------------------------------------------------------

package jb2_tb_reads_pkg;

  localparam int LANES = 6;
  localparam int PAIRS = 16;

  // Phase kinds
  localparam int READS_CHECK   = 0;
  localparam int READS_NO_SKIP = 1;
  localparam int READS_EXACT   = 2;

  // Bound timing, in core cycles (see judge_pair)
  localparam int BOUND_SURE  = 7;
  localparam int BOUND_EARLY = 2;

  // Reads of one cycle. A reference fetch of a whole symbol is 16 single
  // reads of one bank, which also read as one lane's scan, so a reading may
  // assume up to 16 more reference reads than the best one before it is
  // dropped.
  localparam int GAP_CYCLES_MAX = 80;
  localparam int TRACKS_MAX     = 12;
  localparam int REFS_SPREAD    = 16;

  // ==========================================================================
  // One reading of the scan
  // ==========================================================================

  // A cycle with a single read can be a scan read or a reference read, so a
  // few readings of the scan are followed side by side, each with its scan
  // pair and the symbol of every lane, until the reads rule all but one out.
  class track_t;
    int      word;
    int      refs;
    int      slot [LANES];
    int      next [LANES];
    bit      stopped [LANES];
    longint  read_pairs [LANES];
    longint  skipped_pairs [LANES];
    string   reason;

    function automatic track_t copy();
      track_t twin = new();
      twin.word   = word;
      twin.refs   = refs;
      twin.reason = reason;
      for (int lane = 0; lane < LANES; lane++) begin
        twin.slot[lane]          = slot[lane];
        twin.next[lane]          = next[lane];
        twin.stopped[lane]       = stopped[lane];
        twin.read_pairs[lane]    = read_pairs[lane];
        twin.skipped_pairs[lane] = skipped_pairs[lane];
      end
      return twin;
    endfunction

    function automatic string key();
      string text = $sformatf("%0d", word);
      for (int lane = 0; lane < LANES; lane++)
        text = {text, $sformatf(" %0d/%0d/%0d", slot[lane], next[lane], stopped[lane])};
      return text;
    endfunction
  endclass

  // ==========================================================================
  // State
  // ==========================================================================

  logic [63:0]  shadow [LANES][512];

  string        phase_name;
  int           phase_kind;
  bit           phase_open;
  bit           tracking;
  int           failure_count;
  int           failures_shown;
  real          period_ns;
  bit           period_read;
  bit           trace;

  track_t       tracks [$];

  // Accesses of the cycle being gathered
  bit           cycle_open;
  realtime      cycle_time;
  realtime      last_time;
  bit           cycle_read [LANES];
  int           cycle_address [LANES];
  bit           cycle_write;
  longint       cycle_index;

  // Reads before the bench's first reset, from the random start state of a
  // netlist, and reads while rst_n is low are not judged
  bit           in_reset = 1'b1;
  bit           reset_seen;

  // Scopes whose banks are not the chip under test's, such as a second chip
  // that a harness binds beside it
  string        ignored [$];

  // Exact phases
  int           expected_bank [$];
  int           expected_slot [$];
  int           searches;
  logic [63:0]  component [PAIRS];
  int           counts [LANES][PAIRS];
  int           last_slot [LANES];
  bit           best_valid [LANES];
  int           best_score [LANES];
  longint       best_cycle [$];
  int           best_value [$];

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic void fail(input string text);
    failure_count++;
    if (failures_shown < 20) begin
      failures_shown++;
      $display("BENCH FAIL reads %s: %s, at %0.0f ns", phase_name, text, $realtime);
    end
  endfunction

  function automatic int failures();
    return failure_count;
  endfunction

  function automatic int ones(input logic [63:0] bits);
    int total = 0;
    for (int index = 0; index < 64; index++)
      total += int'(bits[index] === 1'b1);
    return total;
  endfunction

  function automatic void read_period();
    if (period_read)
      return;
    period_read = 1'b1;
    period_ns   = 8.474;
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("reads_trace");
  endfunction

  // Lane from the end of the instance path, which sign-off's flattened
  // netlists keep although they rename the levels above it
  function automatic int lane_of(input string path);
    string tail;
    for (int lane = 0; lane < LANES; lane++) begin
      tail = $sformatf("g_lane[%0d].u_lane.u_bank.u_sram", lane);
      for (int stop = path.len(); stop >= tail.len() && stop >= path.len() - 2; stop--)
        if (path.substr(stop - tail.len(), stop - 1) == tail)
          return lane;
    end
    return -1;
  endfunction

  // ==========================================================================
  // Phases
  // ==========================================================================

  function automatic void phase_begin(input string name, input int kind);
    track_t first;
    read_period();
    if (phase_open)
      phase_end();
    phase_name  = name;
    phase_kind  = kind;
    phase_open  = 1'b1;
    tracking    = 1'b1;
    cycle_open  = 1'b0;
    searches    = 0;
    expected_bank.delete();
    expected_slot.delete();
    first = new();
    first.word = 0;
    for (int lane = 0; lane < LANES; lane++)
      first.next[lane] = 0;
    tracks.delete();
    tracks.push_back(first);
  endfunction

  function automatic void expect_search(input int bank, input int slot);
    expected_bank.push_back(bank);
    expected_slot.push_back(slot);
  endfunction

  function automatic void phase_end();
    track_t  best;
    if (!phase_open)
      return;
    close_cycle();
    if (tracks.size() > 0) begin
      best = tracks[0];
      for (int lane = 0; lane < LANES; lane++) begin
        if (best.next[lane] > 0)
          best.skipped_pairs[lane] += PAIRS - best.next[lane];
        $display("READS %s lane %0d: %0d pairs read, %0d skipped",
                 phase_name, lane, best.read_pairs[lane], best.skipped_pairs[lane]);
      end
    end else begin
      $display("READS %s: lane reads not followed to the end of the phase", phase_name);
    end
    if (phase_kind == READS_EXACT) begin
      if (searches == 0)
        fail("no search was seen");
      if (expected_bank.size() != 0)
        fail($sformatf("%0d declared searches were not seen", expected_bank.size()));
    end
    phase_open = 1'b0;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // rst_n falls: the cycle being gathered is dropped and reads are no longer
  // judged
  function automatic void reset_begin();
    reset_seen = 1'b1;
    in_reset   = 1'b1;
    cycle_open = 1'b0;
  endfunction

  // rst_n rises after a fall: every lane starts again at pair 0 of its first
  // slot, with the counts of the best reading kept
  function automatic void reset_end();
    track_t  fresh;
    if (!reset_seen)
      return;
    in_reset   = 1'b0;
    cycle_open = 1'b0;
    last_time  = 0;
    if (!phase_open)
      return;
    fresh = new();
    fresh.word = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      fresh.next[lane] = 0;
      if (tracks.size() > 0) begin
        fresh.read_pairs[lane]    = tracks[0].read_pairs[lane];
        fresh.skipped_pairs[lane] = tracks[0].skipped_pairs[lane];
      end
    end
    tracks.delete();
    tracks.push_back(fresh);
    tracking = 1'b1;
  endfunction

  // ==========================================================================
  // Accesses from the bank models
  // ==========================================================================

  // A harness that adds a chip of its own names the scope that holds it, and
  // the banks below that scope are not followed
  function automatic void ignore_scope(input string scope);
    ignored.push_back({scope, "."});
  endfunction

  function automatic bit is_ignored(input string path);
    foreach (ignored[index])
      if (path.len() >= ignored[index].len() && path.substr(0, ignored[index].len() - 1) == ignored[index])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void access(input string path, input bit write, input logic [8:0] address,
                                 input logic [63:0] data);
    int lane;
    lane = lane_of(path);
    if (lane < 0 || is_ignored(path))
      return;
    if (write) begin
      if (!$isunknown(address))
        shadow[lane][address] = data;
    end
    if (!phase_open || in_reset)
      return;
    if (!cycle_open || $realtime != cycle_time) begin
      close_cycle();
      cycle_open = 1'b1;
      cycle_time = $realtime;
      cycle_write = 1'b0;
      for (int index = 0; index < LANES; index++)
        cycle_read[index] = 1'b0;
    end
    if ($isunknown(address)) begin
      fail($sformatf("lane %0d accessed an unknown address", lane));
      return;
    end
    if (write) begin
      cycle_write = 1'b1;
    end else begin
      cycle_read[lane]    = 1'b1;
      cycle_address[lane] = int'(address);
    end
  endfunction

  // ==========================================================================
  // Cycles
  // ==========================================================================

  // The cycles between two accessed ones are taken as cycles without reads.
  function automatic void close_cycle();
    longint  steps;
    bit      none [LANES];
    int      unused [LANES];
    if (!cycle_open)
      return;
    cycle_open = 1'b0;
    if (!tracking)
      return;
    for (int lane = 0; lane < LANES; lane++)
      none[lane] = 1'b0;
    if (last_time > 0 && cycle_time > last_time) begin
      steps = longint'((cycle_time - last_time) / period_ns) - 1;
      for (longint step = 0; step < steps && step < GAP_CYCLES_MAX && tracking; step++) begin
        cycle_index++;
        step_cycle(none, unused, 1'b0);
      end
      if (steps > GAP_CYCLES_MAX && tracking) begin
        cycle_index += steps - GAP_CYCLES_MAX;
        settle_idle();
      end
    end
    cycle_index++;
    last_time = cycle_time;
    if (trace)
      for (int lane = 0; lane < LANES; lane++)
        if (cycle_read[lane])
          $display("READS trace cycle %0d at %0.3f ns: lane %0d slot %0d pair %0d", cycle_index, cycle_time, lane,
                   cycle_address[lane] >> 4, cycle_address[lane] & 15);
    if (tracking)
      step_cycle(cycle_read, cycle_address, cycle_write);
  endfunction

  // A long gap without reads ends every scan at its pair 0
  function automatic void settle_idle();
    track_t kept [$];
    foreach (tracks[index])
      if (tracks[index].word == 0)
        kept.push_back(tracks[index]);
    if (kept.size() == 0 && tracks.size() > 0) begin
      fail($sformatf("the scan stopped at pair %0d of a turn", tracks[0].word));
      tracking = 1'b0;
    end
    tracks = kept;
  endfunction

  // Every reading that the cycle allows, ranked by the count of reference
  // reads that it assumes
  function automatic void step_cycle(input bit reads [LANES], input int addresses [LANES], input bit write);
    track_t  result [$];
    track_t  twin;
    string   seen [string];
    string   reason;
    int      count = 0;
    int      fewest;
    bit      exact;

    exact = phase_kind == READS_EXACT;
    for (int lane = 0; lane < LANES; lane++)
      count += int'(reads[lane]);

    // Dictionary writes and the writes' own cycles carry no scan read
    if (write) begin
      if (count != 0)
        fail("a bank was read in the cycle of a dictionary write");
      return;
    end

    reason = "";
    foreach (tracks[index]) begin
      track_t  track;
      track = tracks[index];

      // Scan cycle
      if (count > 0 || track.word != 0) begin
        twin = track.copy();
        if (scan_step(twin, reads, addresses, exact && tracks.size() == 1))
          result.push_back(twin);
        else if (reason == "")
          reason = twin.reason;
      end

      // No scan at pair 0: before, between or after searches
      if (count == 0 && track.word == 0)
        result.push_back(track.copy());

      // A silent turn, where every lane with work is still probing
      if (!exact && count == 0 && track.word == 0) begin
        twin = track.copy();
        if (scan_step(twin, reads, addresses, 1'b0))
          result.push_back(twin);
      end

      // Reference read, which stalls the scan
      if (!exact && count == 1) begin
        twin = track.copy();
        twin.refs++;
        result.push_back(twin);
      end
    end

    if (result.size() == 0) begin
      fail(reason);
      tracks.delete();
      tracking = 1'b0;
      return;
    end

    // Fewest reference reads first, one reading of each state
    result.sort() with (item.refs);
    fewest = result[0].refs;
    tracks.delete();
    foreach (result[index]) begin
      string name = result[index].key();
      if (seen.exists(name) || result[index].refs > fewest + REFS_SPREAD || tracks.size() >= TRACKS_MAX)
        continue;
      seen[name] = "";
      tracks.push_back(result[index]);
    end
  endfunction

  // ==========================================================================
  // Scan step of one reading
  // ==========================================================================

  // Every lane reads the scan's pair or nothing. A lane reads pairs 0 to 3 of
  // each symbol it holds, and once it leaves a pair unread it reads no other
  // pair of that symbol. Pair 0 starts a lane's next symbol.
  function automatic bit scan_step(input track_t track, input bit reads [LANES],
                                   input int addresses [LANES], input bit mirror);
    int  word;
    word = track.word;
    if (mirror && word == 0)
      start_turn(reads, addresses);

    for (int lane = 0; lane < LANES; lane++) begin
      int slot;
      int pair;
      if (!reads[lane])
        continue;
      slot = addresses[lane] >> 4;
      pair = addresses[lane] & 15;
      if (pair != word) begin
        track.reason = $sformatf("lane %0d read slot %0d pair %0d while the scan was at pair %0d",
                                 lane, slot, pair, word);
        return 1'b0;
      end
      if (word == 0) begin
        track.slot[lane]    = slot;
        track.next[lane]    = 0;
        track.stopped[lane] = 1'b0;
      end else if (track.next[lane] != word || track.stopped[lane] || track.slot[lane] != slot) begin
        track.reason = $sformatf("lane %0d read slot %0d pair %0d, its symbol is slot %0d with %0d pairs read%s",
                                 lane, slot, pair, track.slot[lane], track.next[lane],
                                 track.stopped[lane] ? " and then skipped" : "");
        return 1'b0;
      end
      if (mirror)
        judge_pair(lane, slot, word, 1'b1);
      track.next[lane]++;
      track.read_pairs[lane]++;
    end

    // Lanes that leave the pair unread
    for (int lane = 0; lane < LANES; lane++) begin
      if (reads[lane] || word == 0 || track.next[lane] != word || track.stopped[lane])
        continue;
      if (word < 4) begin
        track.reason = $sformatf("lane %0d skipped pair %0d of slot %0d, before the fifth pair",
                                 lane, word, track.slot[lane]);
        return 1'b0;
      end
      if (phase_kind == READS_NO_SKIP) begin
        track.reason = $sformatf("lane %0d skipped slot %0d from pair %0d in a phase without skips",
                                 lane, track.slot[lane], word);
        return 1'b0;
      end
      if (mirror)
        judge_pair(lane, track.slot[lane], word, 1'b0);
      track.stopped[lane] = 1'b1;
    end

    // End of a turn
    if (word == PAIRS - 1) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (track.next[lane] == 0)
          continue;
        if (mirror)
          end_symbol(lane);
        track.skipped_pairs[lane] += PAIRS - track.next[lane];
        track.next[lane]    = 0;
        track.stopped[lane] = 1'b0;
      end
    end
    track.word = (word + 1) % PAIRS;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Mirror of the rule in exact phases
  // ==========================================================================

  // Slots rise through a search, so a lane that starts a slot at or below
  // its last one has begun the next search.
  function automatic void start_turn(input bit reads [LANES], input int addresses [LANES]);
    bit  new_search;
    new_search = searches == 0;
    for (int lane = 0; lane < LANES; lane++)
      if (reads[lane] && (addresses[lane] >> 4) <= last_slot[lane])
        new_search = 1'b1;
    if (new_search)
      begin_search();
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reads[lane])
        continue;
      last_slot[lane] = addresses[lane] >> 4;
      for (int pair = 0; pair < PAIRS; pair++)
        counts[lane][pair] = 0;
    end
  endfunction

  function automatic void begin_search();
    int bank;
    int slot;
    searches++;
    for (int lane = 0; lane < LANES; lane++) begin
      last_slot[lane]  = -1;
      best_valid[lane] = 1'b0;
    end
    best_cycle.delete();
    best_value.delete();
    if (expected_bank.size() == 0) begin
      fail($sformatf("search %0d was not declared", searches));
      bank = 0;
      slot = 0;
    end else begin
      bank = expected_bank.pop_front();
      slot = expected_slot.pop_front();
    end
    for (int pair = 0; pair < PAIRS; pair++)
      component[pair] = shadow[bank][{slot[4:0], pair[3:0]}];
  endfunction

  // The lowest best that became visible at or before a cycle, or -1
  function automatic int best_by(input longint cycle);
    int lowest = -1;
    foreach (best_cycle[index])
      if (best_cycle[index] <= cycle && (lowest < 0 || best_value[index] < lowest))
        lowest = best_value[index];
    return lowest;
  endfunction

  // The read strobe of pair p in cycle c is gated by sum_over, which the
  // accumulator set in cycle c-1 from pairs 0 to p-4 (counts reach it three
  // cycles after their read) against the bound of cycle c-1. A lane's best
  // shows five cycles after its symbol's pair 15 is read, and the bound takes
  // it in that lane's turn, within six cycles, so the bound of cycle c-1
  // holds every best shown by cycle c-7 and none shown after cycle c-2. A
  // read is judged only against the first, a skip only against the second.
  function automatic void judge_pair(input int lane, input int slot, input int pair, input bit read);
    int  partial = 0;
    int  ceiling;
    int  floor_value;
    if (read)
      counts[lane][pair] = ones(shadow[lane][{slot[4:0], pair[3:0]}] ^ component[pair]);
    if (pair < 4)
      return;
    for (int index = 0; index <= pair - 4; index++)
      partial += counts[lane][index];
    ceiling     = best_by(cycle_index - BOUND_SURE);
    floor_value = best_by(cycle_index - BOUND_EARLY);
    if (read && ceiling >= 0 && partial > ceiling)
      fail($sformatf("search %0d lane %0d read slot %0d pair %0d with partial score %0d above a bound of at most %0d",
                     searches, lane, slot, pair, partial, ceiling));
    if (!read && (floor_value < 0 || partial <= floor_value))
      fail($sformatf("search %0d lane %0d skipped slot %0d from pair %0d with partial score %0d, bound %s",
                     searches, lane, slot, pair, partial,
                     floor_value < 0 ? "not yet valid" : $sformatf("at least %0d", floor_value)));
  endfunction

  // Result of a symbol, its skipped pairs counting 0
  function automatic void end_symbol(input int lane);
    int result = 0;
    for (int pair = 0; pair < PAIRS; pair++)
      result += counts[lane][pair];
    if (!best_valid[lane] || result < best_score[lane]) begin
      best_valid[lane] = 1'b1;
      best_score[lane] = result;
      best_cycle.push_back(cycle_index + 5);
      best_value.push_back(result);
    end
  endfunction

endpackage
