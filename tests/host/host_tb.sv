// Unit testbench of the register bridge and register file
`timescale 1ns/1ps

module host_tb;

  // Clocks
  real hclk_period = 10.0;
  real clk_period = 7.518;
  real hclk_phase = 0.0;
  logic hclk = 1'b0;
  logic clk = 1'b0;

  initial begin
    if ($value$plusargs("phase=%f", hclk_phase)) begin
    end
    #(hclk_phase);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  initial begin
    if ($value$plusargs("clk_period=%f", clk_period)) begin
    end
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Resets and test mode
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  wire  rst_core_n;

  // Core reset synchronizer, as the top has it
  rsd_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  // Bus
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0]  htrans = 2'd0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 32'd0;
  wire         hreadyout;
  wire [31:0]  hrdata;
  wire         hresp;
  wire         irq;

  // Interconnect with one other slave, which is always ready. The bridge's hreadyout only
  // reaches hready while the bridge owns the data phase.
  logic bridge_phase = 1'b0;
  wire  hready = bridge_phase ? hreadyout : 1'b1;
  wire  bus_resp = bridge_phase ? hresp : 1'b0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) bridge_phase <= 1'b0;
    else if (hready) bridge_phase <= hsel;
  end

  // Register interface
  wire        reg_req;
  wire        reg_write;
  wire [9:0]  reg_addr;
  wire [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire        irq_core;

  // Status and events
  logic [31:0] st_track_absent = 32'd0;
  logic [31:0] st_track_pending = 32'hFFFF_FFFF;
  logic [31:0] ev_track_erased = 32'd0;
  logic [5:0]  ev_drop = 6'd0;
  logic        ev_skew = 1'b0;
  logic        ev_idle = 1'b0;
  logic        ev_cw = 1'b0;
  logic        ev_uncorr = 1'b0;
  logic        ev_ranked = 1'b0;
  logic [3:0]  ev_ncorr = 4'd0;
  logic [6:0]  ev_nerase = 7'd0;

  wire [1:0]  cfg_qual_thr;
  wire [5:0]  cfg_skew_limit;
  wire [11:0] cfg_ds_len;
  wire [15:0] cfg_idle_limit;
  wire [3:0]  cfg_erase_limit;
  wire [31:0] cfg_track_mask;

  rsd_ahb u_ahb (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .irq        (irq),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .irq_core   (irq_core)
  );

  rsd_regs u_regs (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .cfg_qual_thr     (cfg_qual_thr),
    .cfg_skew_limit   (cfg_skew_limit),
    .cfg_ds_len       (cfg_ds_len),
    .cfg_idle_limit   (cfg_idle_limit),
    .cfg_erase_limit  (cfg_erase_limit),
    .cfg_track_mask   (cfg_track_mask),
    .st_track_absent  (st_track_absent),
    .st_track_pending (st_track_pending),
    .ev_track_erased  (ev_track_erased),
    .ev_drop          (ev_drop),
    .ev_skew          (ev_skew),
    .ev_idle          (ev_idle),
    .ev_cw            (ev_cw),
    .ev_uncorr        (ev_uncorr),
    .ev_ranked        (ev_ranked),
    .ev_ncorr         (ev_ncorr),
    .ev_nerase        (ev_nerase),
    .irq_core         (irq_core)
  );

  // Results
  int checks = 0;
  int failures = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $realtime, what);
    end
  endtask

  // Register model, updated from what the core executes
  logic [1:0]  model_qual;
  logic [5:0]  model_skew;
  logic [11:0] model_ds_len;
  logic [15:0] model_idle;
  logic [3:0]  model_erase;
  logic [31:0] model_mask;
  logic [4:0]  model_status;
  logic [4:0]  model_enable;
  logic [31:0] model_count [8];
  logic [15:0] model_erased [32];
  logic        model_irq_core;

  int saturated [9];
  int write_with_event = 0;
  int clear_with_event = 0;

  function automatic logic [31:0] model_read(input logic [9:0] word);
    logic [11:0] a;
    a = {word, 2'b00};
    if (a >= 12'h080 && a <= 12'h0FC) return {16'd0, model_erased[word[4:0]]};
    if (a >= 12'h040 && a <= 12'h05C) return model_count[word[2:0]];
    case (a)
      12'h000: return 32'h52534431;
      12'h004: return {30'd0, model_qual};
      12'h008: return {26'd0, model_skew};
      12'h00C: return {20'd0, model_ds_len};
      12'h010: return {16'd0, model_idle};
      12'h014: return {28'd0, model_erase};
      12'h018: return model_mask;
      12'h01C: return st_track_absent;
      12'h020: return st_track_pending;
      12'h024: return {27'd0, model_status};
      12'h028: return {27'd0, model_enable};
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] saturating(input logic [32:0] sum, input int which);
    if (sum[32]) begin
      saturated[which]++;
      return 32'hFFFF_FFFF;
    end
    return sum[31:0];
  endfunction

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      model_qual <= 2'd1;
      model_skew <= 6'd48;
      model_ds_len <= 12'd128;
      model_idle <= 16'd64;
      model_erase <= 4'd8;
      model_mask <= 32'd0;
      model_status <= 5'd0;
      model_enable <= 5'd0;
      model_irq_core <= 1'b0;
      for (int k = 0; k < 8; k++) model_count[k] <= 32'd0;
      for (int k = 0; k < 32; k++) model_erased[k] <= 16'd0;
    end else begin
      logic        write;
      logic [11:0] a;
      logic [31:0] base;
      logic [31:0] increment [8];
      logic [4:0]  events;
      logic [4:0]  cleared;
      write = reg_req && reg_write;
      a = {reg_addr, 2'b00};

      if (write) begin
        case (a)
          12'h004: model_qual <= reg_wdata[1:0];
          12'h008: model_skew <= reg_wdata[5:0] > 56 ? 6'd56 : reg_wdata[5:0] < 8 ? 6'd8 : reg_wdata[5:0];
          12'h00C: model_ds_len <= reg_wdata[11:0] == 0 ? 12'd1 : reg_wdata[11:0];
          12'h010: model_idle <= reg_wdata[15:0];
          12'h014: model_erase <= reg_wdata[3:0] > 10 ? 4'd10 : reg_wdata[3:0];
          12'h018: model_mask <= reg_wdata;
          12'h028: model_enable <= reg_wdata[4:0];
          default: ;
        endcase
      end

      events = {ev_cw & ev_ranked, ev_idle, ev_skew, ev_drop != 0, ev_cw & ev_uncorr};
      cleared = (write && a == 12'h024) ? reg_wdata[4:0] : 5'd0;
      if ((cleared & events) != 0) clear_with_event++;
      model_status <= (model_status & ~cleared) | events;
      model_irq_core <= |(model_status & model_enable);

      increment[0] = {31'd0, ev_cw};
      increment[1] = {31'd0, ev_cw & ev_uncorr};
      increment[2] = ev_cw ? {28'd0, ev_ncorr} : 32'd0;
      increment[3] = ev_cw ? {25'd0, ev_nerase} : 32'd0;
      increment[4] = {31'd0, ev_cw & ev_ranked};
      increment[5] = {26'd0, ev_drop};
      increment[6] = {31'd0, ev_skew};
      increment[7] = {31'd0, ev_idle};
      for (int k = 0; k < 8; k++) begin
        base = (write && a == 12'h040 + 4 * k) ? reg_wdata : model_count[k];
        if (write && a == 12'h040 + 4 * k && increment[k] != 0) write_with_event++;
        model_count[k] <= saturating({1'b0, base} + {1'b0, increment[k]}, k);
      end
      for (int k = 0; k < 32; k++) begin
        logic [16:0] sum;
        base = (write && a == 12'h080 + 4 * k) ? {16'd0, reg_wdata[15:0]} : {16'd0, model_erased[k]};
        if (write && a == 12'h080 + 4 * k && ev_track_erased[k]) write_with_event++;
        sum = base[16:0] + {16'd0, ev_track_erased[k]};
        if (sum[16]) saturated[8]++;
        model_erased[k] <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

  // Core side checks: register outputs follow the model
  always @(posedge clk) begin
    if (rst_core_n) begin
      check(cfg_qual_thr == model_qual && cfg_skew_limit == model_skew && cfg_ds_len == model_ds_len &&
            cfg_idle_limit == model_idle && cfg_erase_limit == model_erase && cfg_track_mask == model_mask,
            "configuration outputs differ from the model");
      check(irq_core == model_irq_core, "irq_core differs from the model");
    end
  end

  // Accesses the core executes
  typedef struct {
    logic        write;
    logic [9:0]  addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
  } access_t;

  access_t executed [$];
  logic last_reg_req = 1'b0;
  int core_accesses = 0;

  always @(posedge clk) begin
    if (reg_req) begin
      access_t entry;
      entry.write = reg_write;
      entry.addr = reg_addr;
      entry.wdata = reg_wdata;
      entry.rdata = model_read(reg_addr);
      executed.push_back(entry);
      core_accesses++;
      check(!last_reg_req, "reg_req longer than one cycle");
    end
    last_reg_req <= reg_req;
  end

  // Core side of a fabric reset
  // The core hears of the reset at the second or third clk edge after hresetn falls, and an
  // access that reached reg_req before that edge is taken there. From the fourth edge on
  // reg_req stays low until the bridge is ready again. Only a core reset may clear reg_req
  // between clk edges.
  int      fabric_reset_edges = 0;
  logic    fabric_reset_open = 1'b0;
  realtime clk_edge_time = 0.0;

  always @(negedge hresetn) begin
    if (!test_mode) begin
      fabric_reset_edges = 0;
      fabric_reset_open = 1'b1;
    end
  end

  always @(posedge clk) begin
    clk_edge_time = $realtime;
    if (fabric_reset_open) begin
      fabric_reset_edges++;
      if (fabric_reset_edges > 3) begin
        check(!reg_req, $sformatf("reg_req at clk edge %0d after hresetn fell", fabric_reset_edges));
      end
    end
  end

  always @(posedge hclk) begin
    if (hresetn && u_ahb.bus_rst_n && u_ahb.link_up && u_ahb.toggles_agree) fabric_reset_open = 1'b0;
  end

  always @(negedge reg_req) begin
    if (rst_n && !test_mode) check($realtime - clk_edge_time < 0.001, "reg_req cleared between clk edges");
  end

  // Read data arrives registered in the cycle after reg_req
  logic        read_due = 1'b0;
  logic [31:0] read_expected;

  always @(posedge clk) begin
    if (read_due && rst_core_n) begin
      check(reg_rdata == read_expected, $sformatf("reg_rdata %h, expected %h", reg_rdata, read_expected));
    end
    read_due <= reg_req && !reg_write && rst_core_n;
    read_expected <= model_read(reg_addr);
  end

  // Background events
  int event_percent = 0;
  int erased_percent = 0;
  int single_event = -1;

  always @(negedge clk) begin
    ev_cw <= ($urandom % 100) < event_percent || single_event == 0 || single_event == 4;
    ev_uncorr <= single_event == 0 || (single_event != 4 && $urandom % 3 == 0);
    ev_ranked <= single_event == 4 || (single_event != 0 && $urandom % 3 == 0);
    ev_ncorr <= 4'($urandom);
    ev_nerase <= 7'($urandom % 65);
    ev_drop <= ($urandom % 100) < event_percent || single_event == 1 ? 6'($urandom % 32 + 1) : 6'd0;
    ev_skew <= ($urandom % 100) < event_percent / 2 || single_event == 2;
    ev_idle <= ($urandom % 100) < event_percent / 4 || single_event == 3;
    single_event = -1;
    for (int k = 0; k < 32; k++) ev_track_erased[k] <= ($urandom % 100) < erased_percent;
    if ($urandom % 50 == 0) begin
      st_track_absent <= $urandom;
      st_track_pending <= $urandom;
    end
  end

  // Interrupt: irq follows the enabled status within 3 hclk cycles
  logic    irq_expected = 1'b0;
  logic    irq_pending = 1'b0;
  realtime irq_changed = 0.0;
  realtime irq_latency_max = 0.0;
  realtime bus_release_time = 0.0;

  // The model sees a status change one clk cycle after the status register takes it.
  always @(posedge clk) begin
    logic level;
    level = rst_core_n && |(model_status & model_enable);
    if (level !== irq_expected) begin
      irq_expected = level;
      irq_changed = $realtime - clk_period;
      irq_pending = 1'b1;
    end
  end

  always @(posedge u_ahb.bus_rst_n) begin
    bus_release_time = $realtime;
  end

  // One clk cycle into irq_core and two hclk edges in the synchronizer
  function automatic real irq_bound();
    return clk_period + 2.0 * hclk_period + 0.5;
  endfunction

  always @(irq) begin
    if (irq === irq_expected && irq_pending) begin
      if ($realtime - irq_changed > irq_latency_max) irq_latency_max = $realtime - irq_changed;
      irq_pending = 1'b0;
    end
  end

  always @(negedge hclk) begin
    if (!u_ahb.bus_rst_n) begin
      check(irq == 1'b0, "irq set in fabric reset");
      irq_pending = 1'b0;
    end else if ($realtime - bus_release_time > 3.0 * hclk_period && irq !== irq_expected &&
                 $realtime - irq_changed > irq_bound() + hclk_period / 2.0) begin
      check(1'b0, "irq does not follow the enabled status");
    end
  end

  // From hresetn until the first hclk edge after its synchronizer releases the bridge (the
  // third after hresetn rises), every bridge output is held idle with hreadyout low.
  int release_edges = 0;
  int reset_cycles_checked = 0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) release_edges <= 0;
    else if (release_edges < 1000) release_edges <= release_edges + 1;
  end

  always @(negedge hclk or negedge hresetn) begin
    #0.001;
    if (!test_mode && (!hresetn || release_edges < 3)) begin
      reset_cycles_checked++;
      check(hreadyout === 1'b0 && hresp === 1'b0 && hrdata === 32'd0 && irq === 1'b0,
            $sformatf("bridge outputs in its reset: hreadyout %b hresp %b hrdata %h irq %b", hreadyout, hresp,
                      hrdata, irq));
    end
    if (hresetn && release_edges >= 3) begin
      check(!$isunknown({hreadyout, hresp, hrdata, irq}), "bridge output unknown after its reset");
    end
  end

  // Bus master
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_ANY = 2;
  localparam int EXPECT_HANDSHAKE = 3;

  typedef struct {
    logic [1:0]  trans;
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    int          expect_resp;
    logic        done;
    logic        error;
    logic [31:0] rdata;
    int          waits;
    logic        executed;
    logic        handshake_ready;
    realtime     sampled_at;
  } transfer_t;

  transfer_t transfers [$];

  function automatic bit nominal_clocks();
    return clk_period > 7.51 && clk_period < 7.52 && hclk_period == 10.0;
  endfunction
  int queue_start = 0;
  int wait_histogram_read [32];
  int wait_histogram_write [32];
  int okay_count = 0;
  int error_count = 0;

  task automatic add(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                     input int expect_resp = EXPECT_OKAY, input logic [2:0] size = 3'd2,
                     input logic [1:0] trans = 2'b10);
    transfer_t item;
    item.trans = trans;
    item.write = write;
    item.addr = addr;
    item.wdata = wdata;
    item.size = size;
    item.expect_resp = expect_resp;
    item.done = 1'b0;
    item.error = 1'b0;
    item.rdata = 32'd0;
    item.waits = 0;
    item.executed = 1'b0;
    item.handshake_ready = 1'b0;
    item.sampled_at = 0.0;
    transfers.push_back(item);
  endtask

  task automatic drive_address(input int index);
    if (index < transfers.size()) begin
      hsel = 1'b1;
      htrans = transfers[index].trans;
      hwrite = transfers[index].write;
      haddr = transfers[index].addr;
      hsize = transfers[index].size;
    end else begin
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      haddr = 12'd0;
      hsize = 3'd2;
    end
  endtask

  // The core may or may not have executed an access that a reset cut short. EXPECT_HANDSHAKE
  // asks for OKAY if the handshake was ready when the address phase was sampled, else ERROR.
  task automatic finish(input int index, input logic error, input logic [31:0] data);
    transfer_t item;
    item = transfers[index];
    item.done = 1'b1;
    item.error = error;
    item.rdata = data;
    if (item.trans[1] && item.expect_resp == EXPECT_HANDSHAKE) begin
      check(error != item.handshake_ready, $sformatf("%s at %0t with the handshake %sready", error ? "ERROR" : "OKAY",
            item.sampled_at, item.handshake_ready ? "" : "not "));
    end
    if (item.trans[1] && !error) begin
      okay_count++;
      check(executed.size() == 1, $sformatf("OKAY %s of %h with %0d core accesses",
            item.write ? "write" : "read", item.addr, executed.size()));
      if (executed.size() >= 1) begin
        access_t entry;
        entry = executed.pop_front();
        check(entry.write == item.write && entry.addr == item.addr[11:2] &&
              (!item.write || entry.wdata == item.wdata), "core access differs from the transfer");
        if (!item.write) begin
          check(data == entry.rdata, $sformatf("read %h gave %h, expected %h", item.addr, data, entry.rdata));
        end else begin
          check(data == 32'd0, "hrdata not 0 on a write");
        end
      end
      if (item.write) begin
        if (item.waits < 32) wait_histogram_write[item.waits]++;
      end else begin
        if (item.waits < 32) wait_histogram_read[item.waits]++;
      end
      check(item.expect_resp != EXPECT_ERROR, $sformatf("OKAY where ERROR is due, address %h", item.addr));
      // RTL simulation at the real clocks gives one figure for every phase
      if (nominal_clocks() && (item.expect_resp == EXPECT_OKAY || item.expect_resp == EXPECT_HANDSHAKE)) begin
        check(item.waits == (item.write ? 7 : 6), $sformatf("%0d wait cycles", item.waits));
      end
    end else if (item.trans[1]) begin
      error_count++;
      check(data == 32'd0, "hrdata not 0 on ERROR");
      check(item.expect_resp != EXPECT_OKAY, $sformatf("ERROR where OKAY is due, address %h", item.addr));
      if (item.expect_resp == EXPECT_ANY && executed.size() == 1) begin
        void'(executed.pop_front());
        item.executed = 1'b1;
      end
      check(executed.size() == 0, "core executed an access that got ERROR");
    end else begin
      check(!error && item.waits == 0, "IDLE or BUSY not answered with zero-wait OKAY");
      check(executed.size() == 0, "core executed an IDLE or BUSY transfer");
    end
    transfers[index] = item;
  endtask

  // Runs the queued transfers back to back. Call it just after a rising hclk edge.
  // A fabric reset ends the run and leaves the transfer in its data phase unfinished.
  task automatic run_transfers(input int first = 0);
    int address_index = first;
    int data_index = -1;
    logic was_ready = 1'b1;
    logic was_error = 1'b0;
    queue_start = transfers.size();
    drive_address(address_index);
    while (data_index >= 0 || address_index < transfers.size()) begin
      logic ready;
      logic error;
      logic handshake;
      logic [31:0] data;
      @(negedge hclk);
      if (!hresetn) begin
        drive_address(transfers.size());
        return;
      end
      ready = hready;
      handshake = u_ahb.bus_rst_n && u_ahb.link_up && u_ahb.toggles_agree;
      error = bus_resp;
      data = hrdata;
      if (data_index >= 0 && !ready) transfers[data_index].waits++;
      if (!(ready && !error && data_index >= 0 && transfers[data_index].trans[1] && !transfers[data_index].write)) begin
        check(data == 32'd0, "hrdata not 0 outside a read's last cycle");
      end
      if (ready && error) check(!was_ready && was_error, "ERROR without its first cycle");
      if (!was_ready && was_error) check(ready && error, "ERROR first cycle not followed by the second");
      if (data_index < 0) check(ready && !error, "bus not idle between transfers");
      was_ready = ready;
      was_error = error;
      @(posedge hclk);
      if (ready) begin
        if (data_index >= 0) finish(data_index, error, data);
        if (address_index < transfers.size()) begin
          transfers[address_index].handshake_ready = handshake;
          transfers[address_index].sampled_at = $realtime;
        end
        data_index = address_index < transfers.size() ? address_index : -1;
        if (address_index < transfers.size()) address_index++;
        #1;
        drive_address(address_index);
        if (data_index >= 0) hwdata = transfers[data_index].wdata;
      end
    end
    #1;
  endtask

  task automatic run_queue();
    @(posedge hclk);
    #1;
    run_transfers(queue_start);
  endtask

  // Register access tasks
  task automatic write_reg(input logic [11:0] addr, input logic [31:0] value, input int expect_resp = EXPECT_OKAY);
    int first;
    first = transfers.size();
    add(1'b1, addr, value, expect_resp);
    @(posedge hclk);
    #1;
    run_transfers(first);
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] value, input int expect_resp = EXPECT_OKAY);
    int first;
    first = transfers.size();
    add(1'b0, addr, 32'd0, expect_resp);
    @(posedge hclk);
    #1;
    run_transfers(first);
    value = transfers[first].rdata;
  endtask

  task automatic quiet(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // Edges of hclk from the current time until the bridge would accept a transfer
  task automatic measure_ready(output int edges);
    edges = 0;
    do begin
      @(posedge hclk);
      edges++;
    end while (!(u_ahb.bus_rst_n && u_ahb.link_up && u_ahb.toggles_agree) && edges < 100);
  endtask

  // The promise holds at the real clocks. With a 20 ns core clock the core's share of the way
  // out of reset (a reset synchronizer, core_cleared and core_ready) takes longer.
  function automatic int ready_limit();
    return clk_period < 8.0 ? 10 : 14;
  endfunction

  int ready_core_max = 0;
  int reset_tail_errors = 0;
  int ready_bus_max = 0;
  int ready_both_max = 0;
  int in_flight_completed = 0;
  int in_flight_dropped = 0;

  // Tests
  logic [31:0] value;
  int seed = 1;
  int loops = 4;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("loops=%d", loops)) begin
    end
    void'($urandom(seed));
  end

  // Watchdog
  initial begin
    #(4ms);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    int edges;
    #1;
    for (int k = 0; k < 9; k++) saturated[k] = 0;
    #(37.0);
    rst_n = 1'b1;
    hresetn = 1'b1;
    measure_ready(edges);
    #1;
    $display("ready %0d hclk edges after both resets", edges);

    test_reset_values();
    test_registers();
    test_bad_size_and_idle();
    for (int k = 0; k < loops; k++) test_counters();
    test_irq();
    for (int k = 0; k < loops; k++) begin
      test_core_reset(k);
      test_bus_reset(k);
      test_both_resets(k);
    end
    test_traffic_with_resets();
    test_scan_resets();

    $display("transfers: %0d OKAY, %0d ERROR; core accesses %0d", okay_count, error_count, core_accesses);
    $display("read waits (hreadyout low cycles):");
    for (int k = 0; k < 32; k++) if (wait_histogram_read[k] != 0) $display("  %0d: %0d", k, wait_histogram_read[k]);
    $display("write waits (hreadyout low cycles):");
    for (int k = 0; k < 32; k++) if (wait_histogram_write[k] != 0) $display("  %0d: %0d", k, wait_histogram_write[k]);
    $display("ready edges, worst: core reset %0d, fabric reset %0d, both %0d", ready_core_max, ready_bus_max, ready_both_max);
    $display("transfers sampled in the fabric reset tail and answered with ERROR: %0d", reset_tail_errors);
    $display("writes in flight at a fabric reset: %0d completed in the core, %0d dropped", in_flight_completed,
             in_flight_dropped);
    $display("bridge reset cycles checked idle: %0d", reset_cycles_checked);
    $display("irq latency, worst: %0.3f ns", irq_latency_max);
    $display("saturations: %0d %0d %0d %0d %0d %0d %0d %0d, track %0d", saturated[0], saturated[1], saturated[2],
             saturated[3], saturated[4], saturated[5], saturated[6], saturated[7], saturated[8]);
    $display("writes meeting an event: %0d, clears meeting an event: %0d", write_with_event, clear_with_event);
    $display("checks %0d, failures %0d", checks, failures);
    if (failures == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  task automatic test_reset_values();
    logic [11:0] addr;
    for (int word = 0; word < 72; word++) begin
      addr = 12'(4 * word);
      read_reg(addr, value);
    end
    read_reg(12'h000, value);
    check(value == 32'h52534431, "ID");
    read_reg(12'h3FC, value);
    check(value == 32'd0, "unmapped read");
    read_reg(12'hFFF, value);
    check(value == 32'd0, "top address read");
  endtask

  // Every writable register with random and edge values; reads compare with the model
  task automatic test_registers();
    logic [11:0] writable [] = '{12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h028};
    logic [31:0] edge_values [] = '{32'h0, 32'h1, 32'h7, 32'h8, 32'h9, 32'hA, 32'hB, 32'hF, 32'h37, 32'h38, 32'h39,
                                    32'h3F, 32'h40, 32'h1000, 32'h1001, 32'hFFFF_FFFF};
    foreach (writable[i]) begin
      foreach (edge_values[j]) begin
        write_reg(writable[i], edge_values[j]);
        read_reg(writable[i], value);
      end
      repeat (6) begin
        write_reg(writable[i], $urandom);
        read_reg(writable[i], value);
      end
    end
    for (int v = 0; v < 64; v++) begin
      write_reg(12'h008, 32'(v));
      read_reg(12'h008, value);
      check(value == (v > 56 ? 56 : v < 8 ? 8 : v), "SKEW_LIMIT clamp");
    end
    for (int v = 0; v < 16; v++) begin
      write_reg(12'h014, 32'(v));
      read_reg(12'h014, value);
      check(value == (v > 10 ? 10 : v), "ERASE_LIMIT clamp");
    end
    write_reg(12'h00C, 32'd0);
    read_reg(12'h00C, value);
    check(value == 32'd1, "DS_LEN of 0");
    write_reg(12'h00C, 32'd4095);
    read_reg(12'h00C, value);
    check(value == 32'd4095, "DS_LEN of 4095");

    // Read-only and unmapped registers ignore writes
    write_reg(12'h000, 32'h0);
    write_reg(12'h01C, 32'hFFFF_FFFF);
    write_reg(12'h020, 32'h0);
    write_reg(12'h100, 32'h1234);
    write_reg(12'h02C, 32'h1234);
    read_reg(12'h000, value);
    check(value == 32'h52534431, "ID after a write");
    read_reg(12'h01C, value);
    read_reg(12'h020, value);
    read_reg(12'h02C, value);
    check(value == 32'd0, "unmapped read after a write");

    // Address bits 1..0 are ignored
    write_reg(12'h019, 32'hCAFE_F00D);
    read_reg(12'h01B, value);
    check(value == 32'hCAFE_F00D, "haddr[1:0] ignored");
    write_reg(12'h018, 32'h0);

    // Every counter written and read while no events run
    for (int word = 16; word < 24; word++) begin
      write_reg(12'(4 * word), $urandom);
      read_reg(12'(4 * word), value);
    end
    for (int track = 0; track < 32; track++) begin
      write_reg(12'(12'h080 + 4 * track), $urandom);
      read_reg(12'(12'h080 + 4 * track), value);
    end
  endtask

  task automatic test_bad_size_and_idle();
    logic [31:0] kept;
    read_reg(12'h018, kept);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      add(1'b1, 12'h018, 32'h5555_AAAA, EXPECT_ERROR, 3'(size));
      add(1'b0, 12'h018, 32'd0, EXPECT_ERROR, 3'(size));
    end
    run_queue();
    read_reg(12'h018, value);
    check(value == kept, "hsize other than 2 changed a register");

    // IDLE and BUSY between and after transfers, and a transfer behind an ERROR
    add(1'b0, 12'h000, 32'd0, EXPECT_OKAY, 3'd2, 2'b00);
    add(1'b1, 12'h018, 32'h0F0F_0F0F);
    add(1'b0, 12'h000, 32'd0, EXPECT_OKAY, 3'd2, 2'b01);
    add(1'b0, 12'h018, 32'd0);
    add(1'b1, 12'h018, 32'h0, EXPECT_ERROR, 3'd0);
    add(1'b0, 12'h018, 32'd0, EXPECT_OKAY, 3'd2, 2'b11);
    add(1'b1, 12'h018, 32'h0, EXPECT_ERROR, 3'd1);
    add(1'b1, 12'h018, 32'h0, EXPECT_ERROR, 3'd3);
    add(1'b0, 12'h004, 32'd0, EXPECT_OKAY, 3'd2, 2'b00);
    run_queue();
    read_reg(12'h018, value);
    check(value == 32'h0F0F_0F0F, $sformatf("write between IDLE and BUSY, read %h", value));
  endtask

  // Counters and status under random events, with saturation and writes that meet events
  task automatic test_counters();
    event_percent = 40;
    erased_percent = 30;
    for (int word = 16; word < 24; word++) begin
      write_reg(12'(4 * word), 32'hFFFF_FFF0 + ($urandom % 16));
    end
    for (int track = 0; track < 32; track++) begin
      write_reg(12'(12'h080 + 4 * track), 32'h0000_FFF8 + ($urandom % 8));
    end
    repeat (3) begin
      for (int word = 9; word < 24; word++) read_reg(12'(4 * word), value);
      for (int track = 0; track < 32; track++) read_reg(12'(12'h080 + 4 * track), value);
    end
    for (int k = 0; k < 60; k++) begin
      int word;
      word = 16 + $urandom % 8;
      add(1'b1, 12'(4 * word), $urandom % 3 == 0 ? 32'hFFFF_FFFF : $urandom);
      add(1'b0, 12'(4 * word), 32'd0);
      add(1'b1, 12'h024, 32'($urandom % 32));
      add(1'b0, 12'h024, 32'd0);
      add(1'b1, 12'(12'h080 + 4 * ($urandom % 32)), $urandom);
      add(1'b0, 12'(12'h080 + 4 * ($urandom % 32)), 32'd0);
    end
    run_queue();
    event_percent = 0;
    erased_percent = 0;
    quiet(4);
    for (int word = 0; word < 64; word++) read_reg(12'(4 * word), value);
  endtask

  task automatic test_irq();
    realtime start;
    event_percent = 0;
    write_reg(12'h024, 32'h1F);
    write_reg(12'h028, 32'h1F);
    quiet(5);
    check(irq == 1'b0, "irq with no status");
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      write_reg(12'h028, 32'(1 << bit_index));
      @(posedge clk);
      single_event = bit_index;
      @(posedge clk);
      start = $realtime;
      fork
        wait (irq === 1'b1);
        #100;
      join_any
      disable fork;
      check(irq === 1'b1, $sformatf("irq from status bit %0d", bit_index));
      check($realtime - start <= irq_bound(), $sformatf("irq rose %0.3f ns after the event", $realtime - start));
      read_reg(12'h024, value);
      check(value[bit_index], "status bit set");
      write_reg(12'h028, 32'(~(1 << bit_index) & 32'h1F));
      quiet(5);
      write_reg(12'h028, 32'h1F);
      write_reg(12'h024, 32'(1 << bit_index));
      start = $realtime;
      fork
        wait (irq === 1'b0);
        #100;
      join_any
      disable fork;
      check(irq === 1'b0, "irq falls after the clear");
    end
  endtask

  // Core reset alone, with the toggles at 1 and a transfer in flight, then a transfer in the
  // first hclk cycle after the reset ends
  task automatic test_core_reset(input int round);
    int edges;
    int first;
    write_reg(12'h004, 32'd3);
    write_reg(12'h018, 32'hDEAD_BEEF);
    if (!u_ahb.req_toggle) write_reg(12'h010, 32'd99);
    check(u_ahb.req_toggle == 1'b1 && u_ahb.ack_sync == 1'b1, "toggles at 1 before the core reset");

    first = transfers.size();
    add(1'b1, 12'h004, 32'd2, EXPECT_ANY);
    add(1'b0, 12'h018, 32'd0, EXPECT_ANY);
    add(1'b0, 12'h018, 32'd0, EXPECT_ANY);
    fork
      run_transfers_aligned(first);
      begin
        #(5.37 + $urandom % 40);
        rst_n = 1'b0;
      end
    join
    quiet(2);
    check(rst_n == 1'b0, "core reset during the transfers");

    // Transfers while the core is in reset
    first = transfers.size();
    add(1'b0, 12'h000, 32'd0, EXPECT_ERROR);
    add(1'b1, 12'h004, 32'd3, EXPECT_ERROR);
    run_queue();
    check(hreadyout == 1'b1 && hresp == 1'b0, "bridge idle after ERROR");

    // Release just after an edge, or later within the cycle on odd rounds, with a transfer
    // sampled at the next edge
    @(posedge hclk);
    #1;
    first = transfers.size();
    add(1'b0, 12'h004, 32'd0, EXPECT_ERROR);
    fork
      run_transfers(first);
      begin
        #(round % 2 == 0 ? 0.0 : 0.1 * ($urandom % 85 + 2));
        rst_n = 1'b1;
        measure_ready(edges);
      end
    join
    if (edges > ready_core_max) ready_core_max = edges;
    check(edges <= ready_limit(), $sformatf("ready %0d hclk edges after the core reset", edges));

    // A transfer once the bridge is ready gets OKAY and sees the reset values
    read_reg(12'h004, value);
    check(value == 32'd1, "QUAL_THR after the core reset (a replayed write?)");
    read_reg(12'h018, value);
    check(value == 32'd0, "TRACK_MASK after the core reset");
    check(executed.size() == 0, "core accesses left over");
  endtask

  task automatic run_transfers_aligned(input int first);
    @(posedge hclk);
    #1;
    run_transfers(first);
  endtask

  // Fabric reset alone, with the toggles at 1 and a write in flight
  task automatic test_bus_reset(input int round);
    int edges;
    int first;
    int start_edge;
    int accesses_before;
    realtime release_time;
    logic [31:0] mask;
    mask = $urandom;
    write_reg(12'h018, mask);
    write_reg(12'h004, 32'd3);
    write_reg(12'h028, 32'h1F);
    event_percent = 30;

    // Even rounds: the bus idle with the toggles at 1. Odd rounds: a write in flight that
    // takes the toggles from 0 to 1.
    if ((round % 2 == 0) != u_ahb.req_toggle) write_reg(12'h010, 32'd77);
    check(u_ahb.req_toggle == (round % 2 == 0) && u_ahb.ack_sync == u_ahb.req_toggle,
          "toggles before the fabric reset");
    quiet(4);
    first = transfers.size();
    if (round % 2 == 1) add(1'b1, 12'h018, ~mask, EXPECT_ANY);
    fork
      run_transfers_aligned(first);
      begin
        @(posedge hclk);
        #(1.37 + $urandom % 80);
        hresetn = 1'b0;
        #0.001;
        check(hreadyout == 1'b0 && hresp == 1'b0 && hrdata == 32'd0 && irq == 1'b0,
              "bridge outputs not idle in the fabric reset");
      end
    join

    // Until the core hears of the reset it may still take the write, and nothing else
    wait (fabric_reset_edges >= 3);
    @(negedge clk);
    accesses_before = core_accesses;
    if (executed.size() == 1) begin
      access_t entry;
      entry = executed.pop_front();
      check(round % 2 == 1 && entry.write && entry.addr == 10'h006 && entry.wdata == ~mask,
            "in-flight write executed as another access");
    end
    check(executed.size() == 0, "more than one core access for the in-flight write");
    if (round % 2 == 1) begin
      if (cfg_track_mask == ~mask) in_flight_completed++;
      else in_flight_dropped++;
    end

    // Decoding goes on with the held configuration
    repeat (20) begin
      @(posedge clk);
      check(cfg_qual_thr == 2'd3, "QUAL_THR lost in the fabric reset");
    end
    event_percent = 0;

    // Release just after an edge, with a write sampled at edge 1, 2, 3 or 4 after the release.
    // At edges 1 and 2 the bridge is still in its own reset, so the write waits and then gets
    // ERROR, and at 3 and 4 the link is still down. The read behind it may run.
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    start_edge = round % 4 + 1;
    fork
      measure_ready(edges);
      begin
        repeat (start_edge - 1) @(posedge hclk);
        #1;
        first = transfers.size();
        add(1'b1, 12'h004, 32'd0, EXPECT_ERROR);
        add(1'b0, 12'h004, 32'd0, EXPECT_HANDSHAKE);
        run_transfers(first);
      end
    join
    check(core_accesses - accesses_before == (transfers[first + 1].error ? 0 : 1), "core access in the reset tail");
    check(transfers[first].done && transfers[first].error, "write in the reset tail not answered with ERROR");
    check(transfers[first].waits == (start_edge <= 2 ? 4 - start_edge : 1),
          $sformatf("write sampled at edge %0d after the fabric reset waited %0d cycles", start_edge,
                    transfers[first].waits));
    reset_tail_errors++;
    check(transfers[first + 1].done, "transfers after the fabric reset");
    if (edges > ready_bus_max) ready_bus_max = edges;
    check(edges <= ready_limit(), $sformatf("ready %0d hclk edges after the fabric reset", edges));

    // The first transfer after the bridge leaves its own reset gets ERROR. Reads behind it get
    // ERROR until the handshake is ready and OKAY from then on, and one sampled later than
    // ready_limit() cycles after the release must get OKAY.
    hresetn = 1'b0;
    quiet(2);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    release_time = $realtime;
    fork
      measure_ready(edges);
      begin
        wait (u_ahb.bus_rst_n == 1'b1);
        #1;
        first = transfers.size();
        add(1'b0, 12'h004, 32'd0, EXPECT_ERROR);
        repeat (ready_limit()) add(1'b0, 12'h004, 32'd0, EXPECT_HANDSHAKE);
        run_transfers(first);
      end
    join
    if (edges > ready_bus_max) ready_bus_max = edges;
    check(edges <= ready_limit(), $sformatf("ready %0d hclk edges after the fabric reset", edges));
    for (int k = first + 1; k < transfers.size(); k++) begin
      if (transfers[k].sampled_at - release_time >= ready_limit() * hclk_period) begin
        check(!transfers[k].error, $sformatf("ERROR %0.1f ns after the fabric reset ended",
                                             transfers[k].sampled_at - release_time));
      end
    end
    value = transfers[transfers.size() - 1].rdata;
    check(value == 32'd3, "QUAL_THR after the fabric reset");
    check(executed.size() == 0, "core accesses left over");
  endtask

  task automatic test_both_resets(input int round);
    int edges;
    int first;
    write_reg(12'h004, 32'd2);
    if (!u_ahb.req_toggle) write_reg(12'h010, 32'd55);
    #(3.37 + $urandom % 10);
    rst_n = 1'b0;
    #($urandom % 4);
    hresetn = 1'b0;
    quiet(3);
    @(posedge hclk);
    #1;
    if (round % 2 == 0) begin
      hresetn = 1'b1;
      quiet(round + 1);
      #(0.1 * ($urandom % 100));
      rst_n = 1'b1;
    end else begin
      rst_n = 1'b1;
      quiet(round + 1);
      @(posedge hclk);
      #1;
      hresetn = 1'b1;
    end
    measure_ready(edges);
    if (edges > ready_both_max) ready_both_max = edges;
    check(edges <= ready_limit(), $sformatf("ready %0d hclk edges after both resets", edges));
    read_reg(12'h004, value);
    check(value == 32'd1, "QUAL_THR after both resets");
    check(executed.size() == 0, "core accesses left over");
  endtask

  // In test mode every reset follows its port at once
  task automatic test_scan_resets();
    int edges;
    test_mode = 1'b1;
    #1;
    hresetn = 1'b0;
    #0.1;
    check(!u_ahb.bus_rst_n && !u_ahb.bus_link_rst_n && !u_ahb.core_link_rst_n, "fabric reset not at once in test mode");
    hresetn = 1'b1;
    #0.1;
    check(u_ahb.bus_rst_n && u_ahb.bus_link_rst_n && u_ahb.core_link_rst_n, "fabric reset release not at once in test mode");
    rst_n = 1'b0;
    #0.1;
    check(!rst_core_n && !u_ahb.bus_link_rst_n && !u_ahb.core_link_rst_n, "core reset not at once in test mode");
    rst_n = 1'b1;
    #0.1;
    check(rst_core_n && u_ahb.bus_link_rst_n && u_ahb.core_link_rst_n, "core reset release not at once in test mode");
    measure_ready(edges);
    read_reg(12'h000, value);
    check(value == 32'h52534431, "ID in test mode");
    test_mode = 1'b0;
    read_reg(12'h004, value);
    check(value == 32'd1, "QUAL_THR after the test-mode reset");
  endtask

  // Random traffic with resets of either domain at random times
  task automatic test_traffic_with_resets();
    int first;
    event_percent = 20;
    for (int round = 0; round < 6 * loops; round++) begin
      first = transfers.size();
      for (int k = 0; k < 12; k++) begin
        add($urandom % 2, 12'(4 * ($urandom % 64)), $urandom, EXPECT_ANY, $urandom % 8 == 0 ? 3'd1 : 3'd2);
      end
      fork
        run_transfers_aligned(first);
        begin
          #(20.37 + $urandom % 300);
          if (round % 3 == 1) begin
            hresetn = 1'b0;
            #(10.37 + $urandom % 40);
            hresetn = 1'b1;
          end else begin
            rst_n = 1'b0;
            #(5.37 + $urandom % 60);
            rst_n = 1'b1;
          end
        end
      join
      quiet(12);
      executed.delete();
      read_reg(12'h000, value);
      check(value == 32'h52534431, "ID after random resets");
    end
    event_percent = 0;
  endtask

endmodule
