// Unit test of the AHB bridge across resets of one domain
`timescale 1ns/1ps

module bridge_tb;

  localparam real HCLK_PERIOD = 10.0;
  localparam real CLK_PERIOD = 7.518;
  localparam real READY_CLEAR_LATE = 0.2;
  localparam real EDGE_SLACK = 0.01;
  localparam int WORDS = 1024;
  localparam int PASSES = 4;
  localparam int FAILURES_SHOWN = 200;

  // Expected outcome of a transfer
  localparam int EXPECT_ANY = 0;
  localparam int EXPECT_OKAY = 1;
  localparam int EXPECT_ERROR = 2;

  // Offset of the clk rising edge from an hclk rising edge, and the bus of each pass
  function automatic real pass_phase(input int pass);
    return pass % 2 == 0 ? 1.3 : 4.6;
  endfunction

  function automatic bit pass_shared(input int pass);
    return pass >= 2;
  endfunction

  // Clocks
  logic hclk = 1'b0;
  logic clk = 1'b0;
  real  clk_phase = 1.3;
  bit   clk_realign = 1'b0;

  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // clk is held low while a pass moves its phase, so the stall only stretches one low half
  initial begin
    forever begin
      @(posedge hclk);
      #(clk_phase);
      while (!clk_realign) begin
        clk = 1'b1;
        #(CLK_PERIOD / 2);
        clk = 1'b0;
        #(CLK_PERIOD / 2);
      end
      clk_realign = 1'b0;
    end
  end

  // Resets
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;

  realtime core_falls [$];
  realtime core_rises [$];
  realtime fabric_falls [$];
  realtime fabric_rises [$];

  initial begin
    core_falls.push_back(0.0);
    fabric_falls.push_back(0.0);
  end

  always @(negedge rst_n) core_falls.push_back($realtime);
  always @(posedge rst_n) core_rises.push_back($realtime);
  always @(negedge hresetn) fabric_falls.push_back($realtime);
  always @(posedge hresetn) fabric_rises.push_back($realtime);

  // Bus. Alone on it, the bridge drives hready. On a shared bus another slave, always
  // ready, drives hready whenever the bridge does not own the data phase.
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire         hready;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  wire         irq;
  logic        irq_core = 1'b0;

  bit   shared_bus = 1'b0;
  logic bridge_phase = 1'b0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bridge_phase <= 1'b0;
    end else if (hready) begin
      bridge_phase <= hsel && htrans[1];
    end
  end

  assign hready = (shared_bus && !bridge_phase) ? 1'b1 : hreadyout;

  wire         reg_req;
  wire         reg_write;
  wire  [9:0]  reg_addr;
  wire  [31:0] reg_wdata;
  logic [31:0] reg_rdata = '0;

  rsd_ahb dut (
    .hclk(hclk), .hresetn(hresetn), .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize), .hwdata(hwdata),
    .hready(hready), .hreadyout(hreadyout), .hrdata(hrdata), .hresp(hresp), .irq(irq),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata), .irq_core(irq_core)
  );

  // Late clear of u_ready_sync. Both simulators merge an input port with the net that drives
  // it, so a force on u_ready_sync.rst_n moves every flop on bus_link_rst_n (or loops through
  // the delayed copy). We run a second rsd_sync on the same clock and data with its reset
  // READY_CLEAR_LATE behind, and force its output onto u_ready_sync.q. The force is redone
  // with a constant at every change, because Verilator does not follow a forced expression.
  wire ready_clear_late_n;
  wire ready_late;

  assign #(READY_CLEAR_LATE) ready_clear_late_n = dut.u_ready_sync.rst_n;

  rsd_sync u_ready_late (
    .clk   (dut.u_ready_sync.clk),
    .rst_n (ready_clear_late_n),
    .d     (dut.u_ready_sync.d),
    .q     (ready_late)
  );

  initial begin
    forever begin
      if (ready_late === 1'b1) begin
        force dut.u_ready_sync.q = 1'b1;
      end else begin
        force dut.u_ready_sync.q = 1'b0;
      end
      @(ready_late);
    end
  end

  // Core register file: one cycle to the read data, contents cleared by the core reset
  wire core_rst_n;

  rsd_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  logic [31:0] core_word [WORDS];

  function automatic logic [31:0] reset_word(input int word);
    return 32'hC0DE_0000 | word;
  endfunction

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int word = 0; word < WORDS; word++) begin
        core_word[word] <= reset_word(word);
      end
    end else if (reg_req && reg_write) begin
      core_word[reg_addr] <= reg_wdata;
    end
  end

  always @(posedge clk) begin
    if (reg_req) begin
      reg_rdata <= core_word[reg_addr];
    end
  end

  // Accesses seen by the register file. One taken while the core is in reset has no effect.
  typedef struct {
    realtime     at;
    bit          write;
    logic [9:0]  word;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          run;
  } access_t;

  access_t accesses [$];

  // Failures
  int failures = 0;
  string scenario = "start-up";
  string scenario_case = "case 3";

  function automatic void fail(input string label, input realtime at, input string what);
    failures++;
    if (failures <= FAILURES_SHOWN) begin
      $display("FAIL %s at %0.3f ns: %s (%s)", label, at, what, scenario);
    end
  endfunction

  always @(posedge clk) begin
    if (core_rst_n === 1'b1 && reg_req !== 1'b0 && reg_req !== 1'b1) begin
      fail(scenario_case, $realtime, "reg_req unknown");
    end
    if (reg_req === 1'b1) begin
      access_t access;
      access.at = $realtime;
      access.write = reg_write;
      access.word = reg_addr;
      access.wdata = reg_wdata;
      access.rdata = core_word[reg_addr];
      access.run = core_rst_n === 1'b1;
      accesses.push_back(access);
    end
  end

  // Case 2: reg_req is the register file's write strobe, so it may move only at a clk
  // rising edge. A change during the core reset is left out, since that reset clears the
  // registers too.
  realtime clk_rise = -1.0;

  always @(posedge clk) clk_rise = $realtime;

  always @(reg_req) begin
    if ($realtime > 0.0 && rst_n === 1'b1 && $realtime - clk_rise > EDGE_SLACK) begin
      fail("case 2", $realtime, $sformatf("reg_req went to %b %0.3f ns after the clk edge at %0.3f ns",
        reg_req, $realtime - clk_rise, clk_rise));
    end
  end

  // Late clear in effect
  always @(negedge dut.u_ready_sync.rst_n) begin
    if (core_rises.size() > 0 && fabric_rises.size() > 0) begin
      #(READY_CLEAR_LATE / 2);
      if (ready_clear_late_n !== 1'b1 || dut.u_ready_sync.q !== ready_late) begin
        fail("case 1", $realtime, "late clear of u_ready_sync not in effect");
      end
    end
  end

  // Bridge outputs held idle while hresetn is low and for the two edges that release it
  int fabric_edges = 0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fabric_edges <= 0;
    end else if (fabric_edges < 1000) begin
      fabric_edges <= fabric_edges + 1;
    end
  end

  always @(negedge hclk) begin
    if (!hresetn || fabric_edges < 2) begin
      if (hreadyout !== 1'b0 || hresp !== 1'b0 || hrdata !== 32'd0 || irq !== 1'b0) begin
        fail("case 3", $realtime, $sformatf("bridge in reset shows hreadyout %b hresp %b hrdata %08h irq %b",
          hreadyout, hresp, hrdata, irq));
      end
    end
  end

  // Reset history
  function automatic realtime last_before(ref realtime times [$], input realtime at);
    realtime found = -1.0;
    foreach (times[i]) begin
      if (times[i] <= at) begin
        found = times[i];
      end
    end
    return found;
  endfunction

  function automatic bit any_between(ref realtime times [$], input realtime from, input realtime to);
    foreach (times[i]) begin
      if (times[i] > from && times[i] <= to) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // hclk rising edges lie at HCLK_PERIOD / 2 + k HCLK_PERIOD
  function automatic int edge_index(input realtime at);
    return int'($floor((at - HCLK_PERIOD / 2) / HCLK_PERIOD + 1.0e-6));
  endfunction

  function automatic int edges_between(input realtime from, input realtime to);
    return edge_index(to) - edge_index(from);
  endfunction

  function automatic realtime next_edge(input realtime at);
    return HCLK_PERIOD / 2 + (edge_index(at) + 1) * HCLK_PERIOD;
  endfunction

  // Pseudo-random bus noise, the same in every simulator
  logic [31:0] noise_state = 32'h1234_5678;

  function automatic logic [31:0] noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  // A choice between string literals goes through a string, or Verilator pads it in %s
  function automatic string pick(input bit first, input string when_set, input string otherwise);
    return first ? when_set : otherwise;
  endfunction

  int next_word = 16;

  function automatic logic [9:0] new_word();
    next_word = (next_word + 1) % WORDS;
    return next_word[9:0];
  endfunction

  // AHB-Lite master: drives and samples at the falling edge of hclk
  typedef struct {
    bit          write;
    logic [2:0]  size;
    logic [9:0]  word;
    logic [31:0] wdata;
    realtime     driven;
    realtime     taken;
    realtime     ended;
    bit          was_taken;
    bit          aborted;
    bit          error;
    logic [31:0] rdata;
    int          waits;
  } transfer_t;

  transfer_t transfers [$];
  realtime bus_time = -1.0;
  transfer_t last_transfer;

  task automatic run_transfer(input bit write, input logic [9:0] word, input logic [31:0] wdata,
                              input logic [2:0] size);
    transfer_t t;
    bit first_error = 1'b0;
    int address_waits = 0;
    realtime checked;
    bit ready_seen;

    t.write = write;
    t.size = size;
    t.word = word;
    t.wdata = wdata;
    t.waits = 0;
    t.was_taken = 1'b0;
    t.aborted = 1'b0;
    t.error = 1'b0;
    t.rdata = '0;
    t.taken = -1.0;

    if ($realtime != bus_time) begin
      @(negedge hclk);
    end
    while (!hresetn) begin
      @(negedge hclk);
    end

    // Address phase, held while hready is low
    t.driven = $realtime;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = {word, noise_state[1:0]};
    hwrite = write;
    hsize = size;
    while (hready !== 1'b1 && hresetn) begin
      if (hresetn && fabric_edges >= 4) begin
        fail(scenario_case, $realtime, $sformatf("hready low before the address phase of word %03h", word));
      end
      address_waits++;
      if (address_waits > 16) begin
        break;
      end
      @(negedge hclk);
    end
    checked = $realtime;
    ready_seen = hready === 1'b1 && hresetn;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = noise();
    hwrite = noise_state[7];
    hwdata = write ? wdata : noise();
    t.aborted = !hresetn || any_between(fabric_falls, checked, $realtime);
    t.was_taken = ready_seen && !any_between(fabric_falls, checked, checked + HCLK_PERIOD / 2);
    if (t.was_taken) begin
      t.taken = checked + HCLK_PERIOD / 2;
    end else if (!t.aborted) begin
      fail(scenario_case, $realtime, $sformatf("address phase of word %03h never taken", word));
      t.aborted = 1'b1;
    end

    // Data phase
    while (!t.aborted) begin
      if (!hresetn || any_between(fabric_falls, $realtime - HCLK_PERIOD, $realtime)) begin
        t.aborted = 1'b1;
        break;
      end
      if (hreadyout === 1'b1) begin
        t.error = hresp === 1'b1;
        t.rdata = hrdata;
        t.ended = $realtime;
        if (hresp !== 1'b0 && hresp !== 1'b1) begin
          fail(scenario_case, $realtime, $sformatf("hresp unknown at the end of word %03h", word));
        end
        if (t.error && !first_error) begin
          fail(scenario_case, $realtime, $sformatf("ERROR for word %03h without its first cycle", word));
        end
        if ((write || t.error) && hrdata !== 32'd0) begin
          fail(scenario_case, $realtime, $sformatf("hrdata %08h outside a read's last data cycle", hrdata));
        end
        break;
      end
      if (hreadyout !== 1'b0) begin
        fail(scenario_case, $realtime, $sformatf("hreadyout unknown during word %03h", word));
      end
      if (hresp === 1'b1) begin
        first_error = 1'b1;
      end else if (first_error) begin
        fail(scenario_case, $realtime, $sformatf("hresp fell during the ERROR for word %03h", word));
      end else if (hresp !== 1'b0) begin
        fail(scenario_case, $realtime, $sformatf("hresp unknown during word %03h", word));
      end
      if (hrdata !== 32'd0) begin
        fail(scenario_case, $realtime, $sformatf("hrdata %08h during a wait state", hrdata));
      end
      t.waits++;
      if (t.waits > 64) begin
        fail(scenario_case, $realtime, $sformatf("transfer of word %03h never completed", word));
        t.aborted = 1'b1;
        break;
      end
      @(negedge hclk);
    end
    if (t.aborted) begin
      t.ended = $realtime;
    end

    hwdata = noise();
    bus_time = $realtime;
    transfers.push_back(t);
    last_transfer = t;
  endtask

  task automatic write_word(input logic [9:0] word, input logic [31:0] value);
    run_transfer(1'b1, word, value, 3'd2);
  endtask

  task automatic read_word(input logic [9:0] word);
    run_transfer(1'b0, word, 32'd0, 3'd2);
  endtask

  task automatic quiet(input int cycles);
    repeat (cycles) @(negedge hclk);
    bus_time = $realtime;
  endtask

  // Reads and writes of fresh words, some back to back and some with a gap. The master
  // stops when a fabric reset ends a transfer, as it is reset with the bridge.
  logic [9:0] written [$];

  task automatic traffic(input int count);
    logic [31:0] choice;
    for (int i = 0; i < count; i++) begin
      if (!hresetn) begin
        break;
      end
      choice = noise();
      if (choice[0]) begin
        quiet(1);
      end
      if (choice[2:1] != 2'd0 || written.size() == 0) begin
        written.push_back(new_word());
        write_word(written[$], noise());
      end else begin
        read_word(written.pop_front());
      end
      if (last_transfer.aborted) begin
        break;
      end
    end
  endtask

  // A reset rises just after an hclk rising edge (after_edge below half a period) or just
  // after the falling edge that drives the address (above half a period), so that the next
  // rising edge, the first after the reset ends, samples a transfer.
  task automatic release_with_transfer(input bit fabric, input real after_edge, input bit write);
    @(posedge hclk);
    fork
      begin
        #(after_edge);
        if (fabric) begin
          hresetn = 1'b1;
        end else begin
          rst_n = 1'b1;
        end
      end
      begin
        bus_time = -1.0;
        if (write) begin
          write_word(new_word(), noise());
        end else begin
          read_word(new_word());
        end
      end
    join
  endtask

  // Expected outcome of a transfer, from the interface's reset rules. The bridge sees rst_n
  // through synchronizers, so ERROR is required only from 4 hclk periods after it falls, and
  // OKAY from the ninth hclk edge after the later reset ends (ready within 8 cycles).
  function automatic int expected(input transfer_t t, output string reason);
    realtime first_edge = next_edge(t.driven);
    realtime core_fall;
    realtime core_rise;
    realtime fabric_rise;
    realtime latest_rise;

    reason = "";
    if (t.size != 3'd2) begin
      reason = "hsize is not 2";
      return EXPECT_ERROR;
    end
    if (any_between(core_rises, first_edge - HCLK_PERIOD, first_edge - 0.001)) begin
      reason = "address phase in the first hclk cycle after rst_n rose";
      return EXPECT_ERROR;
    end
    if (any_between(fabric_rises, first_edge - HCLK_PERIOD, first_edge - 0.001)) begin
      reason = "address phase in the first hclk cycle after hresetn rose";
      return EXPECT_ERROR;
    end
    if (!t.was_taken || t.aborted) begin
      return EXPECT_ANY;
    end
    core_fall = last_before(core_falls, t.taken);
    core_rise = last_before(core_rises, t.taken);
    if (core_fall > core_rise && t.taken - core_fall >= 4 * HCLK_PERIOD) begin
      reason = "address phase taken while rst_n was low";
      return EXPECT_ERROR;
    end
    fabric_rise = last_before(fabric_rises, t.taken);
    latest_rise = core_rise > fabric_rise ? core_rise : fabric_rise;
    if (core_rise > core_fall && fabric_rise > last_before(fabric_falls, t.taken) &&
        edges_between(latest_rise, t.taken) >= 9 &&
        !any_between(core_falls, t.driven - HCLK_PERIOD, t.ended) &&
        !any_between(fabric_falls, t.driven - HCLK_PERIOD, t.ended)) begin
      reason = "9 or more hclk edges after both resets ended";
      return EXPECT_OKAY;
    end
    return EXPECT_ANY;
  endfunction

  // Every transfer against the accesses that the register file saw for it
  int okay_expected = 0;
  int error_expected = 0;

  task automatic score();
    bit used [];
    used = new[accesses.size()];
    foreach (transfers[i]) begin
      transfer_t t = transfers[i];
      string kind = pick(t.write, "write", "read");
      string reason;
      int expect_outcome;
      int runs = 0;
      access_t ran;
      realtime at = t.ended;

      foreach (accesses[j]) begin
        if (!used[j] && accesses[j].word == t.word && accesses[j].write == t.write &&
            accesses[j].at > t.driven) begin
          used[j] = 1'b1;
          if (accesses[j].run) begin
            runs++;
            ran = accesses[j];
          end
        end
      end
      expect_outcome = expected(t, reason);
      if (expect_outcome == EXPECT_OKAY) begin
        okay_expected++;
      end else if (expect_outcome == EXPECT_ERROR) begin
        error_expected++;
      end

      if (runs > 1) begin
        fail(scenario_case, at, $sformatf("%s of word %03h ran %0d times", kind, t.word, runs));
      end
      if (t.write && runs > 0 && ran.wdata !== t.wdata) begin
        fail(scenario_case, at, $sformatf("write of word %03h ran with %08h, the master sent %08h",
          t.word, ran.wdata, t.wdata));
      end
      if (t.aborted) begin
        continue;
      end
      if (!t.error && runs == 0) begin
        fail(scenario_case, at, $sformatf("%s of word %03h ended OKAY%s after %0d cycles, but the core never ran it",
          kind, t.word, pick(t.write, "", $sformatf(" hrdata %08h", t.rdata)), t.waits));
      end else if (!t.error && !t.write && t.rdata !== ran.rdata) begin
        fail(scenario_case, at, $sformatf("read of word %03h ended OKAY hrdata %08h after %0d cycles, the core returned %08h",
          t.word, t.rdata, t.waits, ran.rdata));
      end else if (!t.error && t.write && ran.at > t.ended - HCLK_PERIOD / 2) begin
        fail(scenario_case, at, $sformatf("write of word %03h ended OKAY before it took effect at %0.3f ns",
          t.word, ran.at));
      end else if (expect_outcome == EXPECT_ERROR && !t.error) begin
        fail(scenario_case, at, $sformatf("%s of word %03h ended OKAY, ERROR expected: %s", kind, t.word, reason));
      end else if (expect_outcome == EXPECT_ERROR && runs > 0) begin
        fail(scenario_case, at, $sformatf("%s of word %03h ended ERROR but ran at %0.3f ns: %s",
          kind, t.word, ran.at, reason));
      end else if (expect_outcome == EXPECT_OKAY && t.error) begin
        fail(scenario_case, at, $sformatf("%s of word %03h ended ERROR, OKAY expected: %s", kind, t.word, reason));
      end
    end
    foreach (accesses[j]) begin
      if (!used[j]) begin
        fail(scenario_case, accesses[j].at, $sformatf("core saw a %s of word %03h that no transfer asked for",
          pick(accesses[j].write, "write", "read"), accesses[j].word));
      end
    end
  endtask

  // Scenarios
  int scenarios = 0;
  int transfers_scored = 0;

  int pass_number = 0;

  task automatic begin_scenario(input string label, input string name);
    scenario_case = label;
    scenario = $sformatf("pass %0d, %s", pass_number, name);
    transfers.delete();
    accesses.delete();
    written.delete();
    scenarios++;
  endtask

  // Recovery read once both resets have ended, then the score
  task automatic end_scenario();
    wait (rst_n === 1'b1 && hresetn === 1'b1);
    quiet(10);
    read_word(new_word());
    quiet(8);
    score();
    transfers_scored += transfers.size();
    if (irq !== irq_core) begin
      fail(scenario_case, $realtime, $sformatf("irq %b with irq_core %b", irq, irq_core));
    end
  endtask

  task automatic set_phase(input real phase);
    @(negedge hclk);
    clk_phase = phase;
    clk_realign = 1'b1;
    wait (clk_realign == 1'b0);
    quiet(4);
  endtask

  // Case 1: rst_n falls near an hclk edge while a read (or a write) waits
  task automatic case_one(input bit write, input int wait_edge, input real offset);
    logic [9:0] word;
    begin_scenario("case 1", $sformatf("%s, rst_n falls %0.2f ns %s hclk edge %0d of the wait",
      pick(write, "write", "read"), offset < 0.0 ? -offset : offset, pick(offset < 0.0, "before", "after"), wait_edge));
    read_word(new_word());
    word = new_word();
    fork
      begin
        if (write) begin
          write_word(word, noise());
        end else begin
          read_word(word);
        end
      end
      begin
        @(posedge hclk);
        #(wait_edge * HCLK_PERIOD + offset);
        rst_n = 1'b0;
      end
    join
    #(4 * HCLK_PERIOD + 3.7);
    rst_n = 1'b1;
    end_scenario();
  endtask

  // Case 2: hresetn falls at some point of the clk cycle while a write is in flight
  localparam int NEAR_STROBE = 0;
  localparam int BEFORE_STROBE = 1;
  localparam int AFTER_STROBE = 2;

  task automatic case_two(input int position, input int clk_edges, input real offset, input bit first_write);
    logic [9:0] word;
    bit strobe;
    string edge_name;
    case (position)
      NEAR_STROBE: edge_name = "the clk edge that raises reg_req";
      BEFORE_STROBE: edge_name = $sformatf("clk edge %0d after the write is launched", clk_edges);
      default: edge_name = $sformatf("clk edge %0d after reg_req rises", clk_edges);
    endcase
    begin_scenario("case 2", $sformatf("hresetn falls %0.2f ns after %s", offset, edge_name));
    word = new_word();
    strobe = 1'b0;
    fork
      write_word(word, noise());
      begin
        if (position == BEFORE_STROBE) begin
          repeat (2) @(posedge hclk);
          repeat (clk_edges) @(posedge clk);
          #(offset);
        end else begin
          repeat (40) begin
            @(posedge clk);
            #(EDGE_SLACK / 10);
            if (reg_req === 1'b1) begin
              strobe = 1'b1;
              break;
            end
          end
          if (!strobe) begin
            fail(scenario_case, $realtime, $sformatf("write of word %03h never reached reg_req", word));
          end
          if (clk_edges == 0) begin
            #(offset - EDGE_SLACK / 10);
          end else begin
            repeat (clk_edges) @(posedge clk);
            #(offset);
          end
        end
        hresetn = 1'b0;
      end
    join
    #(3 * HCLK_PERIOD + 2.3);
    release_with_transfer(1'b1, 0.6 + offset / 2, first_write);
    traffic(4);
    end_scenario();
  endtask

  // Case 3: each reset alone in mid-traffic, and a transfer in the first cycle after it ends
  task automatic core_reset_alone(input real fall_after, input real after_edge, input bit first_write);
    begin_scenario("case 3", $sformatf("rst_n alone, falls %0.1f ns into the traffic, rises %0.1f ns after an hclk edge",
      fall_after, after_edge));
    fork
      traffic(10);
      begin
        #(fall_after);
        rst_n = 1'b0;
      end
    join
    traffic(4);
    release_with_transfer(1'b0, after_edge, first_write);
    traffic(8);
    end_scenario();
  endtask

  task automatic fabric_reset_alone(input real fall_after, input real after_edge, input bit first_write);
    begin_scenario("case 3", $sformatf("hresetn alone, falls %0.1f ns into the traffic, rises %0.1f ns after an hclk edge",
      fall_after, after_edge));
    irq_core = 1'b1;
    fork
      traffic(40);
      begin
        #(fall_after);
        hresetn = 1'b0;
      end
    join
    #(4 * HCLK_PERIOD + 1.9);
    release_with_transfer(1'b1, after_edge, first_write);
    traffic(8);
    end_scenario();
    irq_core = 1'b0;
  endtask

  initial begin : run
    #(3 * HCLK_PERIOD + 1.1);
    hresetn = 1'b1;
    #(7.7);
    rst_n = 1'b1;

    for (int pass = 0; pass < PASSES; pass++) begin
      pass_number = pass;
      shared_bus = pass_shared(pass);
      set_phase(pass_phase(pass));

      begin_scenario("case 3", $sformatf("traffic, clk %0.1f ns after hclk, %s bus", pass_phase(pass),
        pick(shared_bus, "shared", "own")));
      quiet(12);
      traffic(12);
      run_transfer(1'b1, new_word(), noise(), 3'd1);
      run_transfer(1'b0, new_word(), 32'd0, 3'd0);
      traffic(4);
      end_scenario();

      for (int wait_edge = 1; wait_edge <= 3; wait_edge++) begin
        case_one(1'b0, wait_edge, -0.35);
        case_one(1'b0, wait_edge, -0.15);
        case_one(1'b0, wait_edge, -0.1);
        case_one(1'b0, wait_edge, -0.05);
        case_one(1'b0, wait_edge, 0.05);
        case_one(1'b0, wait_edge, 0.25);
        case_one(1'b1, wait_edge, -0.15);
        case_one(1'b1, wait_edge, -0.05);
      end

      for (int step = 0; step < 9; step++) begin
        case_two(NEAR_STROBE, 0, 0.3 + step * 0.86, step[0]);
      end
      for (int clk_edges = 1; clk_edges <= 2; clk_edges++) begin
        case_two(BEFORE_STROBE, clk_edges, 1.0, 1'b0);
        case_two(BEFORE_STROBE, clk_edges, 3.8, 1'b1);
        case_two(BEFORE_STROBE, clk_edges, 6.6, 1'b0);
      end
      case_two(AFTER_STROBE, 1, 1.9, 1'b1);
      case_two(AFTER_STROBE, 1, 5.6, 1'b0);

      core_reset_alone(83.7, 0.6, 1'b0);
      core_reset_alone(157.1, 4.4, 1'b1);
      core_reset_alone(231.9, 7.3, 1'b0);
      core_reset_alone(118.2, 9.4, 1'b1);
      fabric_reset_alone(61.3, 0.6, 1'b1);
      fabric_reset_alone(144.8, 2.7, 1'b0);
      fabric_reset_alone(219.5, 4.4, 1'b1);
    end

    $display("bridge_tb: %0d scenarios, %0d transfers (%0d with OKAY expected, %0d with ERROR), %0d failures",
      scenarios, transfers_scored, okay_expected, error_expected, failures);
    if (failures == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #(2ms);
    fail("timeout", $realtime, "the test did not finish");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
