// Exhaustive check top for rsd_gf_mul and rsd_gf_inv

module gf_check (
  input  wire [7:0] a,
  input  wire [7:0] b,
  output wire [7:0] product,
  output wire [7:0] inverse
);

  rsd_gf_mul u_mul (
    .a       (a),
    .b       (b),
    .product (product)
  );

  rsd_gf_inv u_inv (
    .value   (a),
    .inverse (inverse)
  );

endmodule
