// AHB-Lite slave bridge from the fabric clock hclk into the core register file on clk.
// A transfer taken in its address phase is held (address, write flag, write data) while a
// request toggle crosses into clk, where it becomes one reg_req pulse. The read data is held
// in clk while an acknowledge toggle crosses back, and the data phase then ends with OKAY.
// Either reset clears the handshake on both sides, and the bridge answers ERROR until the
// core side reports ready, so no access is run twice or completes without being run.
module rsd_ahb (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  input  wire        hsel,
  input  wire [11:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output reg         hreadyout,
  output reg  [31:0] hrdata,
  output reg         hresp,
  output wire        irq,

  output reg         reg_req,
  output reg         reg_write,
  output reg  [9:0]  reg_addr,
  output reg  [31:0] reg_wdata,
  input  wire [31:0] reg_rdata,
  input  wire        irq_core
);

  // Reset synchronizers
  wire bus_rst_n;
  wire bus_link_rst_n;
  wire core_link_rst_n;

  rsd_reset_sync u_bus_reset (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (bus_rst_n)
  );

  // The two resets are joined ahead of the synchronizers rather than after them, so that
  // every handshake flop sees one reset net whose release is timed to its own clock.
  wire link_rst_in_n = hresetn & rst_n;

  rsd_reset_sync u_bus_link_reset (
    .clk       (hclk),
    .rst_in_n  (link_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (bus_link_rst_n)
  );

  rsd_reset_sync u_core_link_reset (
    .clk       (clk),
    .rst_in_n  (link_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (core_link_rst_n)
  );

  // Handshake flops and held data
  reg        req_toggle;
  reg        ack_toggle;
  reg        core_ready;
  reg        held_write;
  reg [9:0]  held_addr;
  reg [31:0] held_wdata;
  reg [31:0] rdata_hold;
  wire       ack_sync;
  wire       link_up;

  // Fabric side
  reg       write_pending;
  reg       waiting;
  reg       bridge_running;
  reg [1:0] reset_takes;

  rsd_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (bus_link_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // The core side drops core_ready whenever either reset reaches it, so a low link_up
  // covers both resets and the cycles before the core can take a request.
  rsd_sync u_ready_sync (
    .clk   (hclk),
    .rst_n (bus_link_rst_n),
    .d     (core_ready),
    .q     (link_up)
  );

  rsd_sync u_irq_sync (
    .clk   (hclk),
    .rst_n (bus_rst_n),
    .d     (irq_core),
    .q     (irq)
  );

  wire toggles_agree = ack_sync == req_toggle;
  wire take = hsel & hready & htrans[1];
  wire refuse = (hsize != 3'd2) | ~link_up | ~toggles_agree;
  wire accept = take & ~refuse;
  wire first_error_cycle = ~hreadyout & hresp;

  // Transfers sampled at the two edges that release the bridge's reset. The master may
  // already run there, so we keep them in flops that no reset clears, and answer them with
  // ERROR at the first edge after the release. Both flops are loaded at every edge, so they
  // hold known values from the second edge of hclk on.
  always @(posedge hclk) begin
    reset_takes <= {reset_takes[0], take};
  end

  wire early_transfer = ~bridge_running & |reset_takes;

  // Response, with hreadyout low for as long as the bridge is held in reset
  always @(posedge hclk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      hreadyout <= 1'b0;
      hresp <= 1'b0;
      hrdata <= 32'd0;
      write_pending <= 1'b0;
      waiting <= 1'b0;
      bridge_running <= 1'b0;
    end else begin
      bridge_running <= 1'b1;
      hrdata <= 32'd0;
      if (take) begin
        hreadyout <= 1'b0;
        hresp <= refuse;
        write_pending <= accept & hwrite;
        waiting <= accept & ~hwrite;
      end else if (early_transfer) begin
        hresp <= 1'b1;
      end else if (first_error_cycle) begin
        hreadyout <= 1'b1;
      end else if (write_pending | waiting) begin
        if (!link_up) begin
          hresp <= 1'b1;
          write_pending <= 1'b0;
          waiting <= 1'b0;
        end else if (write_pending) begin
          write_pending <= 1'b0;
          waiting <= 1'b1;
        end else if (toggles_agree) begin
          hreadyout <= 1'b1;
          waiting <= 1'b0;
          if (!held_write) begin
            hrdata <= rdata_hold;
          end
        end
      end else begin
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end
    end
  end

  // A read is launched in its address phase, a write once its data is held
  always @(posedge hclk or negedge bus_link_rst_n) begin
    if (!bus_link_rst_n) begin
      req_toggle <= 1'b0;
    end else if ((accept & ~hwrite) | (write_pending & link_up)) begin
      req_toggle <= ~req_toggle;
    end
  end

  // Held request, stable until the acknowledge returns
  always @(posedge hclk) begin
    if (accept) begin
      held_write <= hwrite;
      held_addr <= haddr[11:2];
    end
    if (write_pending) begin
      held_wdata <= hwdata;
    end
  end

  // Core side
  wire req_sync;
  reg  req_seen;
  reg  reply_due;
  wire new_request = req_sync ^ req_seen;

  rsd_sync u_req_sync (
    .clk   (clk),
    .rst_n (core_link_rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  always @(posedge clk or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      core_ready <= 1'b0;
      req_seen <= 1'b0;
      reg_req <= 1'b0;
      reply_due <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      req_seen <= req_sync;
      reg_req <= new_request;
      reply_due <= reg_req;
      ack_toggle <= ack_toggle ^ reply_due;
    end
  end

  // Request taken from the held copy, read data held for the way back
  always @(posedge clk) begin
    if (new_request) begin
      reg_write <= held_write;
      reg_addr <= held_addr;
      reg_wdata <= held_wdata;
    end
    if (reply_due) begin
      rdata_hold <= reg_rdata;
    end
  end

endmodule
