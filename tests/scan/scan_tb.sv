// Scan shift through all eight chains of the gate-level netlist
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int CORE_CHAINS = 7;
  localparam int MARGIN = 64;
  localparam int MAX_BITS = 4096;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  // Shift clocks at 20 ns, with hclk a quarter period behind because the clocks are unrelated
  always #10 clk = ~clk;
  initial begin
    #5;
    forever #10 hclk = ~hclk;
  end

  wire        hreadyout;
  wire [31:0] hrdata;
  wire        hresp;
  wire        irq;
  wire        out_valid;
  wire        out_first;
  wire        out_last;
  wire [63:0] out_data;
  wire [19:0] out_tag;
  wire [3:0]  out_ncorr;
  wire [6:0]  out_nerase;
  wire        out_uncorr;
  wire        out_ranked;

  ondes_rsd dut (
    .clk(clk),
    .rst_n(1'b1),
    .hclk(hclk),
    .hresetn(1'b1),
    .trk_sym(256'd0),
    .trk_valid(32'd0),
    .trk_dropout(32'd0),
    .trk_qual(64'd0),
    .trk_dss(32'd0),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_last(out_last),
    .out_data(out_data),
    .out_tag(out_tag),
    .out_ncorr(out_ncorr),
    .out_nerase(out_nerase),
    .out_uncorr(out_uncorr),
    .out_ranked(out_ranked),
    .hsel(1'b0),
    .haddr(12'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd0),
    .hwdata(32'd0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .irq(irq),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int invert [CHAINS];
  int bits [CHAINS];
  bit pattern [CHAINS][MAX_BITS];
  int errors [CHAINS];
  int compared [CHAINS];
  int done_chains = 0;
  int longest = 0;

  // Alternating bits, a lone one walking in zeros, then a 16-bit LFSR seeded per chain
  function automatic void make_pattern(int chain);
    logic [15:0] lfsr;
    lfsr = 16'hace1 ^ (16'h1111 * (chain + 1));
    for (int i = 0; i < bits[chain]; i++) begin
      if (i < 32)
        pattern[chain][i] = i[0];
      else if (i < 64)
        pattern[chain][i] = (i == 40);
      else begin
        pattern[chain][i] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endfunction

  // One chain: at each falling edge, sample scan_out, then present the next bit
  task automatic shift(int chain);
    for (int cycle = 0; cycle < length[chain] + bits[chain]; cycle++) begin
      if (chain < CORE_CHAINS)
        @(negedge clk);
      else
        @(negedge hclk);
      if (cycle >= length[chain]) begin
        logic expected;
        expected = pattern[chain][cycle - length[chain]] ^ invert[chain][0];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 4)
            $display("chain %0d: bit %0d out as %b, expected %b", chain, cycle - length[chain], scan_out[chain], expected);
          errors[chain]++;
        end
      end
      scan_in[chain] = cycle < bits[chain] ? pattern[chain][cycle] : 1'b0;
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]))
        $fatal(1, "no +chain_length_%0d", chain);
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), invert[chain]))
        invert[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits[chain] = longest + MARGIN;
      if (bits[chain] > MAX_BITS)
        $fatal(1, "chain %0d needs %0d bits, more than %0d", chain, bits[chain], MAX_BITS);
      make_pattern(chain);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        begin
          shift(index);
          done_chains++;
        end
      join_none
    end
    wait (done_chains == CHAINS);

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: length %0d, %0d bits compared, %0d wrong", chain, length[chain], compared[chain], errors[chain]);
    for (int chain = 0; chain < CHAINS; chain++)
      if (errors[chain] != 0)
        $error("chain %0d does not shift through %0d flops", chain, length[chain]);
    if (errors.sum() == 0)
      $display("SCAN PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $fatal(1, "scan shift did not finish");
  end

endmodule
