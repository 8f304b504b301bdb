# Ondes-RSD build

# ----------------------------------------------------------------------------
# Settings
# VARIANT keeps the results of each revision apart, and RTL_DIR names the RTL to build.

DESIGN := ondes_rsd
VARIANT ?= base
THREADS ?= 8
PYTHON ?= python3

RTL_DIR ?= rtl
RTL_FILES ?= $(sort $(wildcard $(RTL_DIR)/*.v))
FUNC_SDC := constraints/ondes_rsd_func.sdc
SHIFT_SDC := constraints/ondes_rsd_shift.sdc
CAPTURE_SDC := constraints/ondes_rsd_capture.sdc
PERIOD_SDC := constraints/ondes_rsd_period.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/ondes_rsd_common.sdc $(PERIOD_SDC)

# Core clock period of the speed grade, read by every SDC: the fast revision closes at
# 6.667 ns (150 MHz), the others at the SDC's 7.518 ns (133 MHz)
ifeq ($(VARIANT),fast)
export CLK_PERIOD_NS := 6.667
endif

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

# Revision compact reads its own settings after the common ones
FLOW_SETTINGS_compact := $(if $(filter compact,$(VARIANT)),flow/compact.mk)

include tools/tools.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(VARIANT) \
	PROJECT_DIR=$(CURDIR) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	SCAN_SYNC_LIST=$(abspath $(SYNTH_DIR)/units/synchronizers.txt) OPENROAD_EXE=$(OPENROAD_EXE)

# Content hash of a text and of the files named after it. A stage runs again when the
# content of its inputs changes, not their dates: its stamp under build/flow/stamps carries
# the hash of its inputs.
content_hash = $(firstword $(shell { echo '$(1)'; cat /dev/null $(2) 2>/dev/null; } | sha256sum))

.PHONY: synth floorplan place place-report check-floorplan check-floorplan-test equiv cts route gds clean-flow

# ----------------------------------------------------------------------------
# Synthesis

SYNTH_HASH := $(call content_hash,$(VARIANT) $(CLK_PERIOD_NS) $(RTL_FILES) $(SYNTH_LIBS) $(SYNTH_DONT_USE_CELLS),$(RTL_FILES) $(wildcard $(RTL_DIR)/*.vh) $(SDC_FILES) tools/synth.tcl tools/synth_units.tcl)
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

FLOORPLAN_HASH := $(call content_hash,$(SYNTH_HASH),flow/config.mk $(FLOW_SETTINGS_compact) flow/tracks.tcl flow/fastroute.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/supply_pins.tcl flow/supply_pins_final_eco.txt flow/write_def.tcl)
FLOORPLAN_STAMP := $(STAMPS)/floorplan-$(FLOORPLAN_HASH)

floorplan: $(FLOORPLAN_STAMP)

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	rm -f $(STAMPS)/floorplan-*
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	cp constraints/ondes_rsd_common.sdc $(PERIOD_SDC) $(RESULTS)/
	$(ORFS) do-1_synth do-floorplan
	$(call layout_def,$(RESULTS)/2_floorplan.odb,$(RESULTS)/2_floorplan.def)
	touch $@

# The fast revision's grid step takes its supply pins from a list (SUPPLY_PIN_REFERENCE in
# flow/config.mk, read by flow/supply_pins.tcl). make supply-pins VARIANT=final writes the
# final revision's list from its routed layout.
.PHONY: supply-pins
supply-pins: $(RESULTS)/6_final.odb
	@test "$(VARIANT)" = final || { echo "supply-pins: VARIANT=final only"; exit 1; }
	ODB=$(RESULTS)/6_final.odb OUT=flow/supply_pins_final.txt VARIANT=$(VARIANT) \
		$(LAYOUT_RUN) scripts/supply_pins.tcl

# ----------------------------------------------------------------------------
# Placement through global placement, scan stitch, then the placement checks

# PORT_BUFFERS_AT_PINS=1 (off by default) takes the track ports' input buffers back to their
# pins after global placement, ahead of the scan stitch (flow/port_buffers.tcl). It was tried
# on the fast revision against the west strip's overflow and left out (run grt-fast-03).
ifneq ($(PORT_BUFFERS_AT_PINS),)
ORFS += POST_GLOBAL_PLACE_TCL=$(abspath flow/port_buffers.tcl)
PLACE_EXTRA := flow/port_buffers.tcl
endif
PLACE_HASH := $(call content_hash,$(FLOORPLAN_HASH)$(if $(PLACE_EXTRA), port-buffers),flow/scan_stitch.tcl flow/capture_flops.tcl flow/place_repair.tcl flow/check_placed.tcl $(PLACE_EXTRA))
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
		DEF=$(RESULTS)/3_place.def IMAGE=$(REPORTS)/place.png IMAGE_WIDTH=1000 HEATMAP=$(REPORTS)/place_density.png \
		openroad -no_splash -gui flow/image.tcl > $(REPORTS)/image.log 2>&1

# ----------------------------------------------------------------------------
# Checks on the placed design

# The fast revision's repair at 6.667 ns sizes cells during placement already, so its
# placement shows 44.5% and the later stages add 4.7% of cell area (948,766 um2 placed,
# 993,450 um2 final, run record-fast-01), against 41.5% and 6% for the other revisions.
PLACE_TARGET_fast := --place-target 44.5
# The final revision is held to the same 48% at most as the fast revision, its spares
# counted. With the ranking logic and the repair of release 1.5 its placement shows 43.9%,
# and the later stages with the spares bring it to 47.08% (DEF abe61bdd, run
# record-repaired-01), so it takes the fast revision's placement target.
PLACE_TARGET_final := --place-target 44.5

check-floorplan: $(PLACE_STAMP)
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/3_place.def --config flow/config.mk $(FLOW_SETTINGS_compact) \
		--lef $(STDCELL_LEF) $(SRAM_LEF) --sync-list $(SYNTH_DIR)/units/synchronizers.txt \
		--stage place $(PLACE_TARGET_$(VARIANT)) --pending signoff/pending --open-key utilization-place-$(VARIANT) \
		--report $(REPORTS)/check_floorplan.txt

# The check on two small layouts: the good one must pass and the bad one must fail on each
# of its three faults. Both hold a few cells, so both miss any utilization target: the miss
# must fail, be reported as open where the cases' open-items list holds it, and hide none of
# the bad layout's faults; a listed key whose target is met must fail.
FLOORPLAN_CASES := tests/cases/floorplan
FLOORPLAN_CASE_CHECK = $(PYTHON) scripts/check_floorplan.py --config flow/config.mk \
	--lef $(STDCELL_LEF) $(SRAM_LEF) --stage test
FLOORPLAN_CASE_OPEN = --pending $(FLOORPLAN_CASES)/pending --open-key utilization-case

check-floorplan-test:
	mkdir -p $(BUILD)/flow
	$(FLOORPLAN_CASE_CHECK) --only banks,pins,scan,layers --def $(FLOORPLAN_CASES)/good.def
	! $(FLOORPLAN_CASE_CHECK) --def $(FLOORPLAN_CASES)/bad.def > $(BUILD)/flow/floorplan_bad_case.txt
	grep -q "u_bank_5/u_ram has orientation FS, expected N" $(BUILD)/flow/floorplan_bad_case.txt
	grep -q "out_valid is on the west edge, expected east" $(BUILD)/flow/floorplan_bad_case.txt
	grep -q "chain 3 has 1 flops not on clk" $(BUILD)/flow/floorplan_bad_case.txt
	! $(FLOORPLAN_CASE_CHECK) --def $(FLOORPLAN_CASES)/bad.def $(FLOORPLAN_CASE_OPEN) > $(BUILD)/flow/floorplan_bad_open.txt
	grep -q "^OPEN utilization: .* (signoff/pending utilization-case: " $(BUILD)/flow/floorplan_bad_open.txt
	grep -q "^floorplan check (test, .*): 3 failures" $(BUILD)/flow/floorplan_bad_open.txt
	! $(FLOORPLAN_CASE_CHECK) --only utilization --def $(FLOORPLAN_CASES)/good.def > $(BUILD)/flow/floorplan_good_utilization.txt
	grep -q "^FAIL utilization: 0.0% is outside 44.0% +/- 2" $(BUILD)/flow/floorplan_good_utilization.txt
	$(FLOORPLAN_CASE_CHECK) --only utilization --def $(FLOORPLAN_CASES)/good.def $(FLOORPLAN_CASE_OPEN) \
		> $(BUILD)/flow/floorplan_good_open.txt
	grep -q "^OPEN utilization: 0.0% is outside 44.0% +/- 2" $(BUILD)/flow/floorplan_good_open.txt
	! $(PYTHON) scripts/check_floorplan.py --config flow/config.mk --lef $(STDCELL_LEF) $(SRAM_LEF) --stage place \
		--place-target 1 --only utilization --def $(FLOORPLAN_CASES)/good.def $(FLOORPLAN_CASE_OPEN) > $(BUILD)/flow/floorplan_stale_open.txt
	grep -q "utilization-case is listed open in signoff/pending, but the target is met" $(BUILD)/flow/floorplan_stale_open.txt
	@echo "check-floorplan-test: the bad case fails on all three faults, also with its utilization listed open;"
	@echo "  a missed utilization fails unless listed, and a listed one that is met fails"

equiv: $(PLACE_STAMP)
	$(call equivalence_run,$(RESULTS)/3_place.odb,$(BUILD)/flow/equivalence/$(VARIANT))

# ----------------------------------------------------------------------------
# Clock tree, global route, detailed route and the final database
# Each stage saves its database and a DEF of it; the global route is judged before the
# detailed route starts (make grt, then make route).

CTS_HASH := $(call content_hash,$(PLACE_HASH),flow/cts_post.tcl)
CTS_STAMP := $(STAMPS)/cts-$(CTS_HASH)
GRT_HASH := $(call content_hash,$(CTS_HASH),flow/grt_post.tcl)
GRT_STAMP := $(STAMPS)/grt-$(GRT_HASH)
ROUTE_HASH := $(call content_hash,$(GRT_HASH),)
ROUTE_STAMP := $(STAMPS)/route-$(ROUTE_HASH)
# Scan capture after the timing ECO: removal and hold margin at the fast corner, and the cell
# that adds delay where it is short
CAPTURE_HOLD_MARGIN := 0.05
CAPTURE_DELAY_CELL := sg13g2_dlygate4sd1_1
# The fast revision repairs setup once more after the ECO, timed as sign-off times the
# functional mode, until each end keeps ECO_SETUP_MARGIN in hand on the flow's extraction:
# the larger of the gaps seen between that extraction and sign-off's slow corner on the
# worst end, 0.32 ns, and 2% of the period beside it (flow/eco_setup.tcl, run grt-fast-04).
# At 0.3 ns it found nothing to repair, since its worst end read 0.320 ns.
ifeq ($(VARIANT),fast)
ECO_SETUP_MARGIN := 0.45
ECO_SETUP_FILES := flow/eco_setup.tcl $(FUNC_SDC)
endif
# compact from the RTL of release 1.8 reads its worst end 0.34 ns on the flow's extraction and
# -0.120 ns at sign-off's slow corner (u_slot.desc_absent, run record-mend-01), so it takes the
# same repair with that gap of 0.46 ns and 2% of the period beside it.
ifeq ($(VARIANT),compact)
ECO_SETUP_MARGIN := 0.6
ECO_SETUP_FILES := flow/eco_setup.tcl $(FUNC_SDC)
endif
ECO_HASH := $(call content_hash,$(ROUTE_HASH) $(CAPTURE_HOLD_MARGIN) $(CAPTURE_DELAY_CELL)$(if $(ECO_SETUP_MARGIN), setup $(ECO_SETUP_MARGIN)),flow/eco.tcl \
	flow/eco_capture.tcl $(CAPTURE_SDC) constraints/ondes_rsd_common.sdc $(PERIOD_SDC) $(ECO_SETUP_FILES))
ECO_STAMP := $(STAMPS)/eco-$(ECO_HASH)
include flow/tapeout.mk
GDS_BEFORE_HASH ?= $(ECO_HASH)
GDS_BEFORE_STAMP ?= $(ECO_STAMP)
GDS_HASH := $(call content_hash,$(GDS_BEFORE_HASH),)
GDS_STAMP := $(STAMPS)/gds-$(GDS_HASH)

.PHONY: grt eco layout-report layout-picture congestion-picture

cts: $(CTS_STAMP)
grt: $(GRT_STAMP)
route: $(ROUTE_STAMP)
eco: $(ECO_STAMP)
gds: $(GDS_STAMP)

$(CTS_STAMP): | $(PLACE_STAMP)
	rm -f $(STAMPS)/cts-*
	$(ORFS) do-cts
	$(call layout_def,$(RESULTS)/4_cts.odb,$(RESULTS)/4_cts.def)
	touch $@

$(GRT_STAMP): | $(CTS_STAMP)
	rm -f $(STAMPS)/grt-*
	$(ORFS) do-5_1_grt
	$(call layout_def,$(RESULTS)/5_1_grt.odb,$(RESULTS)/5_1_grt.def)
	touch $@

$(ROUTE_STAMP): | $(GRT_STAMP)
	rm -f $(STAMPS)/route-*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The last setup and hold misses are repaired on the routed database, as a stage of its own.
# Fill cells and the hold margin are the flow settings'. The repair is functional-mode; scan
# capture is checked after it, and a removal or hold path short of its margin there gets a
# delay cell (flow/eco_capture.tcl).
FILL_CELLS := $(shell sed -n 's/^export FILL_CELLS = //p' flow/config.mk)
ECO_HOLD_MARGIN := $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/config.mk)

$(ECO_STAMP): | $(ROUTE_STAMP)
	rm -f $(STAMPS)/eco-*
	$(call layout_eco,$(RESULTS),$(REPORTS)/5_4_eco.log)
	$(if $(ECO_SETUP_MARGIN),$(call layout_eco_setup,$(RESULTS),$(REPORTS)/5_4_setup.log))
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) CAPTURE_SDC=$(abspath $(CAPTURE_SDC)) \
		CAPTURE_HOLD_MARGIN=$(CAPTURE_HOLD_MARGIN) CAPTURE_DELAY_CELL=$(CAPTURE_DELAY_CELL) FILL_CELLS="$(FILL_CELLS)" \
		FAST_LIB_FILES="$(STDCELL_FAST_LIB) $(SRAM_FAST_LIB)" \
		$(LAYOUT_RUN) flow/eco_capture.tcl > $(REPORTS)/5_5_capture.log 2>&1 || { tail -20 $(REPORTS)/5_5_capture.log; exit 1; }
	grep "eco capture" $(REPORTS)/5_5_capture.log
	touch $@

# The final database, its DEF and netlist, and the GDS merged with the SRAM's own
$(GDS_STAMP): | $(GDS_BEFORE_STAMP)
	rm -f $(STAMPS)/gds-*
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# Timing and pictures of a later stage, for the run records: STAGE=4_cts, 5_1_grt or 6_final.
# The congestion map comes with the global route.
STAGE ?= 6_final
IMAGE_ENV = QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF_FILE) SC_LEF=$(STDCELL_LEF) SRAM_LEF=$(SRAM_LEF)
CONGESTION_ENV = CONGESTION=$(REPORTS)/5_1_grt_congestion.png FASTROUTE_TCL=flow/fastroute.tcl \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5

layout-report:
	$(call layout_report,$(RESULTS)/$(STAGE).odb,$(REPORTS)/$(STAGE)_timing,$(STAGE))
	$(IMAGE_ENV) DEF=$(RESULTS)/$(STAGE).def IMAGE=$(REPORTS)/$(STAGE).png IMAGE_WIDTH=1000 ROUTED=1 \
		$(if $(filter 5_1_grt,$(STAGE)),$(CONGESTION_ENV)) \
		openroad -no_splash -gui flow/image.tcl > $(REPORTS)/$(STAGE)_image.log 2>&1

# The routed layout for the README, and a congestion map for a run record (RUN=name), both
# cut to a small palette so that they stay under 300 kB
layout-picture: $(GDS_STAMP)
	$(IMAGE_ENV) DEF=$(RESULTS)/6_final.def IMAGE=$(REPORTS)/layout.png IMAGE_WIDTH=640 ROUTED=1 \
		openroad -no_splash -gui flow/image.tcl > $(REPORTS)/layout_picture.log 2>&1
	convert $(REPORTS)/layout.png -strip -colors 64 doc/layout.png

congestion-picture:
	test -n "$(RUN)"
	$(IMAGE_ENV) DEF=$(RESULTS)/5_1_grt.def IMAGE=$(REPORTS)/5_1_grt.png IMAGE_WIDTH=600 $(CONGESTION_ENV) \
		openroad -no_splash -gui flow/image.tcl > $(REPORTS)/congestion_picture.log 2>&1
	convert $(REPORTS)/5_1_grt_congestion.png -resize 600x -strip -colors 64 runs/$(RUN)-congestion.png

# Timing of a sign-off run's layout at this variant's core clock period, for the speed
# grade's records: endpoints by unit, the worst path of each unit pair and the bank read
# paths, at the slow corner (setup) and the fast corner (hold), each in a session of its own.
# SPEED_RUN is the run's folder (--out of signoff run); the report goes to SPEED_OUT.
SPEED_RUN ?= $(BUILD)/signoff/$(VARIANT)
SPEED_OUT ?= $(SPEED_RUN)-speed
SPEED_MARGIN ?= 0.3

.PHONY: speed-report
speed-report:
	@test -f $(SPEED_RUN)/layout/final.odb || { echo "speed-report: no sign-off layout in $(SPEED_RUN)"; exit 1; }
	rm -rf $(SPEED_OUT) && mkdir -p $(SPEED_OUT)
	for corner in slow fast; do \
		libs="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)"; test $$corner = fast && libs="$(STDCELL_FAST_LIB) $(SRAM_FAST_LIB)"; \
		RUN_DIR=$(SPEED_RUN) CORNER=$$corner LIBS="$$libs" SDC=$(abspath $(FUNC_SDC)) MARGIN=$(SPEED_MARGIN) \
			OUT=$(SPEED_OUT)/$$corner $(TIMER_RUN) flow/speed_report.tcl > $(SPEED_OUT)/$$corner.log 2>&1 \
			|| { tail -20 $(SPEED_OUT)/$$corner.log; exit 1; }; \
		cat $(SPEED_OUT)/$$corner/units.txt $(SPEED_OUT)/$$corner/banks.txt; \
	done

# ----------------------------------------------------------------------------
# Sign-off
# make signoff builds the four layouts in order, each from its own sources to GDS: the base
# revision, the final revision in the base revision's outline and pins (its frozen start is
# the base layout), the fast revision and revision compact. The final revision and compact
# get their spare and decoupling cells after the timing ECO (flow/tapeout.mk). It runs each
# one's whole sign-off and the project's own checks, then writes and checks the hand-off
# views of all four. It goes on whatever one of them gives, and fails if any of them fails.
# OWN_CHECKS are make targets, extended by tools/checks.mk.
# The functional ECO of final 1.1 (final_eco), its tapeout database (final_spare) and the
# metal fix on it (final_metal) are no longer built. Their scripts, patches and
# configurations stay in the tree and build at commit a735532.

SIGNOFF_CONFIG_base := signoff/$(DESIGN).toml
SIGNOFF_CONFIG_final := signoff/$(DESIGN)_final.toml
SIGNOFF_CONFIG_fast := signoff/$(DESIGN)_fast.toml
SIGNOFF_CONFIG_compact := signoff/$(DESIGN)_compact.toml
SIGNOFF_CONFIG = $(SIGNOFF_CONFIG_$(VARIANT))
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?= --release
SIGNOFF_OUT = $(BUILD)/signoff/$(VARIANT)
FINAL_RTL_DIR := $(BUILD)/final/rtl
FAST_RTL_DIR := $(BUILD)/fast/rtl
OWN_CHECKS := check-floorplan checks
include tools/checks.mk

.PHONY: signoff signoff-revision signoff-quick own-checks early ci-flow final-rtl fast-rtl

final-rtl:
	eco/apply_final.sh $(FINAL_RTL_DIR)

fast-rtl:
	eco/apply_fast.sh $(FAST_RTL_DIR)

signoff:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory signoff-revision VARIANT=base || status=1; \
	$(MAKE) --no-print-directory final-rtl || status=1; \
	$(MAKE) --no-print-directory signoff-revision VARIANT=final RTL_DIR=$(FINAL_RTL_DIR) || status=1; \
	$(MAKE) --no-print-directory fast-rtl || status=1; \
	$(MAKE) --no-print-directory signoff-revision VARIANT=fast RTL_DIR=$(FAST_RTL_DIR) || status=1; \
	$(MAKE) --no-print-directory signoff-revision VARIANT=compact RTL_DIR=$(FINAL_RTL_DIR) || status=1; \
	{ $(MAKE) --no-print-directory handoff-all && $(MAKE) --no-print-directory handoff-check; } || status=1; \
	for variant in $(HANDOFF_VARIANTS); do \
		printf '%-11s %s\n' $$variant "$$(tail -1 $(BUILD)/signoff/$$variant/verdict.txt 2>/dev/null || echo 'no verdict')"; \
	done; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) minutes, $$(test $$status -eq 0 && echo PASS || echo FAIL)"; \
	exit $$status

# One revision: layout to GDS, the sign-off command, then the own checks and the targets
signoff-revision: $(GDS_STAMP)
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) \
		> $(SIGNOFF_OUT).log 2>&1; status=$$?; tail -3 $(SIGNOFF_OUT).log; \
	tail -1 $(SIGNOFF_OUT).log > $(SIGNOFF_OUT)/verdict.txt; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory targets SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json || status=1; \
	exit $$status

# Slack and electrical limits alone, between layouts
signoff-quick: $(GDS_STAMP)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only slack,electrical --out $(BUILD)/signoff/quick-$(VARIANT)

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "own checks failed:$$failed"; exit 1; }

# Constraints and taps of the placed design, before any routing
early: $(PLACE_STAMP)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(RESULTS)/3_place.def --out $(BUILD)/signoff/early

# The flow's part of CI: placement and its checks, the placed netlist against the RTL, the
# early sign-off run, and the floorplan check with its failing case
ci-flow:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-test

# ----------------------------------------------------------------------------
# Hand-off views: GDS, abstract, netlist, pin order, and for each corner the parasitics, a
# timing model and the constraints of each mode. make handoff writes the revision that
# VARIANT names from its routed database, handoff-all every layout. Each corner is written
# in a session of its own, because a timing model written with several corners loaded takes
# the slow delays.

HANDOFF_ROOT ?= $(BUILD)/handoff
HANDOFF = $(HANDOFF_ROOT)/$(VARIANT)
HANDOFF_VARIANTS := base final fast compact
HANDOFF_MODES := func shift capture
HANDOFF_LEFS := $(TECH_LEF_FILE) $(STDCELL_LEF) $(SRAM_LEF)
HANDOFF_LIBS_slow := $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)
HANDOFF_LIBS_fast := $(STDCELL_FAST_LIB) $(SRAM_FAST_LIB)
RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN)/$(VARIANT)

# The extraction rules are nominal. Sign-off scales capacitance by the spread of the kit's
# other rule sets, up at the slow corner and down at the fast one, and so do the views.
HANDOFF_CAP_SCALES := slow 1.12 fast 0.88

# Ports through which the project's SDC and the delivered one must give the same slack
HANDOFF_PORTS := trk_sym[0] trk_valid[31] out_data[0] out_uncorr haddr[2] hwdata[31] hrdata[0] \
	hreadyout irq hresetn scan_in[0] scan_in[7] scan_out[3] scan_out[7]

# The parasitics and the delivered SDC are made in OpenROAD from the DEF, as sign-off makes
# them, so that the views carry sign-off's parasitics and port budgets. The check times the
# views in OpenROAD too. The delivered SDC is the timer's write_sdc after the project's SDC,
# so its port budgets keep their reference registers (-reference_pin).
TIMER_RUN = openroad -no_init -no_splash -threads $(THREADS) -exit

define handoff_sdc
	MODE=$(1) CORNER=$(2) SDC=constraints/$(DESIGN)_$(1).sdc \
		DEF=$(RESULTS)/6_final.def LEFS="$(HANDOFF_LEFS)" LIBS="$(HANDOFF_LIBS_$(2))" \
		SPEF=$(HANDOFF)/ondes_rsd_$(2).spef OUT=$(HANDOFF)/ondes_rsd_$(1)_$(2).sdc \
		PORTS='$(HANDOFF_PORTS)' PORT_SLACK=$(HANDOFF)/logs/ports_$(1)_$(2).txt \
		$(TIMER_RUN) flow/handoff_sdc.tcl > $(HANDOFF)/logs/sdc_$(1)_$(2).log 2>&1 \
		|| { tail -20 $(HANDOFF)/logs/sdc_$(1)_$(2).log; exit 1; }
endef

define handoff_model
	ODB=$(RESULTS)/6_final.odb CORNER=$(1) LIBS="$(HANDOFF_LIBS_$(1))" SPEF=$(HANDOFF)/ondes_rsd_$(1).spef \
		SDC=$(HANDOFF)/ondes_rsd_func_$(1).sdc OUT=$(HANDOFF)/ondes_rsd_$(1).lib \
		$(LAYOUT_RUN) flow/handoff_model.tcl > $(HANDOFF)/logs/model_$(1).log 2>&1 \
		|| { tail -20 $(HANDOFF)/logs/model_$(1).log; exit 1; }
endef

.PHONY: handoff handoff-all handoff-check handoff-check-test

handoff: $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.gds $(RESULTS)/pin_order.txt
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/logs
	ODB=$(RESULTS)/6_final.odb OUT=$(HANDOFF) FILL_CELLS="$(FILL_CELLS)" \
		$(LAYOUT_RUN) flow/handoff.tcl > $(HANDOFF)/logs/abstract.log 2>&1 || { tail -20 $(HANDOFF)/logs/abstract.log; exit 1; }
	DEF=$(RESULTS)/6_final.def LEFS="$(HANDOFF_LEFS)" RCX_RULES=$(RCX_RULES) CAP_SCALES="$(HANDOFF_CAP_SCALES)" OUT=$(HANDOFF) \
		$(TIMER_RUN) flow/handoff_spef.tcl > $(HANDOFF)/logs/parasitics.log 2>&1 || { tail -20 $(HANDOFF)/logs/parasitics.log; exit 1; }
	$(call handoff_sdc,func,slow)
	$(call handoff_sdc,func,fast)
	$(call handoff_sdc,shift,slow)
	$(call handoff_sdc,shift,fast)
	$(call handoff_sdc,capture,slow)
	$(call handoff_sdc,capture,fast)
	$(call handoff_model,slow)
	$(call handoff_model,fast)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/ondes_rsd.gds
	cp $(RESULTS)/pin_order.txt $(HANDOFF)/pin_order.txt
	printf 'def %s %s\nflow_report %s\n' $$(sha256sum $(RESULTS)/6_final.def) $(FLOW_LOGS)/6_report.json \
		> $(HANDOFF)/logs/source.txt
	ls -l $(HANDOFF)

handoff-all:
	for variant in $(HANDOFF_VARIANTS); do \
		$(MAKE) --no-print-directory handoff VARIANT=$$variant || exit 1; \
	done

# Each revision's views in a fresh timing session, in every mode at both corners, against
# the port slack of the project's SDC and against sign-off, then the pins of each revision
# against the base revision's views in the same root (the fast revision's and compact's
# against the final revision's). The sign-off figures are taken from the report of a run on
# the same DEF, else the flow's. A mode without figures there fails.
HANDOFF_CHECK = $(HANDOFF_ROOT)/check
HANDOFF_SIGNOFF_REPORTS ?= $(wildcard $(BUILD)/signoff/*/report.json)

handoff-check:
	rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	status=0; \
	for variant in $(HANDOFF_VARIANTS); do \
		for corner in slow fast; do \
			libs="$(HANDOFF_LIBS_slow)"; test $$corner = fast && libs="$(HANDOFF_LIBS_fast)"; \
			for mode in $(HANDOFF_MODES); do \
				VIEWS=$(HANDOFF_ROOT)/$$variant MODE=$$mode CORNER=$$corner LEFS="$(HANDOFF_LEFS)" LIBS="$$libs" \
					PORTS='$(HANDOFF_PORTS)' OUT=$(HANDOFF_CHECK)/$${variant}_$${mode}_$$corner.txt \
					$(TIMER_RUN) flow/handoff_check.tcl > $(HANDOFF_CHECK)/$${variant}_$${mode}_$$corner.log 2>&1 \
					|| { grep FAIL $(HANDOFF_CHECK)/$${variant}_$${mode}_$$corner.log; status=1; }; \
			done; \
		done; \
	done; \
	$(PYTHON) scripts/handoff_report.py --views $(HANDOFF_ROOT) --check $(HANDOFF_CHECK) --variants $(HANDOFF_VARIANTS) \
		--modes $(HANDOFF_MODES) --signoff $(HANDOFF_SIGNOFF_REPORTS) --report $(HANDOFF_ROOT)/check.txt || status=1; \
	for variant in $(filter-out base,$(HANDOFF_VARIANTS)); do \
		reference=base; case $$variant in fast|compact) reference=final;; esac; \
		if test -f $(HANDOFF_ROOT)/$$reference/ondes_rsd.lef; then \
			$(PYTHON) scripts/compare_pins.py $(HANDOFF_ROOT)/$$reference $(HANDOFF_ROOT)/$$variant \
				$$(test $$variant = compact && echo --order-only) \
				--report $(HANDOFF_ROOT)/pins_$$variant.txt || status=1; \
		else \
			echo "FAIL: no $$reference views in $(HANDOFF_ROOT) to compare the $$variant pins with"; status=1; \
		fi; \
	done; \
	exit $$status

# Two altered copies of the final revision's views must fail: one with a pin moved by a track
# in the abstract and two pins swapped in the pin order, which fails the pin comparison (the
# swap also fails the comparison by order alone that revision compact gets), and
# one whose functional SDC at the slow corner has the track input budget 0.1 ns later, which
# fails the port comparison with the project's SDC.
ALTERED_PINS = $(HANDOFF_CHECK)/altered_pins
ALTERED_VIEWS = $(HANDOFF_CHECK)/altered_views

handoff-check-test:
	@test -f $(HANDOFF_ROOT)/final/ondes_rsd.lef || { echo "handoff-check-test: run make handoff-all first"; exit 1; }
	rm -rf $(ALTERED_PINS) && mkdir -p $(ALTERED_PINS)
	sed 's/ out_data\[0\] / swapped /; s/ out_data\[1\] / out_data[0] /; s/ swapped / out_data[1] /' \
		$(HANDOFF_ROOT)/final/pin_order.txt > $(ALTERED_PINS)/pin_order.txt
	awk '/^  PIN trk_sym\[0\]$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 0.42; $$5 += 0.42; $$0 = "        " $$0 } \
		/^  END trk_sym\[0\]$$/ { pin = 0 } { print }' $(HANDOFF_ROOT)/final/ondes_rsd.lef > $(ALTERED_PINS)/ondes_rsd.lef
	! $(PYTHON) scripts/compare_pins.py $(HANDOFF_ROOT)/base $(ALTERED_PINS) --report $(ALTERED_PINS)/pins.txt
	grep "pin order line .*out_data\[1\]" $(ALTERED_PINS)/pins.txt
	grep "trk_sym\[0\] differs in shapes" $(ALTERED_PINS)/pins.txt
	! $(PYTHON) scripts/compare_pins.py $(HANDOFF_ROOT)/base $(ALTERED_PINS) --order-only --report $(ALTERED_PINS)/order.txt
	grep "pin order line .*out_data\[1\]" $(ALTERED_PINS)/order.txt
	rm -rf $(ALTERED_VIEWS) && mkdir -p $(ALTERED_VIEWS)/final/logs $(ALTERED_VIEWS)/check
	ln -s $(abspath $(HANDOFF_ROOT)/final)/ondes_rsd* $(ALTERED_VIEWS)/final/
	cp $(HANDOFF_ROOT)/final/logs/source.txt $(HANDOFF_ROOT)/final/logs/ports_func_slow.txt $(ALTERED_VIEWS)/final/logs/
	rm $(ALTERED_VIEWS)/final/ondes_rsd_func_slow.sdc
	awk '/^set_input_delay [0-9.]+ -clock .* -max .*get_ports .trk_/ { $$2 += 0.1 } { print }' \
		$(HANDOFF_ROOT)/final/ondes_rsd_func_slow.sdc > $(ALTERED_VIEWS)/final/ondes_rsd_func_slow.sdc
	VIEWS=$(ALTERED_VIEWS)/final MODE=func CORNER=slow LEFS="$(HANDOFF_LEFS)" LIBS="$(HANDOFF_LIBS_slow)" \
		PORTS='$(HANDOFF_PORTS)' OUT=$(ALTERED_VIEWS)/check/final_func_slow.txt \
		$(TIMER_RUN) flow/handoff_check.tcl > $(ALTERED_VIEWS)/check/final_func_slow.log 2>&1
	! $(PYTHON) scripts/handoff_report.py --views $(ALTERED_VIEWS) --check $(ALTERED_VIEWS)/check --variants final \
		--modes func --corners slow --signoff $(HANDOFF_SIGNOFF_REPORTS) --report $(ALTERED_VIEWS)/check.txt > /dev/null
	grep "FAIL: final_func_slow: trk_sym\[0\] max" $(ALTERED_VIEWS)/check.txt
	@echo "handoff-check-test: the altered pins and the altered SDC fail"

# ----------------------------------------------------------------------------
# Cleaning

clean-flow:
	rm -rf $(BUILD)/flow/results $(BUILD)/flow/logs $(BUILD)/flow/reports $(BUILD)/flow/objects $(STAMPS) $(SYNTH_DIR)

# ----------------------------------------------------------------------------
# Testbench and CI
# The testbench and model targets live in tools/sim.mk (make bench, bench-final,
# model-selftest). CI runs signoff's lock, design, bench, mutant and coverage checks on the
# base revision beside the flow's part, then the design and bench checks on the final
# revision, whose slots case 1 expects the D8 fix and whose register test reads the revision
# register, and on the fast revision.

include tools/sim.mk
include tools/regs.mk
include tools/bridge.mk

.PHONY: ci ci-signoff ci-signoff-final ci-signoff-fast

ci-signoff:
	signoff run $(SIGNOFF_CONFIG_base) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci

ci-signoff-final: final-rtl
	signoff run $(SIGNOFF_CONFIG_final) -j $(SIGNOFF_JOBS) --only design,bench --out $(BUILD)/signoff/ci-final

ci-signoff-fast: fast-rtl
	signoff run $(SIGNOFF_CONFIG_fast) -j $(SIGNOFF_JOBS) --only design,bench --out $(BUILD)/signoff/ci-fast

# The base revision's checks run beside the flow's part, which keeps only three to four cores
# busy; the benches of the final and the fast revision follow the flow's part, beside the end
# of the base revision's mutants. Each runs in a make of its own, since the flow's stages
# must not run in parallel. The logs follow in that order once all have ended.
ci:
	@mkdir -p $(BUILD)
	$(MAKE) --no-print-directory ci-signoff > $(BUILD)/ci-signoff.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory ci-flow; flow=$$?; \
	$(MAKE) --no-print-directory check-regs-test || flow=1; \
	$(MAKE) --no-print-directory check-bridge-test || flow=1; \
	$(MAKE) --no-print-directory check-fourstate || flow=1; \
	$(MAKE) --no-print-directory check-fourstate-test || flow=1; \
	$(MAKE) --no-print-directory ci-signoff-final SIGNOFF_JOBS=4 > $(BUILD)/ci-signoff-final.log 2>&1 & final=$$!; \
	$(MAKE) --no-print-directory ci-signoff-fast SIGNOFF_JOBS=4 > $(BUILD)/ci-signoff-fast.log 2>&1 & fast=$$!; \
	wait $$base; base_status=$$?; \
	wait $$final; final_status=$$?; \
	wait $$fast; fast_status=$$?; \
	cat $(BUILD)/ci-signoff.log $(BUILD)/ci-signoff-final.log $(BUILD)/ci-signoff-fast.log; \
	test $$base_status -eq 0 && test $$flow -eq 0 && test $$final_status -eq 0 && test $$fast_status -eq 0
