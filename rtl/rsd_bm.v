// Reformulated inversionless Berlekamp-Massey with erasures (RiBM)
//
// The 21-entry array holds x^-r (S(x) L(x) + x^20 L(x)) for the locator L of
// iteration r, and a second array the same for the correction polynomial.
// The first e iterations multiply both by an erasure factor (1 + X x) from
// rsd_eraloc, which leaves them as RiBM would start on the Forney syndromes,
// and the other iterations are plain RiBM steps with k starting at 0. After
// 10 iterations Lambda sits in entries 10 to 20 and Omega^h in entries 0 to 9.
// From the cycle after bm_finish, bm_over also flags a Lambda whose degree
// differs from the register length.

module rsd_bm (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         era_load,
  input  wire [79:0]  era_synd,
  input  wire         era_step,
  input  wire [7:0]   era_locator,
  input  wire [6:0]   era_nerase,
  input  wire [3:0]   era_used,
  input  wire         era_over,
  input  wire         era_ranked,

  output wire         bm_finish,
  output wire [87:0]  bm_lambda,
  output wire [79:0]  bm_omega,
  output reg  [6:0]   bm_nerase,
  output reg  [3:0]   bm_used,
  output wire         bm_over,
  output reg          bm_ranked
);

  localparam integer SIZE = 21;

  // Iteration control
  reg       iterating;
  reg [3:0] iteration;

  // The results are in the array from the cycle after the last iteration
  assign bm_finish = iterating && iteration == 4'd9;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      iterating <= 1'b0;
    else if (era_load)
      iterating <= 1'b1;
    else if (iteration == 4'd9)
      iterating <= 1'b0;
  end

  always @(posedge clk) begin
    if (era_load)
      iteration <= 4'd0;
    else if (iterating)
      iteration <= iteration + 4'd1;
  end

  // Codeword status, carried to the Chien search
  wire info_clk;

  rsd_clock_gate u_info_gate (
    .clk       (clk),
    .enable    (era_load),
    .scan_en   (scan_en),
    .gated_clk (info_clk)
  );

  reg over_held;

  always @(posedge info_clk) begin
    bm_nerase <= era_nerase;
    bm_used <= era_used;
    over_held <= era_over;
    bm_ranked <= era_ranked;
  end

  // Processing elements
  reg  [8*SIZE-1:0] delta;
  reg  [8*SIZE-1:0] theta;
  reg  [7:0]        gamma;
  reg  signed [4:0] bm_k;

  wire [7:0]          discrepancy = delta[7:0];
  wire [7:0]          multiplier = era_step ? era_locator : discrepancy;
  wire [8*SIZE-1:0]   delta_above = {8'h00, delta[8*SIZE-1:8]};
  wire [8*SIZE-1:0]   delta_next;
  wire                swap = !era_step && discrepancy != 8'h00 && !bm_k[4];

  genvar i;
  generate
    for (i = 0; i < SIZE; i = i + 1) begin : g_element
      wire [7:0] scaled_above;
      wire [7:0] scaled_theta;

      rsd_gf_mul u_gamma_product (
        .a       (gamma),
        .b       (delta_above[8*i +: 8]),
        .product (scaled_above)
      );

      rsd_gf_mul u_theta_product (
        .a       (multiplier),
        .b       (theta[8*i +: 8]),
        .product (scaled_theta)
      );

      assign delta_next[8*i +: 8] = scaled_above ^ scaled_theta;
    end
  endgenerate

  // Array load and update
  wire array_clk;

  rsd_clock_gate u_array_gate (
    .clk       (clk),
    .enable    (era_load | iterating),
    .scan_en   (scan_en),
    .gated_clk (array_clk)
  );

  always @(posedge array_clk) begin
    if (era_load) begin
      delta <= {8'h01, 80'd0, era_synd};
      theta <= {8'h01, 80'd0, era_synd};
      gamma <= 8'h01;
      bm_k <= 5'sd0;
    end else begin
      delta <= delta_next;
      if (era_step)
        theta <= delta_next;
      else if (swap)
        theta <= delta_above;
      if (swap) begin
        gamma <= discrepancy;
        bm_k <= -bm_k - 5'sd1;
      end else if (!era_step) begin
        bm_k <= bm_k + 5'sd1;
      end
    end
  end

  assign bm_omega = delta[79:0];
  assign bm_lambda = delta[8*SIZE-1:80];

  // Length check
  reg [3:0] lambda_degree;

  always @* begin : find_degree
    integer power;
    lambda_degree = 4'd0;
    for (power = 1; power <= 10; power = power + 1)
      if (|bm_lambda[8*power +: 8])
        lambda_degree = power[3:0];
  end

  // After e erasure steps and 10 - e RiBM steps the register length is
  // (10 + e - k) / 2. A pattern beyond the bound can cancel the top
  // coefficients of Lambda, whose roots then still match its lower degree
  // (8 erasures and 2 errors can end with Lambda = Gamma), so we flag the
  // codeword here.
  wire [6:0] length_twice = 7'd10 + {3'd0, bm_used} - {{2{bm_k[4]}}, bm_k};
  wire       length_fail = {2'b00, lambda_degree, 1'b0} != length_twice;

  assign bm_over = over_held | length_fail;

endmodule
