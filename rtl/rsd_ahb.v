// AHB-Lite slave bridge from the fabric clock hclk into the core register file on clk.
// A transfer taken in its address phase is held (address, write flag, write data) while a
// request toggle crosses into clk, where it becomes one reg_req pulse. The read data is held
// in clk while an acknowledge toggle crosses back, and the data phase then ends with OKAY.
// A reset of either side reaches the other side only through a synchronizer of that side's
// clock, and the bridge answers ERROR until the core side reports ready, so no access is run
// twice or completes without being run.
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

  // Own resets
  wire bus_rst_n;
  wire core_rst_n;

  rsd_reset_sync u_bus_reset (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (bus_rst_n)
  );

  rsd_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // Cross resets
  // Each side learns of the other's reset through a two-flop synchronizer of its own clock,
  // so its link reset asserts on its own clock edge. After its reset the core holds
  // core_cleared low until it has seen the fabric link in reset, and the fabric link stays
  // in reset until core_cleared comes back, so even a short core reset clears req_toggle
  // before the core side is released.
  wire bus_link_sync;
  wire bus_down_core;
  wire bus_reset_core;
  reg  core_cleared;

  rsd_sync u_bus_link_reset (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_cleared),
    .q     (bus_link_sync)
  );

  // No reset here, so that the core's view of the fabric link is valid on the first edge
  // after its own reset ends.
  rsd_sync u_bus_link_seen (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (~bus_link_sync),
    .q     (bus_down_core)
  );

  rsd_sync u_core_link_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~bus_rst_n),
    .q     (bus_reset_core)
  );

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_cleared <= 1'b0;
    end else if (bus_down_core) begin
      core_cleared <= 1'b1;
    end
  end

  // Link resets, straight from the ports in test mode
  // core_link_rst_n must follow u_core_link_reset with no flop between them. A fabric reset
  // clears req_toggle, and u_req_sync may show that one edge before u_core_link_reset shows
  // the reset. reg_req then rises at that edge and is cleared with the link before the
  // register file samples it, where one more flop would let a replayed write through. If a
  // fabric reset arrives at the edge at which core_cleared rises, the AND can pulse high just
  // after that edge, which changes no flop because no clock edge falls inside the pulse.
  wire port_rst_n = hresetn & rst_n;
  wire bus_link_rst_n = test_mode ? port_rst_n : bus_link_sync;
  wire core_link_rst_n = test_mode ? port_rst_n : core_cleared & ~bus_reset_core;

  // The core's own reset leaves the acknowledge toggle alone, and it is cleared only once
  // the fabric's acknowledge synchronizer is held in reset. Cleared together with
  // core_ready, it could reach the fabric an edge before link_up falls and end a waiting
  // read with OKAY.
  wire ack_rst_n = test_mode ? port_rst_n : ~bus_down_core;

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
    end else begin
      core_ready <= 1'b1;
      req_seen <= req_sync;
      reg_req <= new_request;
    end
  end

  // reply_due sits behind the acknowledge reset too, so that the acknowledge toggle and the
  // read data hold always take the same reply_due when the core reset falls near an edge.
  always @(posedge clk or negedge ack_rst_n) begin
    if (!ack_rst_n) begin
      reply_due <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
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
