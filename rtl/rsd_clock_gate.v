// Clock gate wrapper around the kit's scan clock gate

module rsd_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire scan_en,
  output wire gated_clk
);

  sg13g2_slgcp_1 u_icg (
    .GATE(enable),
    .SCE(scan_en),
    .CLK(clk),
    .GCLK(gated_clk)
  );

endmodule
