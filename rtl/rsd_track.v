// Front end of one track: input flops, erasure policy, symbol pointer and hold register.
// Every symbol after the track's data-set start gets a codeword pointer G (slot and lap) and
// a position. A start takes the head base plus DS_LEN when the track is in the head's data
// set or that data set is complete, else the head base (R while no track holds a base). A
// symbol after the last codeword of the track's data set counts as a start even without its
// flag. The symbol then waits in a one-entry hold register until the bank rotation reaches
// this track.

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
  input  wire        long_sets,

  // From slot control
  input  wire [1:0]  bank_phase,
  input  wire [7:0]  release_ptr,
  input  wire [7:0]  handover_ptr,
  input  wire [7:0]  head_base,
  input  wire [7:0]  head_next,
  input  wire        head_valid,
  input  wire        head_step,
  input  wire        head_done,
  input  wire        head_end_near,
  input  wire        head_jumps,
  input  wire        next_jumps,
  input  wire        flush,
  input  wire        draining,
  input  wire        absent,
  input  wire [3:0]  handover_below,

  // Pointer state, read by slot control
  output reg         has_base,
  output reg  [7:0]  ptr,
  output reg         half,
  output wire        base_ahead,
  output reg         skip_ahead,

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

  // Data set of the base against the head's, also the index into handover_below
  localparam [1:0] SET_HEAD = 2'd0;
  localparam [1:0] SET_NEXT = 2'd1;
  localparam [1:0] SET_BEHIND = 2'd2;
  localparam [1:0] SET_FAR = 2'd3;

  reg        in_valid;
  reg [7:0]  in_sym;
  reg        in_dropout;
  reg [1:0]  in_qual;
  reg        in_dss;

  reg [4:0]  rot;
  reg [1:0]  set_state;
  reg        ended;
  reg [7:0]  skip_from;
  reg        skip_all;

  wire       hold_clk;
  wire       start_clk;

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
  // head's data set once the head moves there, and every other move puts it one data set
  // further behind. head_step marks the cycle in which the tracks first see a moved head.
  reg [1:0] set_now;

  always @(*) begin
    set_now = set_state;
    if (head_step) begin
      case (set_state)
        SET_NEXT: set_now = SET_HEAD;
        SET_HEAD: set_now = SET_BEHIND;
        default: set_now = SET_FAR;
      endcase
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

  // End of the track's data set: its pointer at the base that its next start would take,
  // both symbols of the last codeword in. That base is the track's own next one only in the
  // head's data set or one behind it, so the end is latched for a track that falls further
  // behind. With DS_LEN above 256 the pointer passes the same value earlier, so the end is
  // looked for only on a track that slot control waits for, and in the head's data set only
  // while the end lies within reach of R.
  wire       waited = ~absent & ~cfg_mask;
  wire       at_base = (ptr == start_base);
  wire       end_head = (set_now == SET_HEAD) & (~long_sets | (waited & head_end_near));
  wire       end_behind = (set_now == SET_BEHIND) & (~long_sets | waited);
  wire       at_end = has_base & ~half & ((at_base & (end_head | end_behind)) | ended);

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

  // Position of this symbol
  wire [7:0] sym_ptr = start ? start_base : ptr;
  wire       sym_half = start ? 1'b0 : half;
  wire [4:0] sym_rot = start ? TRACK_ROT : rot;

  // Hold register
  wire hold_leaves = hold_valid & (bank_phase == TRACK_PHASE);
  wire hold_free = ~hold_valid | hold_leaves;
  wire hold_load = accept & hold_free;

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

  // Rotation is read only once the track has a base.
  always @(posedge clk) begin
    if (accept) begin
      rot <= sym_rot + {4'd0, sym_half};
    end
  end

  // Data set state, and the end once reached. The state stands still while an idle flush has
  // dropped the base, because the slots that the flush releases are handed over afterwards
  // and base_ahead must still describe them.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_state <= SET_HEAD;
      ended <= 1'b0;
    end else begin
      if (start) begin
        set_state <= takes_next ? SET_NEXT : SET_HEAD;
      end else if (has_base) begin
        set_state <= set_now;
      end
      ended <= at_end & ~start;
    end
  end

  // Base still ahead of the slot being handed over. Slot control compares the hand-over
  // pointer with the head base, head_next and the two bases before the head, from before
  // the flush while one drains. A track that starts while a flush drains takes a base past
  // every flushed slot.
  assign base_ahead = (draining & has_base) | handover_below[set_state];

  // First slot that the track has not delivered, for a start that jumps. A track that slot
  // control holds absent, or one without a base, has delivered none of the slots still
  // waiting for hand-over.
  rsd_clock_gate u_start_gate (
    .clk(clk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(start_clk)
  );

  always @(posedge start_clk) begin
    skip_from <= ptr;
    skip_all <= fresh | absent;
  end

  wire [7:0] skip_gap = handover_ptr - skip_from;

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
      ev_drop <= accept & ~hold_free;
    end
  end

endmodule
