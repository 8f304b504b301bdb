// Core register file: configuration, status, event counters and interrupt status.
// Every access arrives as one reg_req pulse from the bridge, and a read returns its value
// registered in the next cycle. Counters add the events of each cycle and saturate, and a
// write in the same cycle as an event loads the written value plus that event, so no event
// is lost. Interrupt status bits are cleared by writing 1, and an event wins over the clear.
module rsd_regs (
  input  wire         clk,
  input  wire         rst_core_n,

  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [9:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output reg  [31:0]  reg_rdata,

  output reg  [1:0]   cfg_qual_thr,
  output reg  [5:0]   cfg_skew_limit,
  output reg  [11:0]  cfg_ds_len,
  output reg  [15:0]  cfg_idle_limit,
  output reg  [3:0]   cfg_erase_limit,
  output reg  [31:0]  cfg_track_mask,

  input  wire [31:0]  st_track_absent,
  input  wire [31:0]  st_track_pending,
  input  wire [31:0]  ev_track_erased,
  input  wire [5:0]   ev_drop,
  input  wire         ev_skew,
  input  wire         ev_idle,
  input  wire         ev_cw,
  input  wire         ev_uncorr,
  input  wire         ev_ranked,
  input  wire [3:0]   ev_ncorr,
  input  wire [6:0]   ev_nerase,

  output reg          irq_core
);

  // Register map, byte addresses
  localparam [11:0] ID_ADDR            = 12'h000;
  localparam [11:0] QUAL_THR_ADDR      = 12'h004;
  localparam [11:0] SKEW_LIMIT_ADDR    = 12'h008;
  localparam [11:0] DS_LEN_ADDR        = 12'h00C;
  localparam [11:0] IDLE_LIMIT_ADDR    = 12'h010;
  localparam [11:0] ERASE_LIMIT_ADDR   = 12'h014;
  localparam [11:0] TRACK_MASK_ADDR    = 12'h018;
  localparam [11:0] TRACK_ABSENT_ADDR  = 12'h01C;
  localparam [11:0] TRACK_PENDING_ADDR = 12'h020;
  localparam [11:0] IRQ_STATUS_ADDR    = 12'h024;
  localparam [11:0] IRQ_ENABLE_ADDR    = 12'h028;
  localparam [11:0] CW_COUNT_ADDR      = 12'h040;
  localparam [11:0] UNCORR_COUNT_ADDR  = 12'h044;
  localparam [11:0] CORR_COUNT_ADDR    = 12'h048;
  localparam [11:0] ERASE_COUNT_ADDR   = 12'h04C;
  localparam [11:0] RANKED_COUNT_ADDR  = 12'h050;
  localparam [11:0] DROP_COUNT_ADDR    = 12'h054;
  localparam [11:0] SKEW_COUNT_ADDR    = 12'h058;
  localparam [11:0] IDLE_COUNT_ADDR    = 12'h05C;

  localparam [31:0] BLOCK_ID = 32'h52534431;

  wire [11:0] byte_addr = {reg_addr, 2'b00};
  wire        write_now = reg_req & reg_write;
  wire        track_window = reg_addr[9:5] == 5'd1;

  function [31:0] add_saturate;
    input [31:0] base;
    input [6:0]  increment;
    reg   [32:0] sum;
    begin
      sum = {1'b0, base} + {26'd0, increment};
      add_saturate = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    end
  endfunction

  // Configuration
  wire [5:0]  skew_written = reg_wdata[5:0];
  wire [11:0] ds_len_written = reg_wdata[11:0];
  wire [3:0]  erase_written = reg_wdata[3:0];

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_qual_thr <= 2'd1;
      cfg_skew_limit <= 6'd48;
      cfg_ds_len <= 12'd128;
      cfg_idle_limit <= 16'd64;
      cfg_erase_limit <= 4'd8;
      cfg_track_mask <= 32'd0;
    end else if (write_now) begin
      case (byte_addr)
        QUAL_THR_ADDR: begin
          cfg_qual_thr <= reg_wdata[1:0];
        end
        SKEW_LIMIT_ADDR: begin
          if (skew_written > 6'd56) begin
            cfg_skew_limit <= 6'd56;
          end else if (skew_written < 6'd8) begin
            cfg_skew_limit <= 6'd8;
          end else begin
            cfg_skew_limit <= skew_written;
          end
        end
        DS_LEN_ADDR: begin
          if (ds_len_written == 12'd0) begin
            cfg_ds_len <= 12'd1;
          end else begin
            cfg_ds_len <= ds_len_written;
          end
        end
        IDLE_LIMIT_ADDR: begin
          cfg_idle_limit <= reg_wdata[15:0];
        end
        ERASE_LIMIT_ADDR: begin
          if (erase_written > 4'd10) begin
            cfg_erase_limit <= 4'd10;
          end else begin
            cfg_erase_limit <= erase_written;
          end
        end
        TRACK_MASK_ADDR: begin
          cfg_track_mask <= reg_wdata;
        end
        default: begin
        end
      endcase
    end
  end

  // Interrupt status and enable
  reg  [4:0] irq_status;
  reg  [4:0] irq_enable;
  wire [4:0] irq_events = {ev_cw & ev_ranked, ev_idle, ev_skew, ev_drop != 6'd0, ev_cw & ev_uncorr};
  wire [4:0] irq_clear = (write_now && byte_addr == IRQ_STATUS_ADDR) ? reg_wdata[4:0] : 5'd0;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      irq_status <= 5'd0;
      irq_enable <= 5'd0;
      irq_core <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      if (write_now && byte_addr == IRQ_ENABLE_ADDR) begin
        irq_enable <= reg_wdata[4:0];
      end
      irq_core <= |(irq_status & irq_enable);
    end
  end

  // Codeword and symbol counters
  reg [31:0] cw_count;
  reg [31:0] uncorr_count;
  reg [31:0] corr_count;
  reg [31:0] erase_count;
  reg [31:0] ranked_count;
  reg [31:0] drop_count;
  reg [31:0] skew_count;
  reg [31:0] idle_count;

  wire [31:0] cw_base = (write_now && byte_addr == CW_COUNT_ADDR) ? reg_wdata : cw_count;
  wire [31:0] uncorr_base = (write_now && byte_addr == UNCORR_COUNT_ADDR) ? reg_wdata : uncorr_count;
  wire [31:0] corr_base = (write_now && byte_addr == CORR_COUNT_ADDR) ? reg_wdata : corr_count;
  wire [31:0] erase_base = (write_now && byte_addr == ERASE_COUNT_ADDR) ? reg_wdata : erase_count;
  wire [31:0] ranked_base = (write_now && byte_addr == RANKED_COUNT_ADDR) ? reg_wdata : ranked_count;
  wire [31:0] drop_base = (write_now && byte_addr == DROP_COUNT_ADDR) ? reg_wdata : drop_count;
  wire [31:0] skew_base = (write_now && byte_addr == SKEW_COUNT_ADDR) ? reg_wdata : skew_count;
  wire [31:0] idle_base = (write_now && byte_addr == IDLE_COUNT_ADDR) ? reg_wdata : idle_count;

  wire [3:0] ncorr_event = ev_cw ? ev_ncorr : 4'd0;
  wire [6:0] nerase_event = ev_cw ? ev_nerase : 7'd0;

  wire [31:0] cw_next = add_saturate(cw_base, {6'd0, ev_cw});
  wire [31:0] uncorr_next = add_saturate(uncorr_base, {6'd0, ev_cw & ev_uncorr});
  wire [31:0] corr_next = add_saturate(corr_base, {3'd0, ncorr_event});
  wire [31:0] erase_next = add_saturate(erase_base, nerase_event);
  wire [31:0] ranked_next = add_saturate(ranked_base, {6'd0, ev_cw & ev_ranked});
  wire [31:0] drop_next = add_saturate(drop_base, {1'b0, ev_drop});
  wire [31:0] skew_next = add_saturate(skew_base, {6'd0, ev_skew});
  wire [31:0] idle_next = add_saturate(idle_base, {6'd0, ev_idle});

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cw_count <= 32'd0;
      uncorr_count <= 32'd0;
      corr_count <= 32'd0;
      erase_count <= 32'd0;
      ranked_count <= 32'd0;
      drop_count <= 32'd0;
      skew_count <= 32'd0;
      idle_count <= 32'd0;
    end else begin
      cw_count <= cw_next;
      uncorr_count <= uncorr_next;
      corr_count <= corr_next;
      erase_count <= erase_next;
      ranked_count <= ranked_next;
      drop_count <= drop_next;
      skew_count <= skew_next;
      idle_count <= idle_next;
    end
  end

  // Erased symbols per track
  wire [511:0] erased_counts;

  genvar t;
  generate
    for (t = 0; t < 32; t = t + 1) begin : track
      reg  [15:0] erased_count;
      wire        written = write_now & track_window & (reg_addr[4:0] == t);
      wire [15:0] base = written ? reg_wdata[15:0] : erased_count;
      wire        full = &base;

      always @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
          erased_count <= 16'd0;
        end else if (ev_track_erased[t] & ~full) begin
          erased_count <= base + 16'd1;
        end else begin
          erased_count <= base;
        end
      end

      assign erased_counts[16*t +: 16] = erased_count;
    end
  endgenerate

  // Read data
  reg [31:0] read_value;

  always @(*) begin
    case (byte_addr)
      ID_ADDR:            read_value = BLOCK_ID;
      QUAL_THR_ADDR:      read_value = {30'd0, cfg_qual_thr};
      SKEW_LIMIT_ADDR:    read_value = {26'd0, cfg_skew_limit};
      DS_LEN_ADDR:        read_value = {20'd0, cfg_ds_len};
      IDLE_LIMIT_ADDR:    read_value = {16'd0, cfg_idle_limit};
      ERASE_LIMIT_ADDR:   read_value = {28'd0, cfg_erase_limit};
      TRACK_MASK_ADDR:    read_value = cfg_track_mask;
      TRACK_ABSENT_ADDR:  read_value = st_track_absent;
      TRACK_PENDING_ADDR: read_value = st_track_pending;
      IRQ_STATUS_ADDR:    read_value = {27'd0, irq_status};
      IRQ_ENABLE_ADDR:    read_value = {27'd0, irq_enable};
      CW_COUNT_ADDR:      read_value = cw_count;
      UNCORR_COUNT_ADDR:  read_value = uncorr_count;
      CORR_COUNT_ADDR:    read_value = corr_count;
      ERASE_COUNT_ADDR:   read_value = erase_count;
      RANKED_COUNT_ADDR:  read_value = ranked_count;
      DROP_COUNT_ADDR:    read_value = drop_count;
      SKEW_COUNT_ADDR:    read_value = skew_count;
      IDLE_COUNT_ADDR:    read_value = idle_count;
      default:            read_value = track_window ? {16'd0, erased_counts[16*reg_addr[4:0] +: 16]} : 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (reg_req) begin
      reg_rdata <= read_value;
    end
  end

endmodule
