// Front end of one track: input flops, erasure policy, symbol pointer and hold register.
// Every symbol after the track's data-set start gets a codeword pointer G (slot and lap) and
// a position. A start takes the head base plus DS_LEN when the track is in the head's data
// set or that data set is complete, else the head base (R while no track holds a base). The
// track counts its codewords from the start, and a symbol after DS_LEN of them counts as a
// start even without its flag. The symbol then waits in a one-entry hold register until the
// bank rotation reaches this track.

module rsd_track #(
  parameter TRACK = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // Track port
  input  wire [7:0]  trk_sym,
  input  wire        trk_valid,
  input  wire        trk_dropout,
  input  wire [1:0]  trk_qual,
  input  wire        trk_dss,

  // Configuration
  input  wire [1:0]  cfg_qual_thr,
  input  wire        cfg_mask,
  input  wire [11:0] cfg_ds_len,

  // From slot control
  input  wire [1:0]  bank_phase,
  input  wire [7:0]  release_ptr,
  input  wire [7:0]  handover_ptr,
  input  wire [7:0]  head_base,
  input  wire [7:0]  head_next,
  input  wire        head_valid,
  input  wire        head_step,
  input  wire        head_done,
  input  wire        head_jumps,
  input  wire        next_jumps,
  input  wire        head_far,
  input  wire        next_far,
  input  wire        flush,
  input  wire        draining,
  input  wire        absent,
  input  wire        returning,

  // Pointer state, read by slot control
  output reg         has_base,
  output reg  [7:0]  ptr,
  output reg         half,
  output wire        base_ahead,
  output reg         skip_ahead,
  output reg         far,

  // Events
  output reg         ev_accept,
  output reg         ev_start,
  output wire        start_now,
  output reg         ev_jump,
  output wire        at_head_end,
  output reg         ev_head_advance,
  output reg         ev_erased,
  output reg         ev_drop,

  // Hold register, read by the bank rotation
  output reg         hold_valid,
  output reg         hold_half,
  output reg  [7:0]  hold_addr,
  output reg  [1:0]  hold_lap,
  output reg  [12:0] hold_data
);

  localparam [1:0] TRACK_PHASE = TRACK[4:3];
  localparam [4:0] TRACK_ROT = TRACK[4:0];

  // Data set of the base against the head's
  localparam [1:0] SET_HEAD = 2'd0;
  localparam [1:0] SET_NEXT = 2'd1;
  localparam [1:0] SET_BEHIND = 2'd2;

  reg        in_valid;
  reg [7:0]  in_sym;
  reg        in_dropout;
  reg [1:0]  in_qual;
  reg        in_dss;

  reg [11:0] count;
  reg [1:0]  set_state;
  reg [7:0]  skip_from;
  reg        skip_all;
  reg [7:0]  skip_end;
  reg        later_valid;
  reg [7:0]  later_from;
  reg [7:0]  later_end;

  wire       hold_clk;
  wire       skip_clk;
  wire       skip_end_clk;
  wire       later_clk;
  wire       later_end_clk;

  // Input flops
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= trk_valid;
    end
  end

  always @(posedge clk) begin
    in_sym <= trk_sym;
    in_dropout <= trk_dropout;
    in_qual <= trk_qual;
    in_dss <= trk_dss;
  end

  // Erasure policy
  wire low_quality = in_qual < cfg_qual_thr;
  wire flagged = in_dropout | low_quality | cfg_mask;

  // Data set of the base. Pointers are kept modulo 256, so the track follows the head's moves
  // instead of comparing bases: a track whose start took head_next (SET_NEXT) is in the
  // head's data set once the head moves there, and every other move puts it behind.
  // head_step marks the cycle in which the tracks first see a moved head.
  reg [1:0] set_now;

  always @(*) begin
    set_now = set_state;
    if (head_step) begin
      set_now = (set_state == SET_NEXT) ? SET_HEAD : SET_BEHIND;
    end
  end

  // Base for a data-set start. A track in the head's data set, or any track once that data
  // set is complete, begins the data set after it; a track behind the head adopts the head
  // base. While no track holds a base, slot control gives R as the head base. A start in the
  // cycle of the flush that drops the base counts as a start without a base, so it takes the
  // head base, the flush's end point.
  wire       base_is_head = (set_now == SET_HEAD);
  wire       fresh = ~has_base | flush;
  wire       takes_next = head_done | (~fresh & base_is_head);
  wire [7:0] start_base = takes_next ? head_next : head_base;

  // End of the track's data set: DS_LEN codewords since its start, both symbols of the last
  // one in. The count, not the pointer, tells it, because the pointer wraps at 256.
  wire       at_base = (ptr == start_base);
  wire       at_end = has_base & ~half & (count == cfg_ds_len);

  // Reached by a track of the head's data set, for slot control's head_done
  assign at_head_end = at_end & base_is_head;

  // A symbol after the end of the data set is a start, flag or not
  wire start = in_valid & (in_dss | (at_end & ~flush));
  wire accept = start | (in_valid & has_base);

  // The start as it is taken, a cycle before ev_start, for the flush decision of slot control
  assign start_now = start;

  // A start that moves the pointer past slots that the track has not written. Slot control
  // keeps the track absent in them.
  wire fresh_jump = head_valid & (takes_next ? next_jumps : head_jumps);
  wire own_jump = ~at_base | half;
  wire jump = start & (fresh ? fresh_jump : own_jump);

  // Position of this symbol. The rotation moves on by one with every codeword.
  wire [7:0]  sym_ptr = start ? start_base : ptr;
  wire        sym_half = start ? 1'b0 : half;
  wire [11:0] sym_count = start ? 12'd0 : count;
  wire [4:0]  sym_rot = TRACK_ROT + sym_count[4:0];

  // Far behind R. The 8-bit distance to R reads a pointer 129 or more slots below R as ahead
  // of it, so a start whose base lies 128 or more slots below R, or a pointer that falls 128
  // behind, sets this flag instead. Slot control keeps the track absent, and its symbols are
  // dropped as late, until its next start.
  wire       start_far = takes_next ? next_far : head_far;
  wire [7:0] release_gap = ptr - release_ptr;
  wire       falls_far = has_base & (release_gap == 8'h80);
  wire       sym_far = start ? start_far : far;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      far <= 1'b0;
    end else if (start) begin
      far <= start_far;
    end else if (flush) begin
      far <= 1'b0;
    end else if (falls_far) begin
      far <= 1'b1;
    end
  end

  // Hold register
  wire hold_leaves = hold_valid & (bank_phase == TRACK_PHASE);
  wire hold_free = ~hold_valid | hold_leaves;
  wire hold_load = accept & hold_free & ~sym_far;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (hold_load) begin
      hold_valid <= 1'b1;
    end else if (hold_leaves) begin
      hold_valid <= 1'b0;
    end
  end

  rsd_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_half <= sym_half;
    hold_addr <= {sym_ptr[5:0], sym_rot[4:3]};
    hold_lap <= sym_ptr[7:6];
    hold_data <= {cfg_mask, in_dropout, in_qual, flagged, in_sym};
  end

  // Pointer state
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      has_base <= 1'b0;
      ptr <= 8'd0;
      half <= 1'b0;
    end else if (start | (accept & ~flush)) begin
      has_base <= 1'b1;
      ptr <= sym_ptr + {7'd0, sym_half};
      half <= ~sym_half;
    end else if (flush) begin
      has_base <= 1'b0;
    end
  end

  // Codewords since the start. Read only once the track has a base.
  always @(posedge clk) begin
    if (start | (accept & ~flush)) begin
      count <= sym_count + {11'd0, sym_half};
    end
  end

  // Data set state. It stands still while an idle flush has dropped the base.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_state <= SET_HEAD;
    end else begin
      if (start) begin
        set_state <= takes_next ? SET_NEXT : SET_HEAD;
      end else if (has_base) begin
        set_state <= set_now;
      end
    end
  end

  // Skipped slots of a start that jumps or returns: from the first slot that the track has
  // not delivered up to the base of that start. A track that slot control holds absent, or
  // one without a base, has delivered none of the slots still waiting for hand-over.
  // Every start loads them while slot control holds none for this track. Once it holds some,
  // or in the cycle after a start that it has still to judge, a start that jumps or returns
  // adds its own skipped slots. They join the newest range when the track has delivered
  // nothing since that range's end, and open a later range otherwise, which becomes the
  // first once the hand-over has passed the first one's end. Starts while a flush drains are
  // never returns, so they leave the held ranges alone.
  wire skip_busy = returning | ev_start;
  wire skip_load = start & ~skip_busy;
  wire skip_extend = start & skip_busy & (jump | absent) & ~draining;

  // Hand-over pointer below the first skipped slot, and below the end of the first range
  wire [7:0] skip_gap = handover_ptr - skip_from;
  wire [7:0] end_gap = handover_ptr - skip_end;
  wire       first_passed = ~end_gap[7];
  wire       later_moves = later_valid & first_passed;

  // A start while two ranges wait joins the later one
  wire [7:0] newest_end = later_valid ? later_end : skip_end;
  wire       adjoins = (ptr == newest_end) | absent;
  wire       join_first = skip_extend & ~later_valid & adjoins;
  wire       join_moving = skip_extend & later_moves & adjoins;
  wire       join_later = skip_extend & later_valid & ~later_moves;
  wire       open_later = skip_extend & ~adjoins & (~later_valid | later_moves);
  wire       first_load = skip_load | later_moves;

  rsd_clock_gate u_skip_gate (
    .clk(clk),
    .enable(first_load),
    .scan_en(scan_en),
    .gated_clk(skip_clk)
  );

  rsd_clock_gate u_skip_end_gate (
    .clk(clk),
    .enable(first_load | join_first),
    .scan_en(scan_en),
    .gated_clk(skip_end_clk)
  );

  rsd_clock_gate u_later_gate (
    .clk(clk),
    .enable(open_later),
    .scan_en(scan_en),
    .gated_clk(later_clk)
  );

  rsd_clock_gate u_later_end_gate (
    .clk(clk),
    .enable(open_later | join_later),
    .scan_en(scan_en),
    .gated_clk(later_end_clk)
  );

  always @(posedge skip_clk) begin
    skip_from <= skip_load ? ptr : later_from;
    skip_all <= skip_load & (fresh | absent);
  end

  always @(posedge skip_end_clk) begin
    if (skip_load | join_first | join_moving) begin
      skip_end <= start_base;
    end else begin
      skip_end <= later_end;
    end
  end

  always @(posedge later_clk) begin
    later_from <= ptr;
  end

  always @(posedge later_end_clk) begin
    later_end <= start_base;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      later_valid <= 1'b0;
    end else if (open_later) begin
      later_valid <= 1'b1;
    end else if (skip_load | later_moves | ~skip_busy) begin
      later_valid <= 1'b0;
    end
  end

  assign base_ahead = end_gap[7] | later_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_ahead <= 1'b0;
    end else begin
      skip_ahead <= ~skip_all & skip_gap[7];
    end
  end

  // Events
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_accept <= 1'b0;
      ev_start <= 1'b0;
      ev_jump <= 1'b0;
      ev_head_advance <= 1'b0;
      ev_erased <= 1'b0;
      ev_drop <= 1'b0;
    end else begin
      ev_accept <= accept;
      ev_start <= start;
      ev_jump <= jump;
      ev_head_advance <= head_valid & start & takes_next;
      ev_erased <= accept & flagged;
      ev_drop <= accept & (~hold_free | sym_far);
    end
  end

endmodule
