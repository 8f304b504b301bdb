Final revision: a read-only revision register at 0x038 that gives the layout's latency, its
function and its metal revision

diff -ru a/rtl/rsd_regs.v b/rtl/rsd_regs.v
--- a/rtl/rsd_regs.v
+++ b/rtl/rsd_regs.v
@@ -47,6 +47,7 @@
   localparam [11:0] TRACK_PENDING_ADDR = 12'h020;
   localparam [11:0] IRQ_STATUS_ADDR    = 12'h024;
   localparam [11:0] IRQ_ENABLE_ADDR    = 12'h028;
+  localparam [11:0] REVISION_ADDR      = 12'h038;
   localparam [11:0] CW_COUNT_ADDR      = 12'h040;
   localparam [11:0] UNCORR_COUNT_ADDR  = 12'h044;
   localparam [11:0] CORR_COUNT_ADDR    = 12'h048;
@@ -58,6 +59,13 @@
 
   localparam [31:0] BLOCK_ID = 32'h52534431;
 
+  // Metal revision 0 of a new layout: latency 40 cycles, ranking, the D8 fix and the repair
+  // of slot control, track front end and bridge
+  localparam [7:0]  REVISION_LATENCY = 8'd40;
+  localparam [3:0]  REVISION_FUNCTION = 4'b0111;
+  localparam [3:0]  REVISION_METAL = 4'd0;
+  localparam [31:0] REVISION_VALUE = {12'd0, REVISION_METAL, 4'd0, REVISION_FUNCTION, REVISION_LATENCY};
+
   wire [11:0] byte_addr = {reg_addr, 2'b00};
   wire        write_now = reg_req & reg_write;
   wire        track_window = reg_addr[9:5] == 5'd1;
@@ -239,6 +247,7 @@
       TRACK_PENDING_ADDR: read_value = st_track_pending;
       IRQ_STATUS_ADDR:    read_value = {27'd0, irq_status};
       IRQ_ENABLE_ADDR:    read_value = {27'd0, irq_enable};
+      REVISION_ADDR:      read_value = REVISION_VALUE;
       CW_COUNT_ADDR:      read_value = cw_count;
       UNCORR_COUNT_ADDR:  read_value = uncorr_count;
       CORR_COUNT_ADDR:    read_value = corr_count;
