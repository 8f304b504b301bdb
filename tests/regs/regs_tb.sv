// Register file unit test: a write to REVISION (0x038) must change no other register
`timescale 1ns/1ps

module regs_tb;

  localparam real CLK_PERIOD = 7.518;
  localparam logic [31:0] ID_VALUE = 32'h5253_4431;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0728;
  localparam logic [9:0] REVISION_WORD = 10'h00E;
  localparam logic [31:0] ABSENT_PATTERN = 32'h0000_8421;
  localparam logic [31:0] PENDING_PATTERN = 32'hF0F0_0F0F;

  // Values written to REVISION
  localparam int PATTERNS = 8;
  localparam logic [31:0] PATTERN [PATTERNS] = '{
    32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A,
    32'h0000_0728, 32'hFFFF_F8D7, 32'h0000_FFFF, 32'hFFFF_0000
  };

  reg          clk = 1'b0;
  reg          rst_core_n = 1'b0;

  reg          reg_req = 1'b0;
  reg          reg_write = 1'b0;
  reg  [9:0]   reg_addr = '0;
  reg  [31:0]  reg_wdata = '0;
  wire [31:0]  reg_rdata;

  wire [1:0]   cfg_qual_thr;
  wire [5:0]   cfg_skew_limit;
  wire [11:0]  cfg_ds_len;
  wire [15:0]  cfg_idle_limit;
  wire [3:0]   cfg_erase_limit;
  wire [31:0]  cfg_track_mask;

  reg  [31:0]  ev_track_erased = '0;
  reg  [5:0]   ev_drop = '0;
  reg          ev_skew = 1'b0;
  reg          ev_idle = 1'b0;
  reg          ev_cw = 1'b0;
  reg          ev_uncorr = 1'b0;
  reg          ev_ranked = 1'b0;
  reg  [3:0]   ev_ncorr = '0;
  reg  [6:0]   ev_nerase = '0;
  wire         irq_core;

  rsd_regs dut (
    .clk(clk), .rst_core_n(rst_core_n),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_rdata(reg_rdata),
    .cfg_qual_thr(cfg_qual_thr), .cfg_skew_limit(cfg_skew_limit), .cfg_ds_len(cfg_ds_len),
    .cfg_idle_limit(cfg_idle_limit), .cfg_erase_limit(cfg_erase_limit), .cfg_track_mask(cfg_track_mask),
    .st_track_absent(ABSENT_PATTERN), .st_track_pending(PENDING_PATTERN),
    .ev_track_erased(ev_track_erased), .ev_drop(ev_drop), .ev_skew(ev_skew), .ev_idle(ev_idle),
    .ev_cw(ev_cw), .ev_uncorr(ev_uncorr), .ev_ranked(ev_ranked), .ev_ncorr(ev_ncorr), .ev_nerase(ev_nerase),
    .irq_core(irq_core)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Expected state
  logic [1:0]  qual_thr;
  logic [5:0]  skew_limit;
  logic [11:0] ds_len;
  logic [15:0] idle_limit;
  logic [3:0]  erase_limit;
  logic [31:0] track_mask;
  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic        irq_expected;
  logic [31:0] counter [8];
  logic [15:0] erased [32];

  string phase;
  int errors = 0;
  int reads = 0;

  localparam string COUNTER_NAME [8] = '{
    "CW_COUNT", "UNCORR_COUNT", "CORR_COUNT", "ERASE_COUNT",
    "RANKED_COUNT", "DROP_COUNT", "SKEW_COUNT", "IDLE_COUNT"
  };

  function automatic string register_name(input logic [9:0] word);
    case ({word, 2'b00})
      12'h000: return "ID";
      12'h004: return "QUAL_THR";
      12'h008: return "SKEW_LIMIT";
      12'h00C: return "DS_LEN";
      12'h010: return "IDLE_LIMIT";
      12'h014: return "ERASE_LIMIT";
      12'h018: return "TRACK_MASK";
      12'h01C: return "TRACK_ABSENT";
      12'h020: return "TRACK_PENDING";
      12'h024: return "IRQ_STATUS";
      12'h028: return "IRQ_ENABLE";
      12'h038: return "REVISION";
      default: begin
        if (word[9:3] == 7'd2) return COUNTER_NAME[word[2:0]];
        if (word[9:5] == 5'd1) return $sformatf("TRK_ERASED[%0d]", word[4:0]);
        return "unmapped word";
      end
    endcase
  endfunction

  function automatic logic [31:0] expected_read(input logic [9:0] word);
    case ({word, 2'b00})
      12'h000: return ID_VALUE;
      12'h004: return {30'd0, qual_thr};
      12'h008: return {26'd0, skew_limit};
      12'h00C: return {20'd0, ds_len};
      12'h010: return {16'd0, idle_limit};
      12'h014: return {28'd0, erase_limit};
      12'h018: return track_mask;
      12'h01C: return ABSENT_PATTERN;
      12'h020: return PENDING_PATTERN;
      12'h024: return {27'd0, irq_status};
      12'h028: return {27'd0, irq_enable};
      12'h038: return REVISION_VALUE;
      default: begin
        if (word[9:3] == 7'd2) return counter[word[2:0]];
        if (word[9:5] == 5'd1) return {16'd0, erased[word[4:0]]};
        return 32'd0;
      end
    endcase
  endfunction

  function automatic logic [31:0] add_saturate(input logic [31:0] base, input logic [6:0] increment);
    logic [32:0] sum;
    sum = {1'b0, base} + increment;
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  task automatic model_reset();
    qual_thr = 2'd1;
    skew_limit = 6'd48;
    ds_len = 12'd128;
    idle_limit = 16'd64;
    erase_limit = 4'd8;
    track_mask = '0;
    irq_status = '0;
    irq_enable = '0;
    irq_expected = 1'b0;
    foreach (counter[i]) counter[i] = '0;
    foreach (erased[t]) erased[t] = '0;
  endtask

  // Model of one clk edge (Ondes-RSD interface, section Registers)
  task automatic model_edge();
    logic [4:0] clear;
    logic [4:0] events;
    logic [9:0] word;

    irq_expected = |(irq_status & irq_enable);
    clear = '0;
    word = reg_addr;

    if (reg_req && reg_write) begin
      case ({word, 2'b00})
        12'h004: qual_thr = reg_wdata[1:0];
        12'h008: skew_limit = reg_wdata[5:0] > 6'd56 ? 6'd56 : reg_wdata[5:0] < 6'd8 ? 6'd8 : reg_wdata[5:0];
        12'h00C: ds_len = reg_wdata[11:0] == 12'd0 ? 12'd1 : reg_wdata[11:0];
        12'h010: idle_limit = reg_wdata[15:0];
        12'h014: erase_limit = reg_wdata[3:0] > 4'd10 ? 4'd10 : reg_wdata[3:0];
        12'h018: track_mask = reg_wdata;
        12'h024: clear = reg_wdata[4:0];
        12'h028: irq_enable = reg_wdata[4:0];
        default: begin
          if (word[9:3] == 7'd2) counter[word[2:0]] = reg_wdata;
          if (word[9:5] == 5'd1) erased[word[4:0]] = reg_wdata[15:0];
        end
      endcase
    end

    events = {ev_cw & ev_ranked, ev_idle, ev_skew, ev_drop != 6'd0, ev_cw & ev_uncorr};
    irq_status = (irq_status & ~clear) | events;

    counter[0] = add_saturate(counter[0], {6'd0, ev_cw});
    counter[1] = add_saturate(counter[1], {6'd0, ev_cw & ev_uncorr});
    counter[2] = add_saturate(counter[2], ev_cw ? {3'd0, ev_ncorr} : 7'd0);
    counter[3] = add_saturate(counter[3], ev_cw ? ev_nerase : 7'd0);
    counter[4] = add_saturate(counter[4], {6'd0, ev_cw & ev_ranked});
    counter[5] = add_saturate(counter[5], {1'b0, ev_drop});
    counter[6] = add_saturate(counter[6], {6'd0, ev_skew});
    counter[7] = add_saturate(counter[7], {6'd0, ev_idle});
    foreach (erased[t]) begin
      if (ev_track_erased[t] && erased[t] != 16'hFFFF) erased[t] = erased[t] + 16'd1;
    end
  endtask

  // One clk cycle, inputs cleared at the falling edge
  task automatic tick();
    @(posedge clk);
    model_edge();
    @(negedge clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    ev_track_erased = '0;
    ev_drop = '0;
    ev_skew = 1'b0;
    ev_idle = 1'b0;
    ev_cw = 1'b0;
    ev_uncorr = 1'b0;
    ev_ranked = 1'b0;
    ev_ncorr = '0;
    ev_nerase = '0;
  endtask

  task automatic set_write(input logic [9:0] word, input logic [31:0] data);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = word;
    reg_wdata = data;
  endtask

  task automatic write_word(input logic [9:0] word, input logic [31:0] data);
    set_write(word, data);
    tick();
  endtask

  task automatic set_events(input logic cw, input logic uncorr, input logic ranked, input logic [3:0] ncorr,
                            input logic [6:0] nerase, input logic [5:0] drop, input logic skew, input logic idle,
                            input logic [31:0] track_erased);
    ev_cw = cw;
    ev_uncorr = uncorr;
    ev_ranked = ranked;
    ev_ncorr = ncorr;
    ev_nerase = nerase;
    ev_drop = drop;
    ev_skew = skew;
    ev_idle = idle;
    ev_track_erased = track_erased;
  endtask

  task automatic set_all_events();
    set_events(1'b1, 1'b1, 1'b1, 4'd9, 7'd13, 6'd5, 1'b1, 1'b1, 32'hFFFF_FFFF);
  endtask

  // Checks
  task automatic fail(input string message);
    errors++;
    $error("%s: %s", phase, message);
  endtask

  task automatic check_output(input string name, input logic [31:0] value, input logic [31:0] expected);
    if (value !== expected) fail($sformatf("%s is %0h, expected %0h", name, value, expected));
  endtask

  task automatic check_outputs();
    check_output("cfg_qual_thr", cfg_qual_thr, qual_thr);
    check_output("cfg_skew_limit", cfg_skew_limit, skew_limit);
    check_output("cfg_ds_len", cfg_ds_len, ds_len);
    check_output("cfg_idle_limit", cfg_idle_limit, idle_limit);
    check_output("cfg_erase_limit", cfg_erase_limit, erase_limit);
    check_output("cfg_track_mask", cfg_track_mask, track_mask);
    check_output("irq_core", irq_core, irq_expected);
  endtask

  task automatic read_check(input logic [9:0] word);
    logic [31:0] expected;
    expected = expected_read(word);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = word;
    tick();
    reads++;
    if (reg_rdata !== expected)
      fail($sformatf("%s (%03h) reads %08h, expected %08h", register_name(word), {word, 2'b00}, reg_rdata, expected));
  endtask

  // Every word of the 4 KB space, with the outputs before and after
  task automatic check_all(input string name);
    phase = name;
    check_outputs();
    for (int word = 0; word < 1024; word++) read_check(word[9:0]);
    tick();
    check_outputs();
  endtask

  // Stimulus
  initial begin
    model_reset();
    phase = "reset";
    repeat (3) @(negedge clk);
    rst_core_n = 1'b1;
    tick();
    check_all("after reset");

    // Configuration away from reset
    write_word(10'h001, 32'd2);
    write_word(10'h002, 32'd37);
    write_word(10'h003, 32'h0000_05A3);
    write_word(10'h004, 32'h0000_0C3A);
    write_word(10'h005, 32'd3);
    write_word(10'h006, 32'h6B1D_03C4);
    write_word(10'h00A, 32'h0000_0006);

    // Counters and interrupt status by events, each counter to its own value
    for (int i = 0; i < 40; i++) begin
      logic [31:0] track_erased;
      foreach (track_erased[t]) track_erased[t] = i <= t;
      set_events(1'b1, i % 3 == 0, i % 5 == 0, 4'(i % 11), 7'((7 * i) % 65), 6'(i % 7), i % 2 == 1, i % 4 == 1,
                 track_erased);
      tick();
    end

    // Status bits 2 and 4 cleared, so irq_core stays high through bit 1
    write_word(10'h009, 32'h0000_0014);
    tick();
    check_all("after the setup");

    // Single writes
    foreach (PATTERN[p]) begin
      write_word(REVISION_WORD, PATTERN[p]);
      check_all($sformatf("after REVISION write %08h", PATTERN[p]));
    end

    // Back-to-back writes, then writes each followed at once by a read
    phase = "back-to-back REVISION writes";
    foreach (PATTERN[p]) begin
      write_word(REVISION_WORD, PATTERN[p]);
      check_outputs();
    end
    foreach (PATTERN[p]) begin
      write_word(REVISION_WORD, PATTERN[p]);
      read_check(REVISION_WORD);
    end
    check_all("after back-to-back REVISION writes");

    // Writes in the same cycle as every counter event
    foreach (PATTERN[p]) begin
      set_write(REVISION_WORD, PATTERN[p]);
      set_all_events();
      tick();
      check_all($sformatf("after REVISION write %08h with events", PATTERN[p]));
    end

    phase = "back-to-back REVISION writes with events";
    foreach (PATTERN[p]) begin
      set_write(REVISION_WORD, PATTERN[p]);
      set_all_events();
      tick();
      check_outputs();
    end
    check_all("after back-to-back REVISION writes with events");

    phase = "end";
    read_check(REVISION_WORD);
    if (errors == 0) begin
      $display("regs_tb: %0d reads, %0d REVISION writes", reads, 5 * PATTERNS);
      $display("UNIT PASS");
    end else begin
      $display("regs_tb: %0d errors in %0d reads", errors, reads);
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("UNIT FAIL");
    $fatal(1, "regs_tb: timeout");
  end

endmodule
