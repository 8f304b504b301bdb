// Read data after a core reset, against mutant 108, whose read enable keeps its value into
// the reset. Its first edge in reset can then clock the banks' address and capture flops.
// The syndrome unit takes the capture flops only with a descriptor, which must come after
// an edge with the read enable high, where both designs load them from the same SRAM output.
reg read_since_reset;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    read_since_reset <= 1'b0;
  end else if (rd_en) begin
    read_since_reset <= 1'b1;
  end
end

initial assume (!rst_n);

always @(*) begin
  assert (!desc_valid | read_since_reset);
end
