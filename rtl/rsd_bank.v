// One codeword buffer bank: the SRAM, its read-address flops and its read-data capture flops

module rsd_bank (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        wr_en,
  input  wire [7:0]  wr_addr,
  input  wire [14:0] wr_word,

  input  wire        rd_en,
  input  wire [7:0]  rd_addr,
  output reg  [14:0] rd_word
);

  wire [15:0] ram_dout_b;
  wire        bank_clk;

  reg         rd_en_q;
  reg         rd_capture;
  reg  [7:0]  rd_addr_q;

  // Read control
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q <= 1'b0;
      rd_capture <= 1'b0;
    end else begin
      rd_en_q <= rd_en;
      rd_capture <= rd_en_q;
    end
  end

  rsd_clock_gate u_gate (
    .clk(clk),
    .enable(rd_en | rd_capture),
    .scan_en(scan_en),
    .gated_clk(bank_clk)
  );

  always @(posedge bank_clk) begin
    rd_addr_q <= rd_addr;
  end

  // The capture flop takes B_DOUT with no logic in between, because the access leaves
  // only about 1.2 ns of the cycle. It also ticks on the address enable and then takes
  // the unchanged output of the previous read, which nothing uses.
  always @(posedge bank_clk) begin
    rd_word <= ram_dout_b[14:0];
  end

  // Port A writes, port B reads; BIST tied off
  RM_IHPSG13_2P_256x16_c2_bm_bist u_ram (
    .A_CLK(clk),
    .A_MEN(wr_en),
    .A_WEN(wr_en),
    .A_REN(1'b0),
    .A_ADDR(wr_addr),
    .A_DIN({1'b0, wr_word}),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM(16'hffff),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'h00),
    .A_BIST_DIN(16'h0000),
    .A_BIST_BM(16'h0000),
    .B_CLK(clk),
    .B_MEN(rd_en_q),
    .B_WEN(1'b0),
    .B_REN(rd_en_q),
    .B_ADDR(rd_addr_q),
    .B_DIN(16'h0000),
    .B_DLY(1'b1),
    .B_DOUT(ram_dout_b),
    .B_BM(16'hffff),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'h00),
    .B_BIST_DIN(16'h0000),
    .B_BIST_BM(16'h0000)
  );

endmodule
