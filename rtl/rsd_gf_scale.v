// Multiplication by the constant alpha^EXPONENT in GF(2^8)

module rsd_gf_scale #(
  parameter integer EXPONENT = 0
) (
  input  wire [7:0] value,
  output reg  [7:0] scaled
);

  function [7:0] alpha_power;
    input integer exponent;
    integer count;
    begin
      alpha_power = 8'h01;
      for (count = 0; count < ((exponent % 255) + 255) % 255; count = count + 1)
        alpha_power = {alpha_power[6:0], 1'b0} ^ (alpha_power[7] ? 8'h1D : 8'h00);
    end
  endfunction

  integer i;

  always @* begin
    scaled = 8'h00;
    for (i = 0; i < 8; i = i + 1)
      if (value[i])
        scaled = scaled ^ alpha_power(EXPONENT + i);
  end

endmodule
