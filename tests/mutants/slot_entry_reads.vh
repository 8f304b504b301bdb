// Entry 0 of the release queue against mutant 92

// Mutant 92 writes entry 0 whenever it is the write entry, so its copy may differ from the
// RTL's until the next hand-over into entry 0. No read may select entry 0 in that window.
reg entry0_stale = 1'b1;

always @(posedge clk) begin
  if (entry_write == 2'd0) begin
    entry0_stale <= ~handover;
  end
end

wire entry0_read = (desc_now & (desc_is_pass2 ? (entry_read == 2'd0) : (pass1_entry == 2'd0))) |
                   (pass2_start & (entry_read == 2'd0));

initial assume (!rst_n);

always @(*) begin
  assert (!(entry0_read & entry0_stale));
end
