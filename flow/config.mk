# ORFS settings for ondes_rsd on IHP SG13G2

export DESIGN_NAME = ondes_rsd
export DESIGN_NICKNAME = ondes_rsd
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

export FLOW_DIR = $(PROJECT_DIR)/flow
export VERILOG_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/ondes_rsd_func.sdc

# The SDC again after the clock tree, and with the test controls left free in the flow
export ONDES_SDC = $(SDC_FILE)
export SCAN_MODE_FREE = 1

# Libraries and the codeword buffer SRAM
SRAM = RM_IHPSG13_2P_256x16_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
# Core 3,254 sites by 517 rows (1,561.92 x 1,954.26 um), 1.25 times as tall as wide, fixed
# from the routed base revision: its final standard-cell area of 936,911 um2 (run
# signoff-base-02) is 44% of the core less the 16 banks (920,330 um2). The specification,
# section Floorplan, derives it.
export CORE_WIDTH = 1561.92
export CORE_HEIGHT = 1954.26
export CORE_X0 = 10.08
export CORE_Y0 = 11.34
export CORE_AREA = $(CORE_X0) $(CORE_Y0) $(shell echo "$(CORE_X0) + $(CORE_WIDTH)" | bc) $(shell echo "$(CORE_Y0) + $(CORE_HEIGHT)" | bc)
export DIE_AREA = 0 0 $(shell echo "2 * $(CORE_X0) + $(CORE_WIDTH)" | bc) $(shell echo "2 * $(CORE_Y0) + $(CORE_HEIGHT)" | bc)
export TARGET_UTILIZATION = 44
# The clock tree, hold repair and the ECO add about 6% of cell area after placement
# (878,400 um2 placed, 929,300 um2 final in this outline), so placement shows about 41.5%.
export PLACE_UTILIZATION = 41.5
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 5 5
# The fast revision moves the bank columns 86.4 um east, and keeps cells off the area above
# the north-west corner of column A and off the strip beside it (flow/macros.tcl)
ifeq ($(FLOW_VARIANT),fast)
export BANK_COLUMN_SHIFT = 86.4
export TOP_CORNER_BLOCKAGE = 100.8 72
export TOP_CORNER_WEST_BLOCKAGE = 28.8 43.2
endif
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# The fast revision's supply pins are final 1.1's: after the grid, each TopMetal1 strap takes
# the ends of final 1.1's strap at the same x, since the grid ends a strap by what lies under
# it and the fast revision's banks may stand elsewhere (flow/supply_pins.tcl)
ifeq ($(FLOW_VARIANT),fast)
export POST_PDN_TCL = $(FLOW_DIR)/supply_pins.tcl
export SUPPLY_PIN_REFERENCE = $(FLOW_DIR)/supply_pins_final_eco.txt
endif

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
# The fast revision fixes the bank capture flops at their read pins for global placement
ifeq ($(FLOW_VARIANT),fast)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/capture_flops.tcl
endif
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl

# Clock tree
# Leaves drive at most 8 sinks, the fanout limit of the library. The root gets no
# CTS_BUF_DISTANCE: at 200 um the tree grew from 1,352 to 2,172 buffers and 0.4 ns of
# latency, because the tree builder already buffers long clock wires (run cts-base-02).
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN = 0.1

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl
# The fast revision's last global route reserves nothing for timing-critical nets (flow/grt_post.tcl)
ifeq ($(FLOW_VARIANT),fast)
export GRT_CRITICAL_NETS_PERCENTAGE = 0
endif

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Revision compact: its own outline and floorplan settings
ifeq ($(FLOW_VARIANT),compact)
include $(FLOW_DIR)/compact.mk
endif
