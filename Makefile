# Ondes-RSD build: synthesis, layout stages and their checks
#
# A stage runs again when the content of its inputs changes, not their dates: each stage
# leaves a stamp under build/flow/stamps whose name carries the hash of its inputs.
# VARIANT keeps the results of each revision apart, and RTL_DIR names the RTL to build.

# ----------------------------------------------------------------------------
# Settings

DESIGN := ondes_rsd
VARIANT ?= base
THREADS ?= 4
PYTHON ?= python3

RTL_DIR ?= rtl
RTL_FILES ?= $(sort $(wildcard $(RTL_DIR)/*.v))
FUNC_SDC := constraints/ondes_rsd_func.sdc
SHIFT_SDC := constraints/ondes_rsd_shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/ondes_rsd_common.sdc

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_256x16_c2_bm_bist
STDCELL_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB := $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
STDCELL_FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_FAST_LIB := $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
TECH_LEF_FILE := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF := $(SRAM_DIR)/lef/$(SRAM).lef
SYNTH_DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

BUILD := build
SYNTH_DIR := $(BUILD)/synth/$(VARIANT)
FLOW_WORK := $(abspath $(BUILD)/flow)
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/$(VARIANT)
REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN)/$(VARIANT)
STAMPS := $(BUILD)/flow/stamps/$(VARIANT)

include tools/tools.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(VARIANT) \
	PROJECT_DIR=$(CURDIR) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	SCAN_SYNC_LIST=$(abspath $(SYNTH_DIR)/units/synchronizers.txt) OPENROAD_EXE=$(OPENROAD_EXE)

# Content hash of a text and of the files named after it
content_hash = $(firstword $(shell { echo '$(1)'; cat /dev/null $(2) 2>/dev/null; } | sha256sum))

.PHONY: synth floorplan place place-report check-floorplan check-floorplan-test equiv cts route gds clean-flow

# ----------------------------------------------------------------------------
# Synthesis

SYNTH_HASH := $(call content_hash,$(VARIANT) $(RTL_FILES) $(SYNTH_LIBS) $(SYNTH_DONT_USE_CELLS),$(RTL_FILES) $(wildcard $(RTL_DIR)/*.vh) $(SDC_FILES) tools/synth.tcl tools/synth_units.tcl)
SYNTH_STAMP := $(STAMPS)/synth-$(SYNTH_HASH)

synth: $(SYNTH_STAMP)

$(SYNTH_STAMP):
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files"; exit 1; }
	rm -f $(STAMPS)/synth-*
	mkdir -p $(SYNTH_DIR) $(STAMPS)
	$(synth_run)
	touch $@

# ----------------------------------------------------------------------------
# Floorplan: netlist into the database, outline, pins, banks, scan flops, grid

FLOORPLAN_HASH := $(call content_hash,$(SYNTH_HASH),flow/config.mk flow/tracks.tcl flow/fastroute.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/write_def.tcl)
FLOORPLAN_STAMP := $(STAMPS)/floorplan-$(FLOORPLAN_HASH)

floorplan: $(FLOORPLAN_STAMP)

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	rm -f $(STAMPS)/floorplan-*
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	cp constraints/ondes_rsd_common.sdc $(RESULTS)/
	$(ORFS) do-1_synth do-floorplan
	$(call layout_def,$(RESULTS)/2_floorplan.odb,$(RESULTS)/2_floorplan.def)
	touch $@

# ----------------------------------------------------------------------------
# Placement through global placement, scan stitch, then the placement checks

PLACE_HASH := $(call content_hash,$(FLOORPLAN_HASH),flow/scan_stitch.tcl flow/place_repair.tcl flow/check_placed.tcl)
PLACE_STAMP := $(STAMPS)/place-$(PLACE_HASH)

place: $(PLACE_STAMP)

$(PLACE_STAMP): | $(FLOORPLAN_STAMP)
	rm -f $(STAMPS)/place-*
	$(ORFS) do-place
	$(call layout_def,$(RESULTS)/3_place.odb,$(RESULTS)/3_place.def)
	$(call layout_check,$(RESULTS)/3_place.odb,$(REPORTS)/3_place_check)
	touch $@

# Timing and pictures of the placed design, for the run records
place-report: $(PLACE_STAMP)
	$(call layout_report,$(RESULTS)/3_place.odb,$(REPORTS)/place_timing)
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF_FILE) SC_LEF=$(STDCELL_LEF) SRAM_LEF=$(SRAM_LEF) \
		DEF=$(RESULTS)/3_place.def IMAGE=$(REPORTS)/place.png HEATMAP=$(REPORTS)/place_density.png \
		openroad -no_splash -gui flow/image.tcl > $(REPORTS)/image.log 2>&1

# ----------------------------------------------------------------------------
# Checks on the placed design

check-floorplan: $(PLACE_STAMP)
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/3_place.def --config flow/config.mk \
		--lef $(STDCELL_LEF) $(SRAM_LEF) --sync-list $(SYNTH_DIR)/units/synchronizers.txt \
		--stage place --report $(REPORTS)/check_floorplan.txt

# The check on two small layouts: the good one must pass and the bad one must fail on each
# of its three faults.
FLOORPLAN_CASES := tests/cases/floorplan
FLOORPLAN_CASE_CHECK = $(PYTHON) scripts/check_floorplan.py --config flow/config.mk \
	--lef $(STDCELL_LEF) $(SRAM_LEF) --only banks,pins,scan,layers --stage test

check-floorplan-test:
	mkdir -p $(BUILD)/flow
	$(FLOORPLAN_CASE_CHECK) --def $(FLOORPLAN_CASES)/good.def
	! $(FLOORPLAN_CASE_CHECK) --def $(FLOORPLAN_CASES)/bad.def > $(BUILD)/flow/floorplan_bad_case.txt
	grep -q "u_bank_5/u_ram has orientation FS, expected N" $(BUILD)/flow/floorplan_bad_case.txt
	grep -q "out_valid is on the west edge, expected east" $(BUILD)/flow/floorplan_bad_case.txt
	grep -q "chain 3 has 1 flops not on clk" $(BUILD)/flow/floorplan_bad_case.txt
	@echo "check-floorplan-test: the bad case fails on all three faults"

equiv: $(PLACE_STAMP)
	$(call equivalence_run,$(RESULTS)/3_place.odb,$(BUILD)/flow/equivalence/$(VARIANT))

# ----------------------------------------------------------------------------
# Later stages, as ORFS runs them

CTS_STAMP := $(STAMPS)/cts-$(call content_hash,$(PLACE_HASH),flow/cts_post.tcl)
ROUTE_STAMP := $(STAMPS)/route-$(call content_hash,$(CTS_STAMP),)
GDS_STAMP := $(STAMPS)/gds-$(call content_hash,$(ROUTE_STAMP),)

cts: $(CTS_STAMP)
route: $(ROUTE_STAMP)
gds: $(GDS_STAMP)

$(CTS_STAMP): | $(PLACE_STAMP)
	rm -f $(STAMPS)/cts-*
	$(ORFS) do-cts
	$(call layout_def,$(RESULTS)/4_cts.odb,$(RESULTS)/4_cts.def)
	touch $@

$(ROUTE_STAMP): | $(CTS_STAMP)
	rm -f $(STAMPS)/route-*
	$(ORFS) do-route
	$(call layout_def,$(RESULTS)/5_route.odb,$(RESULTS)/5_route.def)
	touch $@

$(GDS_STAMP): | $(ROUTE_STAMP)
	rm -f $(STAMPS)/gds-*
	$(ORFS) do-finish
	touch $@

# ----------------------------------------------------------------------------
# Cleaning

clean-flow:
	rm -rf $(BUILD)/flow/results $(BUILD)/flow/logs $(BUILD)/flow/reports $(BUILD)/flow/objects $(STAMPS) $(SYNTH_DIR)
