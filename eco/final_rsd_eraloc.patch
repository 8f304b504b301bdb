Final revision: erasure ranking in rsd_eraloc

--- a/rtl/rsd_eraloc.v
+++ b/rtl/rsd_eraloc.v
@@ -1,12 +1,11 @@
-// Erasure selection and erasure locators for the Berlekamp-Massey unit
+// Erasure selection with ranking, and erasure locators for the Berlekamp-Massey unit
 //
-// The first two cycles choose the erasures of a codeword as a 64-bit mask,
-// in this revision every flagged position, and mark the codeword as
-// uncorrectable when there are more than 10. The mask then feeds one locator
-// X = alpha^(63-p) a cycle, lowest position first, to rsd_bm, which
-// multiplies each factor (1 + X x) into its locator during its first
-// iterations. The selection stage sees the full class of every position so
-// that ranking can replace it without touching the rest of the solver.
+// Up to 10 flagged positions are all erased. Beyond 10 we keep ERASE_LIMIT of
+// them, highest class first and lower position first within a class. The two
+// selection cycles count the flags, note which classes are present and set the
+// number of erasures, and the locator feed then hands rsd_bm one locator
+// X = alpha^(63-p) a cycle, class 7 first and each class in position order,
+// until that number is reached.
 
 module rsd_eraloc (
   input  wire         clk,
@@ -24,8 +23,8 @@
   output reg  [7:0]   era_locator,
   output reg  [6:0]   era_nerase,
   output reg  [3:0]   era_used,
-  output reg          era_over,
-  output wire         era_ranked
+  output wire         era_over,
+  output reg          era_ranked
 );
 
   function [7:0] alpha_power;
@@ -38,13 +37,15 @@
     end
   endfunction
 
-  // Stage 1: flags and group counts
-  reg  [63:0] flag_mask;
-  reg  [31:0] group_count;
-  reg         select_valid;
-  reg  [63:0] flag_next;
-  reg  [31:0] group_next;
-  wire        select_clk;
+  // Stage 1: flags, group counts and the classes present
+  reg  [191:0] position_class;
+  reg  [31:0]  group_count;
+  reg  [4:0]   class_present;
+  reg  [3:0]   limit_held;
+  reg          select_valid;
+  reg  [31:0]  group_next;
+  reg  [4:0]   present_next;
+  wire         select_clk;
 
   rsd_clock_gate u_select_gate (
     .clk       (clk),
@@ -53,18 +54,24 @@
     .gated_clk (select_clk)
   );
 
+  // present_next bit c-3 is set when some position has class c
   always @* begin : count_flags
     integer p;
+    integer level;
     group_next = 32'd0;
+    present_next = 5'd0;
     for (p = 0; p < 64; p = p + 1) begin
-      flag_next[p] = |cls[3*p +: 3];
-      group_next[4*(p/8) +: 4] = group_next[4*(p/8) +: 4] + {3'd0, flag_next[p]};
+      group_next[4*(p/8) +: 4] = group_next[4*(p/8) +: 4] + {3'd0, |cls[3*p +: 3]};
+      for (level = 3; level < 8; level = level + 1)
+        present_next[level-3] = present_next[level-3] | (cls[3*p +: 3] == level[2:0]);
     end
   end
 
   always @(posedge select_clk) begin
-    flag_mask <= flag_next;
+    position_class <= cls;
     group_count <= group_next;
+    class_present <= present_next;
+    limit_held <= erase_limit;
     era_synd <= synd;
   end
 
@@ -75,7 +82,7 @@
       select_valid <= synd_valid;
   end
 
-  // Stage 2: erasure count and limit
+  // Stage 2: flag total, ranking and the number of erasures
   reg [6:0] flag_total;
 
   always @* begin : add_groups
@@ -85,8 +92,9 @@
       flag_total = flag_total + {3'd0, group_count[4*group +: 4]};
   end
 
-  wire over_limit = flag_total > 7'd10;
-  wire info_clk;
+  wire       ranking = flag_total > 7'd10;
+  wire [3:0] used_next = ranking ? limit_held : flag_total[3:0];
+  wire       info_clk;
 
   rsd_clock_gate u_info_gate (
     .clk       (clk),
@@ -97,11 +105,12 @@
 
   always @(posedge info_clk) begin
     era_nerase <= flag_total;
-    era_used <= flag_total[3:0];
-    era_over <= over_limit;
+    era_used <= used_next;
+    era_ranked <= ranking;
   end
 
-  assign era_ranked = 1'b0;
+  // A ranked codeword is decoded with the erasures kept, so it is never over the limit
+  assign era_over = 1'b0;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n)
@@ -110,19 +119,24 @@
       era_load <= select_valid;
   end
 
-  // Locator feed, one erasure a cycle. With more than 10 flags the first 10
-  // are fed all the same, because era_over marks the result as unusable.
-  // We keep a flag per group of 8 positions, so that a step looks for the
-  // lowest position in two short 8-bit searches instead of one of 64 bits.
+  // Locator feed, one erasure a cycle. We keep a flag per group of 8
+  // positions, so that a step looks for the lowest position in two short 8-bit
+  // searches instead of one of 64 bits. The classes go from 7 down, and the
+  // next one is loaded in the step that takes the last position of the current
+  // one, so the steps leave no gap. Stopping after era_used steps is what ranks
+  // a codeword. The product that rsd_bm builds does not depend on the order.
   reg  [63:0] erase_left;
   reg  [7:0]  group_left;
+  reg  [4:0]  class_left;
+  reg  [3:0]  steps_left;
   wire [7:0]  first_group = group_left & (~group_left + 8'd1);
   reg  [7:0]  group_bits;
   wire [7:0]  first_bit = group_bits & (~group_bits + 8'd1);
   wire        group_done = (group_bits & ~first_bit) == 8'd0;
+  wire [7:0]  group_after = group_left & ~(first_group & {8{group_done}});
+  wire        class_done = group_done && (group_left & ~first_group) == 8'd0;
   reg  [63:0] erase_lowest;
   reg  [7:0]  lowest_locator;
-  reg  [7:0]  group_present;
   wire        locate_clk;
 
   always @* begin : pick_group
@@ -143,10 +157,30 @@
     end
   end
 
-  always @* begin : find_groups
+  // Next class: the highest present at the hand-over, else the highest left.
+  // The masks come from position_class, which is safe because the next
+  // synd_valid is at least 12 cycles away and the feed ends within 11.
+  wire [4:0]  class_choice = select_valid ? class_present : class_left;
+  reg  [2:0]  next_class;
+  reg  [4:0]  next_taken;
+  reg  [63:0] next_mask;
+  reg  [7:0]  next_groups;
+
+  always @* begin : choose_class
+    integer level;
+    integer p;
     integer group;
+    next_class = 3'd0;
+    next_taken = 5'd0;
+    for (level = 3; level < 8; level = level + 1)
+      if (class_choice[level-3]) begin
+        next_class = level[2:0];
+        next_taken = 5'd1 << (level - 3);
+      end
+    for (p = 0; p < 64; p = p + 1)
+      next_mask[p] = position_class[3*p +: 3] == next_class;
     for (group = 0; group < 8; group = group + 1)
-      group_present[group] = group_count[4*group +: 4] != 4'd0;
+      next_groups[group] = |next_mask[8*group +: 8];
   end
 
   rsd_clock_gate u_locate_gate (
@@ -159,15 +193,34 @@
   always @(posedge locate_clk or negedge rst_n) begin
     if (!rst_n) begin
       group_left <= 8'd0;
+      class_left <= 5'd0;
+      steps_left <= 4'd0;
       era_step <= 1'b0;
     end else begin
-      group_left <= select_valid ? group_present : group_left & ~(first_group & {8{group_done}});
       era_step <= |group_left;
+      if (select_valid) begin
+        group_left <= used_next == 4'd0 ? 8'd0 : next_groups;
+        class_left <= class_present & ~next_taken;
+        steps_left <= used_next;
+      end else if (group_left != 8'd0) begin
+        steps_left <= steps_left - 4'd1;
+        if (steps_left == 4'd1) begin
+          group_left <= 8'd0;
+        end else if (class_done) begin
+          group_left <= next_groups;
+          class_left <= class_left & ~next_taken;
+        end else begin
+          group_left <= group_after;
+        end
+      end
     end
   end
 
   always @(posedge locate_clk) begin
-    erase_left <= select_valid ? flag_mask : erase_left & ~erase_lowest;
+    if (select_valid || class_done)
+      erase_left <= next_mask;
+    else
+      erase_left <= erase_left & ~erase_lowest;
     era_locator <= lowest_locator;
   end
 
