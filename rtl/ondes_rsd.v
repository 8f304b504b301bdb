// Ondes-RSD, 32-track errors-and-erasures Reed-Solomon read-path decoder

module ondes_rsd #(
  parameter integer CHIEN_W = 6
) (
  // West: tracks
  input  wire [255:0] trk_sym,
  input  wire [31:0]  trk_valid,
  input  wire [31:0]  trk_dropout,
  input  wire [63:0]  trk_qual,
  input  wire [31:0]  trk_dss,

  // East: decoded output
  output wire         out_valid,
  output wire         out_first,
  output wire         out_last,
  output wire [63:0]  out_data,
  output wire [19:0]  out_tag,
  output wire [3:0]   out_ncorr,
  output wire [6:0]   out_nerase,
  output wire         out_uncorr,
  output wire         out_ranked,

  // North: AHB-Lite, scan, clocks and resets
  input  wire         hsel,
  input  wire [11:0]  haddr,
  input  wire [1:0]   htrans,
  input  wire         hwrite,
  input  wire [2:0]   hsize,
  input  wire [31:0]  hwdata,
  input  wire         hready,
  output wire         hreadyout,
  output wire [31:0]  hrdata,
  output wire         hresp,
  output wire         irq,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,
  input  wire         clk,
  input  wire         rst_n,
  input  wire         hclk,
  input  wire         hresetn
);

  // Scan chains are stitched in the layout flow.
  assign scan_out = 8'h00;

  // Core reset
  wire core_rst_n;

  rsd_reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  // Host side
  wire        reg_req;
  wire        reg_write;
  wire [9:0]  reg_addr;
  wire [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire        irq_core;

  wire [1:0]  cfg_qual_thr;
  wire [5:0]  cfg_skew_limit;
  wire [11:0] cfg_ds_len;
  wire [15:0] cfg_idle_limit;
  wire [3:0]  cfg_erase_limit;
  wire [31:0] cfg_track_mask;

  wire [31:0] st_track_absent;
  wire [31:0] st_track_pending;
  wire [31:0] ev_track_erased;
  wire [5:0]  ev_drop;
  wire        ev_skew;
  wire        ev_idle;
  wire        ev_cw;
  wire        ev_uncorr;
  wire        ev_ranked;
  wire [3:0]  ev_ncorr;
  wire [6:0]  ev_nerase;

  rsd_ahb u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .irq(irq),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .irq_core(irq_core)
  );

  rsd_regs u_regs (
    .clk(clk),
    .rst_core_n(core_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .cfg_qual_thr(cfg_qual_thr),
    .cfg_skew_limit(cfg_skew_limit),
    .cfg_ds_len(cfg_ds_len),
    .cfg_idle_limit(cfg_idle_limit),
    .cfg_erase_limit(cfg_erase_limit),
    .cfg_track_mask(cfg_track_mask),
    .st_track_absent(st_track_absent),
    .st_track_pending(st_track_pending),
    .ev_track_erased(ev_track_erased),
    .ev_drop(ev_drop),
    .ev_skew(ev_skew),
    .ev_idle(ev_idle),
    .ev_cw(ev_cw),
    .ev_uncorr(ev_uncorr),
    .ev_ranked(ev_ranked),
    .ev_ncorr(ev_ncorr),
    .ev_nerase(ev_nerase),
    .irq_core(irq_core)
  );

  // Slot control
  wire [1:0]   bank_phase;
  wire [7:0]   release_ptr;
  wire [7:0]   handover_ptr;
  wire [7:0]   head_start;
  wire [7:0]   head_next;
  wire         head_valid;
  wire         head_done;
  wire         head_step;
  wire         head_jumps;
  wire         next_jumps;
  wire         head_far;
  wire         next_far;
  wire         flush_tracks;
  wire         draining;
  wire [31:0]  trk_returning;
  wire [7:0]   late_ptr;
  wire [7:0]   finish_ptr;
  wire         rd_en;
  wire [7:0]   rd_addr;
  wire         desc_valid;
  wire         desc_pass2;
  wire         desc_first;
  wire         desc_last;
  wire [2:0]   desc_rot;
  wire [1:0]   desc_lap;
  wire [7:0]   desc_absent;
  wire [19:0]  cw_tag;
  wire         cw_pad;

  wire [31:0]  trk_has_base;
  wire [255:0] trk_ptr;
  wire [31:0]  trk_half;
  wire [31:0]  trk_base_ahead;
  wire [31:0]  trk_skip_ahead;
  wire [31:0]  trk_far;
  wire [31:0]  trk_accept;
  wire [31:0]  trk_start;
  wire [31:0]  trk_start_now;
  wire [31:0]  trk_jump;
  wire [31:0]  trk_done;
  wire [31:0]  trk_head_advance;
  wire [31:0]  trk_drop;
  wire [15:0]  bank_drop;

  rsd_slot #(
    .CHIEN_W(CHIEN_W)
  ) u_slot (
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_skew_limit(cfg_skew_limit),
    .cfg_ds_len(cfg_ds_len),
    .cfg_idle_limit(cfg_idle_limit),
    .cfg_track_mask(cfg_track_mask),
    .trk_has_base(trk_has_base),
    .trk_ptr(trk_ptr),
    .trk_half(trk_half),
    .trk_base_ahead(trk_base_ahead),
    .trk_skip_ahead(trk_skip_ahead),
    .trk_far(trk_far),
    .trk_accept(trk_accept),
    .trk_start(trk_start),
    .trk_start_now(trk_start_now),
    .trk_jump(trk_jump),
    .trk_done(trk_done),
    .trk_head_advance(trk_head_advance),
    .trk_drop(trk_drop),
    .bank_drop(bank_drop),
    .bank_phase(bank_phase),
    .release_ptr(release_ptr),
    .handover_ptr(handover_ptr),
    .head_start(head_start),
    .head_next(head_next),
    .head_valid(head_valid),
    .head_step(head_step),
    .head_done(head_done),
    .head_jumps(head_jumps),
    .next_jumps(next_jumps),
    .head_far(head_far),
    .next_far(next_far),
    .flush_tracks(flush_tracks),
    .draining(draining),
    .returning(trk_returning),
    .late_ptr(late_ptr),
    .finish_ptr(finish_ptr),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .desc_valid(desc_valid),
    .desc_pass2(desc_pass2),
    .desc_first(desc_first),
    .desc_last(desc_last),
    .desc_rot(desc_rot),
    .desc_lap(desc_lap),
    .desc_absent(desc_absent),
    .cw_tag(cw_tag),
    .cw_pad(cw_pad),
    .st_track_absent(st_track_absent),
    .st_track_pending(st_track_pending),
    .ev_skew(ev_skew),
    .ev_idle(ev_idle),
    .ev_drop(ev_drop)
  );

  // Tracks
  wire [31:0]  hold_valid;
  wire [31:0]  hold_half;
  wire [255:0] hold_addr;
  wire [63:0]  hold_lap;
  wire [415:0] hold_data;

  genvar t;
  generate
    for (t = 0; t < 32; t = t + 1) begin : gen_track
      rsd_track #(
        .TRACK(t)
      ) u_track (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .trk_sym(trk_sym[8 * t +: 8]),
        .trk_valid(trk_valid[t]),
        .trk_dropout(trk_dropout[t]),
        .trk_qual(trk_qual[2 * t +: 2]),
        .trk_dss(trk_dss[t]),
        .cfg_qual_thr(cfg_qual_thr),
        .cfg_mask(cfg_track_mask[t]),
        .cfg_ds_len(cfg_ds_len),
        .bank_phase(bank_phase),
        .release_ptr(release_ptr),
        .handover_ptr(handover_ptr),
        .head_base(head_start),
        .head_next(head_next),
        .head_valid(head_valid),
        .head_step(head_step),
        .head_done(head_done),
        .head_jumps(head_jumps),
        .next_jumps(next_jumps),
        .head_far(head_far),
        .next_far(next_far),
        .flush(flush_tracks),
        .draining(draining),
        .absent(st_track_absent[t]),
        .returning(trk_returning[t]),
        .has_base(trk_has_base[t]),
        .ptr(trk_ptr[8 * t +: 8]),
        .half(trk_half[t]),
        .base_ahead(trk_base_ahead[t]),
        .skip_ahead(trk_skip_ahead[t]),
        .far(trk_far[t]),
        .ev_accept(trk_accept[t]),
        .ev_start(trk_start[t]),
        .start_now(trk_start_now[t]),
        .ev_jump(trk_jump[t]),
        .at_head_end(trk_done[t]),
        .ev_head_advance(trk_head_advance[t]),
        .ev_erased(ev_track_erased[t]),
        .ev_drop(trk_drop[t]),
        .hold_valid(hold_valid[t]),
        .hold_half(hold_half[t]),
        .hold_addr(hold_addr[8 * t +: 8]),
        .hold_lap(hold_lap[2 * t +: 2]),
        .hold_data(hold_data[13 * t +: 13])
      );
    end
  endgenerate

  // Banks: bank b takes tracks (b div 2) + 8j, j = 0 to 3, in its write rotation
  wire [239:0] bank_word;

  genvar b;
  generate
    for (b = 0; b < 16; b = b + 1) begin : gen_bank
      localparam integer T0 = b / 2;
      localparam integer T1 = b / 2 + 8;
      localparam integer T2 = b / 2 + 16;
      localparam integer T3 = b / 2 + 24;

      wire        wr_en;
      wire [7:0]  wr_addr;
      wire [14:0] wr_word;

      rsd_bank_write #(
        .BANK(b)
      ) u_bank_write (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .bank_phase(bank_phase),
        .late_ptr(late_ptr),
        .reuse_ptr(finish_ptr),
        .hold_valid({hold_valid[T3], hold_valid[T2], hold_valid[T1], hold_valid[T0]}),
        .hold_half({hold_half[T3], hold_half[T2], hold_half[T1], hold_half[T0]}),
        .hold_addr({hold_addr[8 * T3 +: 8], hold_addr[8 * T2 +: 8], hold_addr[8 * T1 +: 8], hold_addr[8 * T0 +: 8]}),
        .hold_lap({hold_lap[2 * T3 +: 2], hold_lap[2 * T2 +: 2], hold_lap[2 * T1 +: 2], hold_lap[2 * T0 +: 2]}),
        .hold_data({hold_data[13 * T3 +: 13], hold_data[13 * T2 +: 13], hold_data[13 * T1 +: 13], hold_data[13 * T0 +: 13]}),
        .wr_en(wr_en),
        .wr_addr(wr_addr),
        .wr_word(wr_word),
        .ev_drop(bank_drop[b])
      );

      rsd_bank u_bank (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .wr_en(wr_en),
        .wr_addr(wr_addr),
        .wr_word(wr_word),
        .rd_en(rd_en),
        .rd_addr(rd_addr),
        .rd_word(bank_word[15 * b +: 15])
      );
    end
  endgenerate

  // Syndromes and class vector
  wire         synd_valid;
  wire [79:0]  synd;
  wire [191:0] cls;
  wire [127:0] pass2_data;

  rsd_syndrome u_syndrome (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bank_word(bank_word),
    .desc_valid(desc_valid),
    .desc_pass2(desc_pass2),
    .desc_first(desc_first),
    .desc_last(desc_last),
    .desc_rot(desc_rot),
    .desc_lap(desc_lap),
    .desc_absent(desc_absent),
    .synd_valid(synd_valid),
    .synd(synd),
    .cls(cls),
    .pass2_data(pass2_data)
  );

  // Solver
  wire         era_load;
  wire [79:0]  era_synd;
  wire         era_step;
  wire [7:0]   era_locator;
  wire [6:0]   era_nerase;
  wire [3:0]   era_used;
  wire         era_over;
  wire         era_ranked;

  rsd_eraloc u_eraloc (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .synd_valid(synd_valid),
    .synd(synd),
    .cls(cls),
    .erase_limit(cfg_erase_limit),
    .era_load(era_load),
    .era_synd(era_synd),
    .era_step(era_step),
    .era_locator(era_locator),
    .era_nerase(era_nerase),
    .era_used(era_used),
    .era_over(era_over),
    .era_ranked(era_ranked)
  );

  wire         bm_finish;
  wire [87:0]  bm_lambda;
  wire [79:0]  bm_omega;
  wire [6:0]   bm_nerase;
  wire [3:0]   bm_used;
  wire         bm_over;
  wire         bm_ranked;

  rsd_bm u_bm (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .era_load(era_load),
    .era_synd(era_synd),
    .era_step(era_step),
    .era_locator(era_locator),
    .era_nerase(era_nerase),
    .era_used(era_used),
    .era_over(era_over),
    .era_ranked(era_ranked),
    .bm_finish(bm_finish),
    .bm_lambda(bm_lambda),
    .bm_omega(bm_omega),
    .bm_nerase(bm_nerase),
    .bm_used(bm_used),
    .bm_over(bm_over),
    .bm_ranked(bm_ranked)
  );

  wire         err_valid;
  wire [1:0]   err_block;
  wire [127:0] err_value;
  wire         stat_valid;
  wire         stat_uncorr;
  wire [3:0]   stat_ncorr;
  wire [6:0]   stat_nerase;
  wire         stat_ranked;

  rsd_chien #(
    .CHIEN_W(CHIEN_W)
  ) u_chien (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bm_finish(bm_finish),
    .bm_lambda(bm_lambda),
    .bm_omega(bm_omega),
    .bm_nerase(bm_nerase),
    .bm_used(bm_used),
    .bm_over(bm_over),
    .bm_ranked(bm_ranked),
    .err_valid(err_valid),
    .err_block(err_block),
    .err_value(err_value),
    .stat_valid(stat_valid),
    .stat_uncorr(stat_uncorr),
    .stat_ncorr(stat_ncorr),
    .stat_nerase(stat_nerase),
    .stat_ranked(stat_ranked)
  );

  // Correction and output
  rsd_out u_out (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .pass2_data(pass2_data),
    .cw_tag(cw_tag),
    .cw_pad(cw_pad),
    .err_valid(err_valid),
    .err_block(err_block),
    .err_value(err_value),
    .stat_valid(stat_valid),
    .stat_uncorr(stat_uncorr),
    .stat_ncorr(stat_ncorr),
    .stat_nerase(stat_nerase),
    .stat_ranked(stat_ranked),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_last(out_last),
    .out_data(out_data),
    .out_tag(out_tag),
    .out_ncorr(out_ncorr),
    .out_nerase(out_nerase),
    .out_uncorr(out_uncorr),
    .out_ranked(out_ranked),
    .ev_cw(ev_cw),
    .ev_uncorr(ev_uncorr),
    .ev_ranked(ev_ranked),
    .ev_ncorr(ev_ncorr),
    .ev_nerase(ev_nerase)
  );

endmodule
