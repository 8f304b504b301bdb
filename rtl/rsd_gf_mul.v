// GF(2^8) multiplier, p(x) = x^8 + x^4 + x^3 + x^2 + 1

module rsd_gf_mul (
  input  wire [7:0] a,
  input  wire [7:0] b,
  output reg  [7:0] product
);

  reg [7:0] shifted;
  integer i;

  // Sum of a * alpha^i over the set bits of b
  always @* begin
    product = 8'h00;
    shifted = a;
    for (i = 0; i < 8; i = i + 1) begin
      if (b[i])
        product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
  end

endmodule
