// GF(2^8) inverse through the composite field GF((2^4)^2), 0 maps to 0

module rsd_gf_inv (
  input  wire [7:0] value,
  output reg  [7:0] inverse
);

  // Basis change. Column k is the image of alpha^k in GF(16)[z]/(z^2 + z + y^3)
  // with GF(16) = GF(2)[y]/(y^4 + y + 1), high nibble the z coefficient.
  localparam [63:0] TO_COMPOSITE   = 64'h13_4F_C8_3D_2B_47_21_01;
  localparam [63:0] FROM_COMPOSITE = 64'hB6_D2_03_CF_44_99_4E_01;

  function [7:0] change_basis;
    input [7:0] element;
    input [63:0] columns;
    integer k;
    begin
      change_basis = 8'h00;
      for (k = 0; k < 8; k = k + 1)
        if (element[k])
          change_basis = change_basis ^ columns[8*k +: 8];
    end
  endfunction

  function [3:0] gf16_mul;
    input [3:0] a;
    input [3:0] b;
    reg [6:0] wide;
    integer i;
    begin
      wide = 7'd0;
      for (i = 0; i < 4; i = i + 1)
        if (b[i])
          wide = wide ^ ({3'd0, a} << i);
      gf16_mul = wide[3:0] ^ {wide[6:4], 1'b0} ^ {1'b0, wide[6:4]};
    end
  endfunction

  function [3:0] gf16_inv;
    input [3:0] a;
    begin
      case (a)
        4'h1: gf16_inv = 4'h1;
        4'h2: gf16_inv = 4'h9;
        4'h3: gf16_inv = 4'hE;
        4'h4: gf16_inv = 4'hD;
        4'h5: gf16_inv = 4'hB;
        4'h6: gf16_inv = 4'h7;
        4'h7: gf16_inv = 4'h6;
        4'h8: gf16_inv = 4'hF;
        4'h9: gf16_inv = 4'h2;
        4'hA: gf16_inv = 4'hC;
        4'hB: gf16_inv = 4'h5;
        4'hC: gf16_inv = 4'hA;
        4'hD: gf16_inv = 4'h4;
        4'hE: gf16_inv = 4'h3;
        4'hF: gf16_inv = 4'h8;
        default: gf16_inv = 4'h0;
      endcase
    end
  endfunction

  reg [7:0] composite;
  reg [3:0] high;
  reg [3:0] low;
  reg [3:0] norm;
  reg [3:0] norm_inverse;

  // (h z + l)^-1 = (h z + h + l) / (h^2 y^3 + h l + l^2)
  always @* begin
    composite = change_basis(value, TO_COMPOSITE);
    high = composite[7:4];
    low = composite[3:0];
    norm = gf16_mul(gf16_mul(high, high), 4'h8) ^ gf16_mul(high, low) ^ gf16_mul(low, low);
    norm_inverse = gf16_inv(norm);
    inverse = change_basis({gf16_mul(high, norm_inverse), gf16_mul(high ^ low, norm_inverse)}, FROM_COMPOSITE);
  end

endmodule
