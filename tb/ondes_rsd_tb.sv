// Self-checking top-level testbench of ondes_rsd
`timescale 1ns/1ps

module ondes_rsd_tb;

  localparam int TRACKS = 32;
  localparam int N = 64;
  localparam int K = 54;
  localparam int MAXG = 2048;
  localparam int NEVER = 1 << 30;
  localparam int MAX_ERRORS = 10;

  // Loop bounds kept in variables: a constant bound gets unrolled at every call site,
  // which made the compiled bench many times larger and slower to build.
  int track_count = TRACKS;
  int position_count = N;
  int data_count = K;
  int set_count = 8;

  // Register map
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_QUAL_THR = 12'h004;
  localparam logic [11:0] A_SKEW_LIMIT = 12'h008;
  localparam logic [11:0] A_DS_LEN = 12'h00C;
  localparam logic [11:0] A_IDLE_LIMIT = 12'h010;
  localparam logic [11:0] A_ERASE_LIMIT = 12'h014;
  localparam logic [11:0] A_TRACK_MASK = 12'h018;
  localparam logic [11:0] A_TRACK_ABSENT = 12'h01C;
  localparam logic [11:0] A_TRACK_PENDING = 12'h020;
  localparam logic [11:0] A_IRQ_STATUS = 12'h024;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h028;
  localparam logic [11:0] A_REVISION = 12'h038;
  localparam logic [11:0] A_CW_COUNT = 12'h040;
  localparam logic [11:0] A_UNCORR_COUNT = 12'h044;
  localparam logic [11:0] A_CORR_COUNT = 12'h048;
  localparam logic [11:0] A_ERASE_COUNT = 12'h04C;
  localparam logic [11:0] A_RANKED_COUNT = 12'h050;
  localparam logic [11:0] A_DROP_COUNT = 12'h054;
  localparam logic [11:0] A_SKEW_COUNT = 12'h058;
  localparam logic [11:0] A_IDLE_COUNT = 12'h05C;
  localparam logic [11:0] A_TRK_ERASED = 12'h080;

  // REVISION of final: metal 0, the slot, track and bridge repair, the D8 fix, ranking, latency 40
  localparam logic [31:0] FINAL_REVISION = {12'd0, 4'd0, 5'd0, 1'b1, 1'b1, 1'b1, 8'd40};

  // Ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic [255:0] trk_sym = '0;
  logic [31:0] trk_valid = '0;
  logic [31:0] trk_dropout = '0;
  logic [63:0] trk_qual = '0;
  logic [31:0] trk_dss = '0;
  wire out_valid;
  wire out_first;
  wire out_last;
  wire [63:0] out_data;
  wire [19:0] out_tag;
  wire [3:0] out_ncorr;
  wire [6:0] out_nerase;
  wire out_uncorr;
  wire out_ranked;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  wire irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // Bus ready. Alone on the bus the slave's own ready is the bus ready. On a shared
  // bus the ready comes from the slave that owns the data phase, and with none (after
  // a reset, or after a transfer to another slave) it is high.
  bit bus_shared = 1'b0;
  bit data_phase_ours = 1'b0;

  always @(posedge hclk or negedge hresetn)
    if (!hresetn)
      data_phase_ours <= 1'b0;
    else if (hready)
      data_phase_ours <= hsel;

  assign hready = (bus_shared && !data_phase_ours) ? 1'b1 : hreadyout;

  ondes_rsd dut (
    .trk_sym(trk_sym), .trk_valid(trk_valid), .trk_dropout(trk_dropout),
    .trk_qual(trk_qual), .trk_dss(trk_dss),
    .out_valid(out_valid), .out_first(out_first), .out_last(out_last),
    .out_data(out_data), .out_tag(out_tag), .out_ncorr(out_ncorr),
    .out_nerase(out_nerase), .out_uncorr(out_uncorr), .out_ranked(out_ranked),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize),
    .hwdata(hwdata), .hready(hready), .hreadyout(hreadyout), .hrdata(hrdata),
    .hresp(hresp), .irq(irq),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out),
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn)
  );

  // Run options
  string test_name;
  string revision;
  string period_text;
  real clk_period;
  int seed;
  bit final_rev;
  logic [31:0] revision_value;

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%s", period_text))
      clk_period = period_text.atoreal();
    else
      clk_period = 7.518;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #5.0;
      hclk = ~hclk;
    end
  end

  // Rising clk edges since time 0
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Failure reporting
  int errors = 0;
  int error_lines = 12;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_lines)
      $display("ERROR t=%0t cycle=%0d: %s", $time, cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Random numbers: a xorshift generator, so every simulator sees the same stimulus
  int unsigned rng_state = 32'h1234_5678;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  // GF(2^8) and the RS(64,54) encoder
  logic [7:0] gf_exp [0:511];
  int gf_log [0:255];
  logic [7:0] gen_poly [0:10];

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    if (a == 0 || b == 0)
      return 8'h00;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic void gf_init();
    int value = 1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = value[7:0];
      gf_log[value] = i;
      value = value << 1;
      if (value & 9'h100)
        value = value ^ 9'h11D;
    end
    for (int i = 255; i < 512; i++)
      gf_exp[i] = gf_exp[i - 255];
    gf_log[0] = 0;
    for (int i = 0; i <= 10; i++)
      gen_poly[i] = (i == 0) ? 8'h01 : 8'h00;
    for (int j = 1; j <= 10; j++) begin
      for (int i = 10; i >= 0; i--)
        gen_poly[i] = gf_mul(gen_poly[i], gf_exp[j]) ^ ((i > 0) ? gen_poly[i - 1] : 8'h00);
    end
  endfunction

  // Codeword table, indexed by g = data set * DS_LEN + n
  logic [7:0] cw_mem [MAXG][N];
  logic [7:0] rx_mem [MAXG][N];
  logic [2:0] ctl_mem [MAXG][N];
  bit arrival_flag [MAXG][N];
  bit generated [MAXG];
  int last_edge [MAXG];
  int delivered [MAXG];
  bit from_vector [MAXG];
  int vector_at [MAXG];
  int expected_queue [$];

  function automatic void encode(int g);
    logic [7:0] remainder [10];
    logic [7:0] feedback;
    for (int i = 0; i < 10; i++)
      remainder[i] = 8'h00;
    for (int i = 0; i < data_count; i++) begin
      feedback = cw_mem[g][i] ^ remainder[0];
      for (int j = 0; j < 9; j++)
        remainder[j] = remainder[j + 1];
      remainder[9] = 8'h00;
      for (int j = 0; j < 10; j++)
        remainder[j] ^= gf_mul(feedback, gen_poly[9 - j]);
    end
    for (int i = 0; i < 10; i++)
      cw_mem[g][K + i] = remainder[i];
  endfunction

  function automatic bit syndromes_zero(int g);
    logic [7:0] syndrome;
    for (int j = 1; j <= 10; j++) begin
      syndrome = 8'h00;
      for (int p = 0; p < position_count; p++)
        syndrome = gf_mul(syndrome, gf_exp[j]) ^ cw_mem[g][p];
      if (syndrome != 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Bench copies of the registers
  int ds_len = 128;
  int qual_thr = 1;
  int erase_limit = 8;
  logic [31:0] track_mask = '0;
  int data_set_offset = 0;

  // Stream plan: each track walks codewords g0 .. gend-1, data set by data set,
  // with its own start edge and symbol period in each data set.
  bit stream_on = 1'b0;
  bit stream_expect = 1'b1;
  bit junk_mode = 1'b0;
  int stream_g0 = 0;
  int stream_gend = 0;
  int start_edge [TRACKS][8];
  int period [TRACKS][8];
  int silent_from [TRACKS];
  int silent_to [TRACKS];
  int end_g [TRACKS];
  int absent_from [TRACKS];
  int absent_to [TRACKS];
  int absent_kind [TRACKS];
  int next_edge [TRACKS];
  int next_j [TRACKS];
  bit track_done [TRACKS];
  int erased_count [TRACKS];

  localparam int KIND_SKEW = 0;
  localparam int KIND_FLUSH = 1;
  localparam int KIND_MASK = 2;
  // Slots that a track's data-set start jumped past without writing them
  localparam int KIND_STALE = 3;

  // Error mix for generated codewords
  int clean_percent = 30;
  int error_budget = 10;
  bit vector_mode = 1'b0;

  function automatic int data_set_of(int g);
    return g / ds_len;
  endfunction

  function automatic int codeword_of(int g);
    return g % ds_len;
  endfunction

  function automatic int track_at(int p, int n);
    return (((p >> 1) - n) % TRACKS + TRACKS) % TRACKS;
  endfunction

  function automatic bit absent_plan(int t, int g);
    return (g >= absent_from[t]) && (g < absent_to[t]);
  endfunction

  function automatic int absent_tracks(int g);
    int count = 0;
    for (int t = 0; t < track_count; t++)
      if (absent_plan(t, g))
        count++;
    return count;
  endfunction

  function automatic bit normal_release(int g);
    for (int t = 0; t < track_count; t++) begin
      if (absent_plan(t, g) && (absent_kind[t] == KIND_FLUSH || absent_kind[t] == KIND_STALE))
        return 1'b0;
      if (absent_from[t] == g && absent_kind[t] == KIND_SKEW)
        return 1'b0;
    end
    return delivered[g] == 2 * (TRACKS - absent_tracks(g));
  endfunction

  function automatic void reset_plan();
    for (int t = 0; t < track_count; t++) begin
      silent_from[t] = NEVER;
      silent_to[t] = NEVER;
      end_g[t] = NEVER;
      absent_from[t] = NEVER;
      absent_to[t] = NEVER;
      absent_kind[t] = KIND_SKEW;
    end
  endfunction

  // Vector memory from the case generator
  localparam int VEC_BYTES = 1 << 17;
  logic [7:0] vec [0:VEC_BYTES-1];
  int vec_base = 0;

  // Stimulus of one codeword: random data, then errors and erasures within
  // what the bench can predict, then the run's own special cases.
  function automatic void generate_codeword(int g);
    int n = codeword_of(g);
    int absent_count = absent_tracks(g);
    int budget;
    int flags;
    int wrong;
    int p;
    bit taken [N];
    if (g >= MAXG) begin
      fail($sformatf("codeword index %0d beyond the table", g));
      return;
    end
    generated[g] = 1'b1;
    last_edge[g] = 0;
    delivered[g] = 0;
    from_vector[g] = 1'b0;
    for (int q = 0; q < position_count; q++) begin
      arrival_flag[g][q] = 1'b0;
      taken[q] = absent_plan(track_at(q, n), g);
    end
    // Slots are released in codeword order, which need not be the order in which
    // codewords are first driven: a leading track can start the next data set early.
    if (stream_expect) begin
      int at = expected_queue.size();
      while (at > 0 && expected_queue[at - 1] > g)
        at--;
      expected_queue.insert(at, g);
    end

    if (vector_mode) begin
      int at = vec_base + 256 * (g - stream_g0);
      from_vector[g] = 1'b1;
      vector_at[g] = at;
      for (int q = 0; q < position_count; q++) begin
        rx_mem[g][q] = vec[at + q];
        ctl_mem[g][q] = vec[at + 64 + q][2:0];
        cw_mem[g][q] = 8'h00;
      end
      return;
    end

    for (int q = 0; q < data_count; q++)
      cw_mem[g][q] = rnd() & 8'hFF;
    encode(g);
    for (int q = 0; q < position_count; q++) begin
      rx_mem[g][q] = cw_mem[g][q];
      ctl_mem[g][q] = {2'(rnd_range(qual_thr, 3)), 1'b0};
    end

    budget = error_budget - 2 * absent_count;
    if (budget > 0 && rnd_range(0, 99) >= clean_percent) begin
      flags = rnd_range(0, budget);
      wrong = rnd_range(0, (budget - flags) / 2);
      for (int i = 0; i < flags; i++) begin
        do p = rnd_range(0, N - 1); while (taken[p]);
        taken[p] = 1'b1;
        if (qual_thr > 0 && rnd_range(0, 1))
          ctl_mem[g][p] = {2'(rnd_range(0, qual_thr - 1)), 1'b0};
        else
          ctl_mem[g][p] = {2'(rnd_range(0, 3)), 1'b1};
        if (rnd_range(0, 1))
          rx_mem[g][p] = rnd() & 8'hFF;
      end
      for (int i = 0; i < wrong; i++) begin
        do p = rnd_range(0, N - 1); while (taken[p]);
        taken[p] = 1'b1;
        rx_mem[g][p] = cw_mem[g][p] ^ rnd_range(1, 255);
      end
    end
    special_codeword(g);
  endfunction

  // Per-run overrides of generated codewords
  int special_uncorr_g = -1;
  int quality_change_g = -1;
  int clean_from_g = NEVER;

  // A burst sends four symbols of a track on consecutive cycles from an edge that is
  // a multiple of 4, which breaks the track spacing. How many are dropped depends on
  // the phase of the bank rotation, which every track of a group t div 8 shares.
  // Which ones are dropped is not known, so burst codewords are clean and only their
  // decoding is exact.
  localparam int BURST_LENGTH = 4;
  int burst_first [TRACKS];
  int loose_extra [MAXG];

  function automatic void special_codeword(int g);
    int n = codeword_of(g);
    if (g >= clean_from_g || loose_extra[g] > 0) begin
      for (int q = 0; q < position_count; q++) begin
        rx_mem[g][q] = cw_mem[g][q];
        ctl_mem[g][q] = 3'b110;
      end
    end
    if (g == special_uncorr_g) begin
      // eleven dropouts on correct symbols: base gives up, final ranks and corrects
      for (int q = 0; q < position_count; q++) begin
        rx_mem[g][q] = cw_mem[g][q];
        ctl_mem[g][q] = {2'b11, (q >= 20 && q < 31) ? 1'b1 : 1'b0};
      end
    end
    if (quality_change_g >= 0 && g >= quality_change_g) begin
      // tracks 0..2 at quality 1
      for (int t = 0; t < 3; t++) begin
        ctl_mem[g][2 * ((t + n) % TRACKS)] = 3'b010;
        ctl_mem[g][2 * ((t + n) % TRACKS) + 1] = 3'b010;
      end
    end
  endfunction

  // Expected outcome of one codeword
  logic [7:0] exp_data [K];
  int exp_ncorr;
  int exp_nerase;
  bit exp_uncorr;
  bit exp_ranked;
  bit exp_check_data;
  bit exp_loose;

  function automatic void expect_codeword(int g);
    int n = codeword_of(g);
    bit flagged [N];
    int klass [N];
    logic [7:0] received [N];
    int nu = 0;
    int changed = 0;
    int kept = 0;
    bit keep [N];

    exp_loose = loose_extra[g] > 0;
    if (from_vector[g]) begin
      int at = vector_at[g] + (final_rev ? 186 : 128);
      for (int i = 0; i < data_count; i++)
        exp_data[i] = vec[at + i];
      exp_ncorr = vec[at + 54];
      exp_nerase = vec[at + 55];
      exp_uncorr = vec[at + 56][0];
      exp_ranked = vec[at + 57][0];
      exp_check_data = !exp_uncorr;
      return;
    end

    exp_nerase = 0;
    for (int p = 0; p < position_count; p++) begin
      bit class_absent = absent_plan(track_at(p, n), g);
      flagged[p] = class_absent || arrival_flag[g][p];
      received[p] = class_absent ? 8'h00 : rx_mem[g][p];
      if (class_absent)
        klass[p] = 7;
      else if (!arrival_flag[g][p])
        klass[p] = 0;
      else if (ctl_mem[g][p][0])
        klass[p] = 6;
      else
        klass[p] = 5 - int'(ctl_mem[g][p][2:1]);
      if (flagged[p])
        exp_nerase++;
      if (received[p] != cw_mem[g][p])
        changed++;
      if (!flagged[p] && received[p] != cw_mem[g][p])
        nu++;
      keep[p] = flagged[p];
    end
    for (int i = 0; i < data_count; i++)
      exp_data[i] = cw_mem[g][i];
    exp_ranked = 1'b0;

    if (exp_nerase <= MAX_ERRORS) begin
      if (2 * nu + exp_nerase > MAX_ERRORS)
        fail($sformatf("bench: codeword %0d is beyond capacity with %0d erasures, so no outcome can be predicted", g, exp_nerase));
      exp_uncorr = 1'b0;
      exp_ncorr = changed;
      exp_check_data = 1'b1;
      return;
    end

    if (!final_rev) begin
      exp_uncorr = 1'b1;
      exp_ncorr = 0;
      exp_check_data = 1'b0;
      return;
    end

    // final revision: keep the erase_limit flagged positions of the highest class
    for (int p = 0; p < position_count; p++)
      keep[p] = 1'b0;
    for (int c = 7; c >= 3; c--)
      for (int p = 0; p < position_count; p++)
        if (klass[p] == c && kept < erase_limit) begin
          keep[p] = 1'b1;
          kept++;
        end
    nu = 0;
    for (int p = 0; p < position_count; p++)
      if (!keep[p] && received[p] != cw_mem[g][p])
        nu++;
    exp_ranked = 1'b1;
    if (2 * nu + erase_limit > MAX_ERRORS)
      fail($sformatf("bench: ranked codeword %0d is beyond capacity, so no outcome can be predicted", g));
    exp_uncorr = 1'b0;
    exp_ncorr = changed;
    exp_check_data = 1'b1;
  endfunction

  // Track drivers
  function automatic void place_next(int t);
    int j = next_j[t];
    int r = j / (2 * ds_len);
    int m = j % (2 * ds_len);
    int g = stream_g0 + r * ds_len + m / 2;
    if (g >= stream_gend || g >= end_g[t] || r >= 8) begin
      track_done[t] = 1'b1;
      return;
    end
    next_edge[t] = start_edge[t][r] + m * period[t][r];
    if (burst_first[t] >= 0 && r == 0 && m >= burst_first[t] && m < burst_first[t] + BURST_LENGTH) begin
      int burst_edge = start_edge[t][r] + burst_first[t] * period[t][r];
      burst_edge += (4 - burst_edge % 4) % 4;
      next_edge[t] = burst_edge + (m - burst_first[t]);
    end
  endfunction

  function automatic bit all_done();
    for (int t = 0; t < track_count; t++)
      if (!track_done[t])
        return 1'b0;
    return 1'b1;
  endfunction

  int edge_number;
  int drive_j;
  int drive_r;
  int drive_m;
  int drive_g;
  int drive_n;
  int drive_p;
  bit drive_flag;

  always @(negedge clk) begin
    edge_number = cycle + 1;
    for (int t = 0; t < track_count; t++) begin
      trk_valid[t] <= 1'b0;
      trk_sym[8 * t +: 8] <= rnd() & 8'hFF;
      trk_dropout[t] <= rnd() & 1;
      trk_qual[2 * t +: 2] <= rnd() & 3;
      trk_dss[t] <= rnd() & 1;
      if (junk_mode && (edge_number % 8) == (t % 8)) begin
        trk_valid[t] <= 1'b1;
        trk_dss[t] <= 1'b0;
      end
      if (stream_on && !track_done[t]) begin
        if (next_edge[t] < edge_number) begin
          fail($sformatf("bench: track %0d schedule fell behind", t));
          track_done[t] = 1'b1;
        end else if (next_edge[t] == edge_number) begin
          drive_j = next_j[t];
          drive_r = drive_j / (2 * ds_len);
          drive_m = drive_j % (2 * ds_len);
          drive_g = stream_g0 + drive_r * ds_len + drive_m / 2;
          if (drive_g < silent_from[t] || drive_g >= silent_to[t]) begin
            drive_n = codeword_of(drive_g);
            drive_p = 2 * ((t + drive_n) % TRACKS) + drive_m % 2;
            if (!generated[drive_g])
              generate_codeword(drive_g);
            drive_flag = ctl_mem[drive_g][drive_p][0] || (int'(ctl_mem[drive_g][drive_p][2:1]) < qual_thr) ||
                         track_mask[t];
            arrival_flag[drive_g][drive_p] = drive_flag;
            if (drive_flag)
              erased_count[t]++;
            if (!absent_plan(t, drive_g)) begin
              delivered[drive_g]++;
              if (edge_number > last_edge[drive_g])
                last_edge[drive_g] = edge_number;
            end
            trk_valid[t] <= 1'b1;
            trk_sym[8 * t +: 8] <= rx_mem[drive_g][drive_p];
            trk_dropout[t] <= ctl_mem[drive_g][drive_p][0];
            trk_qual[2 * t +: 2] <= ctl_mem[drive_g][drive_p][2:1];
            trk_dss[t] <= (drive_m == 0);
          end
          next_j[t] = drive_j + 1;
          place_next(t);
        end
      end
    end
  end

  // Stream set-up tasks
  task automatic stream_begin(int data_set, int codewords);
    stream_g0 = data_set * ds_len;
    stream_gend = stream_g0 + codewords;
    for (int g = stream_g0; g < stream_gend && g < MAXG; g++)
      generated[g] = 1'b0;
  endtask

  // Aligned tracks with a random offset of 0..jitter cycles each
  task automatic plan_aligned(int first_edge, int symbol_period, int jitter);
    for (int r = 0; r < set_count; r++)
      for (int t = 0; t < track_count; t++) begin
        start_edge[t][r] = first_edge + r * 2 * ds_len * symbol_period + rnd_range(0, jitter);
        period[t][r] = symbol_period;
      end
  endtask

  // Lags in cycles per track and data set; each data set starts after the last
  // track of the previous one has finished.
  int lag [TRACKS][8];

  task automatic plan_lags(int first_edge, int symbol_period);
    int set_start = first_edge;
    for (int r = 0; r < set_count; r++) begin
      int gap = 0;
      if (r > 0) begin
        for (int t = 0; t < track_count; t++)
          if (lag[t][r - 1] - lag[t][r] > gap)
            gap = lag[t][r - 1] - lag[t][r];
        set_start = set_start + 2 * ds_len * symbol_period + gap + 8;
      end
      for (int t = 0; t < track_count; t++) begin
        start_edge[t][r] = set_start + lag[t][r];
        period[t][r] = symbol_period;
      end
    end
  endtask

  task automatic stream_go();
    for (int t = 0; t < track_count; t++) begin
      next_j[t] = 0;
      track_done[t] = 1'b0;
      place_next(t);
    end
    stream_on = 1'b1;
  endtask

  task automatic stream_wait(int limit_cycles);
    int start = cycle;
    while (!all_done()) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail("stream did not finish");
        break;
      end
    end
    stream_on = 1'b0;
  endtask

  task automatic drain(int limit_cycles);
    int start = cycle;
    while (expected_queue.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%0d codewords never came out, first g=%0d (data set %0d, n %0d)",
                       expected_queue.size(), expected_queue[0],
                       data_set_of(expected_queue[0]) - data_set_offset, codeword_of(expected_queue[0])));
        expected_queue.delete();
        break;
      end
    end
    repeat (20) @(posedge clk);
  endtask

  // Output monitor
  int word_index = 0;
  int current_g = -1;
  int latency_ref = -1;
  int latency_max = -1;
  int latency_checked = 0;
  int previous_out_edge = -1;
  int out_codewords = 0;
  int sum_ncorr = 0;
  int sum_nerase = 0;
  int sum_uncorr = 0;
  int sum_ranked = 0;
  int out_last_edges [$];
  int first_edges [$];
  int first_g [$];
  int late_g = -1;
  int skew_out_edge = -1;
  int recovered_edge = -1;
  int watch_skew_g = -1;

  function automatic void monitor_reset();
    word_index = 0;
    current_g = -1;
    previous_out_edge = -1;
    expected_queue.delete();
  endfunction

  int out_edge;
  bit checks_on = 1'b0;

  always @(negedge clk) begin
    out_edge = cycle;
    if (!rst_n) begin
      monitor_reset();
    end
    if (checks_on && $isunknown({out_valid, out_first, out_last, out_data, out_tag, out_ncorr,
                                 out_nerase, out_uncorr, out_ranked}))
      fail("unknown value on the output port");
    if (!checks_on) begin
    end else if (!out_valid) begin
      if (out_first || out_last || out_data != 0 || out_tag != 0 || out_ncorr != 0 ||
          out_nerase != 0 || out_uncorr || out_ranked)
        fail("output fields not zero while out_valid is low");
    end else begin
      if (out_first) begin
        if (word_index != 0)
          fail($sformatf("out_first at word %0d of the previous codeword", word_index));
        word_index = 0;
        start_codeword(out_edge);
      end else if (word_index == 0) begin
        fail("output word without out_first");
      end
      if (current_g >= 0)
        check_word(out_edge);
      word_index++;
      if (word_index == 7) begin
        word_index = 0;
        current_g = -1;
      end
    end
  end

  function automatic void start_codeword(int out_edge);
    int tag_set = out_tag[19:12];
    int tag_n = out_tag[11:0];
    int g = -1;
    int latency;
    if (expected_queue.size() == 0) begin
      fail($sformatf("unexpected codeword, tag data set %0d n %0d", tag_set, tag_n));
      current_g = -1;
      return;
    end
    g = expected_queue.pop_front();
    if (tag_set != ((data_set_of(g) - data_set_offset) & 255) || tag_n != codeword_of(g)) begin
      fail($sformatf("codeword out of order: tag data set %0d n %0d, expected data set %0d n %0d",
                     tag_set, tag_n, (data_set_of(g) - data_set_offset) & 255, codeword_of(g)));
      while (expected_queue.size() > 0 &&
             !(tag_set == ((data_set_of(g) - data_set_offset) & 255) && tag_n == codeword_of(g)))
        g = expected_queue.pop_front();
    end
    current_g = g;
    expect_codeword(g);
    first_edges.push_back(out_edge);
    first_g.push_back(g);

    // latency: fixed for a normal release with the solver free
    latency = out_edge - last_edge[g];
    if (normal_release(g)) begin
      if (latency_ref < 0) begin
        latency_ref = latency;
        $display("latency %0d cycles (codeword data set %0d n %0d)", latency, tag_set, tag_n);
        if (latency > 48)
          fail($sformatf("latency %0d above 48", latency));
      end
      if (previous_out_edge < 0 || previous_out_edge + 16 <= last_edge[g] + latency_ref) begin
        latency_checked++;
        if (latency != latency_ref)
          fail($sformatf("latency %0d, expected %0d (data set %0d n %0d)", latency, latency_ref, tag_set, tag_n));
        if (latency > latency_max)
          latency_max = latency;
        if (g > late_g && late_g >= 0 && recovered_edge < 0)
          recovered_edge = out_edge;
      end else begin
        if (latency_ref >= 0 && latency < latency_ref)
          fail($sformatf("latency %0d below the fixed %0d (data set %0d n %0d)", latency, latency_ref, tag_set, tag_n));
        if (latency_ref >= 0 && latency > latency_ref) begin
          late_g = g;
          recovered_edge = -1;
        end
      end
    end
    if (g == watch_skew_g)
      skew_out_edge = out_edge;
    previous_out_edge = out_edge;
  endfunction

  function automatic void check_word(int out_edge);
    int g = current_g;
    logic [63:0] expected_word = '0;
    int tag_set = (data_set_of(g) - data_set_offset) & 255;
    logic [11:0] tag_n = 12'(codeword_of(g));
    if (out_tag != {tag_set[7:0], tag_n})
      fail($sformatf("tag changed within a codeword at word %0d", word_index));
    if (out_first != (word_index == 0))
      fail($sformatf("out_first wrong at word %0d", word_index));
    if (out_last != (word_index == 6))
      fail($sformatf("out_last wrong at word %0d", word_index));
    for (int i = 0; i < 8; i++)
      if (8 * word_index + i < K)
        expected_word[8 * i +: 8] = exp_data[8 * word_index + i];
    if (word_index == 6) begin
      if (out_data[63:48] != 0)
        fail("word 6 bytes 6 and 7 not zero");
      if (exp_loose) begin
        // each dropped symbol reads as an erasure or an error
        if (out_nerase < exp_nerase || out_nerase > exp_nerase + loose_extra[g] ||
            out_ncorr > exp_ncorr + loose_extra[g] || out_uncorr != exp_uncorr || out_ranked != exp_ranked)
          fail($sformatf("status of data set %0d n %0d after a burst: ncorr %0d nerase %0d uncorr %0d ranked %0d",
                         tag_set, codeword_of(g), out_ncorr, out_nerase, out_uncorr, out_ranked));
      end else if (out_nerase != exp_nerase || out_uncorr != exp_uncorr || out_ranked != exp_ranked ||
          (out_ncorr != exp_ncorr))
        fail($sformatf("status of data set %0d n %0d: ncorr %0d nerase %0d uncorr %0d ranked %0d, expected %0d %0d %0d %0d",
                       tag_set, codeword_of(g), out_ncorr, out_nerase, out_uncorr, out_ranked,
                       exp_ncorr, exp_nerase, exp_uncorr, exp_ranked));
      out_codewords++;
      sum_ncorr += out_ncorr;
      sum_nerase += out_nerase;
      sum_uncorr += out_uncorr;
      sum_ranked += out_ranked;
      out_last_edges.push_back(out_edge);
    end else if (out_ncorr != 0 || out_nerase != 0 || out_uncorr || out_ranked) begin
      fail($sformatf("status fields not zero on word %0d", word_index));
    end
    if (exp_check_data && out_data != expected_word)
      fail($sformatf("data set %0d n %0d word %0d: %016h, expected %016h",
                     tag_set, codeword_of(g), word_index, out_data, expected_word));
  endfunction

  function automatic int outputs_between(int first, int last);
    int count = 0;
    foreach (out_last_edges[i])
      if (out_last_edges[i] >= first && out_last_edges[i] <= last)
        count++;
    return count;
  endfunction

  // AHB-Lite master: one process drives the bus, the runs post requests to it.
  // A request may also release resets at the hclk edge that starts its address phase.
  bit ahb_busy = 1'b0;
  bit request = 1'b0;
  bit req_write;
  logic [11:0] req_address;
  logic [31:0] req_data;
  logic [2:0] req_size;
  logic [1:0] req_htrans;
  int req_release;
  logic [31:0] rsp_data;
  bit rsp_error;
  int ahb_waits;
  bit saw_error_first;
  bit rsp_aborted;
  bit early_error;
  int address_waits;

  // Rising hclk edges since hresetn last rose. The bridge is in reset while hresetn
  // is low and for the first two edges after it rises, and its ready flop may need
  // two more edges before it shows high.
  int fabric_edges = 1000;

  always @(posedge hclk or negedge hresetn)
    if (!hresetn)
      fabric_edges <= 0;
    else if (fabric_edges < 1000)
      fabric_edges <= fabric_edges + 1;

  // In test_mode the reset bypasses the synchronizer, so only the ready flop remains.
  function automatic bit bridge_in_reset();
    return !hresetn || (fabric_edges < 2 && !test_mode);
  endfunction

  function automatic bit bridge_settling();
    return bridge_in_reset() || fabric_edges < (test_mode ? 2 : 4);
  endfunction

  initial begin : ahb_master
    forever begin
      @(negedge hclk);
      if (request) begin
        ahb_busy = 1'b1;
        if (req_release[0])
          rst_n = 1'b1;
        if (req_release[1])
          hresetn = 1'b1;
        hsel = 1'b1;
        haddr = req_address;
        htrans = req_htrans;
        hwrite = req_write;
        hsize = req_size;

        // The address phase is held until hready is high. Only the bridge's own
        // reset may stretch it, which is how the first transfer after hresetn waits.
        // A bridge that took the transfer in that window may answer ERROR while
        // hready is still low, and the master then cancels to IDLE as AHB allows.
        address_waits = 0;
        early_error = 1'b0;
        while (hready !== 1'b1) begin
          if (hresp === 1'b1 && address_waits > 0 && !bridge_in_reset()) begin
            early_error = 1'b1;
            break;
          end
          if (!bridge_settling())
            fail($sformatf("hready low before the address phase at %03h", req_address));
          if (hresp !== 1'b0 || hrdata !== 32'h0)
            fail($sformatf("hresp or hrdata active before the address phase at %03h was taken", req_address));
          address_waits++;
          if (address_waits > 8) begin
            fail($sformatf("address phase at %03h never taken", req_address));
            break;
          end
          @(negedge hclk);
        end
        if (!early_error)
          @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        haddr = rnd() & 12'hFFF;
        hwrite = rnd() & 1;
        hwdata = req_write ? req_data : rnd();
        rsp_data = '0;
        rsp_error = 1'b0;
        rsp_aborted = 1'b0;
        ahb_waits = 0;
        saw_error_first = early_error;
        if (early_error) begin
          @(negedge hclk);
          if (hreadyout !== 1'b1 || hresp !== 1'b1)
            fail($sformatf("ERROR response at %03h without its second cycle", req_address));
          if (hrdata != 0)
            fail($sformatf("hrdata %08h with an ERROR response", hrdata));
          rsp_error = 1'b1;
        end else if (req_htrans[1] == 1'b0) begin
          if (hreadyout !== 1'b1 || hresp !== 1'b0)
            fail($sformatf("htrans %0d did not get a zero-wait OKAY", req_htrans));
        end else begin
          forever begin
            // the master is reset with the bridge, so the transfer is abandoned
            if (!hresetn) begin
              rsp_aborted = 1'b1;
              break;
            end
            if (hready === 1'b1) begin
              rsp_data = hrdata;
              rsp_error = hresp;
              if (hresp && !saw_error_first)
                fail($sformatf("ERROR response at %03h without its first cycle", req_address));
              if ((req_write || hresp) && hrdata != 0)
                fail($sformatf("hrdata %08h outside a read's last data cycle", hrdata));
              break;
            end
            if (hresp === 1'b1)
              saw_error_first = 1'b1;
            else if (saw_error_first)
              fail("hresp fell during an ERROR response");
            if (hrdata != 0)
              fail($sformatf("hrdata %08h during wait states", hrdata));
            ahb_waits++;
            if (ahb_waits > 64) begin
              fail($sformatf("AHB access at %03h never completed", req_address));
              break;
            end
            @(negedge hclk);
          end
        end
        hwdata = '0;
        @(posedge hclk);
        ahb_busy = 1'b0;
        request = 1'b0;
      end
    end
  end

  task automatic ahb_post(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size,
                          logic [1:0] kind = 2'b10, int release_resets = 0);
    req_write = write;
    req_address = address;
    req_data = data;
    req_size = size;
    req_htrans = kind;
    req_release = release_resets;
    request = 1'b1;
  endtask

  task automatic ahb_wait();
    while (request)
      @(posedge hclk);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    ahb_post(1'b1, address, data, 3'd2);
    ahb_wait();
    if (rsp_error)
      fail($sformatf("write %03h got ERROR", address));
    if (address == A_QUAL_THR)
      qual_thr = data[1:0];
    if (address == A_TRACK_MASK)
      track_mask = data;
    if (address == A_ERASE_LIMIT)
      erase_limit = (data[3:0] > 10) ? 10 : data[3:0];
    if (address == A_DS_LEN)
      ds_len = (data[11:0] == 0) ? 1 : data[11:0];
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    ahb_post(1'b0, address, '0, 3'd2);
    ahb_wait();
    data = rsp_data;
    if (rsp_error)
      fail($sformatf("read %03h got ERROR", address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] value, string name);
    ahb_post(1'b0, address, '0, 3'd2);
    ahb_wait();
    if (rsp_error)
      fail($sformatf("read %03h got ERROR", address));
    else if (rsp_data !== value)
      fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, rsp_data, value));
  endtask

  task automatic expect_error(bit write, logic [11:0] address, logic [2:0] size, string what,
                              int release_resets = 0, logic [31:0] data = 32'h0000_0002);
    ahb_post(write, address, data, size, 2'b10, release_resets);
    ahb_wait();
    if (rsp_aborted)
      fail($sformatf("%s: cut off by a reset", what));
    else if (!rsp_error)
      fail($sformatf("%s: OKAY where ERROR is required", what));
    if (rsp_data != 0)
      fail($sformatf("%s: hrdata %08h with ERROR", what, rsp_data));
  endtask

  task automatic idle_transfer(logic [1:0] kind);
    ahb_post(1'b1, A_QUAL_THR, 32'h0, 3'd2, kind);
    ahb_wait();
  endtask

  // Bus outputs in the fabric reset and between transfers
  always @(negedge hclk) begin
    if (checks_on && bridge_in_reset()) begin
      if (hreadyout !== 1'b0)
        fail("hreadyout not low while the bridge is in reset");
      if (hresp !== 1'b0 || hrdata !== 32'h0)
        fail("hresp or hrdata not zero while the bridge is in reset");
      if (irq !== 1'b0)
        fail("irq high while the bridge is in reset");
    end else if (checks_on && !ahb_busy) begin
      if ((hreadyout !== 1'b1 && !bridge_settling()) || hresp !== 1'b0)
        fail("hreadyout or hresp not idle between transfers");
      if (hrdata !== 32'h0)
        fail("hrdata not zero between transfers");
    end
  end

  // Resets
  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_track(int t, int symbols);
    while (next_j[t] < symbols)
      @(posedge clk);
  endtask

  task automatic wait_outputs(int count);
    while (out_codewords < count)
      @(posedge clk);
  endtask

  // Outputs are judged only once both resets have acted
  task automatic power_on();
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_clk(4);
    checks_on = 1'b1;
    wait_clk(4);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    wait_hclk(12);
    ds_len = 128;
    qual_thr = 1;
    erase_limit = 8;
    track_mask = '0;
  endtask

  // Checks of the counters against the outputs seen
  task automatic check_totals(int drops, int skews, int idles);
    reg_expect(A_CW_COUNT, out_codewords, "CW_COUNT");
    reg_expect(A_UNCORR_COUNT, sum_uncorr, "UNCORR_COUNT");
    reg_expect(A_CORR_COUNT, sum_ncorr, "CORR_COUNT");
    reg_expect(A_ERASE_COUNT, sum_nerase, "ERASE_COUNT");
    reg_expect(A_RANKED_COUNT, sum_ranked, "RANKED_COUNT");
    if (drops >= 0)
      reg_expect(A_DROP_COUNT, drops, "DROP_COUNT");
    if (skews >= 0)
      reg_expect(A_SKEW_COUNT, skews, "SKEW_COUNT");
    if (idles >= 0)
      reg_expect(A_IDLE_COUNT, idles, "IDLE_COUNT");
  endtask

  // REVISION against the latency measured in the run
  task automatic check_revision();
    logic [31:0] data;
    reg_read(A_REVISION, data);
    if (revision_value == 0) begin
      if (data !== 32'h0)
        fail($sformatf("REVISION (038) reads %08h at the end of the run, expected 0", data));
    end else begin
      if (data[7:0] !== 8'(latency_ref))
        fail($sformatf("REVISION latency field %0d, measured latency %0d", data[7:0], latency_ref));
      if (data[8] !== final_rev)
        fail($sformatf("REVISION bit 8 (ranking) %b, expected %b", data[8], final_rev));
      if (data[9] !== 1'b1)
        fail($sformatf("REVISION bit 9 (D8 fix) %b, expected 1", data[9]));
      if (data[10] !== 1'b1)
        fail($sformatf("REVISION bit 10 (slot, track and bridge repair) %b, expected 1", data[10]));
      if (data !== revision_value)
        fail($sformatf("REVISION (038) reads %08h at the end of the run, expected %08h", data, revision_value));
    end
  endtask

  task automatic check_erased_counts(int skip_track);
    for (int t = 0; t < track_count; t++)
      if (t != skip_track)
        reg_expect(A_TRK_ERASED + 4 * t, erased_count[t] > 16'hFFFF ? 16'hFFFF : erased_count[t],
                   $sformatf("TRK_ERASED[%0d]", t));
  endtask

  // Register steps: a table of writes and expected reads, run in order
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
  } step_t;
  step_t steps [$];

  function automatic void step_write(logic [11:0] address, logic [31:0] data);
    step_t step;
    step.write = 1'b1;
    step.address = address;
    step.data = data;
    steps.push_back(step);
  endfunction

  function automatic void step_read(logic [11:0] address, logic [31:0] data);
    step_t step;
    step.write = 1'b0;
    step.address = address;
    step.data = data;
    steps.push_back(step);
  endfunction

  task automatic run_steps(string what);
    foreach (steps[i]) begin
      if (steps[i].write)
        reg_write(steps[i].address, steps[i].data);
      else
        reg_expect(steps[i].address, steps[i].data, $sformatf("%s step %0d", what, i));
    end
    steps.delete();
  endtask

  // Runs

  task automatic run_workload();
    int first;
    int last;
    int count;
    real interval;
    error_budget = 10;
    clean_percent = 20;
    stream_begin(0, 200);
    plan_aligned(cycle + 20, 8, 3);
    stream_go();
    stream_wait(8000);
    drain(3000);
    count = 0;
    first = -1;
    last = -1;
    foreach (first_edges[i]) begin
      int n = first_g[i];
      if (n >= 20 && n < 190) begin
        if (first < 0)
          first = first_edges[i];
        last = first_edges[i];
        count++;
      end
    end
    if (count < 2) begin
      fail("too few codewords for the rate");
    end else begin
      interval = real'(last - first) / real'(count - 1);
      $display("FIGURE cycles_per_codeword %0.2f", interval);
      if (interval > 16.0)
        fail($sformatf("output interval %0.2f cycles per codeword", interval));
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    check_totals(0, 0, -1);
  endtask

  task automatic run_skew();
    reg_write(A_DS_LEN, 64);
    error_budget = 10;
    clean_percent = 50;
    for (int t = 0; t < track_count; t++) begin
      lag[t][0] = 23 * t + rnd_range(0, 7);
      lag[t][1] = 23 * (31 - t) + rnd_range(0, 7);
      lag[t][2] = rnd_range(0, 44 * 16);
      lag[t][3] = 0;
    end
    stream_begin(0, 3 * 64);
    plan_lags(cycle + 20, 8);
    stream_go();
    stream_wait(12000);
    drain(3000);
    $display("FIGURE skew_latency_cycles %0d", latency_max);
    check_totals(0, 0, -1);
    reg_expect(A_TRACK_ABSENT, 32'h0, "TRACK_ABSENT");
  endtask

  task automatic run_rate();
    reg_write(A_DS_LEN, 32);
    error_budget = 10;
    clean_percent = 30;
    stream_begin(0, 3 * 32);
    for (int t = 0; t < track_count; t++) begin
      int edge_at = cycle + 20 + rnd_range(0, 7);
      for (int r = 0; r < 3; r++) begin
        int symbol_period = (r == 0) ? 8 : (r == 1) ? 12 : 16;
        start_edge[t][r] = edge_at;
        period[t][r] = symbol_period;
        edge_at += 2 * 32 * symbol_period;
      end
    end
    stream_go();
    stream_wait(10000);
    drain(3000);
    check_totals(0, 0, -1);
  endtask

  task automatic run_stall();
    logic [31:0] data;
    error_budget = 10;
    clean_percent = 30;
    stream_begin(0, 300);
    plan_aligned(cycle + 20, 8, 3);
    silent_from[9] = 40;
    absent_from[9] = 40;
    absent_kind[9] = KIND_SKEW;
    watch_skew_g = 40;
    stream_go();
    wait_track(0, 2 * 120);
    reg_expect(A_TRACK_ABSENT, 32'h0000_0200, "TRACK_ABSENT after the stall");
    reg_expect(A_SKEW_COUNT, 1, "SKEW_COUNT after the stall");
    wait_track(0, 2 * 175);
    reg_write(A_TRACK_MASK, 32'h0000_0200);
    stream_wait(12000);
    drain(6000);
    reg_expect(A_TRACK_MASK, 32'h0000_0200, "TRACK_MASK");
    reg_expect(A_TRACK_ABSENT, 32'h0000_0200, "TRACK_ABSENT with the mask");
    if (skew_out_edge < 0 || recovered_edge < 0) begin
      fail("no recovery to the fixed latency after the stall");
    end else begin
      int recovery = recovered_edge - skew_out_edge;
      $display("FIGURE recovery_cycles %0d", recovery);
      // 47 slots drain in 2,256 cycles; one more slot and the output pairing are allowed
      if (recovery > 2256 + 64)
        fail($sformatf("recovery took %0d cycles", recovery));
    end
    check_totals(0, 1, -1);
  endtask

  task automatic run_datasets();
    // Track 5 is alone for about 104 cycles before tracks 0 to 15 start, so the
    // flush time must exceed that (8 x 16 cycles) or the flush ends the read early.
    reg_write(A_DS_LEN, 100);
    reg_write(A_IDLE_LIMIT, 8);
    error_budget = 10;
    clean_percent = 40;
    for (int t = 0; t < track_count; t++)
      for (int r = 0; r < set_count; r++)
        lag[t][r] = (t == 5) ? 0 : (t < 16) ? 16 * 16 + rnd_range(0, 7) : 36 * 16 + rnd_range(0, 7);
    stream_begin(0, 150);
    plan_lags(cycle + 20, 8);
    silent_from[5] = 10;
    silent_to[5] = 100;
    absent_from[5] = 10;
    absent_to[5] = 100;
    absent_kind[5] = KIND_SKEW;
    end_g[3] = 146;
    absent_from[3] = 146;
    absent_kind[3] = KIND_FLUSH;
    stream_go();
    wait_track(0, 2 * 2);
    reg_expect(A_TRACK_PENDING, 32'hFFFF_0000, "TRACK_PENDING before the late half starts");
    wait_track(10, 2 * 60);
    reg_expect(A_TRACK_ABSENT, 32'h0000_0020, "TRACK_ABSENT while track 5 is away");
    wait_track(5, 2 * 102);
    reg_expect(A_TRACK_ABSENT, 32'h0000_0000, "TRACK_ABSENT after track 5 returned");
    stream_wait(12000);
    drain(6000);
    reg_expect(A_IDLE_COUNT, 1, "IDLE_COUNT after the flush");
    reg_expect(A_TRACK_PENDING, 32'hFFFF_FFFF, "TRACK_PENDING after the flush");
    reg_expect(A_TRACK_ABSENT, 32'h0000_0000, "TRACK_ABSENT after the flush");
    reg_expect(A_IRQ_STATUS, 32'h0000_000C, "IRQ_STATUS after skew and flush");

    // a new read after the flush: next data set number, codewords from 0
    reset_plan();
    stream_begin(2, 12);
    plan_aligned(cycle + 20, 8, 3);
    stream_go();
    stream_wait(2000);
    drain(2000);
    check_totals(0, 1, -1);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    int write_start;
    int write_end;
    int read_start;
    int read_end;
    int count_base;
    int burst_drops;
    int group0_drops;

    // reset values
    steps.delete();
    step_read(A_ID, 32'h5253_4431);
    step_read(A_REVISION, revision_value);
    step_read(A_QUAL_THR, 1);
    step_read(A_SKEW_LIMIT, 48);
    step_read(A_DS_LEN, 128);
    step_read(A_IDLE_LIMIT, 64);
    step_read(A_ERASE_LIMIT, 8);
    step_read(A_TRACK_MASK, 0);
    step_read(A_TRACK_ABSENT, 0);
    step_read(A_TRACK_PENDING, 32'hFFFF_FFFF);
    step_read(A_IRQ_STATUS, 0);
    step_read(A_IRQ_ENABLE, 0);
    for (int a = 12'h040; a <= 12'h05C; a += 4)
      step_read(a[11:0], 0);
    for (int t = 0; t < track_count; t++)
      step_read(A_TRK_ERASED + 4 * t, 0);
    step_read(12'h02C, 0);
    step_read(12'h03C, 0);
    step_read(12'h060, 0);
    step_read(12'h100, 0);
    step_read(12'hFFC, 0);

    // fields, clamps and read-only registers
    step_write(A_QUAL_THR, 32'hFFFF_FFFF);
    step_read(A_QUAL_THR, 3);
    step_write(A_SKEW_LIMIT, 57);
    step_read(A_SKEW_LIMIT, 56);
    step_write(A_SKEW_LIMIT, 63);
    step_read(A_SKEW_LIMIT, 56);
    step_write(A_SKEW_LIMIT, 7);
    step_read(A_SKEW_LIMIT, 8);
    step_write(A_SKEW_LIMIT, 0);
    step_read(A_SKEW_LIMIT, 8);
    step_write(A_SKEW_LIMIT, 30);
    step_read(A_SKEW_LIMIT, 30);
    step_write(A_DS_LEN, 0);
    step_read(A_DS_LEN, 1);
    step_write(A_DS_LEN, 12'hFFF);
    step_read(A_DS_LEN, 12'hFFF);
    step_write(A_IDLE_LIMIT, 32'h0000_FFFF);
    step_read(A_IDLE_LIMIT, 32'h0000_FFFF);
    step_write(A_ERASE_LIMIT, 11);
    step_read(A_ERASE_LIMIT, 10);
    step_write(A_ERASE_LIMIT, 15);
    step_read(A_ERASE_LIMIT, 10);
    step_write(A_ERASE_LIMIT, 0);
    step_read(A_ERASE_LIMIT, 0);
    step_write(A_TRACK_MASK, 32'hA5A5_5A5A);
    step_read(A_TRACK_MASK, 32'hA5A5_5A5A);
    step_write(A_IRQ_ENABLE, 32'hFFFF_FFFF);
    step_read(A_IRQ_ENABLE, 32'h0000_001F);
    step_write(A_ID, 32'h0);
    step_read(A_ID, 32'h5253_4431);
    step_read(A_REVISION, revision_value);
    step_write(A_TRACK_ABSENT, 32'hFFFF_FFFF);
    step_read(A_TRACK_ABSENT, 0);
    step_write(A_TRACK_PENDING, 32'h0);
    step_read(A_TRACK_PENDING, 32'hFFFF_FFFF);
    step_write(12'h030, 32'hFFFF_FFFF);
    step_read(12'h030, 0);
    step_write(A_REVISION, 32'hFFFF_FFFF);
    step_read(A_REVISION, revision_value);
    step_write(A_REVISION, 32'h0);
    step_read(A_REVISION, revision_value);

    // the writes to REVISION reached no neighbour
    step_read(12'h034, 0);
    step_read(12'h03C, 0);
    step_read(A_QUAL_THR, 3);
    step_read(A_SKEW_LIMIT, 30);
    step_read(A_DS_LEN, 12'hFFF);
    step_read(A_IDLE_LIMIT, 32'h0000_FFFF);
    step_read(A_TRACK_MASK, 32'hA5A5_5A5A);
    step_read(A_IRQ_ENABLE, 32'h0000_001F);
    for (int a = 12'h040; a <= 12'h05C; a += 4)
      step_write(a[11:0], 32'h8765_4301 + (a << 12));
    for (int a = 12'h040; a <= 12'h05C; a += 4)
      step_read(a[11:0], 32'h8765_4301 + (a << 12));
    step_write(A_TRK_ERASED + 4 * 31, 32'h0001_2345);
    step_read(A_TRK_ERASED + 4 * 31, 32'h0000_2345);
    step_read(A_ID + 12'h002, 32'h5253_4431);

    run_steps("register");

    // sizes other than a word, IDLE and BUSY
    expect_error(1'b1, A_QUAL_THR, 3'd0, "byte write");
    expect_error(1'b1, A_QUAL_THR, 3'd1, "halfword write");
    expect_error(1'b1, A_QUAL_THR, 3'd3, "doubleword write");
    expect_error(1'b0, A_ID, 3'd0, "byte read");
    reg_expect(A_QUAL_THR, 3, "QUAL_THR after refused writes");
    idle_transfer(2'b00);
    idle_transfer(2'b01);

    // configuration for the traffic
    steps.delete();
    step_write(A_QUAL_THR, 1);
    step_write(A_SKEW_LIMIT, 48);
    step_write(A_DS_LEN, 128);
    step_write(A_IDLE_LIMIT, 4);
    step_write(A_ERASE_LIMIT, 8);
    step_write(A_TRACK_MASK, 0);
    step_write(A_IRQ_ENABLE, 0);
    for (int a = 12'h040; a <= 12'h05C; a += 4)
      step_write(a[11:0], 0);
    step_write(A_TRK_ERASED + 4 * 31, 0);
    step_write(A_CW_COUNT, 32'hFFFF_FFFD);
    step_write(A_ERASE_COUNT, 32'hFFFF_FFF8);
    step_write(A_TRK_ERASED + 4 * 2, 32'h0000_FFFE);
    run_steps("configuration");
    for (int t = 0; t < track_count; t++)
      erased_count[t] = 0;
    erased_count[2] = 16'hFFFE;
    reg_write(A_IRQ_ENABLE, 32'h0000_001F);

    // traffic at 16 cycles a symbol: an uncorrectable codeword at 20, track 7 stalls
    // at 40 and sends three late codewords at 100, the other tracks burst between 104
    // and 119, track 12 is masked in codeword 130 and QUAL_THR raised within codeword
    // 140, both after the backlog has drained
    error_budget = 10;
    clean_percent = 30;
    special_uncorr_g = 20;
    clean_from_g = 100;
    quality_change_g = 140;
    stream_begin(0, 146);
    plan_aligned(cycle + 20, 16, 0);
    // Every track but the stalled one bursts, four to a pair of codewords from 104
    // on. These slots are in their second lap, so a dropped symbol leaves a word of
    // the first lap behind and reads as an erasure, not as power-up contents.
    for (int t = 0; t < track_count; t++) begin
      int pair = ((t < 7) ? t : t - 1) / 4;
      burst_first[t] = (t == 7) ? -1 : 2 * (104 + 2 * pair);
      if (t != 7) begin
        loose_extra[104 + 2 * pair] += 2;
        loose_extra[105 + 2 * pair] += 2;
      end
    end
    silent_from[7] = 40;
    silent_to[7] = 100;
    end_g[7] = 103;
    absent_from[7] = 40;
    absent_kind[7] = KIND_SKEW;
    absent_from[12] = 130;
    absent_kind[12] = KIND_MASK;
    stream_go();

    wait_outputs(10);
    reg_expect(A_CW_COUNT, 32'hFFFF_FFFF, "CW_COUNT saturated");
    wait_outputs(22);
    wait_hclk(8);
    if (final_rev) begin
      reg_expect(A_IRQ_STATUS, 32'h0000_0010, "IRQ_STATUS ranked");
    end else begin
      reg_expect(A_IRQ_STATUS, 32'h0000_0001, "IRQ_STATUS uncorrectable");
      reg_expect(A_UNCORR_COUNT, 1, "UNCORR_COUNT");
    end
    reg_expect(A_ERASE_COUNT, 32'hFFFF_FFFF, "ERASE_COUNT saturated");
    if (irq !== 1'b1)
      fail("irq low with an enabled status bit");
    reg_write(A_IRQ_STATUS, 32'h0);
    reg_expect(A_IRQ_STATUS, final_rev ? 32'h10 : 32'h1, "IRQ_STATUS after writing 0");
    reg_write(A_IRQ_STATUS, 32'h0000_001F);
    reg_expect(A_IRQ_STATUS, 0, "IRQ_STATUS after W1C");
    wait_hclk(4);
    if (irq !== 1'b0)
      fail("irq still high after the status was cleared");

    // a counter written while codewords are counted
    wait_outputs(60);
    count_base = 1000;
    write_start = cycle;
    reg_write(A_CW_COUNT, count_base);
    write_end = cycle;
    wait_clk(200);
    read_start = cycle;
    reg_read(A_CW_COUNT, data);
    read_end = cycle;
    if (data < count_base + outputs_between(write_end + 16, read_start - 16) ||
        data > count_base + outputs_between(write_start - 16, read_end + 16))
      fail($sformatf("CW_COUNT %0d after loading %0d while counting", data, count_base));
    reg_expect(A_TRACK_ABSENT, 32'h0000_0080, "TRACK_ABSENT with track 7 stalled");
    reg_expect(A_SKEW_COUNT, 1, "SKEW_COUNT");

    // mask written in the middle of codeword 130
    wait_track(0, 2 * 130 + 1);
    reg_write(A_TRACK_MASK, 32'h0000_1000);
    write_end = cycle;
    wait_track(0, 2 * 131);

    // the hand-over comes at least the write wait after the completing symbol
    if (write_end > last_edge[130] + 3)
      fail("bench: the mask write did not land before the hand-over of codeword 130");

    // QUAL_THR raised between the two symbols of codeword 140
    wait_track(0, 2 * 140 + 1);
    wait_clk(1);
    reg_write(A_QUAL_THR, 2);
    if (next_j[0] != 2 * 140 + 1 || next_j[2] != 2 * 140 + 1)
      fail("bench: the QUAL_THR write did not land between the symbols of codeword 140");

    stream_wait(12000);
    drain(6000);
    wait_clk(4 * 16 + 40);
    // Six late symbols of track 7, and 2 or 3 of every burst, the same number for
    // every track of a rotation group (t div 8). Group 0 lacks track 7, so the burst
    // total is 7 f0 + 8 (f1 + f2 + f3), and its value mod 8 gives f0.
    reg_read(A_DROP_COUNT, data);
    burst_drops = int'(data) - 6;
    group0_drops = (8 - burst_drops % 8) % 8;
    $display("DROP_COUNT %0d, %0d from bursts", data, burst_drops);
    if ((group0_drops != 2 && group0_drops != 3) || (burst_drops - 7 * group0_drops) / 8 < 6 ||
        (burst_drops - 7 * group0_drops) / 8 > 9)
      fail($sformatf("DROP_COUNT %0d: not 6 late symbols and 2 or 3 for every burst, equal within a group", data));
    reg_expect(A_IDLE_COUNT, 1, "IDLE_COUNT");
    reg_expect(A_IRQ_STATUS, 32'h0000_000E, "IRQ_STATUS drop, skew, idle");
    reg_expect(A_TRACK_ABSENT, 0, "TRACK_ABSENT after the flush");
    reg_expect(A_TRACK_PENDING, 32'hFFFF_FFFF, "TRACK_PENDING after the flush");
    reg_expect(A_ERASE_COUNT, 32'hFFFF_FFFF, "ERASE_COUNT");
    reg_expect(A_CORR_COUNT, sum_ncorr, "CORR_COUNT");
    reg_expect(A_UNCORR_COUNT, sum_uncorr, "UNCORR_COUNT");
    reg_expect(A_RANKED_COUNT, sum_ranked, "RANKED_COUNT");
    check_erased_counts(12);
    wait_hclk(4);
    if (irq !== 1'b1)
      fail("irq low with IRQ_STATUS 0E enabled");
    reg_write(A_IRQ_ENABLE, 32'h0000_0001);
    wait_hclk(4);
    if (irq !== 1'b0)
      fail("irq high with only a clear status bit enabled");
    reg_write(A_IRQ_ENABLE, 32'h0000_0008);
    wait_hclk(4);
    if (irq !== 1'b1)
      fail("irq low with the idle flush bit enabled");
    reg_read(A_TRK_ERASED + 4 * 12, data);
    if (data < erased_count[12] - 1 || data > erased_count[12])
      fail($sformatf("TRK_ERASED[12] %0d, expected %0d or one less", data, erased_count[12]));
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    reg_write(A_QUAL_THR, 2);
    reg_write(A_SKEW_LIMIT, 20);
    reg_write(A_IDLE_LIMIT, 0);
    error_budget = 10;
    clean_percent = 30;
    stream_begin(0, 100);
    plan_aligned(cycle + 20, 8, 3);
    stream_go();
    wait_outputs(30);

    // core reset alone, in mid-traffic, with the last access a write
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    stream_expect = 1'b0;
    expected_queue.delete();
    wait_hclk(6);
    expect_error(1'b0, A_ID, 3'd2, "access during the core reset");
    wait_clk(30);
    stream_on = 1'b0;
    junk_mode = 1'b1;
    expect_error(1'b0, A_QUAL_THR, 3'd2, "access in the first hclk cycle after the core reset", 1);
    wait_hclk(10);
    reg_expect(A_QUAL_THR, 1, "QUAL_THR after the core reset");
    reg_expect(A_SKEW_LIMIT, 48, "SKEW_LIMIT after the core reset (no replay)");
    reg_expect(A_TRACK_PENDING, 32'hFFFF_FFFF, "TRACK_PENDING after the core reset");
    reg_expect(A_REVISION, revision_value, "REVISION after the core reset");
    wait_clk(100);
    junk_mode = 1'b0;
    reg_expect(A_CW_COUNT, 0, "CW_COUNT after the core reset");
    qual_thr = 1;
    ds_len = 128;

    // traffic resumes with a new data set
    out_codewords = 0;
    sum_ncorr = 0;
    sum_nerase = 0;
    sum_uncorr = 0;
    sum_ranked = 0;
    data_set_offset = 1;
    stream_expect = 1'b1;
    stream_begin(1, 40);
    plan_aligned(cycle + 20, 8, 3);
    stream_go();
    stream_wait(4000);
    drain(3000);
    check_totals(0, 0, -1);

    reset_at_idle_flush();
  endtask

  // Core reset around the end of an idle flush
  localparam int IDLE_SET = 4;
  localparam int IDLE_SWEEP = 16;
  int idle_stream_rng;

  // Returns 1 ns after clk edge edge_at
  task automatic wait_edge(int edge_at);
    do begin
      @(posedge clk);
      #1;
    end while (cycle < edge_at);
  endtask

  // One pass from a clean core reset. Track 3 stops after two of the three codewords,
  // so the flush at IDLE_LIMIT 2 releases the third. With a negative offset the flush
  // completes and irq_offset gives the edge, counted from the last symbol, at which irq
  // rose. Otherwise rst_n falls that many edges after the last symbol.
  task automatic idle_flush_pass(int reset_offset, output int irq_offset, output logic irq_at_reset);
    string counter_names [8] = '{"CW_COUNT", "UNCORR_COUNT", "CORR_COUNT", "ERASE_COUNT",
                                 "RANKED_COUNT", "DROP_COUNT", "SKEW_COUNT", "IDLE_COUNT"};
    int g0 = IDLE_SET * 128;
    int release_edge;
    int last_symbol;

    // clean start
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    wait_clk(4);
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = cycle;
    wait_hclk(12);
    ds_len = 128;
    qual_thr = 1;
    erase_limit = 8;
    track_mask = '0;
    out_codewords = 0;
    sum_ncorr = 0;
    sum_nerase = 0;
    sum_uncorr = 0;
    sum_ranked = 0;
    data_set_offset = IDLE_SET;
    reg_write(A_IDLE_LIMIT, 2);
    reg_write(A_IRQ_ENABLE, 32'h8);
    if (cycle >= release_edge + 150)
      fail("bench: idle flush pass configured too late for its stimulus");
    wait_edge(release_edge + 150);

    // the same symbols at the same edges in every pass
    rng_state = idle_stream_rng;
    reset_plan();
    end_g[3] = g0 + 2;
    absent_from[3] = g0 + 2;
    absent_kind[3] = KIND_FLUSH;
    stream_begin(IDLE_SET, 3);
    plan_aligned(cycle + 20, 8, 0);
    stream_go();
    stream_wait(1000);
    last_symbol = last_edge[g0 + 2];

    if (reset_offset < 0) begin
      while (irq !== 1'b1 && cycle < last_symbol + 400) begin
        @(posedge clk);
        #1;
      end
      irq_offset = cycle - last_symbol;
      irq_at_reset = 1'b0;
      if (irq !== 1'b1)
        fail("no idle flush seen at irq with IRQ_ENABLE bit 3");
      drain(1000);
      check_totals(0, 0, 1);
      reg_expect(A_IRQ_STATUS, 32'h8, "IRQ_STATUS after the idle flush");
      return;
    end

    // core reset at the chosen edge
    wait_edge(last_symbol + reset_offset);
    irq_at_reset = irq;
    rst_n = 1'b0;
    wait_clk(4);
    @(negedge clk);
    rst_n = 1'b1;
    wait_hclk(12);
    reg_expect(A_IRQ_STATUS, 0, $sformatf("IRQ_STATUS after a core reset %0d edges after the last symbol",
                                          reset_offset));
    for (int i = 0; i < 8; i++)
      reg_expect(A_CW_COUNT + 4 * i, 0, $sformatf("%s after a core reset %0d edges after the last symbol",
                                                  counter_names[i], reset_offset));
    reg_write(A_IRQ_ENABLE, 32'h1F);
    wait_hclk(4);
    if (irq !== 1'b0)
      fail($sformatf("irq high with every status bit enabled after a core reset %0d edges after the last symbol",
                     reset_offset));
  endtask

  // The sweep ends at the edge at which irq rose. irq follows IRQ_STATUS within 3 hclk
  // cycles and the status flop adds a clk cycle, so the 16 edges up to it hold the
  // cycle of the idle event whatever the hclk phase of a pass.
  task automatic reset_at_idle_flush();
    int irq_offset;
    int unused;
    logic irq_at_reset;
    string levels = "";
    idle_stream_rng = rng_state;
    idle_flush_pass(-1, irq_offset, irq_at_reset);
    $display("idle flush seen at irq %0d edges after the last symbol", irq_offset);
    for (int offset = irq_offset - IDLE_SWEEP + 1; offset <= irq_offset; offset++) begin
      idle_flush_pass(offset, unused, irq_at_reset);
      levels = {levels, irq_at_reset ? "1" : "0"};
    end
    $display("core reset swept from %0d to %0d edges after the last symbol, irq at each reset %s",
             irq_offset - IDLE_SWEEP + 1, irq_offset, levels);
  endtask

  task automatic run_reset_fabric();
    logic [31:0] data;
    bit refused;
    reg_write(A_QUAL_THR, 2);
    reg_write(A_IRQ_ENABLE, 32'h1);
    error_budget = 10;
    clean_percent = 30;
    special_uncorr_g = final_rev ? -1 : 10;
    stream_begin(0, 120);
    plan_aligned(cycle + 20, 8, 3);
    stream_go();
    wait_outputs(20);
    wait_hclk(8);
    if (!final_rev && irq !== 1'b1)
      fail("irq low after an uncorrectable codeword");

    // Fabric reset alone, during the data phase of a write. The bus is shared here, so
    // its ready is high when the bridge leaves reset, and the first transfer is taken
    // at once while the bridge is still in reset.
    bus_shared = 1'b1;
    ahb_post(1'b1, A_SKEW_LIMIT, 20, 3'd2);
    wait_hclk(4);
    #1;
    if (!request)
      fail("bench: the write finished before the fabric reset");
    hresetn = 1'b0;
    ahb_wait();
    if (!rsp_aborted)
      fail("bench: the write was not cut off by the fabric reset");
    wait_hclk(2);
    #2;
    if (hreadyout !== 1'b0 || hresp !== 1'b0 || hrdata !== 32'h0 || irq !== 1'b0)
      fail("AHB outputs or irq not held in the fabric reset");
    wait_hclk(20);

    // a write in the first cycle: it waits for the bridge, gets ERROR and has no effect
    expect_error(1'b1, A_SKEW_LIMIT, 3'd2, "write in the first hclk cycle after the fabric reset", 2, 25);
    $display("first transfer after the fabric reset: taken after %0d cycles, %s after %0d more",
             address_waits, rsp_error ? "ERROR" : "OKAY", ahb_waits);
    if (ahb_waits == 0)
      fail("first transfer after the fabric reset was answered without waiting");

    // the next write follows at once: ERROR leaves the value, OKAY must have written it
    ahb_post(1'b1, A_SKEW_LIMIT, 26, 3'd2);
    ahb_wait();
    refused = rsp_error;
    wait_hclk(10);
    reg_read(A_SKEW_LIMIT, data);
    if (!refused && data != 26)
      fail($sformatf("SKEW_LIMIT %0d after a write of 26 that got OKAY", data));
    if (refused && data != 48 && data != 20)
      fail($sformatf("SKEW_LIMIT %0d after an interrupted write and two refused ones", data));
    reg_write(A_SKEW_LIMIT, 30);
    wait_hclk(50);
    reg_expect(A_SKEW_LIMIT, 30, "SKEW_LIMIT (no replay after the fabric reset)");
    reg_expect(A_QUAL_THR, 2, "QUAL_THR held through the fabric reset");
    reg_expect(A_REVISION, revision_value, "REVISION after the fabric reset");
    if (!final_rev && irq !== 1'b1)
      fail("irq not restored after the fabric reset");

    // both resets together, with the bridge alone on the bus
    bus_shared = 1'b0;
    stream_wait(6000);
    drain(3000);
    check_totals(0, 0, -1);
    @(posedge hclk);
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_hclk(4);
    expect_error(1'b0, A_ID, 3'd2, "access in the first hclk cycle after both resets", 3);
    $display("first transfer after both resets: taken after %0d cycles, %s", address_waits,
             early_error ? "ERROR while its address was held" :
             $sformatf("%s after %0d more", rsp_error ? "ERROR" : "OKAY", ahb_waits));
    if (address_waits == 0)
      fail("first transfer after both resets was taken without waiting");
    wait_hclk(10);
    reg_expect(A_QUAL_THR, 1, "QUAL_THR after both resets");

    // test_mode: the fabric reset releases without its synchronizer delay
    @(negedge hclk);
    test_mode = 1'b1;
    wait_hclk(2);
    #1;
    hresetn = 1'b0;
    wait_hclk(4);
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (2) @(negedge hclk);
    if (hreadyout !== 1'b1)
      fail("hreadyout low two hclk edges after hresetn rose in test_mode");
    wait_hclk(4);
    test_mode = 1'b0;
    wait_hclk(10);
    reg_expect(A_ID, 32'h5253_4431, "ID after the fabric reset in test_mode");
  endtask

  // Vector runs: sections of codewords written by the case generator
  task automatic run_vectors(string file);
    int at = 0;
    int data_set = 0;
    for (int i = 0; i < VEC_BYTES; i++)
      vec[i] = 8'h00;
    $readmemh(file, vec);
    if (vec[0] != 8'h53) begin
      fail($sformatf("cannot read %s", file));
      return;
    end
    vector_mode = 1'b1;
    reg_write(A_IDLE_LIMIT, 0);
    while (vec[at] == 8'h53) begin
      int sets = vec[at + 3];
      logic [31:0] mask = {vec[at + 7], vec[at + 6], vec[at + 5], vec[at + 4]};
      if (data_set == 0)
        reg_write(A_DS_LEN, vec[at + 8]);
      reg_write(A_QUAL_THR, vec[at + 1]);
      reg_write(A_ERASE_LIMIT, vec[at + 2]);
      reg_write(A_TRACK_MASK, mask);
      for (int t = 0; t < track_count; t++)
        if (mask[t]) begin
          absent_from[t] = data_set * ds_len;
          absent_to[t] = (data_set + sets) * ds_len;
          absent_kind[t] = KIND_MASK;
        end
      vec_base = at + 16;
      stream_begin(data_set, sets * ds_len);
      plan_aligned(cycle + 20, 8, 2);
      stream_go();
      stream_wait(sets * ds_len * 16 + 2000);
      drain(3000);
      reset_plan();
      at = vec_base + 256 * sets * ds_len;
      data_set += sets;
    end
    if (vec[at] != 8'h45)
      fail($sformatf("%s does not end with its end marker", file));
    check_totals(0, 0, -1);
  endtask

  // Runs of slot corner cases, and of cases found by fault insertion
  `include "slot_runs.svh"
  `include "corner_runs.svh"
  `include "repair_runs.svh"

  // Main sequence

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("revision=%s", revision))
      revision = "base";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("error_lines=%d", error_lines));
    final_rev = (revision == "final" || revision == "fast");
    revision_value = (revision == "final") ? FINAL_REVISION : 32'h0;
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + test_name.len() * 32'h0001_0003 + 1);
    void'(rnd());

    gf_init();
    reset_plan();
    for (int g = 0; g < MAXG; g++) begin
      generated[g] = 1'b0;
      from_vector[g] = 1'b0;
      loose_extra[g] = 0;
      last_edge[g] = 0;
      delivered[g] = 0;
    end
    for (int t = 0; t < track_count; t++) begin
      erased_count[t] = 0;
      burst_first[t] = -1;
      track_done[t] = 1'b1;
      next_j[t] = 0;
      next_edge[t] = 0;
    end

    // encoder check on one codeword
    for (int i = 0; i < data_count; i++)
      cw_mem[0][i] = i * 7 + 3;
    encode(0);
    if (!syndromes_zero(0))
      fail("bench encoder gives nonzero syndromes");

    $display("run %s, revision %s, clk %0.3f ns", test_name, revision, clk_period);
    if (revision != "base" && !final_rev)
      fail($sformatf("unknown revision %s", revision));
    power_on();

    case (test_name)
      "workload": run_workload();
      "skew": run_skew();
      "rate": run_rate();
      "stall": run_stall();
      "datasets": run_datasets();
      "registers": run_registers();
      "reset_core": run_reset_core();
      "reset_fabric": run_reset_fabric();
      "decode": run_vectors("tests/cases/decode.hex");
      "ranking": run_vectors("tests/cases/ranking.hex");
      default: begin
        bit found;
        found = 1'b0;
        run_slot_case(test_name, found);
        if (!found)
          run_corner_case(test_name, found);
        if (!found)
          fail($sformatf("unknown test %s", test_name));
      end
    endcase

    if (latency_ref >= 0)
      check_revision();

    $display("%0d codewords out, %0d uncorrectable, %0d ranked, %0d with the latency checked",
             out_codewords, sum_uncorr, sum_ranked, latency_checked);
    if (latency_checked == 0 && test_name != "registers")
      fail("no codeword had its latency checked");
    finish_run();
  end

  initial begin
    #(1_000_000);
    $display("watchdog: run %s did not finish", test_name);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
