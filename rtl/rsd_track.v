// Front end of one track: input flops, erasure policy, symbol pointer and hold register.
// Every symbol after the track's data-set start gets a codeword pointer G (slot and lap) and
// a position; the first symbol of a data set takes the track's own base plus DS_LEN, or the
// head base, or the release pointer when no track holds a base yet. The symbol then waits in
// a one-entry hold register until the bank rotation reaches this track.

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
  input  wire [7:0]  cfg_ds_len,

  // From slot control
  input  wire [1:0]  bank_phase,
  input  wire [7:0]  release_ptr,
  input  wire [7:0]  handover_ptr,
  input  wire [7:0]  head_base,
  input  wire        head_valid,
  input  wire        head_gen,
  input  wire        flush,

  // Pointer state, read by slot control
  output reg         has_base,
  output reg  [7:0]  ptr,
  output reg         half,
  output reg         base_ahead,

  // Events
  output reg         ev_accept,
  output reg         ev_start,
  output reg         ev_first_base,
  output reg         ev_head_advance,
  output reg         ev_head_gen,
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

  reg        in_valid;
  reg [7:0]  in_sym;
  reg        in_dropout;
  reg [1:0]  in_qual;
  reg        in_dss;

  reg [7:0]  base;
  reg [4:0]  rot;

  wire       hold_clk;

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

  // Base for a data-set start. A start in the cycle of the flush that drops the base
  // counts as a start without a base, so it takes the head base, the flush's end point.
  wire       fresh = ~has_base | flush;
  wire [7:0] own_next_base = base + cfg_ds_len;
  wire [7:0] start_base = fresh ? (head_valid ? head_base : release_ptr) : own_next_base;

  wire start = in_valid & in_dss;
  wire accept = start | (in_valid & has_base);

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

  // The base is kept when an idle flush drops has_base, because the slots that the flush
  // releases are handed over afterwards and base_ahead must still describe them.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= 8'd0;
    end else if (start) begin
      base <= start_base;
    end
  end

  // Base still ahead of the slot being handed over
  wire [7:0] handover_gap = handover_ptr - base;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_ahead <= 1'b0;
    end else begin
      base_ahead <= handover_gap[7];
    end
  end

  // Events
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_accept <= 1'b0;
      ev_start <= 1'b0;
      ev_first_base <= 1'b0;
      ev_head_advance <= 1'b0;
      ev_head_gen <= 1'b0;
      ev_erased <= 1'b0;
      ev_drop <= 1'b0;
    end else begin
      ev_accept <= accept;
      ev_start <= start;
      ev_first_base <= start & fresh & ~head_valid;
      ev_head_advance <= start & ~fresh & (base == head_base);
      ev_head_gen <= head_gen;
      ev_erased <= accept & flagged;
      ev_drop <= accept & ~hold_free;
    end
  end

endmodule
