// Read data after a core reset, against mutant 108

// The mutant's read enable keeps its value into the reset, so its first edge in reset can
// clock the banks' address and capture flops
reg read_since_reset;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    read_since_reset <= 1'b0;
  end else if (rd_en) begin
    read_since_reset <= 1'b1;
  end
end

initial assume (!rst_n);

// The syndrome unit reads the capture flops only with a descriptor, which must follow an
// edge with the read enable high, where both designs load them from the same SRAM output
always @(*) begin
  assert (!desc_valid | read_since_reset);
end
