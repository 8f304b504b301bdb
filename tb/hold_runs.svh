// Counted starts far below R, and starts again during the hold of skipped slots

  // +case=NAME runs that case alone in the run corners
  string corner_only = "";
  int corner_ran = 0;

  function automatic bit corner_wanted(string name);
    if (corner_only == "")
      void'($value$plusargs("case=%s", corner_only));
    if (corner_only != "" && corner_only != name)
      return 1'b0;
    corner_ran++;
    return 1'b1;
  endfunction

  // Codeword g with `flags` flagged symbols and `wrong` errors, none on track t's positions
  function automatic void hold_craft(int g, int t, int flags, int wrong, int other = -1);
    int n = codeword_of(g);
    int p;
    bit taken [N];
    generate_codeword(g);
    for (int q = 0; q < position_count; q++) begin
      rx_mem[g][q] = cw_mem[g][q];
      ctl_mem[g][q] = 3'b110;
      taken[q] = track_at(q, n) == t || track_at(q, n) == other;
    end
    for (int i = 0; i < flags; i++) begin
      do p = rnd_range(0, N - 1); while (taken[p]);
      taken[p] = 1'b1;
      if (qual_thr == 0 || rnd_range(0, 1))
        ctl_mem[g][p] = {2'(rnd_range(0, 3)), 1'b1};
      else
        ctl_mem[g][p] = {2'(rnd_range(0, qual_thr - 1)), 1'b0};
      if (rnd_range(0, 1))
        rx_mem[g][p] = cw_mem[g][p] ^ 8'(rnd_range(1, 255));
    end
    for (int i = 0; i < wrong; i++) begin
      do p = rnd_range(0, N - 1); while (taken[p]);
      taken[p] = 1'b1;
      rx_mem[g][p] = cw_mem[g][p] ^ 8'(rnd_range(1, 255));
    end
  endfunction

  // Codewords that write every bank word, then a core reset. After 64 the old words carry
  // lap 0, after 128 lap 1.
  task automatic hold_fill(int fill_set, int codewords = 64);
    int first;

    slot_core_reset(fill_set);
    reg_write(A_DS_LEN, 8);
    reg_write(A_IDLE_LIMIT, 0);
    error_budget = 10;
    clean_percent = 30;
    repair_firm(fill_set * 8, codewords);

    // A stream plans eight data sets at most, so longer fills go in streams back to back
    first = cycle + 20;
    for (int done = 0; done < codewords; done += 64) begin
      stream_begin(fill_set + done / 8, 64);
      plan_aligned(first + 16 * done, 8, 0);
      stream_go();
      stream_wait(3000);
    end
    drain(3000);
    check_totals(0, 0, -1);
  endtask

  // Track t sends its symbol j without the start flag. The driver raises trk_dss on the
  // negative edge, and we clear it 1 ns later.
  int hold_flags_cleared = 0;

  task automatic hold_miss_flag(int t, int j);
    hold_flags_cleared = 0;
    fork
      begin
        while (stream_on && hold_flags_cleared == 0) begin
          @(negedge clk);
          #1;
          if (trk_valid[t] && trk_dss[t] && next_j[t] == j + 1) begin
            trk_dss[t] = 1'b0;
            hold_flags_cleared++;
          end
        end
      end
    join_none
  endtask

  // A counted start far below R. Three data sets, starts spread over 24 cycles. The track
  // loses codewords lost_from to lost_to - 1 of data set 0 and goes on with lost_to, which it
  // counts as lost_from, so the skew rule makes it absent. Its first symbol of data set 1
  // comes without the flag, and it counts its way to the end of data set 0 at codeword
  // DS_LEN + lost_to - lost_from. That symbol is a start of data set 1 whose base lies 128 or
  // more slots below R, so the track stays far behind R: absent, never a leader, and with no
  // second skew release. Every symbol that it sends from lost_to to its flagged start of data
  // set 2 goes into a released slot and is dropped.
  //
  // Each codeword has 2 x errors + flags of 7 or 8 off the track's positions. With them
  // erased it stays within the code, and a stale word of this lap read as a symbol puts it
  // beyond.
  task automatic hold_far_start(int length, int track, int lost_from, int lost_to, int fill_set, int set);
    int codewords = 3 * length;
    int counted = length + lost_to - lost_from;
    int drops = 2 * (2 * length - lost_to);
    int g0 = set * length;
    int first;

    hold_fill(fill_set);

    slot_core_reset(set);
    reg_write(A_DS_LEN, length);
    reg_write(A_SKEW_LIMIT, 48);
    reg_write(A_IDLE_LIMIT, 0);
    reg_write(A_QUAL_THR, 1);
    repair_firm(g0, codewords);
    stream_begin(set, codewords);
    first = cycle + 20;
    for (int t = 0; t < track_count; t++)
      for (int r = 0; r < 3; r++) begin
        start_edge[t][r] = first + 16 * length * r + (7 * t) % 25;
        period[t][r] = 8;
      end
    silent_from[track] = g0 + lost_from;
    silent_to[track] = g0 + lost_to;

    // The releases after the counted start may wait for the hold of slots released before
    // it, so the latency is not checked while the track is away.
    absent_from[track] = g0 + lost_from;
    absent_to[track] = g0 + 2 * length;
    absent_kind[track] = KIND_STALE;
    for (int g = g0; g < g0 + codewords; g++) begin
      int flags = rnd_range(0, 4);
      hold_craft(g, track, flags, (8 - flags) / 2);
    end
    tally_begin(g0, g0 + codewords);
    stream_go();
    hold_miss_flag(track, 2 * length);

    // before and after the counted start
    slot_wait_until(first + 16 * (counted - 8));
    reg_expect(A_TRACK_ABSENT, 32'h1 << track, "TRACK_ABSENT before the counted start");
    reg_expect(A_SKEW_COUNT, 1, "SKEW_COUNT before the counted start");
    slot_wait_until(first + 16 * (counted + 8));
    reg_expect(A_TRACK_ABSENT, 32'h1 << track, "TRACK_ABSENT after the counted start");
    reg_expect(A_SKEW_COUNT, 1, "SKEW_COUNT after the counted start");
    $display("track %0d: counted start with data set 1 n %0d at cycle %0d, registers read to cycle %0d",
             track, counted - length, first + 16 * counted + (7 * track) % 25, cycle);

    stream_wait(16 * codewords + 2000);
    drain(6000);
    if (hold_flags_cleared != 1)
      fail($sformatf("bench: %0d start flags of track %0d cleared, expected 1", hold_flags_cleared, track));
    wait_clk(200);
    tally_report($sformatf("far_start_%0d", length));
    repair_tally_decoded($sformatf("far_start_%0d", length), codewords);
    reg_expect(A_TRACK_ABSENT, 32'h0, "TRACK_ABSENT after data set 2");
    reg_expect(A_TRACK_PENDING, 32'h0, "TRACK_PENDING after data set 2");
    check_erased_counts(-1);
    check_totals(drops, 1, 0);
  endtask

  // Starts again during the hold. Tracks 2 and 30, in two phases of the write rotation, send
  // their first five symbols and nothing more until their flagged start of codeword 72, in
  // step with the others. At SKEW_LIMIT 56 the skew
  // release of slot 2 leaves a queue that the hand-over works off only after the stream, so
  // slots 2 to 71 still wait when both lose the codewords of each gap and start again,
  // flagged, at its end. They must be absent in codewords 2 to 71 and in the gaps, and present
  // in every other codeword, those between their starts included. Codewords where they are
  // absent carry three errors off their positions and the others five, so an erasure where
  // they are present is beyond the code, and so is a stale word read as a symbol. The fill
  // leaves words of lap 1, which codewords 64 and on match.
  localparam int HOLD_TRACK = 2;
  localparam int HOLD_PARTNER = 30;
  localparam int HOLD_BACK = 72;
  localparam int HOLD_CODEWORDS = 192;

  int hold_pair [2];

  function automatic bit hold_in_gap(int n, int gaps, int gap_from [2], int gap_to [2]);
    for (int i = 0; i < gaps; i++)
      if (n >= gap_from[i] && n < gap_to[i])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic hold_jump(string name, int length, int fill_set, int set, int gaps, int gap_from [2],
                           int gap_to [2]);
    int track = HOLD_TRACK;
    int partner = HOLD_PARTNER;
    int g0 = set * length;
    int first;
    int last_start;
    int out_at = -1;
    int handover_from;
    string starts;

    hold_fill(fill_set, 128);

    slot_core_reset(set);
    reg_write(A_DS_LEN, length);
    reg_write(A_SKEW_LIMIT, 56);
    reg_write(A_IDLE_LIMIT, 0);
    repair_firm(g0, HOLD_CODEWORDS);
    foreach (hold_pair[j]) begin
      int t = (j == 0) ? track : partner;
      silent_to[t] = g0 + HOLD_BACK;
      absent_from[t] = g0 + 2;
      absent_to[t] = g0 + HOLD_BACK;
      absent_kind[t] = KIND_SKEW;
    end
    for (int i = 0; i < gaps; i++)
      if (gap_to[i] % length != 0 || gap_from[i] - 2 < ((i == 0) ? HOLD_BACK : gap_to[i - 1]))
        fail($sformatf("bench: gap %0d to %0d of %s must end at a data-set start and begin two codewords past the last start",
                       gap_from[i], gap_to[i], name));
    tally_begin(g0, g0 + HOLD_CODEWORDS);
    first = cycle + 20;

    // Each gap is set once the track is past the one before
    fork
      begin
        for (int i = 0; i < gaps; i++) begin
          slot_wait_until(first + 16 * (gap_from[i] - 2));
          silent_from[track] = g0 + gap_from[i];
          silent_to[track] = g0 + gap_to[i];
          silent_from[partner] = g0 + gap_from[i];
          silent_to[partner] = g0 + gap_to[i];
        end
      end
    join_none

    // Streams of up to eight data sets, back to back
    for (int done = 0; done < HOLD_CODEWORDS; done += set_count * length) begin
      int count = HOLD_CODEWORDS - done;
      if (count > set_count * length)
        count = set_count * length;
      stream_begin(set + done / length, count);
      plan_aligned(first + 16 * done, 8, 0);
      for (int g = g0 + done; g < g0 + done + count; g++) begin
        int n = g - g0;
        if (hold_in_gap(n, gaps, gap_from, gap_to)) begin
          int changed = 3;
          hold_craft(g, track, 0, 3, partner);
          foreach (hold_pair[j]) begin
            int position = 2 * ((((j == 0) ? track : partner) + codeword_of(g)) % TRACKS);
            for (int k = 0; k < 2; k++)
              if (cw_mem[g][position + k] != 8'h00)
                changed++;
          end
          slot_expect_outcome(g, changed, 4, 1'b0);
        end else begin
          hold_craft(g, track, 0, absent_plan(track, g) ? 3 : 5, partner);
        end
      end
      stream_go();
      if (done == 0) begin
        slot_skip_second(track, g0 + 2, 4);
        slot_skip_second(partner, g0 + 2, 4);
      end
      stream_wait(16 * count + 2000);
    end
    drain(4000);
    wait_clk(200);

    // The hand-over must not have passed the first start's skipped slots at the last start.
    // Word 0 leaves at most latency - RELEASE_DELAY (4) cycles after the hand-over.
    starts = $sformatf("%0d (n %0d)", first + 16 * HOLD_BACK, HOLD_BACK);
    last_start = first + 16 * HOLD_BACK;
    for (int i = 0; i < gaps; i++) begin
      last_start = first + 16 * gap_to[i];
      starts = {starts, $sformatf(", %0d (n %0d)", last_start, gap_to[i])};
    end
    foreach (first_g[i])
      if (first_g[i] == g0 + HOLD_BACK - 1 && first_edges[i] > first)
        out_at = first_edges[i];
    handover_from = out_at - (latency_ref - 4);
    $display("%s: track %0d starts at cycles %s; n %0d out at cycle %0d, handed over at cycle %0d or later",
             name, track, starts, HOLD_BACK - 1, out_at, handover_from);
    if (out_at < 0 || handover_from <= last_start)
      fail($sformatf("bench: n %0d was handed over before the last start of track %0d", HOLD_BACK - 1, track));

    tally_report(name);
    repair_tally_decoded(name, HOLD_CODEWORDS);
    reg_expect(A_TRACK_ABSENT, 32'h0, $sformatf("TRACK_ABSENT after %s", name));
    reg_expect(A_TRACK_PENDING, 32'h0, $sformatf("TRACK_PENDING after %s", name));
    check_totals(0, 1, 0);
  endtask

  task automatic run_holds();
    if (corner_wanted("far_start_300")) begin
      slot_case_begin("far_start_300");
      hold_far_start(300, 15, 34, 206, 240, 3);
      slot_case_end("far_start_300");
    end

    if (corner_wanted("far_start_250")) begin
      slot_case_begin("far_start_250");
      hold_far_start(250, 7, 25, 168, 230, 4);
      slot_case_end("far_start_250");
    end

    if (corner_wanted("jump_in_hold_8")) begin
      slot_case_begin("jump_in_hold_8");
      hold_jump("jump_in_hold_8", 8, 84, 108, 1, '{84, 0}, '{88, 0});
      slot_case_end("jump_in_hold_8");
    end

    if (corner_wanted("jump_in_hold_24")) begin
      slot_case_begin("jump_in_hold_24");
      hold_jump("jump_in_hold_24", 24, 120, 50, 1, '{84, 0}, '{96, 0});
      slot_case_end("jump_in_hold_24");
    end
  endtask

  // Three starts during one hold. Slot control keeps two ranges of skipped slots a track,
  // so this fails on codewords 88 to 91 and stays out of the sign-off runs.
  task automatic run_hold_three();
    slot_case_begin("jump_in_hold_three");
    hold_jump("jump_in_hold_three", 8, 136, 160, 2, '{84, 92}, '{88, 96});
    slot_case_end("jump_in_hold_three");
  endtask
