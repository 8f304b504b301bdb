// Chien search and Forney error values
//
// Each step evaluates Lambda and Omega^h at X^-1 for CHIEN_W positions in
// position order, with the coefficients held as Lambda_j * alpha^(j*W*s) and
// stepped by constant multipliers. Every lane has its own Forney unit, a
// three-cycle pipeline of sums, inverse and product. The values leave in
// 16-position blocks every 2 cycles from SOLVE_LAT, and the few that come
// before their block's turn wait in slot registers.

module rsd_chien #(
  parameter integer CHIEN_W = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         bm_finish,
  input  wire [87:0]  bm_lambda,
  input  wire [79:0]  bm_omega,
  input  wire [6:0]   bm_nerase,
  input  wire [3:0]   bm_used,
  input  wire         bm_over,
  input  wire         bm_ranked,

  output reg          err_valid,
  output reg  [1:0]   err_block,
  output wire [127:0] err_value,

  output reg          stat_valid,
  output reg          stat_uncorr,
  output reg  [3:0]   stat_ncorr,
  output reg  [6:0]   stat_nerase,
  output reg          stat_ranked
);

`include "rsd_solver_timing.vh"

  localparam integer LAST_STEP = 63 / CHIEN_W;
  localparam integer LAST_LANE = 63 - LAST_STEP * CHIEN_W;
  localparam [3:0]   LAST_INDEX = LAST_STEP;

  // Block b is due at FIRST_BLOCK + 2b, counted from bm_done
  localparam integer FIRST_BLOCK = SOLVE_LAT - SOLVER_SEARCH_START;
  localparam [3:0]   OUTPUT_TRIGGER = FIRST_BLOCK - 3;

  function integer block_step;
    input integer byte_index;
    input integer block;
    begin
      block_step = (16 * block + byte_index) / CHIEN_W;
    end
  endfunction

  // A value written in its block's 2-cycle window goes straight to the output
  function is_direct;
    input integer byte_index;
    input integer block;
    begin
      is_direct = block_step(byte_index, block) + 4 >= FIRST_BLOCK + 2 * block;
    end
  endfunction

  function integer stored_before;
    input integer byte_index;
    input integer block;
    integer earlier;
    begin
      stored_before = 0;
      for (earlier = 0; earlier < block; earlier = earlier + 1)
        if (!is_direct(byte_index, earlier))
          stored_before = stored_before + 1;
    end
  endfunction

  // Slots a byte needs, the most values that wait at once
  function integer slot_count;
    input integer byte_index;
    integer block;
    integer earlier;
    integer waiting;
    begin
      slot_count = 0;
      for (block = 0; block < 4; block = block + 1) begin
        if (!is_direct(byte_index, block)) begin
          waiting = 1;
          for (earlier = 0; earlier < block; earlier = earlier + 1)
            if (!is_direct(byte_index, earlier) && FIRST_BLOCK + 2 * earlier - 2 > block_step(byte_index, block) + 2)
              waiting = waiting + 1;
          if (waiting > slot_count)
            slot_count = waiting;
        end
      end
    end
  endfunction

  genvar w;
  genvar j;
  genvar b;
  genvar k;
  genvar n;

  // Step control. Step 0 reads the coefficients straight from rsd_bm, and
  // bm_done is our own flop because it selects them for 21 bytes.
  reg       bm_done;
  reg       searching;
  reg [3:0] chien_step;

  wire       step_active = bm_done | searching;
  wire [3:0] step_index = bm_done ? 4'd0 : chien_step;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bm_done <= 1'b0;
    else
      bm_done <= bm_finish;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      searching <= 1'b0;
    else if (bm_done)
      searching <= 1'b1;
    else if (chien_step == LAST_INDEX)
      searching <= 1'b0;
  end

  always @(posedge clk) begin
    if (bm_done)
      chien_step <= 4'd1;
    else if (searching)
      chien_step <= chien_step + 4'd1;
  end

  // Codeword status
  reg  [3:0] lambda_degree;
  reg  [3:0] degree_now;
  reg        solve_fail;
  reg  [6:0] info_nerase;
  reg        info_ranked;
  wire       info_clk;

  always @* begin : find_degree
    integer power;
    degree_now = 4'd0;
    for (power = 1; power <= 10; power = power + 1)
      if (|bm_lambda[8*power +: 8])
        degree_now = power[3:0];
  end

  rsd_clock_gate u_info_gate (
    .clk       (clk),
    .enable    (bm_done),
    .scan_en   (scan_en),
    .gated_clk (info_clk)
  );

  // More errors than the erasures leave room for: 2 (deg - e) + e > 10
  always @(posedge info_clk) begin
    lambda_degree <= degree_now;
    solve_fail <= bm_over || {1'b0, degree_now, 1'b0} > 6'd10 + {2'b00, bm_used};
    info_nerase <= bm_nerase;
    info_ranked <= bm_ranked;
  end

  // Coefficient registers
  reg  [87:0] search_lambda;
  reg  [79:0] search_omega;
  wire [87:0] step_lambda = bm_done ? bm_lambda : search_lambda;
  wire [79:0] step_omega = bm_done ? bm_omega : search_omega;
  wire [87:0] next_lambda;
  wire [79:0] next_omega;
  wire        search_clk;

  generate
    for (j = 0; j <= 10; j = j + 1) begin : g_lambda_step
      rsd_gf_scale #(.EXPONENT(j * CHIEN_W)) u_step (
        .value  (step_lambda[8*j +: 8]),
        .scaled (next_lambda[8*j +: 8])
      );
    end
    for (j = 0; j < 10; j = j + 1) begin : g_omega_step
      rsd_gf_scale #(.EXPONENT((j + 11) * CHIEN_W)) u_step (
        .value  (step_omega[8*j +: 8]),
        .scaled (next_omega[8*j +: 8])
      );
    end
  endgenerate

  rsd_clock_gate u_search_gate (
    .clk       (clk),
    .enable    (step_active),
    .scan_en   (scan_en),
    .gated_clk (search_clk)
  );

  always @(posedge search_clk) begin
    search_lambda <= next_lambda;
    search_omega <= next_omega;
  end

  // Pipeline control
  reg       sums_valid;
  reg [3:0] sums_step;
  reg       forney_valid;
  reg [3:0] forney_step;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
      forney_valid <= 1'b0;
    end else begin
      sums_valid <= step_active;
      forney_valid <= sums_valid;
    end
  end

  always @(posedge clk) begin
    sums_step <= step_index;
    forney_step <= sums_step;
  end

  wire forney_clk;

  rsd_clock_gate u_forney_gate (
    .clk       (clk),
    .enable    (sums_valid),
    .scan_en   (scan_en),
    .gated_clk (forney_clk)
  );

  // Lanes: position s*W + w is evaluated at X^-1 = alpha^(s*W + w - 63)
  wire [CHIEN_W-1:0]   lane_root_flags;
  wire [CHIEN_W-1:0]   lane_nonzero_flags;
  wire [8*CHIEN_W-1:0] lane_values;

  generate
    for (w = 0; w < CHIEN_W; w = w + 1) begin : g_lane
      wire [87:0] lambda_terms;
      wire [79:0] omega_terms;
      reg  [7:0]  even_sum;
      reg  [7:0]  odd_sum;
      reg  [7:0]  numerator;
      wire        in_code;

      for (j = 0; j <= 10; j = j + 1) begin : g_lambda
        rsd_gf_scale #(.EXPONENT(j * (w - 63))) u_point (
          .value  (step_lambda[8*j +: 8]),
          .scaled (lambda_terms[8*j +: 8])
        );
      end

      // The error value is X^-11 Omega^h(X^-1) / Lambda_odd(X^-1) for the
      // high-order evaluator, so the Omega^h terms carry the factor X^-11.
      for (j = 0; j < 10; j = j + 1) begin : g_omega
        rsd_gf_scale #(.EXPONENT((j + 11) * (w - 63))) u_point (
          .value  (step_omega[8*j +: 8]),
          .scaled (omega_terms[8*j +: 8])
        );
      end

      always @* begin : add_terms
        integer i;
        even_sum = 8'h00;
        odd_sum = 8'h00;
        numerator = 8'h00;
        for (i = 0; i <= 10; i = i + 1) begin
          if (i % 2 == 1)
            odd_sum = odd_sum ^ lambda_terms[8*i +: 8];
          else
            even_sum = even_sum ^ lambda_terms[8*i +: 8];
        end
        for (i = 0; i < 10; i = i + 1)
          numerator = numerator ^ omega_terms[8*i +: 8];
      end

      if (w > LAST_LANE) begin : g_past_end
        assign in_code = step_index != LAST_INDEX;
      end else begin : g_in_code
        assign in_code = 1'b1;
      end

      // Sums
      reg [7:0] lane_numerator;
      reg [7:0] lane_odd;
      reg       lane_root;

      always @(posedge search_clk) begin
        lane_numerator <= numerator;
        lane_odd <= odd_sum;
        lane_root <= in_code && even_sum == odd_sum;
      end

      assign lane_root_flags[w] = lane_root;
      assign lane_nonzero_flags[w] = lane_root && lane_numerator != 8'h00;

      // Inverse of the odd-term sum, Lambda'(X^-1) X^-1
      wire [7:0] odd_inverse;
      reg  [7:0] forney_numerator;
      reg  [7:0] forney_inverse;
      reg        forney_root;

      rsd_gf_inv u_inverse (
        .value   (lane_odd),
        .inverse (odd_inverse)
      );

      always @(posedge forney_clk) begin
        forney_numerator <= lane_numerator;
        forney_inverse <= odd_inverse;
        forney_root <= lane_root;
      end

      // Product, the error value
      wire [7:0] product;

      rsd_gf_mul u_product (
        .a       (forney_numerator),
        .b       (forney_inverse),
        .product (product)
      );

      assign lane_values[8*w +: 8] = forney_root ? product : 8'h00;
    end
  endgenerate

  // Root and correction counts
  reg [3:0] root_count;
  reg [3:0] nonzero_count;
  reg [3:0] root_total;
  reg [3:0] nonzero_total;

  always @* begin : count_roots
    integer i;
    root_total = sums_step == 4'd0 ? 4'd0 : root_count;
    nonzero_total = sums_step == 4'd0 ? 4'd0 : nonzero_count;
    for (i = 0; i < CHIEN_W; i = i + 1) begin
      root_total = root_total + {3'd0, lane_root_flags[i]};
      nonzero_total = nonzero_total + {3'd0, lane_nonzero_flags[i]};
    end
  end

  wire last_counted = sums_valid && sums_step == LAST_INDEX;
  wire uncorrectable = solve_fail || root_total != lambda_degree;

  always @(posedge forney_clk) begin
    root_count <= root_total;
    nonzero_count <= nonzero_total;
    if (last_counted) begin
      stat_uncorr <= uncorrectable;
      stat_ncorr <= uncorrectable ? 4'd0 : nonzero_total;
      stat_nerase <= info_nerase;
      stat_ranked <= info_ranked;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stat_valid <= 1'b0;
    else
      stat_valid <= last_counted;
  end

  // Block output
  reg       output_active;
  reg [2:0] output_phase;

  wire output_start = step_active && step_index == OUTPUT_TRIGGER;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_active <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      if (output_start)
        output_active <= 1'b1;
      else if (output_phase == 3'd7)
        output_active <= 1'b0;
      err_valid <= output_active && output_phase[0];
    end
  end

  always @(posedge clk) begin
    if (output_start)
      output_phase <= 3'd0;
    else if (output_active)
      output_phase <= output_phase + 3'd1;
    err_block <= output_phase[2:1];
  end

  wire output_clk;

  rsd_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (forney_valid | output_active),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // Byte i of a block: written from its lane in the block's window, or
  // parked in a slot when its step comes earlier
  generate
    for (n = 0; n < 16; n = n + 1) begin : g_byte
      localparam integer SLOTS = slot_count(n);

      wire [3:0]  block_load;
      wire [31:0] block_data;
      reg  [7:0]  load_data;
      reg  [7:0]  value_byte;

      if (SLOTS > 0) begin : g_slots
        for (k = 0; k < SLOTS; k = k + 1) begin : g_slot
          wire [3:0]  fill_load;
          wire [31:0] fill_data;
          reg  [7:0]  fill_value;
          reg  [7:0]  slot_value;

          for (b = 0; b < 4; b = b + 1) begin : g_fill
            localparam [3:0] STEP = block_step(n, b);

            if (!is_direct(n, b) && stored_before(n, b) % SLOTS == k) begin : g_used
              assign fill_load[b] = forney_valid && forney_step == STEP;
              assign fill_data[8*b +: 8] = lane_values[8*((16 * b + n) % CHIEN_W) +: 8];
            end else begin : g_unused
              assign fill_load[b] = 1'b0;
              assign fill_data[8*b +: 8] = 8'h00;
            end
          end

          always @* begin : pick_fill
            integer i;
            fill_value = 8'h00;
            for (i = 0; i < 4; i = i + 1)
              if (fill_load[i])
                fill_value = fill_value | fill_data[8*i +: 8];
          end

          always @(posedge output_clk)
            if (|fill_load)
              slot_value <= fill_value;
        end
      end

      for (b = 0; b < 4; b = b + 1) begin : g_block
        localparam [3:0] STEP = block_step(n, b);
        localparam [2:0] PHASE = 2 * b;

        if (is_direct(n, b)) begin : g_direct
          assign block_load[b] = forney_valid && forney_step == STEP;
          assign block_data[8*b +: 8] = lane_values[8*((16 * b + n) % CHIEN_W) +: 8];
        end else begin : g_parked
          assign block_load[b] = output_active && output_phase == PHASE;
          assign block_data[8*b +: 8] = g_slots.g_slot[stored_before(n, b) % SLOTS].slot_value;
        end
      end

      always @* begin : pick_load
        integer i;
        load_data = 8'h00;
        for (i = 0; i < 4; i = i + 1)
          if (block_load[i])
            load_data = load_data | block_data[8*i +: 8];
      end

      always @(posedge output_clk)
        if (|block_load)
          value_byte <= load_data;

      assign err_value[8*n +: 8] = value_byte;
    end
  endgenerate

endmodule
