// Write port of one bank: four tracks in a fixed rotation, the drop checks and the write flops

module rsd_bank_write #(
  parameter BANK = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire [1:0]  bank_phase,
  input  wire [7:0]  late_ptr,
  input  wire [7:0]  reuse_ptr,

  // Hold registers of tracks (BANK div 2) + 8j, j = 0 to 3
  input  wire [3:0]  hold_valid,
  input  wire [3:0]  hold_half,
  input  wire [31:0] hold_addr,
  input  wire [7:0]  hold_lap,
  input  wire [51:0] hold_data,

  output reg         wr_en,
  output reg  [7:0]  wr_addr,
  output reg  [14:0] wr_word,
  output reg         ev_drop
);

  localparam [0:0] BANK_HALF = BANK[0];

  wire        write_clk;

  // Track of this phase
  wire        sel_valid = hold_valid[bank_phase];
  wire        sel_half = hold_half[bank_phase];
  wire [7:0]  sel_addr = hold_addr[8 * bank_phase +: 8];
  wire [1:0]  sel_lap = hold_lap[2 * bank_phase +: 2];
  wire [12:0] sel_data = hold_data[13 * bank_phase +: 13];

  wire        sel_write = sel_valid & (sel_half == BANK_HALF);

  // Drop checks
  wire [7:0]  sel_ptr = {sel_lap, sel_addr[7:2]};
  wire [7:0]  late_distance = sel_ptr - late_ptr;
  wire [7:0]  reuse_distance = sel_ptr - reuse_ptr;
  wire        late = late_distance[7];
  wire        reuse = (reuse_distance[7:6] == 2'b01);
  wire        drop = late | reuse;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      ev_drop <= 1'b0;
    end else begin
      wr_en <= sel_write & ~drop;
      ev_drop <= sel_write & drop;
    end
  end

  // Write flops
  rsd_clock_gate u_write_gate (
    .clk(clk),
    .enable(sel_write),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always @(posedge write_clk) begin
    wr_addr <= sel_addr;
    wr_word <= {sel_lap, sel_data};
  end

endmodule
