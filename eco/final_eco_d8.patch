Final revision, release 1.1: a data-set start taken in the cycle that would begin an idle flush
postpones the flush (design review D8)

diff -ru a/rtl/ondes_rsd.v b/rtl/ondes_rsd.v
--- a/rtl/ondes_rsd.v
+++ b/rtl/ondes_rsd.v
@@ -164,6 +164,7 @@
   wire [31:0]  trk_base_ahead;
   wire [31:0]  trk_accept;
   wire [31:0]  trk_start;
+  wire [31:0]  trk_start_now;
   wire [31:0]  trk_first_base;
   wire [31:0]  trk_head_advance;
   wire [31:0]  trk_head_gen;
@@ -185,6 +186,7 @@
     .trk_base_ahead(trk_base_ahead),
     .trk_accept(trk_accept),
     .trk_start(trk_start),
+    .trk_start_now(trk_start_now),
     .trk_first_base(trk_first_base),
     .trk_head_advance(trk_head_advance),
     .trk_head_gen(trk_head_gen),
@@ -254,6 +256,7 @@
         .base_ahead(trk_base_ahead[t]),
         .ev_accept(trk_accept[t]),
         .ev_start(trk_start[t]),
+        .start_now(trk_start_now[t]),
         .ev_first_base(trk_first_base[t]),
         .ev_head_advance(trk_head_advance[t]),
         .ev_head_gen(trk_head_gen[t]),
diff -ru a/rtl/rsd_slot.v b/rtl/rsd_slot.v
--- a/rtl/rsd_slot.v
+++ b/rtl/rsd_slot.v
@@ -25,6 +25,7 @@
   input  wire [31:0]  trk_base_ahead,
   input  wire [31:0]  trk_accept,
   input  wire [31:0]  trk_start,
+  input  wire [31:0]  trk_start_now,
   input  wire [31:0]  trk_first_base,
   input  wire [31:0]  trk_head_advance,
   input  wire [31:0]  trk_head_gen,
@@ -344,7 +345,14 @@
     end
   end
 
-  assign flush_start = idle_running & idle_expired & search_done & ~search_restart;
+  // A data-set start that a track takes in the cycle in which the flush would begin reaches
+  // the arrival copies only on the next edge, when the tracks would already hear of the
+  // flush and drop the base that the start has just set. Such a start postpones the flush,
+  // as a start a cycle earlier does through the search restart, so every start comes either
+  // before the flush or after it, and none is ended by it.
+  wire start_taken = (trk_start_now != 32'd0);
+
+  assign flush_start = idle_running & idle_expired & search_done & ~search_restart & ~start_taken;
   assign flush_stop_next = release_ptr + {1'b0, search_key[7:1]} + {7'd0, search_key[0]};
 
   // The tracks hear of the flush one cycle before it drains: they drop their bases, and a
diff -ru a/rtl/rsd_track.v b/rtl/rsd_track.v
--- a/rtl/rsd_track.v
+++ b/rtl/rsd_track.v
@@ -41,6 +41,7 @@
   // Events
   output reg         ev_accept,
   output reg         ev_start,
+  output wire        start_now,
   output reg         ev_first_base,
   output reg         ev_head_advance,
   output reg         ev_head_gen,
@@ -98,6 +99,9 @@
   wire start = in_valid & in_dss;
   wire accept = start | (in_valid & has_base);
 
+  // The start as it is taken, a cycle before ev_start, for the flush decision of slot control
+  assign start_now = start;
+
   // Position of this symbol
   wire [7:0] sym_ptr = start ? start_base : ptr;
   wire       sym_half = start ? 1'b0 : half;
