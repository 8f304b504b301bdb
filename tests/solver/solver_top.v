// Unit test top: rsd_eraloc, rsd_bm and rsd_chien as the datapath connects them

module solver_top #(
  parameter integer CHIEN_W = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         synd_valid,
  input  wire [79:0]  synd,
  input  wire [191:0] cls,
  input  wire [3:0]   erase_limit,
  output wire         err_valid,
  output wire [1:0]   err_block,
  output wire [127:0] err_value,
  output wire         stat_valid,
  output wire         stat_uncorr,
  output wire [3:0]   stat_ncorr,
  output wire [6:0]   stat_nerase,
  output wire         stat_ranked,
  output wire [7:0]   solve_latency,
  output wire [7:0]   stat_latency
);

`include "rsd_solver_timing.vh"

  assign solve_latency = SOLVE_LAT;
  assign stat_latency = STAT_LAT;

  wire        era_load;
  wire [79:0] era_synd;
  wire        era_step;
  wire [7:0]  era_locator;
  wire [6:0]  era_nerase;
  wire [3:0]  era_used;
  wire        era_over;
  wire        era_ranked;

  rsd_eraloc u_eraloc (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .synd_valid  (synd_valid),
    .synd        (synd),
    .cls         (cls),
    .erase_limit (erase_limit),
    .era_load    (era_load),
    .era_synd    (era_synd),
    .era_step    (era_step),
    .era_locator (era_locator),
    .era_nerase  (era_nerase),
    .era_used    (era_used),
    .era_over    (era_over),
    .era_ranked  (era_ranked)
  );

  wire        bm_finish;
  wire [87:0] bm_lambda;
  wire [79:0] bm_omega;
  wire [6:0]  bm_nerase;
  wire [3:0]  bm_used;
  wire        bm_over;
  wire        bm_ranked;

  rsd_bm u_bm (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .era_load    (era_load),
    .era_synd    (era_synd),
    .era_step    (era_step),
    .era_locator (era_locator),
    .era_nerase  (era_nerase),
    .era_used    (era_used),
    .era_over    (era_over),
    .era_ranked  (era_ranked),
    .bm_finish   (bm_finish),
    .bm_lambda   (bm_lambda),
    .bm_omega    (bm_omega),
    .bm_nerase   (bm_nerase),
    .bm_used     (bm_used),
    .bm_over     (bm_over),
    .bm_ranked   (bm_ranked)
  );

  rsd_chien #(.CHIEN_W(CHIEN_W)) u_chien (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .bm_finish   (bm_finish),
    .bm_lambda   (bm_lambda),
    .bm_omega    (bm_omega),
    .bm_nerase   (bm_nerase),
    .bm_used     (bm_used),
    .bm_over     (bm_over),
    .bm_ranked   (bm_ranked),
    .err_valid   (err_valid),
    .err_block   (err_block),
    .err_value   (err_value),
    .stat_valid  (stat_valid),
    .stat_uncorr (stat_uncorr),
    .stat_ncorr  (stat_ncorr),
    .stat_nerase (stat_nerase),
    .stat_ranked (stat_ranked)
  );

endmodule
