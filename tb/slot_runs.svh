// Slot corner cases

  localparam int SLOT_SET = 8;
  localparam int SLOT_SCRATCH = 1 << 16;

  int slot_case_errors = 0;
  int slot_scratch_at = SLOT_SCRATCH;

  task automatic slot_case_begin(string name);
    slot_case_errors = errors;
    $display("case %s", name);
  endtask

  task automatic slot_case_end(string name);
    $display("case %s: %0d errors", name, errors - slot_case_errors);
  endtask

  // Core reset between cases, so that a failing case leaves nothing behind for the next
  task automatic slot_core_reset(int next_data_set);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    wait_clk(8);
    @(negedge clk);
    rst_n = 1'b1;
    wait_hclk(16);
    ds_len = 128;
    qual_thr = 1;
    erase_limit = 8;
    track_mask = '0;
    out_codewords = 0;
    sum_ncorr = 0;
    sum_nerase = 0;
    sum_uncorr = 0;
    sum_ranked = 0;
    for (int t = 0; t < track_count; t++)
      erased_count[t] = 0;
    data_set_offset = next_data_set;
    reset_plan();
  endtask

  // Lets every track send again. The absent plan stays, because the monitor reads it
  // when each codeword leaves, which can be after the next stream has started.
  function automatic void slot_release_tracks();
    for (int t = 0; t < track_count; t++) begin
      silent_from[t] = NEVER;
      silent_to[t] = NEVER;
      end_g[t] = NEVER;
    end
  endfunction

  // The track sends the first symbol of codeword g, then nothing more of it
  task automatic slot_skip_second(int t, int g, int first_symbol);
    fork
      begin
        wait_track(t, first_symbol + 1);
        silent_from[t] = g;
      end
    join_none
  endtask

  // Codeword g with a half-delivered track t: correct symbols, dropouts on other
  // positions, and a wrong, unflagged first symbol of track t. With track t absent
  // the codeword has flags + 2 erasures. If its first word were read as present it
  // would be one error more and one erasure less.
  function automatic void slot_craft_half(int g, int t, int flags);
    int n = codeword_of(g);
    int first = 2 * ((t + n) % TRACKS);
    int p = first;
    for (int q = 0; q < position_count; q++) begin
      rx_mem[g][q] = cw_mem[g][q];
      ctl_mem[g][q] = 3'b110;
    end
    for (int i = 0; i < flags; i++) begin
      do p = (p + 7) % N; while (p == first || p == first + 1);
      ctl_mem[g][p] = {2'(rnd_range(0, 3)), 1'b1};
      rx_mem[g][p] = rnd() & 8'hFF;
    end
    rx_mem[g][first] = cw_mem[g][first] ^ 8'(rnd_range(1, 255));
  endfunction

  // Outcome of codeword g given directly, for both revisions, through the vector path
  // of the monitor (the expected data is the sent data)
  function automatic void slot_expect_outcome(int g, int ncorr, int nerase, bit uncorr, bit ranked = 1'b0);
    int at = slot_scratch_at;
    slot_scratch_at += 256;
    from_vector[g] = 1'b1;
    vector_at[g] = at;
    for (int offset = 128; offset <= 186; offset += 58) begin
      for (int i = 0; i < data_count; i++)
        vec[at + offset + i] = cw_mem[g][i];
      vec[at + offset + 54] = 8'(ncorr);
      vec[at + offset + 55] = 8'(nerase);
      vec[at + offset + 56] = {7'd0, uncorr};
      vec[at + offset + 57] = {7'd0, ranked};
    end
  endfunction

  // A track that restarts late in data set r of a stream (set by the caller) takes
  // the following data sets at a shorter spacing until it is back in line with the
  // tracks that start at first + 16 * DS_LEN * r. It never runs ahead of them, so it
  // never becomes the leading track.
  task automatic slot_catch_up(int t, int r, int first);
    int symbols = 2 * ds_len;
    int set_cycles = 8 * symbols;
    int last_edge_of_set = start_edge[t][r] + (symbols - 1) * period[t][r];
    for (int set = r + 1; set < set_count; set++) begin
      int aligned = first + set * set_cycles;
      int lag;
      int spacing;
      start_edge[t][set] = (last_edge_of_set + 8 > aligned) ? last_edge_of_set + 8 : aligned;
      lag = start_edge[t][set] - aligned;
      spacing = 8 - lag / (symbols - 1);
      period[t][set] = (spacing < 4) ? 4 : spacing;
      last_edge_of_set = start_edge[t][set] + (symbols - 1) * period[t][set];
    end
  endtask

  task automatic slot_wait_until(int edge_at);
    while (cycle < edge_at)
      @(posedge clk);
  endtask

  // Case 1, review D5: a data-set start while an idle flush drains. Each read of 6
  // codewords (data sets of 8) has one track that sends only the first symbol of
  // codeword 3 and stops, so the flush releases codewords 3 to 5 with it absent. That
  // track starts the next read at a sweep of edges after the last symbol of the read,
  // the other tracks 59 edges after it, when the flush is over. At IDLE_LIMIT 1 the
  // tracks learn of the flush 18 edges after the last symbol. Its first release, of
  // the half-delivered slot, falls within the sweep, so the sweep covers review D6 for
  // a flush release too. From 18 edges on a start comes after the flush: the track
  // takes the slot after the flushed ones, stays active, and the later tracks adopt
  // that base.
  //
  // The start at 17 edges, into the last read, is review D8. It postpones the flush and
  // the track jumps to its base plus DS_LEN, past slots 3 to 7 of the read before, which it
  // has not written, so it is absent in them. The last read decodes without erasures of
  // its own.
  task automatic slot_flush_starts();
    int starter [8] = '{6, 17, 28, 11, 22, 1, 31, 24};
    int offset [8] = '{18, 19, 20, 21, 22, 29, 39, 17};
    int reads = 9;
    int fill_sets = 0;
    int flushes = reads;
    int read_start;
    int last_symbol;
    int early = -1;
    int early_edge = 0;
    int g;

    reg_write(A_DS_LEN, SLOT_SET);
    reg_write(A_IDLE_LIMIT, 1);
    error_budget = 10;
    clean_percent = 30;

    // A first stream writes all 64 slots, so the reads run in the second lap
    fill_sets = 64 / SLOT_SET;
    stream_begin(0, 64);
    plan_aligned(cycle + 20, 8, 0);
    stream_go();
    stream_wait(2000);
    drain(3000);
    flushes++;

    read_start = cycle + 20;
    for (int j = 0; j < reads; j++) begin
      int set = fill_sets + j;
      slot_release_tracks();
      stream_begin(set, 6);
      for (int t = 0; t < track_count; t++) begin
        start_edge[t][0] = read_start;
        period[t][0] = 8;
      end
      if (early >= 0)
        start_edge[early][0] = early_edge;
      if (j < reads - 1) begin
        g = set * SLOT_SET + 3;
        absent_from[starter[j]] = g;
        absent_to[starter[j]] = g + 3;
        absent_kind[starter[j]] = KIND_FLUSH;
        generate_codeword(g);
        slot_craft_half(g, starter[j], 8);
        if (offset[j] == 17) begin
          // The track is absent in codewords 3 to 7, so codeword 3 has 10 erasures.
          // Codewords 6 and 7 have all 64 positions erased: the base revision marks them
          // uncorrectable, and the ranking keeps 8, which leaves the zero word.
          absent_to[starter[j]] = g + 5;
          absent_kind[starter[j]] = KIND_STALE;
          for (int n = 6; n < SLOT_SET; n++) begin
            generate_codeword(set * SLOT_SET + n);
            for (int q = 0; q < position_count; q++)
              cw_mem[set * SLOT_SET + n][q] = 8'h00;
            slot_expect_outcome(set * SLOT_SET + n, 0, N, !final_rev, final_rev);
          end
          flushes--;
        end
      end
      stream_go();
      if (j < reads - 1)
        slot_skip_second(starter[j], g, 6);
      if (j == reads - 1) begin
        // during the last read: no flush since the start at 17 edges, and every track active
        slot_wait_until(read_start + 40);
        reg_expect(A_TRACK_PENDING, 32'h0, "TRACK_PENDING in the last read");
        reg_expect(A_IDLE_COUNT, flushes - 1, "IDLE_COUNT in the last read");
      end
      stream_wait(2000);

      // the next read: the stopped track starts during the flush, the others after it
      last_symbol = read_start + 11 * 8;
      if (j < reads - 1) begin
        early = starter[j];
        early_edge = last_symbol + offset[j];
        read_start = last_symbol + 59;
        $display("data set %0d: track %0d stops in n 3 and starts the next read %0d edges after the last symbol",
                 set, early, offset[j]);
      end
    end
    wait_clk(60);
    drain(3000);

    reg_expect(A_IDLE_COUNT, flushes, "IDLE_COUNT after the reads");
    reg_expect(A_TRACK_PENDING, 32'hFFFF_FFFF, "TRACK_PENDING after the last flush");
    reg_expect(A_TRACK_ABSENT, 32'h0, "TRACK_ABSENT after the last flush");
    for (int i = 0; i < reads - 1; i++)
      reg_expect(A_TRK_ERASED + 4 * starter[i], erased_count[starter[i]],
                 $sformatf("TRK_ERASED[%0d]", starter[i]));
    check_totals(0, 0, flushes);
  endtask

  // Case 2, review D6: a data-set start around a skew release. In data set i of a
  // stream, track X sends only the first symbol of codeword 7 (a wrong value) and
  // stops, so slot 7 waits for it. The others reach codeword 6 of the next data set,
  // which puts the leader SKEW_LIMIT (8) past the slot, at edge E. X starts the next
  // data set at E + offset, and track W at E + 8, which keeps the next slot from
  // completing while X is absent. Both catch up at 4 cycles a symbol.
  //
  // A start before the release jumps X's pointer past the slot, which then completes
  // with X absent, because X has not written both of its words. When the skew rule
  // releases the slot, X had not delivered both symbols and is absent too. Either way the
  // codeword has 10 erasures and is corrected. We tell the two
  // apart by irq, with only the skew bit enabled, and require both kinds in the sweep,
  // in order of the start edge, so that one start falls in the release cycle. The
  // first stream sweeps 9 down to 3, which the skew rule releases. The second stream,
  // one lap later, sweeps 2 down to -4, where the second word of a completed slot holds
  // the first lap and reads as an erasure.
  task automatic slot_skew_starts();
    int stopper [2][7] = '{'{3, 12, 21, 30, 7, 16, 25}, '{5, 14, 23, 0, 10, 19, 28}};
    int late [2][7] = '{'{9, 18, 27, 4, 13, 22, 31}, '{2, 11, 20, 29, 15, 24, 8}};
    int offset [2][7] = '{'{9, 8, 7, 6, 5, 4, 3}, '{2, 1, 0, -1, -2, -3, -4}};
    bit by_skew [2][7];
    int first;
    int reference [7];
    int codeword [7];
    int skews = 0;
    int completions = 0;
    int lowest_skew = NEVER;
    int highest_completion = -NEVER;

    reg_write(A_DS_LEN, SLOT_SET);
    reg_write(A_SKEW_LIMIT, 8);
    reg_write(A_IDLE_LIMIT, 0);
    reg_write(A_IRQ_ENABLE, 32'h4);
    error_budget = 10;
    clean_percent = 30;
    for (int s = 0; s < 2; s++) begin
      slot_release_tracks();
      stream_begin(8 * (s + 1), set_count * SLOT_SET);
      first = cycle + 20;
      for (int t = 0; t < track_count; t++)
        for (int r = 0; r < set_count; r++) begin
          start_edge[t][r] = first + 16 * SLOT_SET * r;
          period[t][r] = 8;
        end
      for (int i = 0; i < 7; i++) begin
        int x = stopper[s][i];
        int w = late[s][i];
        codeword[i] = (8 * (s + 1) + i) * SLOT_SET + SLOT_SET - 1;
        reference[i] = first + 16 * SLOT_SET * (i + 1) + 13 * 8;
        start_edge[x][i + 1] = reference[i] + offset[s][i];
        period[x][i + 1] = 4;
        start_edge[w][i + 1] = reference[i] + 8;
        period[w][i + 1] = 4;
        slot_catch_up(x, i + 1, first);
        slot_catch_up(w, i + 1, first);
        silent_to[x] = codeword[i] + 1;
        absent_from[x] = codeword[i];
        absent_to[x] = codeword[i] + 1;
        absent_kind[x] = KIND_SKEW;
        generate_codeword(codeword[i]);
        slot_craft_half(codeword[i], x, 8);
      end
      stream_go();
      for (int i = 0; i < 7; i++)
        slot_skip_second(stopper[s][i], codeword[i], 2 * SLOT_SET * i + 2 * SLOT_SET - 2);

      for (int i = 0; i < 7; i++) begin
        slot_wait_until(reference[i] + 20);
        by_skew[s][i] = irq;
        if (by_skew[s][i]) begin
          skews++;
          if (offset[s][i] < lowest_skew)
            lowest_skew = offset[s][i];
        end else begin
          completions++;
          if (offset[s][i] > highest_completion)
            highest_completion = offset[s][i];
          if (s == 0)
            fail($sformatf("bench: start offset %0d completed its slot in the first lap, whose second word was never written",
                           offset[s][i]));
        end
        begin
          string kind = "completion";
          string at = $sformatf("%0d", offset[s][i]);
          if (by_skew[s][i])
            kind = "the skew rule";
          if (offset[s][i] >= 0)
            at = {"+", at};
          $display("track %0d starts at E%s: data set %0d n 7 released by %s", stopper[s][i], at,
                   (data_set_of(codeword[i]) - data_set_offset) & 255, kind);
        end
        reg_write(A_IRQ_STATUS, 32'h4);
      end
      stream_wait(3000);
    end
    drain(3000);

    // The sweep must straddle the release, so one start lands in its cycle.
    if (skews == 0 || completions == 0)
      fail($sformatf("start sweep did not straddle the release: %0d by the skew rule, %0d by completion",
                     skews, completions));
    if (highest_completion > lowest_skew)
      fail($sformatf("release kind not monotonic in the start edge: completion at %0d, skew release at %0d",
                     highest_completion, lowest_skew));
    reg_expect(A_TRACK_ABSENT, 32'h0, "TRACK_ABSENT after the skew starts");
    check_totals(0, skews, 0);
  endtask

  // Case 3: TRACK_MASK cleared between the two symbols of codeword 3, at 32 cycles a
  // symbol, with the masked track 8 cycles behind the others. While the mask is set no
  // slot waits for it, so its second symbols of codewords 0 to 2 are late and dropped, and
  // those codewords are handed over with the track absent. After the clear, slot 3 must
  // wait for its second symbol, and its first symbol, which arrived masked, is an erasure
  // whose value is kept. That value is correct and not 0, so forcing it to 0 would count
  // in out_ncorr. The latency check holds slot 3 to its release after the late symbol.
  task automatic slot_mask_clear();
    int track = 13;
    int set = 24;
    int g0 = set * SLOT_SET;
    int cleared = g0 + 3;
    int symbol_gap = 32;
    int lag = 8;
    int first;
    int position = 2 * ((track + 3) % TRACKS);
    int write_end;

    reg_write(A_DS_LEN, SLOT_SET);
    reg_write(A_TRACK_MASK, 32'h1 << track);
    error_budget = 10;
    clean_percent = 30;
    stream_begin(set, 6);
    first = cycle + 20;
    for (int t = 0; t < track_count; t++) begin
      start_edge[t][0] = first + ((t == track) ? lag : 0);
      period[t][0] = symbol_gap;
    end
    absent_from[track] = g0;
    absent_to[track] = cleared;
    absent_kind[track] = KIND_MASK;
    generate_codeword(cleared);
    if (cw_mem[cleared][position] == 8'h00) begin
      cw_mem[cleared][position] = 8'h5A;
      encode(cleared);
    end
    for (int q = 0; q < position_count; q++) begin
      rx_mem[cleared][q] = cw_mem[cleared][q];
      ctl_mem[cleared][q] = 3'b110;
    end
    stream_go();

    // codeword 2 is handed over masked; the clear lands before the others end codeword 3
    wait_track(track, 2 * 3 + 1);
    if (cycle < last_edge[cleared - 1] + 8)
      fail("bench: codeword 2 may not be handed over before the mask write");
    reg_write(A_TRACK_MASK, 32'h0);
    write_end = cycle;
    if (next_j[track] != 2 * 3 + 1)
      fail("bench: the mask write did not land between the symbols of codeword 3");
    if (write_end + 4 > first + 7 * symbol_gap)
      fail("bench: the mask write did not land before the other tracks completed codeword 3");
    reg_expect(A_TRACK_ABSENT, 32'h0, "TRACK_ABSENT with the mask cleared");
    reg_expect(A_TRACK_PENDING, 32'h0, "TRACK_PENDING with the mask cleared");
    stream_wait(4000);
    drain(3000);
    reg_expect(A_TRK_ERASED + 4 * track, erased_count[track], $sformatf("TRK_ERASED[%0d]", track));
    check_erased_counts(-1);
    check_totals(3, 0, -1);
  endtask

  // Case 4, review D7: a slot released while a track was masked and handed over after the
  // clear. Track Y stops before codeword 7 of a stream at 48 cycles a symbol, so slots from
  // 7 on wait for it. Track X runs 8 cycles behind the others and sends a wrong, unflagged
  // first symbol of codeword 15. One write then masks X and Y, which releases slots 7 to 14
  // at once, and slot 15 when the others complete it. The second symbol of X for slot 15
  // comes after that release and is dropped, which DROP_COUNT shows before the mask of X is
  // cleared. Slot 15 waits behind the eight others, so it is handed over after the clear,
  // which its output edge shows. X must be absent in slots 7 to 15: 10 erasures in slot 15,
  // corrected. Read as present, its first word is an error of this lap and its second an
  // erasure, which is beyond the code.
  task automatic slot_masked_release();
    int track = 21;
    int stalled = 9;
    int set = 40;
    int stall_g = set * SLOT_SET + 7;
    int slot_g = set * SLOT_SET + 15;
    int symbol_gap = 48;
    int lag = 8;
    int first;
    int reference;
    int mask_end;
    int clear_start;
    int clear_end;
    int out_at = -1;
    int handover_from;

    reg_write(A_DS_LEN, SLOT_SET);
    reg_write(A_IDLE_LIMIT, 0);
    error_budget = 10;
    clean_percent = 30;
    stream_begin(set, 2 * SLOT_SET + 3);
    first = cycle + 20;
    for (int t = 0; t < track_count; t++)
      for (int r = 0; r < 3; r++) begin
        start_edge[t][r] = first + r * 2 * SLOT_SET * symbol_gap + ((t == track) ? lag : 0);
        period[t][r] = symbol_gap;
      end

    // Y stays masked to the end. Slot 7 leaves at the mask write rather than at its last
    // symbol, so like a skew release it is kept out of the latency check.
    silent_from[stalled] = stall_g;
    absent_from[stalled] = stall_g;
    absent_kind[stalled] = KIND_SKEW;
    absent_from[track] = stall_g;
    absent_to[track] = slot_g + 1;
    absent_kind[track] = KIND_MASK;
    generate_codeword(slot_g);
    slot_craft_half(slot_g, track, 6);
    stream_go();

    // mask X and Y between the two symbols of X in codeword 15
    reference = first + 15 * 2 * symbol_gap;
    wait_track(track, 2 * 15 + 1);
    reg_write(A_TRACK_MASK, (32'h1 << track) | (32'h1 << stalled));
    mask_end = cycle;
    if (mask_end + 2 > reference + symbol_gap + lag)
      fail("bench: the mask write did not end before the second symbol of X in codeword 15");

    // clear X after its second symbol of codeword 15, before its first of codeword 16
    slot_wait_until(reference + symbol_gap + lag + 1);
    clear_start = cycle;
    reg_write(A_TRACK_MASK, 32'h1 << stalled);
    clear_end = cycle;
    if (clear_end + 2 > reference + 2 * symbol_gap + lag)
      fail("bench: the clear did not end before the first symbol of X in codeword 16");
    reg_expect(A_DROP_COUNT, 1, "DROP_COUNT at the clear (slot 15 released before the second symbol of X)");
    stream_wait(6000);
    drain(3000);

    // word 0 leaves at most latency - RELEASE_DELAY (4) cycles after the hand-over
    foreach (first_g[i])
      if (first_g[i] == slot_g)
        out_at = first_edges[i];
    handover_from = out_at - (latency_ref - 4);
    $display("data set 1 n 7: released before cycle %0d, mask cleared from cycle %0d to %0d, handed over at cycle %0d or later",
             reference + symbol_gap + lag, clear_start, clear_end, handover_from);
    if (out_at < 0 || handover_from <= clear_end)
      fail("bench: data set 1 n 7 was not handed over after the clear");
    reg_expect(A_TRACK_MASK, 32'h1 << stalled, "TRACK_MASK");
    reg_expect(A_TRACK_ABSENT, 32'h0, "TRACK_ABSENT with Y masked");
    check_erased_counts(-1);
    check_totals(1, 0, 0);
  endtask

  // Case 5: a pending track that starts 1 to 6 edges after the skew release of its own first
  // slot. The others send codewords 0 to 11 of a data set of 16 at 16 cycles a symbol, and at
  // SKEW_LIMIT 8 their symbol at edge E releases slot 0 without track Z, which makes it absent.
  // The slots behind it then complete and leave one by one. Z starts at E + offset at 4 cycles
  // a symbol and adopts base 0, below R. It must stay absent in every slot released before its
  // start, even those still queued for hand-over, and be present from codeword 8 on. Its late
  // symbols for those slots are dropped, so DROP_COUNT shows which they were.
  //
  // A first stream leaves words of Z in slots 1 to 7 that carry the lap of every stream after
  // a reset, so a slot that showed Z as present would read one as a valid symbol. Z sends value
  // 0 with a dropout in its codewords 0 to 7, which decodes the same whether it is absent or
  // present, so only a stale word can change them. The sweep runs from the latest start down,
  // so the slots released before each start still hold the words of the first stream.
  task automatic slot_return_hold();
    int track = 19;
    int covered = 8;
    int offset [6] = '{6, 5, 4, 3, 2, 1};
    int first_set = 48;
    int queued_starts = 0;
    logic [31:0] drops;

    reg_write(A_DS_LEN, 16);
    error_budget = 0;
    stream_begin(first_set, covered);
    plan_aligned(cycle + 20, 8, 0);
    stream_go();
    stream_wait(2000);
    drain(2000);

    for (int i = 0; i < 6; i++) begin
      int set = first_set + 1 + i;
      int g0 = set * 16;
      int first;
      int reference;
      int released;
      int out_at = -1;
      int handover_from;

      slot_core_reset(set);
      reg_write(A_DS_LEN, 16);
      reg_write(A_SKEW_LIMIT, 8);
      reg_write(A_IDLE_LIMIT, 0);
      error_budget = 10;
      clean_percent = 30;
      stream_begin(set, 12);
      first = cycle + 20;
      reference = first + 15 * 16;
      for (int t = 0; t < track_count; t++) begin
        start_edge[t][0] = first;
        period[t][0] = 16;
      end
      start_edge[track][0] = reference + offset[i];
      period[track][0] = 4;
      absent_from[track] = g0;
      absent_to[track] = g0 + covered;
      absent_kind[track] = KIND_SKEW;
      for (int g = g0; g < g0 + covered; g++) begin
        int n = codeword_of(g);
        generate_codeword(g);
        for (int k = 0; k < 2; k++) begin
          rx_mem[g][2 * ((track + n) % TRACKS) + k] = 8'h00;
          ctl_mem[g][2 * ((track + n) % TRACKS) + k] = {2'(rnd_range(0, 3)), 1'b1};
        end
      end
      stream_go();
      stream_wait(3000);
      drain(3000);

      // Slot 0 is released before every start of the sweep, but whether its own symbols of
      // Z are late depends on the write path, so they add 0 to 2 drops. A slot after it that
      // waited for Z never drops its symbols, so three or more drops prove that slots 1 to
      // (drops - 1) / 2 were released before the start.
      reg_read(A_DROP_COUNT, drops);
      released = (int'(drops) - 1) / 2;
      if (int'(drops) > 2 * covered)
        fail($sformatf("DROP_COUNT %0d with track %0d starting at E+%0d: late symbols beyond codeword %0d",
                       drops, track, offset[i], covered - 1));
      if (released >= 1) begin
        foreach (first_g[j])
          if (first_g[j] == g0 + released)
            out_at = first_edges[j];
        handover_from = out_at - (latency_ref - 4);
        $display("track %0d starts at E+%0d: DROP_COUNT %0d, slots 0 to %0d released before the start, slot %0d handed over at E+%0d or later",
                 track, offset[i], drops, released, released, handover_from - reference);
        if (out_at >= 0 && handover_from > reference + offset[i])
          queued_starts++;
      end else begin
        $display("track %0d starts at E+%0d: DROP_COUNT %0d, slot 0 released before the start", track, offset[i], drops);
      end
      reg_expect(A_TRACK_ABSENT, 32'h0, "TRACK_ABSENT after the return");
      reg_expect(A_TRACK_PENDING, 32'h0, "TRACK_PENDING after the return");
      reg_expect(A_TRK_ERASED + 4 * track, erased_count[track], $sformatf("TRK_ERASED[%0d]", track));
      check_totals(-1, 1, 0);
    end

    // Some start must find slots released before it still queued.
    if (queued_starts == 0)
      fail("start sweep never found a slot released before the start still waiting for hand-over");
  endtask

  task automatic run_slots();
    slot_case_begin("1, start during an idle flush (D5, D6 flush)");
    slot_flush_starts();
    slot_case_end("1");

    slot_core_reset(8);
    slot_case_begin("2, start at a skew release (D6)");
    slot_skew_starts();
    slot_case_end("2");

    slot_core_reset(24);
    slot_case_begin("3, mask cleared in the middle of a codeword");
    slot_mask_clear();
    slot_case_end("3");

    slot_core_reset(40);
    slot_case_begin("4, slot released while masked, handed over after the clear (D7)");
    slot_masked_release();
    slot_case_end("4");

    slot_core_reset(48);
    slot_case_begin("5, returning track held absent for queued slots");
    slot_return_hold();
    slot_case_end("5");
  endtask

  // Data-set numbers past 255 and the slot pointer through four laps: DS_LEN 1, so
  // every codeword is a data set, with each track's start edge out of line with the
  // others by up to 40 cycles, so starts of different data sets interleave.
  task automatic run_laps();
    int streams = 33;
    reg_write(A_DS_LEN, 1);
    reg_write(A_IDLE_LIMIT, 0);
    error_budget = 10;
    clean_percent = 30;
    for (int s = 0; s < streams; s++) begin
      int first = cycle + 20;
      reset_plan();
      stream_begin(set_count * s, set_count);
      for (int t = 0; t < track_count; t++) begin
        int lag = (s % 4 == 0) ? 0 : rnd_range(0, 40);
        for (int r = 0; r < set_count; r++) begin
          start_edge[t][r] = first + 16 * r + lag;
          period[t][r] = 8;
        end
      end
      stream_go();
      stream_wait(2000);
    end
    drain(3000);
    reg_expect(A_TRACK_ABSENT, 32'h0, "TRACK_ABSENT after the laps");
    check_erased_counts(-1);
    check_totals(0, 0, 0);
  endtask

  // As laps, with every track inside the skew bound of DS_LEN - 1/2 codewords. At DS_LEN 1
  // the lags stay below 8 cycles, so every track starts a data set before any track has sent
  // its last symbol. At DS_LEN 2 they reach 23 cycles: the leader starts the next data set
  // while the last track is still in codeword 1 of this one, and the pointer wraps every 128
  // data sets while the tag wraps every 256.
  task automatic laps_aligned_streams(int length, int longest_lag, int first_set, int streams);
    int widest = 0;
    reg_write(A_DS_LEN, length);
    reg_write(A_IDLE_LIMIT, 0);
    error_budget = 10;
    clean_percent = 30;
    for (int s = 0; s < streams; s++) begin
      int first = cycle + 20;
      reset_plan();
      stream_begin(first_set + set_count * s, set_count * length);
      for (int t = 0; t < track_count; t++) begin
        int lag = (s % 4 == 0) ? 0 : rnd_range(0, longest_lag);
        if (lag > widest)
          widest = lag;
        for (int r = 0; r < set_count; r++) begin
          start_edge[t][r] = first + 16 * length * r + lag;
          period[t][r] = 8;
        end
      end
      stream_go();
      stream_wait(2000);
    end
    drain(3000);
    $display("DS_LEN %0d: %0d data sets, lags up to %0d cycles", length, streams * set_count, widest);

    reg_expect(A_TRACK_ABSENT, 32'h0, "TRACK_ABSENT after the laps");
    reg_expect(A_TRACK_PENDING, 32'h0, "TRACK_PENDING after the laps");
    check_erased_counts(-1);
    check_totals(0, 0, 0);
  endtask

  task automatic run_laps_aligned();
    int streams = 33;
    laps_aligned_streams(1, 7, 0, streams);

    // DS_LEN may be written only while no track holds a base, so reset the core first
    slot_core_reset(streams * set_count);
    laps_aligned_streams(2, 23, streams * set_count, streams);
  endtask

task automatic run_slot_case(string name, output bit found);
  found = 1'b1;
  case (name)
    "slots": begin
      if (!repair_case_named()) begin
        run_slots();
        slot_core_reset(0);
      end
      run_repairs();
    end
    "laps": run_laps();
    "laps_aligned": run_laps_aligned();
    default: found = 1'b0;
  endcase
endtask
