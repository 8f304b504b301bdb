// Slot control and track front-end cases of flushes, masked and missed starts and open slots

  // Codewords seen at the output in the current case, and the status of each by tag
  int repair_firsts = 0;
  int repair_ncorr [int];
  int repair_nerase [int];

  // Codewords in which a track's own positions may be erased or not, by g
  int choice_track [int];

  // Start flags cleared in the missed-start case
  int repair_flags_cleared = 0;

  always @(negedge clk)
    if (checks_on && rst_n && out_valid) begin
      if (out_first)
        repair_firsts++;
      if (out_last) begin
        repair_ncorr[int'(out_tag)] = out_ncorr;
        repair_nerase[int'(out_tag)] = out_nerase;
      end
    end

  // Outcome of each codeword out while a g range is tallied: decoded to the data sent under
  // its tag, uncorrectable, or wrong without a flag. A codeword that comes out before its
  // data is sent counts as wrong. Tags outside the range and tags out twice are counted apart.
  int tally_from = 0;
  int tally_to = 0;
  int tally_g = -1;
  int tally_word = 0;
  bit tally_match = 1'b1;
  bit tally_seen [int];
  int tally_decoded = 0;
  int tally_uncorr = 0;
  int tally_wrong = 0;
  int tally_stray = 0;
  int tally_twice = 0;
  int tally_n;
  int tally_at;

  always @(negedge clk)
    if (checks_on && rst_n && out_valid && tally_to > tally_from) begin
      if (out_first) begin
        tally_n = int'(out_tag[11:0]);
        tally_at = (data_set_offset + int'(out_tag[19:12])) * ds_len + tally_n;
        tally_g = -1;
        if (tally_n < ds_len && tally_at >= tally_from && tally_at < tally_to)
          tally_g = tally_at;
        tally_word = 0;
        tally_match = (tally_g >= 0);
      end
      if (tally_g >= 0)
        for (int i = 0; i < 8; i++)
          if (8 * tally_word + i < K && out_data[8 * i +: 8] != cw_mem[tally_g][8 * tally_word + i])
            tally_match = 1'b0;
      if (out_last) begin
        if (out_uncorr)
          tally_uncorr++;
        else if (tally_match)
          tally_decoded++;
        else
          tally_wrong++;
        if (tally_g < 0)
          tally_stray++;
        else if (tally_seen.exists(tally_g))
          tally_twice++;
        else
          tally_seen[tally_g] = 1'b1;
      end
      tally_word++;
    end

  function automatic void tally_begin(int from, int to);
    tally_from = from;
    tally_to = to;
    tally_g = -1;
    tally_seen.delete();
    tally_decoded = 0;
    tally_uncorr = 0;
    tally_wrong = 0;
    tally_stray = 0;
    tally_twice = 0;
  endfunction

  function automatic void tally_report(string what);
    int sent = 0;
    int missing = 0;
    for (int g = tally_from; g < tally_to; g++)
      if (generated[g]) begin
        sent++;
        if (!tally_seen.exists(g))
          missing++;
      end
    $display("%s: %0d codewords sent, %0d out: %0d decoded, %0d uncorrectable, %0d wrong without a flag",
             what, sent, tally_decoded + tally_uncorr + tally_wrong, tally_decoded, tally_uncorr, tally_wrong);
    $display("%s: %0d out under a tag never sent, %0d under a tag already out, %0d sent tags never out",
             what, tally_stray, tally_twice, missing);
    tally_to = tally_from;
  endfunction

  // Codewords g0 to g0 + count - 1 lose their loose status from earlier cases
  function automatic void repair_firm(int g0, int count);
    for (int g = g0; g < g0 + count && g < MAXG; g++)
      loose_extra[g] = 0;
  endfunction

  // +case=NAME runs that repair case alone in the run slots
  string repair_only = "";
  int repair_ran = 0;

  function automatic bit repair_case_named();
    if (repair_only == "")
      void'($value$plusargs("case=%s", repair_only));
    return repair_only != "";
  endfunction

  function automatic bit repair_wanted(string name);
    if (repair_case_named() && repair_only != name)
      return 1'b0;
    repair_ran++;
    return 1'b1;
  endfunction

  task automatic repair_case_begin(string name);
    repair_firsts = 0;
    repair_ncorr.delete();
    repair_nerase.delete();
    choice_track.delete();
    slot_case_begin(name);
  endtask

  // Every codeword sent comes out once, and no other. The wait covers an idle flush at the
  // reset value of IDLE_LIMIT, which would release slots that still wait.
  task automatic repair_case_end(string name, int sent);
    wait_clk(1300);
    if (tally_to > tally_from)
      tally_report(name);
    if (repair_firsts != sent)
      fail($sformatf("%0d codewords out, %0d sent", repair_firsts, sent));
    repair_check_choices();
    slot_case_end(name);
  endtask

  // Codeword g with correct, unflagged symbols and `wrong` errors off the positions of the
  // two tracks given
  function automatic void repair_craft(int g, int wrong, int first_track, int second_track);
    int n = codeword_of(g);
    int p;
    bit taken [N];
    generate_codeword(g);
    for (int q = 0; q < position_count; q++) begin
      rx_mem[g][q] = cw_mem[g][q];
      ctl_mem[g][q] = 3'b110;
      taken[q] = (track_at(q, n) == first_track) || (track_at(q, n) == second_track);
    end
    for (int i = 0; i < wrong; i++) begin
      do p = rnd_range(0, N - 1); while (taken[p]);
      taken[p] = 1'b1;
      rx_mem[g][p] = cw_mem[g][p] ^ 8'(rnd_range(1, 255));
    end
  endfunction

  // Codeword g with four errors off track t, which the rule lets lose its own positions.
  // The monitor checks the data and bounds the status (two erasures more than with track
  // t present), and the case end requires one of the four outcomes of track t's positions.
  function automatic void repair_choice(int g, int t);
    loose_extra[g] = 2;
    repair_craft(g, 4, t, -1);
    choice_track[g] = t;
  endfunction

  function automatic bit repair_allowed(int g, int t, int ncorr, int nerase);
    int first = 2 * ((t + codeword_of(g)) % TRACKS);
    for (int subset = 0; subset < 4; subset++) begin
      int erased = 0;
      int changed = 0;
      int wrong = 0;
      for (int p = 0; p < position_count; p++) begin
        bit forced = (p == first && (subset & 1) != 0) || (p == first + 1 && (subset & 2) != 0);
        bit flagged = forced || arrival_flag[g][p];
        logic [7:0] received = forced ? 8'h00 : rx_mem[g][p];
        if (flagged)
          erased++;
        if (received != cw_mem[g][p])
          changed++;
        if (!flagged && received != cw_mem[g][p])
          wrong++;
      end
      if (2 * wrong + erased <= MAX_ERRORS && ncorr == changed && nerase == erased)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic repair_check_choices();
    foreach (choice_track[g]) begin
      int tag = (((data_set_of(g) - data_set_offset) & 255) << 12) | codeword_of(g);
      if (repair_nerase.exists(tag) &&
          !repair_allowed(g, choice_track[g], repair_ncorr[tag], repair_nerase[tag]))
        fail($sformatf("data set %0d n %0d: ncorr %0d nerase %0d, not an outcome with only track %0d's positions erased",
                       tag >> 12, codeword_of(g), repair_ncorr[tag], repair_nerase[tag], choice_track[g]));
    end
  endtask

  // Every position of g erased: uncorrectable in the base revision, the zero word with
  // out_ranked in the final revisions
  function automatic void repair_all_erased(int g);
    generate_codeword(g);
    for (int q = 0; q < position_count; q++)
      cw_mem[g][q] = 8'h00;
    if (final_rev)
      slot_expect_outcome(g, 0, N, 1'b0, 1'b1);
    else
      slot_expect_outcome(g, 0, N, 1'b1);
  endfunction

  // An idle flush that meets a later mark. Track 19 stops after the first symbol of codeword
  // 1 and track 30 after codeword 4. The idle flush releases 1 to 7, and a track that a later
  // release marks absent must stay present in the slots that it delivered, so 1 to 4 lack
  // track 19 alone and 5 to 7 lack both. Each is at the limit of the code. TRACK_ABSENT
  // keeps the state from before the flush, which is 0, until the flush ends.
  task automatic repair_flush_marks();
    int set = 0;
    int g0;
    int first;
    int last_symbol;
    int drain_reads = 0;
    logic [31:0] absent;
    logic [31:0] pending;
    logic [31:0] idle;

    reg_write(A_DS_LEN, 16);
    reg_write(A_IDLE_LIMIT, 1);
    error_budget = 10;
    clean_percent = 30;
    g0 = set * ds_len;
    stream_begin(set, 8);
    first = cycle + 20;
    plan_aligned(first, 8, 0);
    end_g[30] = g0 + 5;
    absent_from[19] = g0 + 1;
    absent_to[19] = g0 + 8;
    absent_kind[19] = KIND_FLUSH;
    absent_from[30] = g0 + 5;
    absent_to[30] = g0 + 8;
    absent_kind[30] = KIND_FLUSH;
    for (int n = 1; n < 8; n++)
      repair_craft(g0 + n, (n < 5) ? 4 : 3, 19, 30);
    stream_go();
    slot_skip_second(19, g0 + 1, 2);
    stream_wait(2000);

    // The drain begins 19 edges after the last symbol and hands over a slot every 12 cycles.
    // Reads count as ones in the drain when IDLE_COUNT is still 0 after them. TRACK_ABSENT
    // must read 0 before, during and after the flush.
    last_symbol = first + 15 * 8;
    slot_wait_until(last_symbol + 22);
    for (int i = 0; i < 8; i++) begin
      reg_read(A_TRACK_ABSENT, absent);
      reg_read(A_TRACK_PENDING, pending);
      reg_read(A_IDLE_COUNT, idle);
      if (absent != 0)
        fail($sformatf("TRACK_ABSENT reads %08h in the flush of data set 0", absent));
      if (idle != 0)
        break;
      if (pending != 0)
        fail($sformatf("TRACK_PENDING reads %08h while the flush drains", pending));
      drain_reads++;
    end
    $display("%0d reads of TRACK_ABSENT while the flush drained", drain_reads);
    if (drain_reads == 0)
      fail("bench: no read of TRACK_ABSENT while the flush drained");

    drain(3000);
    reg_expect(A_IDLE_COUNT, 1, "IDLE_COUNT after the flush");
    reg_expect(A_TRACK_ABSENT, 32'h0, "TRACK_ABSENT after the flush");
    reg_expect(A_TRACK_PENDING, 32'hFFFF_FFFF, "TRACK_PENDING after the flush");
    check_totals(0, 0, 1);
  endtask

  // Starts of a masked track. Track 8 is masked and sends three data-set starts and nothing
  // else, then the other tracks read 3 data sets with up to 32 cycles of skew. The masked
  // starts must move no base, so every codeword comes out with track 8's positions erased
  // and at the fixed latency, and no slot that was never sent comes out.
  task automatic repair_masked_starts();
    int set = 1;
    int track = 8;
    int first;

    reg_write(A_DS_LEN, 53);
    reg_write(A_TRACK_MASK, 32'h1 << track);
    error_budget = 10;
    clean_percent = 30;

    // Each start is a stream of its own that is cut off after its first symbol
    stream_expect = 1'b0;
    stream_begin(set + 3, 1);
    first = cycle + 20;
    for (int i = 0; i < 3; i++) begin
      for (int t = 0; t < track_count; t++)
        end_g[t] = (t == track) ? NEVER : 0;
      start_edge[track][0] = first + 8 * i;
      period[track][0] = 8;
      stream_go();
      wait_track(track, 1);
    end
    stream_on = 1'b0;
    stream_expect = 1'b1;

    slot_release_tracks();
    end_g[track] = 0;
    absent_from[track] = set * ds_len;
    absent_to[track] = (set + 3) * ds_len;
    absent_kind[track] = KIND_MASK;
    for (int t = 0; t < track_count; t++)
      for (int r = 0; r < set_count; r++)
        lag[t][r] = rnd_range(0, 32);
    stream_begin(set, 3 * ds_len);
    plan_lags(cycle + 20, 8);
    stream_go();
    stream_wait(8000);
    drain(4000);
    reg_expect(A_TRACK_ABSENT, 32'h0, "TRACK_ABSENT with track 8 masked");
    check_totals(0, 0, -1);
  endtask

  // Tracks that lose the start flag of data set r in the missed-start case
  function automatic bit repair_drops_flag(int t, int r);
    return (r >= 1) && ((t + 1) % 3 == r - 1);
  endfunction

  // Missed data-set starts. Every track loses the start flag of one of data sets 1 to 3, a
  // third of the tracks at each boundary, with track 11 among those of data set 1. Tracks
  // run 0 to 7 cycles apart and track 11 runs 5 cycles behind. A track takes the symbol after
  // its last codeword as the first of the next data set, so every codeword comes out exactly.
  task automatic repair_missed_start();
    int set = 3;
    int first;

    reg_write(A_DS_LEN, 78);
    reg_write(A_IDLE_LIMIT, 0);
    error_budget = 10;
    clean_percent = 30;
    stream_begin(set, 4 * ds_len);
    first = cycle + 20;
    plan_aligned(first, 8, 0);
    for (int t = 0; t < track_count; t++)
      for (int r = 0; r < 4; r++)
        start_edge[t][r] += (t == 11) ? 5 : (3 * t) % 8;
    stream_go();

    // The driver raises trk_dss on the negative edge, and we clear it 1 ns later
    repair_flags_cleared = 0;
    fork
      begin
        while (stream_on && repair_flags_cleared < track_count) begin
          @(negedge clk);
          #1;
          for (int t = 0; t < track_count; t++) begin
            int j = next_j[t] - 1;
            if (trk_valid[t] && trk_dss[t] && j % (2 * ds_len) == 0 && repair_drops_flag(t, j / (2 * ds_len))) begin
              trk_dss[t] = 1'b0;
              repair_flags_cleared++;
            end
          end
        end
      end
    join_none
    stream_wait(12000);
    drain(6000);
    if (repair_flags_cleared != track_count)
      fail($sformatf("bench: %0d start flags cleared, expected one on each of the %0d tracks",
                     repair_flags_cleared, track_count));

    reg_expect(A_TRACK_ABSENT, 32'h0, "TRACK_ABSENT after data set 3");
    reg_expect(A_TRACK_PENDING, 32'h0, "TRACK_PENDING after data set 3");
    check_erased_counts(-1);
    check_totals(0, 0, 0);
  endtask

  // A data set missed in silence. At DS_LEN 4 track 14 is silent through data set 2, too
  // short for the skew rule, and starts data set 3 with the others. It may lose its own
  // positions in data set 2, and must write data set 3 into its own slots.
  task automatic repair_silent_data_set();
    int set = 140;
    int track = 14;
    int g0;

    reg_write(A_DS_LEN, 4);
    error_budget = 10;
    clean_percent = 30;
    g0 = set * ds_len;
    stream_begin(set, 4 * ds_len);
    plan_aligned(cycle + 20, 8, 0);
    silent_from[track] = g0 + 2 * ds_len;
    silent_to[track] = g0 + 3 * ds_len;
    for (int g = g0 + 2 * ds_len; g < g0 + 3 * ds_len; g++)
      repair_choice(g, track);
    stream_go();
    stream_wait(3000);
    drain(3000);
    reg_expect(A_TRACK_ABSENT, 32'h0, "TRACK_ABSENT after data set 3");
    check_totals(0, 0, -1);
  endtask

  // A data set longer than the pointer range. At DS_LEN 300 a track's pointer passes the
  // value of its data set's end, modulo 256, at codeword 44, so the end must be looked for
  // only near R. Three data sets with up to 32 cycles of skew, the last one cut short, must
  // come out exactly.
  task automatic repair_long_data_set();
    int set = 2;

    reg_write(A_DS_LEN, 300);
    reg_write(A_IDLE_LIMIT, 0);
    error_budget = 10;
    clean_percent = 30;
    for (int t = 0; t < track_count; t++)
      for (int r = 0; r < set_count; r++)
        lag[t][r] = rnd_range(0, 32);
    stream_begin(set, 2 * ds_len + 60);
    plan_lags(cycle + 20, 8);
    stream_go();
    stream_wait(14000);
    drain(4000);
    reg_expect(A_TRACK_ABSENT, 32'h0, "TRACK_ABSENT after data set 2");
    reg_expect(A_TRACK_PENDING, 32'h0, "TRACK_PENDING after data set 2");
    check_erased_counts(-1);
    check_totals(0, 0, 0);
  endtask

  // Slots that a start jumps past. After 64 codewords that write every bank word and a core
  // reset, the old words carry the lap of the new ones. A read of 6 codewords in data sets
  // of 8, then every track starts the next data set 6 to 13 edges after its last symbol,
  // which jumps past slots 6 and 7. No track wrote them, so every position is erased there.
  task automatic repair_open_slots();
    int fill_set = 150;
    int set = 158;
    int g0;
    int first;
    int last_symbol;

    reg_write(A_DS_LEN, 8);
    error_budget = 10;
    clean_percent = 30;
    stream_begin(fill_set, 64);
    plan_aligned(cycle + 20, 8, 0);
    stream_go();
    stream_wait(3000);
    drain(3000);
    check_totals(0, 0, -1);

    slot_core_reset(set);
    reg_write(A_IDLE_LIMIT, 1);
    reg_write(A_DS_LEN, 8);
    error_budget = 10;
    clean_percent = 30;
    g0 = set * ds_len;
    stream_begin(set, 6);
    first = cycle + 20;
    plan_aligned(first, 8, 0);
    for (int n = 6; n < 8; n++)
      repair_all_erased(g0 + n);
    stream_go();
    stream_wait(2000);

    last_symbol = first + 11 * 8;
    stream_begin(set + 1, 8);
    for (int t = 0; t < track_count; t++) begin
      start_edge[t][0] = last_symbol + 6 + t % 8;
      period[t][0] = 8;
    end
    stream_go();
    stream_wait(2000);
    wait_clk(60);
    drain(3000);
    reg_expect(A_IDLE_COUNT, 1, "IDLE_COUNT after the read");
    reg_expect(A_TRACK_ABSENT, 32'h0, "TRACK_ABSENT after the read");
    check_totals(0, 0, 1);
  endtask

  // Review D8 at IDLE_LIMIT 1 to 3. A read of 5 codewords, and every track starts
  // data set 1 at A + 16 x IDLE_LIMIT + 1, in the cycle that would begin the flush. The
  // start postpones it, so data sets 1 and 2 come out under their own tags and every track
  // is active in data set 1. A first stream writes all 64 slots, so the slots that the
  // start jumps past (5 to 7) hold words of the first lap and read as erasures by any rule.
  task automatic repair_start_postpones_flush();
    for (int limit = 1; limit <= 3; limit++) begin
      int fill_set = 170 + 11 * (limit - 1);
      int set = fill_set + 8;
      int g0;
      int first;
      int last_symbol;
      int start_at;

      if (limit > 1)
        slot_core_reset(fill_set);
      reg_write(A_DS_LEN, 8);
      reg_write(A_IDLE_LIMIT, limit);
      error_budget = 10;
      clean_percent = 30;
      stream_begin(fill_set, 64);
      plan_aligned(cycle + 20, 8, 0);
      stream_go();
      stream_wait(3000);
      drain(3000);

      g0 = set * ds_len;
      stream_begin(set, 5);
      first = cycle + 20;
      plan_aligned(first, 8, 0);
      for (int n = 5; n < 8; n++)
        repair_all_erased(g0 + n);
      stream_go();
      stream_wait(2000);

      last_symbol = first + 9 * 8;
      start_at = last_symbol + 16 * limit + 1;
      stream_begin(set + 1, 2 * ds_len);
      for (int t = 0; t < track_count; t++) begin
        start_edge[t][0] = start_at;
        start_edge[t][1] = start_at + 16 * ds_len;
        period[t][0] = 8;
        period[t][1] = 8;
      end
      stream_go();
      slot_wait_until(start_at + 40);
      reg_expect(A_TRACK_PENDING, 32'h0, $sformatf("TRACK_PENDING in data set 1 at IDLE_LIMIT %0d", limit));
      reg_expect(A_IDLE_COUNT, 1, $sformatf("IDLE_COUNT in data set 1 at IDLE_LIMIT %0d", limit));
      stream_wait(3000);
      wait_clk(60);
      drain(3000);
      reg_expect(A_IDLE_COUNT, 2, $sformatf("IDLE_COUNT after data set 2 at IDLE_LIMIT %0d", limit));
      reg_expect(A_TRACK_PENDING, 32'hFFFF_FFFF, "TRACK_PENDING after the last flush");
      reg_expect(A_TRACK_ABSENT, 32'h0, "TRACK_ABSENT after the last flush");
      check_totals(0, 0, 2);
    end
  endtask

  // Codeword g, clean, in which track t may lose its own two positions and nothing else
  function automatic void repair_may_lose(int g, int t);
    loose_extra[g] = 2;
    repair_craft(g, 0, t, -1);
    choice_track[g] = t;
  endfunction

  // Track t sends its symbol j without the start flag. The driver raises trk_dss on the
  // negative edge, and we clear it 1 ns later.
  task automatic repair_miss_flag(int t, int j);
    repair_flags_cleared = 0;
    fork
      begin
        while (stream_on && repair_flags_cleared == 0) begin
          @(negedge clk);
          #1;
          if (trk_valid[t] && trk_dss[t] && next_j[t] == j + 1) begin
            trk_dss[t] = 1'b0;
            repair_flags_cleared++;
          end
        end
      end
    join_none
  endtask

  // Bases compared modulo 256. At DS_LEN 128 data sets 0 and 2 have the same base modulo 256.
  // Track 26 stops after codeword 32 and the skew rule makes it absent. It sends nothing in
  // data set 1 and starts data set 2 at its usual time, 20 cycles after the first track, when
  // other tracks have moved the head base there. It must adopt that base rather than take the
  // next one, so it is present in every codeword of data sets 2 and 3 and nothing is dropped.
  task automatic repair_head_wrap();
    int set = 12;
    int track = 26;
    int g0;
    int first;
    int offset [TRACKS];
    int complete_at = 0;
    int erased [4] = '{0, 0, 0, 0};

    reg_write(A_DS_LEN, 128);
    reg_write(A_IDLE_LIMIT, 0);
    error_budget = 0;
    g0 = set * ds_len;
    stream_begin(set, 4 * ds_len);
    repair_firm(g0, 4 * ds_len);
    first = cycle + 20;
    for (int t = 0; t < track_count; t++) begin
      offset[t] = (t == track) ? 20 : (17 * t) % 41;
      for (int r = 0; r < set_count; r++) begin
        start_edge[t][r] = first + 16 * ds_len * r + offset[t];
        period[t][r] = 8;
      end
    end
    silent_from[track] = g0 + 33;
    silent_to[track] = g0 + 2 * ds_len;
    absent_from[track] = g0 + 33;
    absent_to[track] = g0 + 2 * ds_len;
    absent_kind[track] = KIND_SKEW;

    // Every slot of data set 2 completes after track 26 starts, so none may lack it
    for (int t = 0; t < track_count; t++)
      if (t != track && start_edge[t][2] + 8 > complete_at)
        complete_at = start_edge[t][2] + 8;
    if (complete_at <= start_edge[track][2] + 8)
      fail("bench: data set 2 n 0 completes before track 26 starts");

    tally_begin(g0, g0 + 4 * ds_len);
    stream_go();
    stream_wait(12000);
    drain(5000);
    foreach (repair_nerase[tag])
      if ((tag >> 12) < 4 && repair_nerase[tag] != 0)
        erased[tag >> 12]++;
    $display("codewords with erasures: %0d of data set 2, %0d of data set 3", erased[2], erased[3]);
    reg_expect(A_TRACK_ABSENT, 32'h0, "TRACK_ABSENT after data set 3");
    reg_expect(A_TRACK_PENDING, 32'h0, "TRACK_PENDING after data set 3");
    check_erased_counts(-1);
    check_totals(0, 1, 0);
  endtask

  // A silent data set, then a missed start flag. After an idle flush track 8 sends data set 0,
  // nothing in data set 1, and its first symbol of data set 2 without the flag. That symbol
  // counts as its start of data set 2, where the other tracks have moved the head base
  // (specification, section Data sets and slots). Track 8 may lose its own positions in data sets 1 and 2 but
  // change no other, and it is present from its flagged start of data set 3 on.
  //
  // The read before the flush, one data set of 64, writes every bank word, so that whatever
  // ran before, the slots of data set 1 hold words of the lap before. It takes row tag 0, so
  // data sets 0 to 4 come out with tags 1 to 5.
  task automatic repair_silent_unflagged();
    int lengths [2] = '{6, 23};
    int sets [2] = '{20, 25};
    int track = 8;

    for (int i = 0; i < 2; i++) begin
      int length = lengths[i];
      int set = sets[i];
      int g0 = set * length;
      int refused = 0;

      slot_core_reset(set - 1);
      reg_write(A_DS_LEN, 64);
      reg_write(A_IDLE_LIMIT, 1);
      error_budget = 0;
      repair_firm((set - 1) * 64, 64);
      stream_begin(set - 1, 64);
      plan_aligned(cycle + 20, 8, 0);
      stream_go();
      stream_wait(2000);
      drain(2000);
      wait_clk(40);
      reg_expect(A_IDLE_COUNT, 1, $sformatf("IDLE_COUNT after the first read, DS_LEN %0d next", length));

      reg_write(A_DS_LEN, length);
      reg_write(A_IDLE_LIMIT, 0);
      repair_firm(g0, 5 * length);
      stream_begin(set, 5 * length);
      plan_aligned(cycle + 20, 8, 0);
      silent_from[track] = g0 + length;
      silent_to[track] = g0 + 2 * length;
      for (int g = g0 + length; g < g0 + 3 * length; g++)
        repair_may_lose(g, track);
      tally_begin(g0, g0 + 5 * length);
      stream_go();
      repair_miss_flag(track, 4 * length);
      stream_wait(2000 + 80 * length);
      drain(3000);
      if (repair_flags_cleared != 1)
        fail($sformatf("bench: %0d start flags cleared at DS_LEN %0d, expected 1", repair_flags_cleared, length));
      wait_clk(300);
      tally_report($sformatf("silent_unflagged at DS_LEN %0d", length));
      foreach (choice_track[g]) begin
        int tag = (((data_set_of(g) - data_set_offset) & 255) << 12) | codeword_of(g);
        if (repair_nerase.exists(tag) && !repair_allowed(g, track, repair_ncorr[tag], repair_nerase[tag]))
          refused++;
      end
      $display("DS_LEN %0d: %0d codewords of data sets 1 and 2 (tags 2 and 3) changed beyond the positions of track %0d",
               length, refused, track);
      repair_check_choices();
      choice_track.delete();
      repair_ncorr.delete();
      repair_nerase.delete();
      reg_expect(A_TRACK_ABSENT, 32'h0, $sformatf("TRACK_ABSENT after the read at DS_LEN %0d", length));
      reg_expect(A_TRACK_PENDING, 32'h0, $sformatf("TRACK_PENDING after the read at DS_LEN %0d", length));
      check_erased_counts(-1);
      check_totals(-1, 0, 1);
    end
  endtask

  // Symbols lost in a data set longer than the pointer range. At DS_LEN 300 track 19 loses
  // codewords 32 to 172 of data set 0 and goes on with 173, which the decoder counts as 32.
  // The skew rule makes it absent at 32, and its pointer later passes the value of its data
  // set's end modulo 256. It must not roll over there: every codeword comes out under its own
  // tag, with track 19 erased from codeword 32 to its start of data set 1. Each codeword has
  // room for two more erasures.
  task automatic repair_lost_stretch();
    int set = 3;
    int track = 19;
    int g0;
    int first;

    reg_write(A_DS_LEN, 300);
    reg_write(A_SKEW_LIMIT, 48);
    reg_write(A_IDLE_LIMIT, 0);
    error_budget = 8;
    clean_percent = 0;
    g0 = set * ds_len;
    stream_begin(set, 3 * ds_len);
    repair_firm(g0, 3 * ds_len);
    first = cycle + 20;
    for (int t = 0; t < track_count; t++)
      for (int r = 0; r < set_count; r++) begin
        start_edge[t][r] = first + 16 * ds_len * r + (7 * t) % 25;
        period[t][r] = 8;
      end
    silent_from[track] = g0 + 32;
    silent_to[track] = g0 + 173;
    absent_from[track] = g0 + 32;
    absent_to[track] = g0 + ds_len;
    absent_kind[track] = KIND_SKEW;
    tally_begin(g0, g0 + 3 * ds_len);
    stream_go();
    stream_wait(16000);
    drain(6000);
    reg_expect(A_TRACK_ABSENT, 32'h0, "TRACK_ABSENT after data set 2");
    reg_expect(A_TRACK_PENDING, 32'h0, "TRACK_PENDING after data set 2");
    check_erased_counts(track);
    check_totals(-1, 1, 0);
  endtask

  // A start that jumps past unsent codewords while released slots wait for hand-over. A read
  // of 20 codewords in data sets of 32 at SKEW_LIMIT 8, and track 26 stops after codeword 9.
  // The skew release of slot 10 completes 11 to 17 at once, and every track starts data set 1
  // while 14 to 19 still wait. The tracks delivered those slots and stay present there. Only
  // 20 to 31, which no track sent, have every position erased.
  task automatic repair_jump_backlog();
    int set = 40;
    int track = 26;
    int g0;
    int first;
    int offset [TRACKS];
    int last_start = 0;
    int out_at = -1;
    int handover_from;

    reg_write(A_DS_LEN, 32);
    reg_write(A_SKEW_LIMIT, 8);
    reg_write(A_IDLE_LIMIT, 0);
    error_budget = 10;
    clean_percent = 30;
    g0 = set * ds_len;
    stream_begin(set, 20);
    repair_firm(g0, ds_len + 8);
    first = cycle + 20;
    for (int t = 0; t < track_count; t++) begin
      offset[t] = (5 * t) % 7;
      start_edge[t][0] = first + offset[t];
      period[t][0] = 8;
    end
    end_g[track] = g0 + 10;
    absent_from[track] = g0 + 10;
    absent_to[track] = g0 + ds_len;
    absent_kind[track] = KIND_SKEW;
    for (int n = 20; n < ds_len; n++)
      repair_all_erased(g0 + n);
    tally_begin(g0, g0 + ds_len + 8);
    stream_go();
    stream_wait(2000);

    // data set 1 at the usual time, 16 cycles after the first symbol of codeword 19
    slot_release_tracks();
    stream_begin(set + 1, 8);
    for (int t = 0; t < track_count; t++) begin
      start_edge[t][0] = first + offset[t] + 40 * 8;
      period[t][0] = 8;
      if (start_edge[t][0] > last_start)
        last_start = start_edge[t][0];
    end
    stream_go();
    stream_wait(2000);
    drain(3000);

    // word 0 leaves at most latency - RELEASE_DELAY (4) cycles after the hand-over
    foreach (first_g[i])
      if (first_g[i] == g0 + 14)
        out_at = first_edges[i];
    handover_from = out_at - (latency_ref - 4);
    $display("last start of data set 1 at cycle %0d, data set 0 n 14 handed over at cycle %0d or later",
             last_start, handover_from);
    if (out_at < 0 || handover_from <= last_start)
      fail("bench: data set 0 n 14 was not handed over after the starts of data set 1");
    reg_expect(A_TRACK_ABSENT, 32'h0, "TRACK_ABSENT after data set 1");
    reg_expect(A_TRACK_PENDING, 32'h0, "TRACK_PENDING after data set 1");
    check_totals(0, 1, 0);
  endtask

  // An idle flush behind a jump. A read of 20 codewords in data sets of 32, then every track
  // starts data set 1 at its usual time and jumps past 20 to 31, which are released at once
  // with every position erased. The tracks send 3 codewords of data set 1 and stop, and the
  // flush begins while the backlog still waits. The tracks delivered slots 32 to 34 after
  // their starts, so they must stay present there while the flush drains.
  //
  // Slot 19 is released 4 cycles before the last start, and the first tracks to start are
  // then 12 past R, so the skew rule releases slot 20 once. It is erased anyway.
  task automatic repair_flush_after_jump();
    int set = 52;
    int g0;
    int first;
    int offset [TRACKS];
    int last_start = 0;
    int last_symbol;
    int out_at = -1;
    int handover_from;

    reg_write(A_DS_LEN, 32);
    reg_write(A_SKEW_LIMIT, 8);
    reg_write(A_IDLE_LIMIT, 1);
    error_budget = 10;
    clean_percent = 30;
    g0 = set * ds_len;
    stream_begin(set, 20);
    repair_firm(g0, ds_len + 3);
    first = cycle + 20;
    for (int t = 0; t < track_count; t++) begin
      offset[t] = (5 * t) % 7;
      start_edge[t][0] = first + offset[t];
      period[t][0] = 8;
    end
    for (int n = 20; n < ds_len; n++)
      repair_all_erased(g0 + n);
    tally_begin(g0, g0 + ds_len + 3);
    stream_go();
    stream_wait(2000);

    // data set 1 at the usual time, 16 cycles after the first symbol of codeword 19
    stream_begin(set + 1, 3);
    for (int t = 0; t < track_count; t++) begin
      start_edge[t][0] = first + offset[t] + 40 * 8;
      period[t][0] = 8;
      if (start_edge[t][0] > last_start)
        last_start = start_edge[t][0];
    end
    stream_go();
    stream_wait(2000);
    drain(3000);

    // The tracks hear of the flush 18 edges after the last symbol. Word 0 leaves at most
    // latency - RELEASE_DELAY (4) cycles after the hand-over.
    last_symbol = last_edge[g0 + ds_len + 2];
    foreach (first_g[i])
      if (first_g[i] == g0 + ds_len)
        out_at = first_edges[i];
    handover_from = out_at - (latency_ref - 4);
    $display("last start of data set 1 at cycle %0d, flush at cycle %0d, data set 1 n 0 handed over at cycle %0d or later",
             last_start, last_symbol + 18, handover_from);
    if (out_at < 0 || handover_from <= last_symbol + 18)
      fail("bench: data set 1 n 0 was handed over before the flush began");
    reg_expect(A_IDLE_COUNT, 1, "IDLE_COUNT after the flush");
    reg_expect(A_TRACK_ABSENT, 32'h0, "TRACK_ABSENT after the flush");
    reg_expect(A_TRACK_PENDING, 32'hFFFF_FFFF, "TRACK_PENDING after the flush");
    check_totals(0, 1, 1);
  endtask

  // The tallied codewords all decoded, each once, and nothing else out under their tags
  function automatic void repair_tally_decoded(string what, int count);
    if (tally_decoded != count || tally_uncorr != 0 || tally_wrong != 0 || tally_stray != 0 || tally_twice != 0)
      fail($sformatf("%s: %0d of %0d codewords decoded, %0d uncorrectable, %0d wrong, %0d stray, %0d out twice",
                     what, tally_decoded, count, tally_uncorr, tally_wrong, tally_stray, tally_twice));
  endfunction

  // The hold of a returning track. After a read that writes every bank word and a core reset,
  // the old words carry lap 0. Track 18 sends its first five symbols, then nothing until its
  // flagged start of codeword 72, in step with the others. At SKEW_LIMIT 56 the skew release
  // of slot 2 leaves slots up to about 60 waiting for hand-over, and track 18 starts later
  // data sets while they drain. It must be absent in codewords 2 to 71 alone. Those carry four
  // errors off its positions and the later ones five, so any other outcome of its positions
  // is uncorrectable. Track 18 returns at data set 9 with DS_LEN 8 and at data set 3 with 24.
  task automatic repair_return_hold();
    int lengths [2] = '{8, 24};
    int fill_sets [2] = '{100, 140};
    int sets [2] = '{108, 50};
    int track = 18;
    int back = 72;
    int codewords = 144;

    for (int i = 0; i < 2; i++) begin
      int length = lengths[i];
      int set = sets[i];
      int g0 = set * length;
      int first;

      // every bank word written in lap 0
      slot_core_reset(fill_sets[i]);
      reg_write(A_DS_LEN, 8);
      error_budget = 10;
      clean_percent = 30;
      repair_firm(fill_sets[i] * 8, 64);
      stream_begin(fill_sets[i], 64);
      plan_aligned(cycle + 20, 8, 0);
      stream_go();
      stream_wait(3000);
      drain(3000);
      check_totals(0, 0, -1);

      slot_core_reset(set);
      reg_write(A_DS_LEN, length);
      reg_write(A_SKEW_LIMIT, 56);
      reg_write(A_IDLE_LIMIT, 0);
      repair_firm(g0, codewords);
      silent_to[track] = g0 + back;
      absent_from[track] = g0 + 2;
      absent_to[track] = g0 + back;
      absent_kind[track] = KIND_SKEW;
      tally_begin(g0, g0 + codewords);
      first = cycle + 20;

      // Streams of up to eight data sets, back to back
      for (int done = 0; done < codewords; done += set_count * length) begin
        int count = codewords - done;
        if (count > set_count * length)
          count = set_count * length;
        stream_begin(set + done / length, count);
        plan_aligned(first + 16 * done, 8, 0);
        for (int g = g0 + done; g < g0 + done + count; g++)
          repair_craft(g, (g < g0 + back) ? 4 : 5, track, -1);
        stream_go();
        if (done == 0)
          slot_skip_second(track, g0 + 2, 4);
        stream_wait(16 * count + 2000);
      end
      drain(4000);
      tally_report($sformatf("return_hold at DS_LEN %0d", length));
      repair_tally_decoded($sformatf("DS_LEN %0d", length), codewords);
      reg_expect(A_TRACK_ABSENT, 32'h0, $sformatf("TRACK_ABSENT after the read at DS_LEN %0d", length));
      reg_expect(A_TRACK_PENDING, 32'h0, $sformatf("TRACK_PENDING after the read at DS_LEN %0d", length));
      check_erased_counts(-1);
      check_totals(0, 1, 0);
    end
  endtask

  // A masked track that misses a start flag at DS_LEN 300. Track 5 is masked but sends in
  // step, 8 cycles behind the others, and its first symbol of data set 1 comes without the
  // flag. Track 22 runs 24 cycles behind, so that no slot is released before the masked
  // symbols are written. Track 5 must still find the end of its data set and write its own
  // positions alone, so every codeword has exactly its two positions erased, with four errors
  // elsewhere. Data set 2 is cut short after the flagged start.
  task automatic repair_masked_long();
    int set = 3;
    int track = 5;
    int late = 22;
    int codewords = 2 * 300 + 30;
    int g0;
    int first;

    reg_write(A_DS_LEN, 300);
    reg_write(A_IDLE_LIMIT, 0);
    reg_write(A_TRACK_MASK, 32'h1 << track);
    g0 = set * ds_len;
    repair_firm(g0, codewords);
    stream_begin(set, codewords);
    first = cycle + 20;
    for (int t = 0; t < track_count; t++)
      for (int r = 0; r < 3; r++) begin
        start_edge[t][r] = first + 16 * ds_len * r;
        if (t == track)
          start_edge[t][r] += 8;
        if (t == late)
          start_edge[t][r] += 24;
        period[t][r] = 8;
      end
    absent_from[track] = g0;
    absent_to[track] = g0 + codewords;
    absent_kind[track] = KIND_MASK;
    for (int g = g0; g < g0 + codewords; g++)
      repair_craft(g, 4, track, -1);
    tally_begin(g0, g0 + codewords);
    stream_go();
    repair_miss_flag(track, 2 * ds_len);
    stream_wait(16 * codewords + 2000);
    drain(4000);
    if (repair_flags_cleared != 1)
      fail($sformatf("bench: %0d start flags of track %0d cleared, expected 1", repair_flags_cleared, track));
    tally_report("masked_long");
    repair_tally_decoded("masked_long", codewords);
    reg_expect(A_TRACK_ABSENT, 32'h0, "TRACK_ABSENT after data set 2");
    reg_expect(A_TRACK_PENDING, 32'h0, "TRACK_PENDING after data set 2");
    check_erased_counts(-1);
    check_totals(0, 0, 0);
  endtask

  // An absent track that misses a start flag at DS_LEN 300. The tracks send every 12 cycles,
  // track 13 eight cycles behind the others and track 6 at 24, so that no slot is released
  // before track 13's symbols are written. Track 13 stops after codeword 5 until the skew
  // release of slot 6 has made it absent, then sends the rest of data set 0 every 8 cycles,
  // in step again from codeword 168. It is still absent at its first symbol of data set 1,
  // which comes without the flag, so it must find the end of its data set by its count. It is
  // erased in codewords 6 to 299, as an absent track or, in slots still waiting at its return,
  // by the hold up to its new base, and present everywhere else. Codewords where it is present
  // carry five errors off its positions and the others four, so an erasure where it is
  // present, or a write on another track's word, is beyond the code.
  task automatic repair_absent_long();
    int set = 3;
    int track = 13;
    int late = 6;
    int stop = 6;
    int caught = 168;
    int codewords = 2 * 300 + 30;
    int g0;
    int first;
    int resume;

    reg_write(A_DS_LEN, 300);
    reg_write(A_SKEW_LIMIT, 48);
    reg_write(A_IDLE_LIMIT, 0);
    g0 = set * ds_len;
    repair_firm(g0, codewords);
    stream_begin(set, codewords);
    first = cycle + 20;
    for (int t = 0; t < track_count; t++)
      for (int r = 0; r < 3; r++) begin
        start_edge[t][r] = first + 24 * ds_len * r;
        if (t == track)
          start_edge[t][r] += 8;
        if (t == late)
          start_edge[t][r] += 24;
        period[t][r] = 12;
      end
    resume = start_edge[track][0] + 24 * caught - 16 * (caught - stop);
    absent_from[track] = g0 + stop;
    absent_to[track] = g0 + ds_len;
    absent_kind[track] = KIND_SKEW;
    for (int g = g0; g < g0 + codewords; g++)
      repair_craft(g, absent_plan(track, g) ? 4 : 5, track, -1);
    tally_begin(g0, g0 + codewords);
    stream_go();

    // Pause and catch-up of track 13. The driver plans one period per data set, so its edges
    // are set here one symbol at a time.
    fork
      begin
        for (int j = 2 * stop; j < 2 * caught; j++) begin
          while (stream_on && next_j[track] < j)
            @(posedge clk);
          next_edge[track] = resume + 8 * (j - 2 * stop);
        end
      end
    join_none
    repair_miss_flag(track, 2 * ds_len);

    slot_wait_until(first + 24 * (ds_len - 20));
    reg_expect(A_TRACK_ABSENT, 32'h1 << track, "TRACK_ABSENT at the end of data set 0");
    stream_wait(24 * codewords + 2000);
    drain(4000);
    if (repair_flags_cleared != 1)
      fail($sformatf("bench: %0d start flags of track %0d cleared, expected 1", repair_flags_cleared, track));
    tally_report("absent_long");
    repair_tally_decoded("absent_long", codewords);
    reg_expect(A_TRACK_ABSENT, 32'h0, "TRACK_ABSENT after data set 2");
    reg_expect(A_TRACK_PENDING, 32'h0, "TRACK_PENDING after data set 2");
    check_erased_counts(-1);
    check_totals(-1, 1, 0);
  endtask

  task automatic run_repairs();
    if (repair_wanted("flush_marks")) begin
      repair_case_begin("flush_marks");
      repair_flush_marks();
      repair_case_end("flush_marks", 8);
    end

    if (repair_wanted("masked_starts")) begin
      slot_core_reset(1);
      repair_case_begin("masked_starts");
      repair_masked_starts();
      repair_case_end("masked_starts", 3 * 53);
    end

    if (repair_wanted("missed_start")) begin
      slot_core_reset(3);
      repair_case_begin("missed_start");
      repair_missed_start();
      repair_case_end("missed_start", 4 * 78);
    end

    if (repair_wanted("silent_data_set")) begin
      slot_core_reset(140);
      repair_case_begin("silent_data_set");
      repair_silent_data_set();
      repair_case_end("silent_data_set", 4 * 4);
    end

    if (repair_wanted("long_data_set")) begin
      slot_core_reset(2);
      repair_case_begin("long_data_set");
      repair_long_data_set();
      repair_case_end("long_data_set", 2 * 300 + 60);
    end

    if (repair_wanted("open_slots")) begin
      slot_core_reset(150);
      repair_case_begin("open_slots");
      repair_open_slots();
      repair_case_end("open_slots", 64 + 16);
    end

    if (repair_wanted("start_postpones_flush")) begin
      slot_core_reset(170);
      repair_case_begin("start_postpones_flush");
      repair_start_postpones_flush();
      repair_case_end("start_postpones_flush", 3 * (64 + 8 + 16));
    end

    if (repair_wanted("head_wrap")) begin
      slot_core_reset(12);
      repair_case_begin("head_wrap");
      repair_head_wrap();
      repair_case_end("head_wrap", 4 * 128);
    end

    if (repair_wanted("silent_unflagged")) begin
      repair_case_begin("silent_unflagged");
      repair_silent_unflagged();
      repair_case_end("silent_unflagged", 2 * 64 + 5 * 6 + 5 * 23);
    end

    if (repair_wanted("lost_stretch")) begin
      slot_core_reset(3);
      repair_case_begin("lost_stretch");
      repair_lost_stretch();
      repair_case_end("lost_stretch", 3 * 300);
    end

    if (repair_wanted("jump_backlog")) begin
      slot_core_reset(40);
      repair_case_begin("jump_backlog");
      repair_jump_backlog();
      repair_case_end("jump_backlog", 32 + 8);
    end

    if (repair_wanted("flush_after_jump")) begin
      slot_core_reset(52);
      repair_case_begin("flush_after_jump");
      repair_flush_after_jump();
      repair_case_end("flush_after_jump", 32 + 3);
    end

    if (repair_wanted("return_hold")) begin
      repair_case_begin("return_hold");
      repair_return_hold();
      repair_case_end("return_hold", 2 * (64 + 144));
    end

    if (repair_wanted("masked_long")) begin
      slot_core_reset(3);
      repair_case_begin("masked_long");
      repair_masked_long();
      repair_case_end("masked_long", 2 * 300 + 30);
    end

    if (repair_wanted("absent_long")) begin
      slot_core_reset(3);
      repair_case_begin("absent_long");
      repair_absent_long();
      repair_case_end("absent_long", 2 * 300 + 30);
    end

    if (repair_ran == 0)
      fail($sformatf("unknown case %s", repair_only));
  endtask
