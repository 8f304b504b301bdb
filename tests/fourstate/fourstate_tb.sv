// Four-state run of the RTL: no control output or register unknown once the resets have acted
`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_HALF = 3.759;
  localparam real HCLK_HALF = 5.0;
  localparam int TRACKS = 32;
  localparam int CODEWORDS = 3;
  localparam logic [31:0] ID_VALUE = 32'h52534431;

  // Every register, memory word and input starts unknown
  reg clk;
  reg hclk;
  reg rst_n;
  reg hresetn;
  reg [255:0] trk_sym;
  reg [31:0] trk_valid;
  reg [31:0] trk_dropout;
  reg [63:0] trk_qual;
  reg [31:0] trk_dss;
  reg hsel;
  reg [11:0] haddr;
  reg [1:0] htrans;
  reg hwrite;
  reg [2:0] hsize;
  reg [31:0] hwdata;

  wire        out_valid;
  wire        out_first;
  wire        out_last;
  wire [63:0] out_data;
  wire [19:0] out_tag;
  wire [3:0]  out_ncorr;
  wire [6:0]  out_nerase;
  wire        out_uncorr;
  wire        out_ranked;
  wire        hreadyout;
  wire [31:0] hrdata;
  wire        hresp;
  wire        irq;
  wire [7:0]  scan_out;

  ondes_rsd dut (
    .trk_sym(trk_sym),
    .trk_valid(trk_valid),
    .trk_dropout(trk_dropout),
    .trk_qual(trk_qual),
    .trk_dss(trk_dss),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_last(out_last),
    .out_data(out_data),
    .out_tag(out_tag),
    .out_ncorr(out_ncorr),
    .out_nerase(out_nerase),
    .out_uncorr(out_uncorr),
    .out_ranked(out_ranked),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn)
  );

  // Clocks start after a quiet interval, so the first edges meet unknown state
  initial begin
    #20;
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    #23;
    hclk = 1'b0;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // Checks, armed once both resets have been low for a few cycles
  bit armed = 0;
  int failures = 0;
  int words = 0;
  int firsts = 0;
  int lasts = 0;

  task automatic fail(string what);
    if (failures < 10)
      $display("%t: %s", $realtime, what);
    failures++;
  endtask

  always @(negedge clk) begin
    if (armed) begin
      if ($isunknown({out_valid, out_first, out_last, out_uncorr, out_ranked}))
        fail($sformatf("control output unknown: valid %b first %b last %b uncorr %b ranked %b",
                       out_valid, out_first, out_last, out_uncorr, out_ranked));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out unknown: %b", scan_out));
      if (out_valid === 1'b0 && {out_first, out_last, out_data, out_tag, out_ncorr, out_nerase, out_uncorr, out_ranked} !== '0)
        fail($sformatf("out_* not 0 while out_valid is low: data %h tag %h ncorr %h nerase %h",
                       out_data, out_tag, out_ncorr, out_nerase));
      if (out_valid === 1'b1) begin
        if ($isunknown({out_data, out_tag, out_ncorr, out_nerase}))
          fail($sformatf("output word unknown: data %h tag %h ncorr %h nerase %h", out_data, out_tag, out_ncorr, out_nerase));
        words++;
        firsts += out_first;
        lasts += out_last;
        if (out_last)
          $display("%t: codeword %h: uncorr %b ncorr %0d nerase %0d", $realtime, out_tag, out_uncorr, out_ncorr, out_nerase);
      end
    end
  end

  always @(negedge hclk) begin
    if (armed && $isunknown({hreadyout, hresp, irq}))
      fail($sformatf("bus output unknown: hreadyout %b hresp %b irq %b", hreadyout, hresp, irq));
  end

  // Track stimulus: every track delivers one symbol every 8 cycles from a data-set start.
  // Codeword 0 is all zero, codeword 1 has one wrong symbol and codeword 2 is random.
  task automatic send_symbols();
    for (int m = 0; m < 2 * CODEWORDS; m++) begin
      @(negedge clk);
      for (int t = 0; t < TRACKS; t++) begin
        trk_sym[8*t +: 8] = m < 2 ? 8'h00 : m < 4 ? (t == 3 && m == 2 ? 8'h5a : 8'h00) : 8'($urandom);
        trk_dss[t] = (m == 0);
        trk_qual[2*t +: 2] = 2'd3;
      end
      trk_valid = '1;
      trk_dropout = '0;
      @(negedge clk);
      trk_valid = '0;
      trk_dss = '0;
      repeat (6) @(negedge clk);
    end
  endtask

  // One AHB read: address phase, then wait for the data phase to end
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    hsize = 3'd2;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    data = hrdata;
    error = hresp;
  endtask

  int registers_read = 0;

  // One register read: OKAY and every bit known, and the reset value where it is compared
  task automatic read_register(input logic [11:0] address, input string name, input logic [31:0] reset_value,
                               input bit compare);
    logic [31:0] data;
    logic error;

    ahb_read(address, data, error);
    registers_read++;
    if (error !== 1'b0)
      fail($sformatf("register %s at %h gave hresp %b, expected OKAY", name, address, error));
    if ($isunknown(data))
      fail($sformatf("register %s reads unknown: %h", name, data));
    else if (compare && data !== reset_value)
      fail($sformatf("register %s reads %h, reset value %h", name, data, reset_value));
  endtask

  // Every register of the table. REVISION differs between revisions, so only its bits are
  // checked for being known.
  task automatic read_registers(input bit after_reset);
    registers_read = 0;
    read_register(12'h000, "ID", ID_VALUE, 1'b1);
    read_register(12'h004, "QUAL_THR", 32'd1, after_reset);
    read_register(12'h008, "SKEW_LIMIT", 32'd48, after_reset);
    read_register(12'h00C, "DS_LEN", 32'd128, after_reset);
    read_register(12'h010, "IDLE_LIMIT", 32'd64, after_reset);
    read_register(12'h014, "ERASE_LIMIT", 32'd8, after_reset);
    read_register(12'h018, "TRACK_MASK", 32'd0, after_reset);
    read_register(12'h01C, "TRACK_ABSENT", 32'd0, after_reset);
    read_register(12'h020, "TRACK_PENDING", '1, after_reset);
    read_register(12'h024, "IRQ_STATUS", 32'd0, after_reset);
    read_register(12'h028, "IRQ_ENABLE", 32'd0, after_reset);
    read_register(12'h038, "REVISION", 32'd0, 1'b0);
    read_register(12'h040, "CW_COUNT", 32'd0, after_reset);
    read_register(12'h044, "UNCORR_COUNT", 32'd0, after_reset);
    read_register(12'h048, "CORR_COUNT", 32'd0, after_reset);
    read_register(12'h04C, "ERASE_COUNT", 32'd0, after_reset);
    read_register(12'h050, "RANKED_COUNT", 32'd0, after_reset);
    read_register(12'h054, "DROP_COUNT", 32'd0, after_reset);
    read_register(12'h058, "SKEW_COUNT", 32'd0, after_reset);
    read_register(12'h05C, "IDLE_COUNT", 32'd0, after_reset);
    for (int t = 0; t < TRACKS; t++)
      read_register(12'h080 + 12'(4 * t), $sformatf("TRK_ERASED[%0d]", t), 32'd0, after_reset);
    $display("%0d registers read %s", registers_read, after_reset ? "after the resets" : "at the end");
  endtask

  initial begin
    // A simulator that starts from known values would make this run meaningless
    #0.5;
    if (!$isunknown(out_valid))
      fail("out_valid is known before any reset, so the run is not four-state");
    #0.5;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trk_valid = '0;
    trk_dss = '0;
    trk_dropout = '0;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    repeat (4) @(posedge clk);
    repeat (2) @(posedge hclk);
    armed = 1;

    repeat (4) @(posedge clk);
    #1.3 rst_n = 1'b1;
    repeat (3) @(posedge hclk);
    #2.1 hresetn = 1'b1;

    // The bridge is ready at most 10 hclk cycles after the later reset, so every read from
    // here on must get OKAY
    repeat (20) @(posedge hclk);
    read_registers(1'b1);

    send_symbols();
    repeat (200) @(posedge clk);
    read_registers(1'b0);

    $display("%0d output words, %0d first, %0d last", words, firsts, lasts);
    if (firsts != CODEWORDS || lasts != CODEWORDS || words != 7 * CODEWORDS)
      fail($sformatf("expected %0d codewords of 7 words", CODEWORDS));
    if (failures != 0)
      $error("%0d four-state failures", failures);
    else
      $display("FOURSTATE PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $fatal(1, "four-state run did not finish");
  end

endmodule
