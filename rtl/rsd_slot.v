// Slot control: releases codeword slots and schedules the two read passes.
// It keeps a copy of every track's pointer, releases the oldest slot R when all tracks it
// waits for are past it (or by the skew rule, or by an idle flush up to an end point fixed
// when the flush begins), and hands released slots to the solver every HANDOVER_INTERVAL
// cycles at most. Pass 1 reads the four words of a slot on even cycles, pass 2 reads them
// again on odd cycles at a fixed offset that meets the solver's first error block; a history
// shift register of hand-overs times both.

module rsd_slot #(
  parameter CHIEN_W = 8
) (
  input  wire         clk,
  input  wire         rst_n,

  // Configuration
  input  wire [5:0]   cfg_skew_limit,
  input  wire [11:0]  cfg_ds_len,
  input  wire [15:0]  cfg_idle_limit,
  input  wire [31:0]  cfg_track_mask,

  // Track pointers and events
  input  wire [31:0]  trk_has_base,
  input  wire [255:0] trk_ptr,
  input  wire [31:0]  trk_half,
  input  wire [31:0]  trk_base_ahead,
  input  wire [31:0]  trk_skip_ahead,
  input  wire [31:0]  trk_far,
  input  wire [31:0]  trk_accept,
  input  wire [31:0]  trk_start,
  input  wire [31:0]  trk_start_now,
  input  wire [31:0]  trk_jump,
  input  wire [31:0]  trk_done,
  input  wire [31:0]  trk_head_advance,
  input  wire [31:0]  trk_drop,
  input  wire [15:0]  bank_drop,

  // To the tracks and bank writes
  output reg  [1:0]   bank_phase,
  output reg  [7:0]   release_ptr,
  output reg  [7:0]   handover_ptr,
  output wire [7:0]   head_start,
  output wire [7:0]   head_next,
  output reg          head_valid,
  output reg          head_step,
  output wire         head_done,
  output wire         head_jumps,
  output wire         next_jumps,
  output wire         head_far,
  output wire         next_far,
  output reg          flush_tracks,
  output wire         draining,
  output reg  [31:0]  returning,
  output reg  [7:0]   late_ptr,
  output reg  [7:0]   finish_ptr,

  // Bank reads
  output reg          rd_en,
  output reg  [7:0]   rd_addr,

  // Read descriptor to the syndrome unit, three cycles after its read
  output reg          desc_valid,
  output reg          desc_pass2,
  output reg          desc_first,
  output reg          desc_last,
  output reg  [2:0]   desc_rot,
  output reg  [1:0]   desc_lap,
  output reg  [7:0]   desc_absent,

  // Row tag and output pad of the codeword in pass 2
  output reg  [19:0]  cw_tag,
  output reg          cw_pad,

  // Status and events
  output wire [31:0]  st_track_absent,
  output wire [31:0]  st_track_pending,
  output reg          ev_skew,
  output reg          ev_idle,
  output reg  [5:0]   ev_drop
);

`include "rsd_solver_timing.vh"

  localparam integer HANDOVER_INTERVAL = (CHIEN_W >= 6) ? 12 : ((CHIEN_W == 5) ? 13 : 16);

  // Pass 2 starts PASS2_OFFSET cycles after the hand-over. The offset is odd, so pass 2
  // reads on the other parity from pass 1, and its data reaches rsd_out with error block
  // 0 or one cycle before it (the pass-2 register holds it for two cycles).
  localparam integer PASS2_OFFSET = SOLVE_LAT + 7 - (SOLVE_LAT % 2);
  localparam integer HISTORY_LEN = PASS2_OFFSET + 9;

  // A codeword keeps its entry from hand-over to its last pass-2 descriptor.
  localparam integer ENTRIES = HISTORY_LEN / HANDOVER_INTERVAL + 1;
  localparam [1:0] LAST_ENTRY = ENTRIES[1:0] - 2'd1;
  localparam [3:0] HANDOVER_WAIT = HANDOVER_INTERVAL[3:0] - 4'd1;

  // Bank phase, also the read parity
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_phase <= 2'd0;
    end else begin
      bank_phase <= bank_phase + 2'd1;
    end
  end

  // Head base and idle flush state
  reg  [7:0]   head_base;
  reg          flush_mode;
  reg          flush_end;
  reg  [7:0]   flush_stop;

  // Arrival pointers. They stand still from the cycle in which the tracks hear of a flush
  // until it ends, so every flushed slot is judged by the track state before the flush, and
  // tracks that start after it stay out.
  reg  [31:0]  arrival_based;
  reg  [255:0] arrival_ptr;
  reg  [31:0]  arrival_half;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_based <= 32'd0;
      arrival_ptr <= 256'd0;
      arrival_half <= 32'd0;
    end else if (~(flush_mode | flush_tracks) | flush_end) begin
      arrival_based <= trk_has_base;
      arrival_ptr <= trk_ptr;
      arrival_half <= trk_half;
    end
  end

  // Track positions against the release pointer
  reg  [31:0] absent;
  reg  [31:0] past;
  reg  [31:0] holds;
  reg  [31:0] behind;
  reg  [31:0] leading;
  reg  [31:0] search_cand;
  reg  [2:0]  search_bit;
  reg  [31:0] search_hit;
  integer t;

  always @(*) begin
    for (t = 0; t < 32; t = t + 1) begin : distance_loop
      reg [7:0] distance;
      reg [7:0] key;
      distance = arrival_ptr[8 * t +: 8] - release_ptr;
      key = {distance[6:0], arrival_half[t]};
      past[t] = arrival_based[t] & ~trk_far[t] & ~distance[7] & (distance != 8'd0);
      holds[t] = arrival_based[t] & ~trk_far[t] & ~distance[7] & ((distance != 8'd0) | arrival_half[t]);
      behind[t] = arrival_based[t] & (distance[7] | trk_far[t]);
      leading[t] = past[t] & ~absent[t] & ~cfg_track_mask[t] & (distance[6:0] >= {1'b0, cfg_skew_limit});
      search_hit[t] = search_cand[t] & key[search_bit];
    end
  end

  wire [31:0] waited = ~cfg_track_mask & ~absent;
  wire [31:0] missing = ~past & ~cfg_track_mask;
  wire        complete = ((past | ~waited) == 32'hffffffff) & ((past & waited) != 32'd0);
  wire        skew_due = (leading != 32'd0);

  // Release. A flush releases up to its end point and nothing else, and no slot is released
  // while a returning track is held absent for slots that wait for hand-over. A release that
  // would mark a track absent for the first time waits until every released slot has been
  // handed over, because the hand-over reads the marks as they are then, and the track has
  // delivered those slots.
  reg         release_go;
  reg         release_skew;
  reg         release_recent;
  reg  [31:0] held;
  reg  [31:0] flush_missing;

  wire        queue_empty = (handover_ptr == release_ptr);
  wire        hold_block = (held != 32'd0);
  wire        mark_block = ((missing & ~absent & ~flush_missing) != 32'd0) & ~queue_empty;
  wire        flush_more = (release_ptr != flush_stop);
  wire        release_now = ~release_go & ~hold_block & ~mark_block & (flush_mode ? flush_more : (complete | skew_due));
  wire        flush_drained;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_go <= 1'b0;
      release_skew <= 1'b0;
      flush_end <= 1'b0;
      release_recent <= 1'b0;
      release_ptr <= 8'd0;
      late_ptr <= 8'd0;
      ev_skew <= 1'b0;
    end else begin
      release_go <= release_now;
      flush_end <= flush_drained;
      release_skew <= ~flush_mode & ~complete & skew_due;
      release_recent <= release_go;
      if (release_go) begin
        release_ptr <= release_ptr + 8'd1;
      end
      late_ptr <= release_ptr;
      ev_skew <= release_go & release_skew;
    end
  end

  // Absent tracks: every skew release marks the tracks that had not delivered the slot, at
  // the edge that advances R, a data-set start clears its track, and the end of a flush
  // clears all. A track that is far behind R stays absent while its mask is clear. A complete slot marks only tracks that are absent already. A flush release
  // marks the hand-over's flush set instead, so the track states stay those from before the
  // flush. Starts while a flush drains come after the flush and leave the states alone.
  //
  // A release is decided a cycle before R advances, from the arrival copies, which do not yet
  // show a start seen in that cycle or the next. We keep the decision's missing tracks and
  // the starts of its cycle, so that both kinds of start come after the release: the track
  // is marked for the slot and returns, instead of being present in a slot it never wrote.
  reg  [31:0] decision_missing;
  reg  [31:0] decision_start;

  wire [31:0] live_start = trk_start & {32{~flush_mode}};
  wire [31:0] release_missing = decision_missing & {32{release_go}};
  wire [31:0] return_start = ((absent | release_missing | trk_jump) & live_start) | (release_missing & decision_start);
  wire [31:0] far_unmasked = trk_far & ~cfg_track_mask;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_missing <= 32'd0;
      decision_start <= 32'd0;
    end else begin
      decision_missing <= missing;
      decision_start <= live_start;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      absent <= 32'd0;
    end else if (flush_end) begin
      absent <= 32'd0;
    end else if (~flush_mode) begin
      absent <= ((absent | (release_missing & ~decision_start)) & ~live_start) | far_unmasked;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_missing <= 32'd0;
    end else if (flush_end) begin
      flush_missing <= 32'd0;
    end else if (flush_mode) begin
      flush_missing <= flush_missing | release_missing;
    end
  end

  assign st_track_absent = absent;
  assign st_track_pending = ~arrival_based & ~absent;

  // Returning tracks. A track that leaves the absent state at its data-set start jumps to
  // its new base, so it is past slots it never wrote, and their old words may carry a
  // matching lap. So does a track whose start moves its pointer past slots that it has not
  // written (trk_jump). The track keeps the skipped slots, from the first one that it had
  // not delivered (trk_skip_ahead falls there) up to the base of that start (trk_base_ahead
  // falls there), and we keep it absent in them until the hand-over has passed them. The
  // set wins over the clear in the cycle after the start. A track far behind R is absent,
  // which covers every slot, so it holds no skipped slots.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returning <= 32'd0;
    end else if (flush_end) begin
      returning <= 32'd0;
    end else begin
      returning <= ((returning & trk_base_ahead) | return_start) & ~trk_far;
    end
  end

  // Mask as the hand-over sees it, a cycle late, so that it still covers the cycle in which
  // a bit falls. Releases while a bit is set leave the track unmarked.
  reg  [31:0] mask_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_seen <= 32'd0;
    end else begin
      mask_seen <= cfg_track_mask;
    end
  end

  // A returning track whose new base is behind R has not written the slots released before
  // its start either. Its pointer is then behind R; one that stands at R has written every
  // slot below it since its start, so it is not held. It is held absent until the hand-over has caught up with R, and R
  // waits meanwhile, so every slot handed over under the hold was released before the start.
  // A track whose mask falls is held the same way for the slots released while it was set,
  // including one that is still on its way into the queue.
  wire [31:0] mask_cleared = mask_seen & ~cfg_track_mask;
  wire        queue_filling = ~queue_empty | release_go;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 32'd0;
    end else if (flush_end) begin
      held <= 32'd0;
    end else begin
      held <= ((held | (returning & ~absent & ~cfg_track_mask & behind)) & {32{~queue_empty}})
            | (mask_cleared & {32{queue_filling}});
    end
  end

  // Head base. A track that begins the data set after the head's reports an advance a cycle
  // after its start. Reports that arrive with head_step, the first cycle in which the tracks
  // see a moved head, come from starts that took the same base as the one that moved it,
  // and are ignored, so the head moves once. A flush sets the head to the slot after its
  // last slot, for every start that follows it. An advance reported while the tracks hear of
  // the flush comes from a start before it. A masked track's starts move nothing. The first
  // start after a reset is seen by its track's arrival copy, which no flush freezes before
  // a head base is held.
  wire any_first_base = ((trk_start & ~arrival_based & ~cfg_track_mask) != 32'd0);
  wire any_head_advance = ~head_step & ((trk_head_advance & ~cfg_track_mask) != 32'd0);
  wire flush_start;
  wire [7:0] flush_stop_next;
  wire head_moves = head_valid & ~flush_start & any_head_advance & ~flush_tracks;

  // Until a track holds a base the tracks see R as the head base, so the first start takes R
  assign head_start = head_valid ? head_base : release_ptr;
  assign head_next = head_start + cfg_ds_len[7:0];

  // The head's data set is complete once an unmasked track that is not absent has both
  // symbols of its last codeword in. A start then begins the next data set, even on a track
  // that has missed the whole of the head's data set. The tracks report it as they see the
  // head, so a report taken before the head moved, or before a flush set it, is dropped.
  reg head_done_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_done_seen <= 1'b0;
    end else begin
      head_done_seen <= ((trk_done & waited) != 32'd0) & ~flush_start;
    end
  end

  assign head_done = head_done_seen & ~head_step & ~flush_mode & ~flush_tracks;

  // A track without a base that adopts a base other than R jumps past the slots from R on
  assign head_jumps = (head_start != release_ptr);
  assign next_jumps = (head_next != release_ptr);

  // Head base against R, unwrapped: R minus the head base, signed and saturating, which the
  // 8-bit pointers cannot tell beyond 128 slots. A start whose base lies 128 slots or more
  // below R is far behind (rsd_track).
  localparam signed [16:0] LAG_MAX = 17'sd32767;
  localparam signed [16:0] LAG_MIN = -17'sd32768;

  reg  signed [15:0] head_lag;
  reg  signed [16:0] lag_next;
  wire signed [16:0] next_lag = head_lag - $signed({5'd0, cfg_ds_len});

  assign head_far = head_valid & (head_lag >= 16'sd128);
  assign next_far = head_valid & (next_lag >= 17'sd128);

  always @(*) begin
    if (flush_start) begin
      lag_next = $signed({16'd0, release_go}) - $signed({9'd0, flush_stop_next - release_ptr});
    end else if (~head_valid) begin
      lag_next = $signed({16'd0, release_go});
    end else if (any_head_advance & ~flush_tracks) begin
      lag_next = next_lag + $signed({16'd0, release_go});
    end else begin
      lag_next = head_lag + $signed({16'd0, release_go});
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_lag <= 16'sd0;
    end else if (lag_next > LAG_MAX) begin
      head_lag <= 16'sh7fff;
    end else if (lag_next < LAG_MIN) begin
      head_lag <= 16'sh8000;
    end else begin
      head_lag <= lag_next[15:0];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_step <= 1'b0;
    end else begin
      head_step <= head_moves;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_base <= 8'd0;
    end else if (flush_start) begin
      head_valid <= 1'b1;
      head_base <= flush_stop_next;
    end else if (~head_valid) begin
      if (any_first_base) begin
        head_valid <= 1'b1;
        head_base <= release_ptr;
      end
    end else if (any_head_advance & ~flush_tracks) begin
      head_base <= head_next;
    end
  end

  // Idle flush
  reg  [3:0]  idle_cycles;
  reg  [15:0] idle_units;
  reg  [7:0]  search_key;
  reg         search_done;
  reg         search_changed;

  // The flush ends once R has reached the end point and every flushed slot is handed over.
  assign flush_drained = flush_mode & ~flush_end & ~release_go & ~flush_more & queue_empty;
  assign draining = flush_mode;

  wire idle_running = (arrival_based != 32'd0) & ~flush_mode & ~flush_tracks & (cfg_idle_limit != 16'd0);
  wire activity = ((trk_accept & waited) != 32'd0);
  wire idle_expired = (idle_units == cfg_idle_limit);

  // End point of the flush: the slot after the newest one that an unmasked track, not absent,
  // has written. While no such track delivers, their pointers stand still, so we find the
  // largest key {distance, half} one bit a cycle, the most significant first. A change of R,
  // of a track state or of a pointer starts the search again, in its cycle and the next one,
  // because the arrival copies follow a cycle late.
  wire search_change = activity | release_go | (trk_start != 32'd0);
  wire search_restart = ~idle_running | search_change | search_changed;
  wire search_found = (search_hit != 32'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_changed <= 1'b0;
      search_cand <= 32'd0;
      search_bit <= 3'd7;
      search_key <= 8'd0;
      search_done <= 1'b0;
    end else begin
      search_changed <= search_change;
      if (search_restart) begin
        search_cand <= holds & waited;
        search_bit <= 3'd7;
        search_key <= 8'd0;
        search_done <= 1'b0;
      end else if (~search_done) begin
        if (search_found) begin
          search_cand <= search_hit;
        end
        search_key[search_bit] <= search_found;
        search_bit <= search_bit - 3'd1;
        search_done <= (search_bit == 3'd0);
      end
    end
  end

  // A data-set start that a track takes in the cycle in which the flush would begin reaches
  // the arrival copies only on the next edge, when the tracks would already hear of the
  // flush and drop the base that the start has just set. Such a start postpones the flush,
  // as a start a cycle earlier does through the search restart, so every start comes either
  // before the flush or after it, and none is ended by it.
  wire start_taken = (trk_start_now != 32'd0);

  assign flush_start = idle_running & idle_expired & search_done & ~search_restart & ~start_taken;
  assign flush_stop_next = release_ptr + {1'b0, search_key[7:1]} + {7'd0, search_key[0]};

  // The tracks hear of the flush one cycle before it drains: they drop their bases, and a
  // start from then on takes the head base, the end point. A start that slot control sees
  // while the flush drains was therefore taken after it. The idle count starts at 1, so the
  // drain still begins IDLE_LIMIT x 16 + 3 edges after the last symbol was sampled.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles <= 4'd1;
      idle_units <= 16'd0;
      flush_mode <= 1'b0;
      flush_stop <= 8'd0;
      flush_tracks <= 1'b0;
      ev_idle <= 1'b0;
    end else begin
      if (activity | ~idle_running) begin
        idle_cycles <= 4'd1;
        idle_units <= 16'd0;
      end else begin
        idle_cycles <= idle_cycles + 4'd1;
        if ((idle_cycles == 4'd15) & ~idle_expired) begin
          idle_units <= idle_units + 16'd1;
        end
      end
      if (flush_end) begin
        flush_mode <= 1'b0;
      end else if (flush_tracks) begin
        flush_mode <= 1'b1;
      end
      if (flush_start) begin
        flush_stop <= flush_stop_next;
      end
      flush_tracks <= flush_start;
      ev_idle <= flush_end;
    end
  end

  // Hand-over
  reg  [3:0]  handover_wait;
  reg  [11:0] handover_n;
  reg         restart_pending;
  reg  [HISTORY_LEN-1:0] history;

  wire handover = ~queue_empty & (handover_wait == 4'd0) & bank_phase[0];
  wire handover_done = history[0];

  wire [11:0] handover_n_next = handover_n + 12'd1;
  wire [31:0] handover_absent = absent | flush_missing | (returning & ~trk_skip_ahead) | held | mask_seen;
  wire [63:0] absent_doubled = {handover_absent, handover_absent} << handover_n[4:0];
  wire [31:0] handover_absent_pos = absent_doubled[63:32];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handover_ptr <= 8'd0;
      handover_wait <= 4'd0;
      handover_n <= 12'd0;
      restart_pending <= 1'b0;
      history <= {HISTORY_LEN{1'b0}};
    end else begin
      history <= {history[HISTORY_LEN-2:0], handover};
      if (handover) begin
        handover_ptr <= handover_ptr + 8'd1;
        handover_wait <= HANDOVER_WAIT;
      end else if (handover_wait != 4'd0) begin
        handover_wait <= handover_wait - 4'd1;
      end
      if (flush_end) begin
        handover_n <= 12'd0;
      end else if (handover_done) begin
        handover_n <= (handover_n_next >= cfg_ds_len) ? 12'd0 : handover_n_next;
      end
      if (flush_end) begin
        restart_pending <= 1'b1;
      end else if (handover) begin
        restart_pending <= 1'b0;
      end
    end
  end

  // Codewords between hand-over and the end of pass 2
  reg  [33:0] entry [0:ENTRIES-1];
  reg  [1:0]  entry_write;
  reg  [1:0]  entry_read;
  reg  [1:0]  pass1_entry;
  reg  [7:0]  pass1_ptr;
  reg  [2:0]  pass1_rot;

  wire pass2_start = history[PASS2_OFFSET-1];
  wire pass2_done = history[PASS2_OFFSET+8];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_write <= 2'd0;
      entry_read <= 2'd0;
      finish_ptr <= 8'd0;
    end else begin
      if (handover) begin
        entry_write <= (entry_write == LAST_ENTRY) ? 2'd0 : entry_write + 2'd1;
      end
      if (pass2_done) begin
        entry_read <= (entry_read == LAST_ENTRY) ? 2'd0 : entry_read + 2'd1;
        finish_ptr <= finish_ptr + 8'd1;
      end
    end
  end

  integer e;

  always @(posedge clk) begin
    for (e = 0; e < ENTRIES; e = e + 1) begin
      if (handover & (entry_write == e)) begin
        entry[e] <= {restart_pending, release_recent, handover_absent_pos};
      end
    end
    if (handover) begin
      pass1_entry <= entry_write;
      pass1_ptr <= handover_ptr;
      pass1_rot <= handover_n[2:0];
    end
  end

  reg  [33:0] pass1_entry_data;
  reg  [33:0] pass2_entry;

  always @(*) begin
    pass1_entry_data = entry[0];
    pass2_entry = entry[0];
    for (e = 1; e < ENTRIES; e = e + 1) begin
      if (pass1_entry == e) begin
        pass1_entry_data = entry[e];
      end
      if (entry_read == e) begin
        pass2_entry = entry[e];
      end
    end
  end

  // Row tag of the next codeword to enter pass 2, advanced from cw_tag in the cycle after.
  // A restart (first codeword after an idle flush) closes a partial data set.
  reg  [11:0] tag_n;
  reg  [7:0]  tag_set;

  wire        pass2_restart = pass2_entry[33];
  wire [11:0] start_n = pass2_restart ? 12'd0 : tag_n;
  wire [7:0]  start_set = tag_set + {7'd0, pass2_restart & (tag_n != 12'd0)};
  wire        pass2_started = history[PASS2_OFFSET];
  wire [11:0] cw_n_next = cw_tag[11:0] + 12'd1;
  wire        set_ends = (cw_n_next >= cfg_ds_len);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_n <= 12'd0;
      tag_set <= 8'd0;
    end else if (pass2_started) begin
      tag_n <= set_ends ? 12'd0 : cw_n_next;
      tag_set <= cw_tag[19:12] + {7'd0, set_ends};
    end
  end

  always @(posedge clk) begin
    if (pass2_start) begin
      cw_tag <= {start_set, start_n};
      cw_pad <= pass2_entry[32];
    end
  end

  // Read issue: pass 1 at the hand-over and every second cycle after it, pass 2 likewise
  // from PASS2_OFFSET on.
  wire [3:0] pass1_read = {history[5], history[3], history[1], handover};
  wire [3:0] pass2_read = {history[PASS2_OFFSET+5], history[PASS2_OFFSET+3], history[PASS2_OFFSET+1], pass2_start};
  wire       read_now = (pass1_read != 4'd0) | (pass2_read != 4'd0);

  reg  [1:0] read_word;
  reg  [5:0] read_slot;

  always @(*) begin
    read_slot = pass1_ptr[5:0];
    if (pass2_read != 4'd0) begin
      read_slot = finish_ptr[5:0];
    end
    if (handover) begin
      read_slot = handover_ptr[5:0];
    end
    read_word = {pass1_read[3] | pass1_read[2] | pass2_read[3] | pass2_read[2],
                 pass1_read[3] | pass1_read[1] | pass2_read[3] | pass2_read[1]};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= read_now;
    end
  end

  always @(posedge clk) begin
    if (read_now) begin
      rd_addr <= {read_slot, read_word};
    end
  end

  // Descriptors, timed to meet the read data at the syndrome unit
  wire [3:0] pass1_desc = {history[8], history[6], history[4], history[2]};
  wire [3:0] pass2_desc = {history[PASS2_OFFSET+8], history[PASS2_OFFSET+6], history[PASS2_OFFSET+4], history[PASS2_OFFSET+2]};
  wire       desc_now = (pass1_desc != 4'd0) | (pass2_desc != 4'd0);
  wire       desc_is_pass2 = (pass2_desc != 4'd0);
  wire [3:0] desc_step = pass1_desc | pass2_desc;
  wire [1:0] desc_word = {desc_step[3] | desc_step[2], desc_step[3] | desc_step[1]};
  wire [31:0] desc_entry = desc_is_pass2 ? pass2_entry[31:0] : pass1_entry_data[31:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= desc_now;
    end
  end

  always @(posedge clk) begin
    if (desc_now) begin
      desc_pass2 <= desc_is_pass2;
      desc_first <= desc_step[0];
      desc_last <= desc_step[3];
      desc_rot <= desc_is_pass2 ? cw_tag[2:0] : pass1_rot;
      desc_lap <= desc_is_pass2 ? finish_ptr[7:6] : pass1_ptr[7:6];
      desc_absent <= desc_entry[8 * desc_word +: 8];
    end
  end

  // Dropped symbols, counted in two steps
  reg  [4:0] drop_low;
  reg  [4:0] drop_mid;
  reg  [4:0] drop_high;

  function [4:0] count16;
    input [15:0] bits;
    reg [2:0] quad0;
    reg [2:0] quad1;
    reg [2:0] quad2;
    reg [2:0] quad3;
    begin
      quad0 = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
      quad1 = {2'd0, bits[4]} + {2'd0, bits[5]} + {2'd0, bits[6]} + {2'd0, bits[7]};
      quad2 = {2'd0, bits[8]} + {2'd0, bits[9]} + {2'd0, bits[10]} + {2'd0, bits[11]};
      quad3 = {2'd0, bits[12]} + {2'd0, bits[13]} + {2'd0, bits[14]} + {2'd0, bits[15]};
      count16 = ({2'd0, quad0} + {2'd0, quad1}) + ({2'd0, quad2} + {2'd0, quad3});
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_low <= 5'd0;
      drop_mid <= 5'd0;
      drop_high <= 5'd0;
      ev_drop <= 6'd0;
    end else begin
      drop_low <= count16(trk_drop[15:0]);
      drop_mid <= count16(trk_drop[31:16]);
      drop_high <= count16(bank_drop);
      ev_drop <= {1'b0, drop_low} + {1'b0, drop_mid} + {1'b0, drop_high};
    end
  end

endmodule
