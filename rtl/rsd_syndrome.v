// Read side of the buffer: takes the 16 bank words of each read, rotates them into
// position order and zeroes the positions of absent tracks and stale laps. Pass-1 reads
// feed the syndromes S1 to S10 (Horner over the four reads, constant multipliers) and the
// 3-bit class of each position; pass-2 reads go to rsd_out with the same zero-forcing.

module rsd_syndrome (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // Capture flops of the 16 banks, bank b in bits 15b+14..15b
  input  wire [239:0] bank_word,

  // Read descriptor
  input  wire         desc_valid,
  input  wire         desc_pass2,
  input  wire         desc_first,
  input  wire         desc_last,
  input  wire [2:0]   desc_rot,
  input  wire [1:0]   desc_lap,
  input  wire [7:0]   desc_absent,

  // To the solver
  output reg          synd_valid,
  output reg  [79:0]  synd,
  output reg  [191:0] cls,

  // To rsd_out
  output reg  [127:0] pass2_data
);

  // GF(2^8), p(x) = x^8 + x^4 + x^3 + x^2 + 1
  function [7:0] gf_mul;
    input [7:0] a;
    input [7:0] b;
    integer i;
    reg [7:0] product;
    reg [7:0] shifted;
    begin
      product = 8'd0;
      shifted = a;
      for (i = 0; i < 8; i = i + 1) begin
        if (b[i]) begin
          product = product ^ shifted;
        end
        shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
      end
      gf_mul = product;
    end
  endfunction

  function [7:0] alpha_pow;
    input integer exponent;
    integer i;
    begin
      alpha_pow = 8'd1;
      for (i = 0; i < exponent % 255; i = i + 1) begin
        alpha_pow = gf_mul(alpha_pow, 8'h02);
      end
    end
  endfunction

  // Transfer from the banks
  reg  [239:0] xfer_word;
  reg          xfer_valid;
  reg          xfer_pass2;
  reg          xfer_first;
  reg          xfer_last;
  reg  [2:0]   xfer_rot;
  reg  [1:0]   xfer_lap;
  reg  [7:0]   xfer_absent;
  wire         xfer_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_valid <= 1'b0;
    end else begin
      xfer_valid <= desc_valid;
    end
  end

  rsd_clock_gate u_xfer_gate (
    .clk(clk),
    .enable(desc_valid),
    .scan_en(scan_en),
    .gated_clk(xfer_clk)
  );

  always @(posedge xfer_clk) begin
    xfer_word <= bank_word;
    xfer_pass2 <= desc_pass2;
    xfer_first <= desc_first;
    xfer_last <= desc_last;
    xfer_rot <= desc_rot;
    xfer_lap <= desc_lap;
    xfer_absent <= desc_absent;
  end

  // Stale laps, then rotate into position order and zero-force. Bank b holds position
  // (b + 2n) mod 16 of the read, so lane i takes bank (i - 2n) mod 16.
  reg  [223:0] bank_marked;
  integer bank;

  always @(*) begin
    for (bank = 0; bank < 16; bank = bank + 1) begin
      bank_marked[14 * bank +: 14] = {xfer_word[15 * bank + 13 +: 2] != xfer_lap, xfer_word[15 * bank +: 13]};
    end
  end

  wire [447:0] marked_doubled = {bank_marked, bank_marked};
  wire [223:0] lane_word = marked_doubled[448 - 28 * xfer_rot - 1 -: 224];

  reg  [127:0] lane_sym;
  reg  [47:0]  lane_cls;
  integer lane;

  always @(*) begin
    for (lane = 0; lane < 16; lane = lane + 1) begin : lane_loop
      reg [13:0] word;
      reg        zero;
      word = lane_word[14 * lane +: 14];
      zero = xfer_absent[lane / 2] | word[13];
      lane_sym[8 * lane +: 8] = zero ? 8'd0 : word[7:0];
      if (zero | word[12]) begin
        lane_cls[3 * lane +: 3] = 3'd7;
      end else if (word[11]) begin
        lane_cls[3 * lane +: 3] = 3'd6;
      end else if (word[8]) begin
        lane_cls[3 * lane +: 3] = 3'd5 - {1'b0, word[10:9]};
      end else begin
        lane_cls[3 * lane +: 3] = 3'd0;
      end
    end
  end

  // Pass-1 and pass-2 registers
  reg  [127:0] pass1_sym;
  reg  [47:0]  pass1_cls;
  reg          pass1_valid;
  reg          pass1_first;
  reg          pass1_last;
  wire         pass1_clk;
  wire         pass2_clk;

  wire         pass1_load = xfer_valid & ~xfer_pass2;
  wire         pass2_load = xfer_valid & xfer_pass2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass1_valid <= 1'b0;
    end else begin
      pass1_valid <= pass1_load;
    end
  end

  rsd_clock_gate u_pass1_gate (
    .clk(clk),
    .enable(pass1_load),
    .scan_en(scan_en),
    .gated_clk(pass1_clk)
  );

  always @(posedge pass1_clk) begin
    pass1_sym <= lane_sym;
    pass1_cls <= lane_cls;
    pass1_first <= xfer_first;
    pass1_last <= xfer_last;
  end

  rsd_clock_gate u_pass2_gate (
    .clk(clk),
    .enable(pass2_load),
    .scan_en(scan_en),
    .gated_clk(pass2_clk)
  );

  always @(posedge pass2_clk) begin
    pass2_data <= lane_sym;
  end

  // Syndromes: S_j = sum over the reads q of alpha^(16j(3-q)) times the partial sum of
  // sym_i alpha^(j(15-i)) over the 16 lanes of read q.
  wire [79:0] synd_next;
  wire        accumulate_clk;

  genvar j;
  genvar i;
  generate
    for (j = 1; j <= 10; j = j + 1) begin : gen_synd
      localparam [7:0] READ_STEP = alpha_pow(16 * j);
      wire [7:0] term [0:15];
      for (i = 0; i < 16; i = i + 1) begin : gen_term
        localparam [7:0] LANE_COEF = alpha_pow(j * (15 - i));
        assign term[i] = gf_mul(pass1_sym[8 * i +: 8], LANE_COEF);
      end
      wire [7:0] partial = ((term[0] ^ term[1]) ^ (term[2] ^ term[3])) ^ ((term[4] ^ term[5]) ^ (term[6] ^ term[7]))
                         ^ ((term[8] ^ term[9]) ^ (term[10] ^ term[11])) ^ ((term[12] ^ term[13]) ^ (term[14] ^ term[15]));
      wire [7:0] carried = gf_mul(synd[8 * (j - 1) +: 8], READ_STEP);
      assign synd_next[8 * (j - 1) +: 8] = pass1_first ? partial : (carried ^ partial);
    end
  endgenerate

  rsd_clock_gate u_accumulate_gate (
    .clk(clk),
    .enable(pass1_valid),
    .scan_en(scan_en),
    .gated_clk(accumulate_clk)
  );

  always @(posedge accumulate_clk) begin
    synd <= synd_next;
    cls <= {pass1_cls, cls[191:48]};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synd_valid <= 1'b0;
    end else begin
      synd_valid <= pass1_valid & pass1_last;
    end
  end

endmodule
