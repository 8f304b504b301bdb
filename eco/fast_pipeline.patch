Fast revision, release 1.2: the syndrome unit registers each pass-1 read's lane sums, in two
halves, before the Horner step, and slot control counts that cycle in the pass-2 offset

diff -ru a/rtl/rsd_slot.v b/rtl/rsd_slot.v
--- a/rtl/rsd_slot.v
+++ b/rtl/rsd_slot.v
@@ -74,8 +74,10 @@
 
   // Pass 2 starts PASS2_OFFSET cycles after the hand-over. The offset is odd, so pass 2
   // reads on the other parity from pass 1, and its data reaches rsd_out with error block
-  // 0 or one cycle before it (the pass-2 register holds it for two cycles).
-  localparam integer PASS2_OFFSET = SOLVE_LAT + 7 - (SOLVE_LAT % 2);
+  // 0 or one cycle before it (the pass-2 register holds it for two cycles). The syndrome
+  // unit's partial-sum stage adds one cycle ahead of the solver.
+  localparam integer SYND_LAT = SOLVE_LAT + 1;
+  localparam integer PASS2_OFFSET = SYND_LAT + 7 - (SYND_LAT % 2);
   localparam integer HISTORY_LEN = PASS2_OFFSET + 9;
 
   // A codeword keeps its entry from hand-over to its last pass-2 descriptor.
diff -ru a/rtl/rsd_syndrome.v b/rtl/rsd_syndrome.v
--- a/rtl/rsd_syndrome.v
+++ b/rtl/rsd_syndrome.v
@@ -2,6 +2,8 @@
 // position order and zeroes the positions of absent tracks and stale laps. Pass-1 reads
 // feed the syndromes S1 to S10 (Horner over the four reads, constant multipliers) and the
 // 3-bit class of each position; pass-2 reads go to rsd_out with the same zero-forcing.
+// Each read's sums of lane products are registered before the Horner step, so the
+// syndromes are final one cycle after the last pass-1 read's sums.
 
 module rsd_syndrome (
   input  wire         clk,
@@ -179,44 +181,85 @@
   end
 
   // Syndromes: S_j = sum over the reads q of alpha^(16j(3-q)) times the partial sum of
-  // sym_i alpha^(j(15-i)) over the 16 lanes of read q.
-  wire [79:0] synd_next;
-  wire        accumulate_clk;
+  // sym_i alpha^(j(15-i)) over the 16 lanes of read q. The lane sums are registered in two
+  // halves of 8 lanes, which cuts the XOR tree near its middle.
+  wire [79:0] half_low_next;
+  wire [79:0] half_high_next;
 
   genvar j;
   genvar i;
   generate
-    for (j = 1; j <= 10; j = j + 1) begin : gen_synd
-      localparam [7:0] READ_STEP = alpha_pow(16 * j);
+    for (j = 1; j <= 10; j = j + 1) begin : gen_partial
       wire [7:0] term [0:15];
       for (i = 0; i < 16; i = i + 1) begin : gen_term
         localparam [7:0] LANE_COEF = alpha_pow(j * (15 - i));
         assign term[i] = gf_mul(pass1_sym[8 * i +: 8], LANE_COEF);
       end
-      wire [7:0] partial = ((term[0] ^ term[1]) ^ (term[2] ^ term[3])) ^ ((term[4] ^ term[5]) ^ (term[6] ^ term[7]))
-                         ^ ((term[8] ^ term[9]) ^ (term[10] ^ term[11])) ^ ((term[12] ^ term[13]) ^ (term[14] ^ term[15]));
+      assign half_low_next[8 * (j - 1) +: 8] = ((term[0] ^ term[1]) ^ (term[2] ^ term[3])) ^ ((term[4] ^ term[5]) ^ (term[6] ^ term[7]));
+      assign half_high_next[8 * (j - 1) +: 8] = ((term[8] ^ term[9]) ^ (term[10] ^ term[11])) ^ ((term[12] ^ term[13]) ^ (term[14] ^ term[15]));
+    end
+  endgenerate
+
+  // Half sums of a read
+  reg  [79:0] half_low;
+  reg  [79:0] half_high;
+  reg         partial_valid;
+  reg         partial_first;
+  reg         partial_last;
+  wire        partial_clk;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      partial_valid <= 1'b0;
+    end else begin
+      partial_valid <= pass1_valid;
+    end
+  end
+
+  rsd_clock_gate u_partial_gate (
+    .clk(clk),
+    .enable(pass1_valid),
+    .scan_en(scan_en),
+    .gated_clk(partial_clk)
+  );
+
+  always @(posedge partial_clk) begin
+    half_low <= half_low_next;
+    half_high <= half_high_next;
+    partial_first <= pass1_first;
+    partial_last <= pass1_last;
+    cls <= {pass1_cls, cls[191:48]};
+  end
+
+  // Horner step over the reads
+  wire [79:0] synd_next;
+  wire        accumulate_clk;
+
+  generate
+    for (j = 1; j <= 10; j = j + 1) begin : gen_synd
+      localparam [7:0] READ_STEP = alpha_pow(16 * j);
+      wire [7:0] partial = half_low[8 * (j - 1) +: 8] ^ half_high[8 * (j - 1) +: 8];
       wire [7:0] carried = gf_mul(synd[8 * (j - 1) +: 8], READ_STEP);
-      assign synd_next[8 * (j - 1) +: 8] = pass1_first ? partial : (carried ^ partial);
+      assign synd_next[8 * (j - 1) +: 8] = partial_first ? partial : (carried ^ partial);
     end
   endgenerate
 
   rsd_clock_gate u_accumulate_gate (
     .clk(clk),
-    .enable(pass1_valid),
+    .enable(partial_valid),
     .scan_en(scan_en),
     .gated_clk(accumulate_clk)
   );
 
   always @(posedge accumulate_clk) begin
     synd <= synd_next;
-    cls <= {pass1_cls, cls[191:48]};
   end
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       synd_valid <= 1'b0;
     end else begin
-      synd_valid <= pass1_valid & pass1_last;
+      synd_valid <= partial_valid & partial_last;
     end
   end
 
