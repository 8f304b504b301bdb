// Miter of the class path for mutant 3
module class_miter (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [239:0] bank_word,
  input  wire         desc_valid,
  input  wire         desc_pass2,
  input  wire         desc_first,
  input  wire         desc_last,
  input  wire [2:0]   desc_rot,
  input  wire [1:0]   desc_lap,
  input  wire [7:0]   desc_absent,
  input  wire [3:0]   erase_limit
);

  wire [191:0] cls_gold;
  wire [191:0] cls_gate;
  wire [315:0] out_gold;
  wire [315:0] out_gate;

  rsd_syndrome syn_gold (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .bank_word(bank_word),
    .desc_valid(desc_valid), .desc_pass2(desc_pass2), .desc_first(desc_first), .desc_last(desc_last),
    .desc_rot(desc_rot), .desc_lap(desc_lap), .desc_absent(desc_absent),
    .synd_valid(out_gold[0]), .synd(out_gold[80:1]), .cls(cls_gold), .pass2_data(out_gold[208:81])
  );
  rsd_eraloc era_gold (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .synd_valid(out_gold[0]), .synd(out_gold[80:1]),
    .cls(cls_gold), .erase_limit(erase_limit),
    .era_load(out_gold[209]), .era_synd(out_gold[289:210]), .era_step(out_gold[290]),
    .era_locator(out_gold[298:291]), .era_nerase(out_gold[305:299]), .era_used(out_gold[309:306]),
    .era_over(out_gold[310]), .era_ranked(out_gold[311])
  );

  rsd_syndrome_mutant syn_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .bank_word(bank_word),
    .desc_valid(desc_valid), .desc_pass2(desc_pass2), .desc_first(desc_first), .desc_last(desc_last),
    .desc_rot(desc_rot), .desc_lap(desc_lap), .desc_absent(desc_absent),
    .synd_valid(out_gate[0]), .synd(out_gate[80:1]), .cls(cls_gate), .pass2_data(out_gate[208:81])
  );
  rsd_eraloc era_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .synd_valid(out_gate[0]), .synd(out_gate[80:1]),
    .cls(cls_gate), .erase_limit(erase_limit),
    .era_load(out_gate[209]), .era_synd(out_gate[289:210]), .era_step(out_gate[290]),
    .era_locator(out_gate[298:291]), .era_nerase(out_gate[305:299]), .era_used(out_gate[309:306]),
    .era_over(out_gate[310]), .era_ranked(out_gate[311])
  );

  assign out_gold[315:312] = 4'd0;
  assign out_gate[315:312] = 4'd0;

  always @(*) assert (out_gold == out_gate);

  // The proof needs this lane 6 class relation as an invariant. In the mutant, lane 6 of a
  // read keeps bit 0 only in class 7, and a class of 1 never occurs.
  genvar p;
  generate
    for (p = 0; p < 64; p = p + 1) begin : class_check
      if (p % 16 == 6) begin : lane6
        always @(*) begin
          assert (cls_gate[3 * p +: 3] == {cls_gold[3 * p + 2], cls_gold[3 * p + 1], &cls_gold[3 * p +: 3]});
          assert (cls_gold[3 * p +: 3] != 3'b001);
        end
      end else begin : other
        always @(*) assert (cls_gate[3 * p +: 3] == cls_gold[3 * p +: 3]);
      end
    end
  endgenerate

endmodule
