// Erasure selection and erasure locators for the Berlekamp-Massey unit
//
// The first two cycles choose the erasures of a codeword as a 64-bit mask,
// in this revision every flagged position, and mark the codeword as
// uncorrectable when there are more than 10. The mask then feeds one locator
// X = alpha^(63-p) a cycle, lowest position first, to rsd_bm, which
// multiplies each factor (1 + X x) into its locator during its first
// iterations. The selection stage sees the full class of every position so
// that ranking can replace it without touching the rest of the solver.

module rsd_eraloc (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         synd_valid,
  input  wire [79:0]  synd,
  input  wire [191:0] cls,
  input  wire [3:0]   erase_limit,

  output reg          era_load,
  output reg  [79:0]  era_synd,
  output reg          era_step,
  output reg  [7:0]   era_locator,
  output reg  [6:0]   era_nerase,
  output reg  [3:0]   era_used,
  output reg          era_over,
  output wire         era_ranked
);

  function [7:0] alpha_power;
    input integer exponent;
    integer count;
    begin
      alpha_power = 8'h01;
      for (count = 0; count < exponent; count = count + 1)
        alpha_power = {alpha_power[6:0], 1'b0} ^ (alpha_power[7] ? 8'h1D : 8'h00);
    end
  endfunction

  // Stage 1: flags and group counts
  reg  [63:0] flag_mask;
  reg  [31:0] group_count;
  reg         select_valid;
  reg  [63:0] flag_next;
  reg  [31:0] group_next;
  wire        select_clk;

  rsd_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (synd_valid),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always @* begin : count_flags
    integer p;
    group_next = 32'd0;
    for (p = 0; p < 64; p = p + 1) begin
      flag_next[p] = |cls[3*p +: 3];
      group_next[4*(p/8) +: 4] = group_next[4*(p/8) +: 4] + {3'd0, flag_next[p]};
    end
  end

  always @(posedge select_clk) begin
    flag_mask <= flag_next;
    group_count <= group_next;
    era_synd <= synd;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      select_valid <= 1'b0;
    else
      select_valid <= synd_valid;
  end

  // Stage 2: erasure count and limit
  reg [6:0] flag_total;

  always @* begin : add_groups
    integer group;
    flag_total = 7'd0;
    for (group = 0; group < 8; group = group + 1)
      flag_total = flag_total + {3'd0, group_count[4*group +: 4]};
  end

  wire over_limit = flag_total > 7'd10;
  wire info_clk;

  rsd_clock_gate u_info_gate (
    .clk       (clk),
    .enable    (select_valid),
    .scan_en   (scan_en),
    .gated_clk (info_clk)
  );

  always @(posedge info_clk) begin
    era_nerase <= flag_total;
    era_used <= flag_total[3:0];
    era_over <= over_limit;
  end

  assign era_ranked = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      era_load <= 1'b0;
    else
      era_load <= select_valid;
  end

  // Locator feed, one erasure a cycle. With more than 10 flags the first 10
  // are fed all the same, because era_over marks the result as unusable.
  // We keep a flag per group of 8 positions, so that a step looks for the
  // lowest position in two short 8-bit searches instead of one of 64 bits.
  reg  [63:0] erase_left;
  reg  [7:0]  group_left;
  wire [7:0]  first_group = group_left & (~group_left + 8'd1);
  reg  [7:0]  group_bits;
  wire [7:0]  first_bit = group_bits & (~group_bits + 8'd1);
  wire        group_done = (group_bits & ~first_bit) == 8'd0;
  reg  [63:0] erase_lowest;
  reg  [7:0]  lowest_locator;
  reg  [7:0]  group_present;
  wire        locate_clk;

  always @* begin : pick_group
    integer group;
    group_bits = 8'd0;
    for (group = 0; group < 8; group = group + 1)
      if (first_group[group])
        group_bits = group_bits | erase_left[8*group +: 8];
  end

  always @* begin : encode_locator
    integer p;
    lowest_locator = 8'h00;
    for (p = 0; p < 64; p = p + 1) begin
      erase_lowest[p] = first_group[p/8] && first_bit[p%8];
      if (erase_lowest[p])
        lowest_locator = lowest_locator | alpha_power(63 - p);
    end
  end

  always @* begin : find_groups
    integer group;
    for (group = 0; group < 8; group = group + 1)
      group_present[group] = group_count[4*group +: 4] != 4'd0;
  end

  rsd_clock_gate u_locate_gate (
    .clk       (clk),
    .enable    (select_valid | (|group_left) | era_step),
    .scan_en   (scan_en),
    .gated_clk (locate_clk)
  );

  always @(posedge locate_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_left <= 8'd0;
      era_step <= 1'b0;
    end else begin
      group_left <= select_valid ? group_present : group_left & ~(first_group & {8{group_done}});
      era_step <= |group_left;
    end
  end

  always @(posedge locate_clk) begin
    erase_left <= select_valid ? flag_mask : erase_left & ~erase_lowest;
    era_locator <= lowest_locator;
  end

endmodule
