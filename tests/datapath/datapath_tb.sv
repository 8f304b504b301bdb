// Datapath smoke test through the whole top

`timescale 1ns/1ps

module datapath_tb;

  localparam real CLK_PERIOD = 7.518;
  localparam real HCLK_PERIOD = 10.0;
  localparam integer MAX_CW = 400;
  localparam integer DS_LEN = 128;

  reg          clk = 1'b0;
  reg          hclk = 1'b0;
  reg          rst_n = 1'b0;
  reg          hresetn = 1'b0;

  reg  [255:0] trk_sym = '0;
  reg  [31:0]  trk_valid = '0;
  reg  [31:0]  trk_dropout = '0;
  reg  [63:0]  trk_qual = {64{1'b1}};
  reg  [31:0]  trk_dss = '0;

  wire         out_valid;
  wire         out_first;
  wire         out_last;
  wire [63:0]  out_data;
  wire [19:0]  out_tag;
  wire [3:0]   out_ncorr;
  wire [6:0]   out_nerase;
  wire         out_uncorr;
  wire         out_ranked;

  reg          hsel = 1'b0;
  reg  [11:0]  haddr = '0;
  reg  [1:0]   htrans = '0;
  reg          hwrite = 1'b0;
  reg  [2:0]   hsize = 3'd2;
  reg  [31:0]  hwdata = '0;
  wire         hreadyout;
  wire [31:0]  hrdata;
  wire         hresp;
  wire         irq;
  wire [7:0]   scan_out;

  ondes_rsd dut (
    .trk_sym(trk_sym), .trk_valid(trk_valid), .trk_dropout(trk_dropout), .trk_qual(trk_qual), .trk_dss(trk_dss),
    .out_valid(out_valid), .out_first(out_first), .out_last(out_last), .out_data(out_data), .out_tag(out_tag),
    .out_ncorr(out_ncorr), .out_nerase(out_nerase), .out_uncorr(out_uncorr), .out_ranked(out_ranked),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize), .hwdata(hwdata), .hready(hreadyout),
    .hreadyout(hreadyout), .hrdata(hrdata), .hresp(hresp), .irq(irq),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'h00), .scan_out(scan_out),
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // GF(2^8) and the encoder
  function automatic [7:0] gf_mul(input [7:0] a, input [7:0] b);
    reg [7:0] p;
    reg [7:0] x;
    p = 0;
    x = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) p ^= x;
      x = {x[6:0], 1'b0} ^ (x[7] ? 8'h1d : 8'h00);
    end
    return p;
  endfunction

  reg [7:0] gen_poly [0:10];

  task automatic make_generator();
    reg [7:0] root;
    for (int i = 0; i <= 10; i++) gen_poly[i] = 0;
    gen_poly[0] = 1;
    root = 1;
    for (int r = 1; r <= 10; r++) begin
      root = gf_mul(root, 8'h02);
      for (int i = r; i >= 1; i--) gen_poly[i] = gen_poly[i - 1] ^ gf_mul(gen_poly[i], root);
      gen_poly[0] = gf_mul(gen_poly[0], root);
    end
  endtask

  // Codewords: position p holds the coefficient of x^(63-p)
  reg [7:0] code [0:MAX_CW-1][0:63];
  reg [7:0] recv [0:MAX_CW-1][0:63];
  reg       drop [0:MAX_CW-1][0:63];

  task automatic encode(input int n);
    reg [7:0] parity [0:9];
    reg [7:0] feedback;
    for (int i = 0; i < 10; i++) parity[i] = 0;
    for (int p = 0; p < 54; p++) begin
      code[n][p] = $urandom;
      feedback = code[n][p] ^ parity[9];
      for (int i = 9; i >= 1; i--) parity[i] = parity[i - 1] ^ gf_mul(feedback, gen_poly[i]);
      parity[0] = gf_mul(feedback, gen_poly[0]);
    end
    for (int i = 0; i < 10; i++) code[n][54 + i] = parity[9 - i];
  endtask

  // Track schedule
  int cycle = 0;
  int start_cycle [0:31];
  int spacing = 8;
  int stop_track = -1;
  int stop_at = 0;
  int num_cw = 64;
  int last_sample [0:MAX_CW-1];
  reg [19:0] expected_tag [0:MAX_CW-1];
  int expected_nerase = -1;
  int errors_per_cw = 2;
  int erasures_per_cw = 2;
  string test_name = "aligned";

  always @(posedge clk) cycle <= cycle + 1;

  task automatic prepare();
    make_generator();
    for (int n = 0; n < num_cw; n++) begin
      int pos;
      encode(n);
      last_sample[n] = 0;
      for (int p = 0; p < 64; p++) begin
        recv[n][p] = code[n][p];
        drop[n][p] = 0;
      end
      for (int e = 0; e < erasures_per_cw; e++) begin
        pos = $urandom_range(0, 63);
        drop[n][pos] = 1;
        recv[n][pos] = $urandom;
      end
      for (int e = 0; e < errors_per_cw; e++) begin
        pos = $urandom_range(0, 63);
        if (!drop[n][pos]) recv[n][pos] = recv[n][pos] ^ (8'd1 + $urandom_range(0, 254));
      end
    end
  endtask

  // Drive codewords first_cw to first_cw + count - 1 on one track, from its start cycle on,
  // one symbol every `spacing` cycles, with a data-set start every DS_LEN codewords.
  task automatic drive_track(input int t, input int first_cw, input int count);
    int m;
    m = 0;
    while (cycle < start_cycle[t]) @(negedge clk);
    while (m < 2 * count) begin
      int n;
      int p;
      n = m / 2;
      p = 2 * ((t + n) % 32) + (m % 2);
      if (t == stop_track && n >= stop_at) begin
        @(negedge clk);
        trk_valid[t] = 1'b0;
        m = 2 * count;
      end else begin
        @(negedge clk);
        trk_valid[t] = 1'b1;
        trk_sym[8 * t +: 8] = recv[first_cw + n][p];
        trk_dropout[t] = drop[first_cw + n][p];
        trk_dss[t] = (m % (2 * DS_LEN) == 0);
        if (m % 2 == 1 && last_sample[first_cw + n] < cycle + 1) last_sample[first_cw + n] = cycle + 1;
        @(negedge clk);
        trk_valid[t] = 1'b0;
        trk_dss[t] = 1'b0;
        repeat (spacing - 2) @(negedge clk);
        m++;
      end
    end
  endtask

  task automatic stream(input int first_cw, input int count);
    for (int t = 0; t < 32; t++) begin
      fork
        automatic int track = t;
        drive_track(track, first_cw, count);
      join_none
    end
    wait fork;
  endtask

  // AHB-Lite read
  task automatic ahb_read(input [11:0] address, output [31:0] value);
    @(posedge hclk);
    #1;
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 0;
    @(posedge hclk);
    #1;
    hsel = 0;
    htrans = 0;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    value = hrdata;
    if (hresp) begin
      $display("BENCH FAIL ahb read %h got ERROR", address);
      $finish;
    end
  endtask

  // AHB-Lite write
  task automatic ahb_write(input [11:0] address, input [31:0] value);
    @(posedge hclk);
    #1;
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1;
    @(posedge hclk);
    #1;
    hsel = 0;
    htrans = 0;
    hwrite = 0;
    hwdata = value;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    if (hresp) begin
      $display("BENCH FAIL ahb write %h got ERROR", address);
      $finish;
    end
  endtask

  // Output checker
  int received = 0;
  int failures = 0;
  int latency_min = 1000000;
  int latency_max = 0;
  int latency_last = 0;
  int word_index = 0;
  int current_n = 0;
  int uncorrectable = 0;
  int first_out_cycle [0:MAX_CW-1];

  always @(negedge clk) begin
    if (rst_n && hresetn && $isunknown({out_valid, out_first, out_last, out_data, out_tag, out_ncorr, out_nerase,
                                        out_uncorr, out_ranked, hreadyout, hresp, hrdata, irq, scan_out})) begin
      $display("BENCH FAIL unknown output after reset at cycle %0d", cycle);
      failures++;
    end
    if (out_valid) begin
      if (out_first) begin
        int latency;
        current_n = received;
        if (out_tag !== expected_tag[received]) begin
          $display("BENCH FAIL codeword %0d tag %h expected %h", received, out_tag, expected_tag[received]);
          failures++;
        end
        word_index = 0;
        first_out_cycle[current_n] = cycle;
        latency = cycle - last_sample[current_n];
        latency_last = latency;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
      end
      if (out_tag !== expected_tag[current_n]) begin
        $display("BENCH FAIL tag changed inside codeword %0d", current_n);
        failures++;
      end
      if (out_last) begin
        if (word_index != 6) begin
          $display("BENCH FAIL codeword %0d last at word %0d", current_n, word_index);
          failures++;
        end
        if (out_uncorr) uncorrectable++;
        if (expected_nerase >= 0 && out_nerase != expected_nerase) begin
          $display("BENCH FAIL codeword %0d nerase %0d expected %0d", current_n, out_nerase, expected_nerase);
          failures++;
        end
        received++;
      end
      for (int i = 0; i < 8; i++) begin
        int p;
        p = 8 * word_index + i;
        if (p < 54 && !out_uncorr && out_data[8 * i +: 8] !== code[current_n][p]) begin
          $display("BENCH FAIL codeword %0d position %0d got %h expected %h", current_n, p, out_data[8 * i +: 8], code[current_n][p]);
          failures++;
        end
      end
      word_index++;
    end else if (out_data !== 64'd0 || out_last || out_first || out_tag !== 20'd0) begin
      $display("BENCH FAIL outputs not zero without out_valid");
      failures++;
    end
  end

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin end
    for (int t = 0; t < 32; t++) start_cycle[t] = 40;
    if (test_name == "skew_up") begin
      for (int t = 0; t < 32; t++) start_cycle[t] = 40 + 16 * t;
    end else if (test_name == "skew_down") begin
      for (int t = 0; t < 32; t++) start_cycle[t] = 40 + 16 * (31 - t);
    end else if (test_name == "random") begin
      for (int t = 0; t < 32; t++) start_cycle[t] = 40 + $urandom_range(0, 300);
    end else if (test_name == "slow") begin
      spacing = 12;
    end else if (test_name == "stall") begin
      num_cw = 300;
      stop_track = 9;
      stop_at = 30;
      errors_per_cw = 1;
    end else if (test_name == "mask") begin
      erasures_per_cw = 0;
      expected_nerase = 2;
    end else if (test_name == "flush" || test_name == "flush_edge") begin
      num_cw = 80;
    end else if (test_name == "clean") begin
      errors_per_cw = 0;
      erasures_per_cw = 0;
    end
    prepare();
    for (int n = 0; n < num_cw; n++) expected_tag[n] = {8'(n / DS_LEN), 12'(n % DS_LEN)};
    if (test_name == "flush" || test_name == "flush_edge") begin
      for (int n = num_cw / 2; n < num_cw; n++) expected_tag[n] = {8'd1, 12'(n - num_cw / 2)};
    end
    repeat (5) @(posedge clk);
    rst_n = 1;
    hresetn = 1;
    repeat (20) @(posedge hclk);
    if (test_name == "mask") begin
      ahb_write(12'h018, 32'h0000_0020);
    end
    if (test_name == "flush") begin
      reg [31:0] pending;
      ahb_write(12'h010, 32'd4);
      fork
        begin
          stream(0, num_cw / 2);
          while (received < num_cw / 2) @(negedge clk);
          repeat (200) @(negedge clk);
          ahb_read(12'h020, pending);
          if (pending !== 32'hffff_ffff) begin
            $display("BENCH FAIL TRACK_PENDING %h after the idle flush", pending);
            failures++;
          end
          ahb_read(12'h05c, pending);
          if (pending !== 32'd1) begin
            $display("BENCH FAIL IDLE_COUNT %0d after the idle flush", pending);
            failures++;
          end
          for (int t = 0; t < 32; t++) start_cycle[t] = cycle + 10;
          stream(num_cw / 2, num_cw - num_cw / 2);
        end
      join_none
    end else if (test_name == "flush_edge") begin
      ahb_write(12'h010, 32'd4);
      fork
        begin
          stream(0, num_cw / 2);

          // Tracks 0 to 15 start the next read in the cycle in which the flush drops the
          // track bases, and tracks 16 to 31 follow 20 codewords later.
          while (!dut.u_slot.flush_drained) @(negedge clk);
          for (int t = 0; t < 32; t++) start_cycle[t] = (t < 16) ? cycle : cycle + 320;
          stream(num_cw / 2, num_cw - num_cw / 2);
        end
      join_none
    end else begin
      fork
        stream(0, num_cw);
      join_none
    end
    fork
      begin
        while (received < num_cw) @(negedge clk);
      end
      begin
        repeat (num_cw * 16 * 3 + 8000) @(negedge clk);
        $display("BENCH FAIL watchdog, %0d of %0d codewords", received, num_cw);
        failures++;
      end
    join_any
    $display("codewords %0d uncorrectable %0d latency %0d to %0d, last %0d", received, uncorrectable, latency_min, latency_max, latency_last);
    if (latency_last != latency_min) begin
      $display("BENCH FAIL latency did not return to %0d", latency_min);
      failures++;
    end
    if (test_name != "stall" && latency_min != latency_max) begin
      $display("BENCH FAIL latency not fixed");
      failures++;
    end
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
