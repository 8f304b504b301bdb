# Settings of revision compact, read after flow/config.mk

# Floorplan
# Core 3,050 sites by 466 rows (1,464.00 x 1,761.48 um), die 1,484.16 x 1,784.16 um
# (2,647,979 um2, 1.202 times as tall as wide). The specification, section Compact
# derivative, derives it from the final cell area and the strip widths.
export CORE_WIDTH = 1464.00
export CORE_HEIGHT = 1761.48
export TARGET_UTILIZATION = 60
# Final cell area of final 1.1 is 980,741 um2; the tree, hold repair and the ECO add about
# 6% after placement, so placement shows about 56%.
export PLACE_UTILIZATION = 56
# Both columns 79.2 um east of the base revision's (11 gcells), for a west strip of 342.8 um
# and an east strip of 251.2 um. With the fast revision's 350 um the east strip, which holds
# the Chien search and the output beside the syndromes, kept one gcell edge a track over
# (run grt-compact-01). The top corner of column A keeps the fast revision's two blockages.
export BANK_COLUMN_SHIFT = 79.2
export TOP_CORNER_BLOCKAGE = 100.8 72
export TOP_CORNER_WEST_BLOCKAGE = 28.8 43.2

# Placement
export PLACE_DENSITY = 0.68
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/capture_flops.tcl

# Routing
export GRT_CRITICAL_NETS_PERCENTAGE = 0
