# Project checks, each with a -test target run on its bad input

SIM_TOOL ?= poppy
LAYOUT_TOOL ?= laypnr
CHECK_THREADS ?= 4
CHECK_LAYOUT_RUN = $(LAYOUT_TOOL) -no_init -threads $(CHECK_THREADS) -exit
CHECKS := build/scripts/$(VARIANT)
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BANK_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CHECK_SIM = $(SIM_TOOL) sim --top $(1) --seed 1 --threads $(CHECK_THREADS) -f $(2)

# Latest database of each kind, with a built tree for the clock report
latest = $(lastword $(wildcard $(addprefix $(RESULTS)/,$(1))))
CHECK_DB ?= $(call latest,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)
CHECK_CLOCK_DB ?= $(call latest,4_cts.odb 5_route.odb 6_final.odb)
CHECK_DEF ?= $(call latest,3_place.def 4_cts.def 5_route.def 6_final.def)

.PHONY: check-ranking check-ranking-test
.PHONY: checks checks-test check-scan check-scan-test check-fourstate check-fourstate-test \
	check-utilization check-utilization-test check-clocks check-clocks-test targets targets-test

checks: check-scan check-fourstate check-utilization check-clocks $(if $(filter final fast compact,$(VARIANT)),check-ranking) \
	$(if $(filter fast compact,$(VARIANT)),check-capture)
checks-test: check-scan-test check-fourstate-test check-utilization-test check-clocks-test targets-test \
	check-ranking-test $(if $(filter fast compact,$(VARIANT)),check-capture-test)

# ----------------------------------------------------------------------------
# Scan shift through every chain of the netlist written from the database

SCAN_DIR := $(CHECKS)/scan

check-scan:
	@test -n "$(CHECK_DB)" || { echo "check-scan: no placed or routed database in $(RESULTS)"; exit 1; }
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	cp $(CHECK_DB) $(SCAN_DIR)/layout.odb
	echo "$(notdir $(CHECK_DB)) of $(VARIANT)" > $(SCAN_DIR)/source.txt
	ODB=$(SCAN_DIR)/layout.odb NETLIST=$(abspath $(SCAN_DIR))/netlist.v REMOVE_PORTS="" \
		$(CHECK_LAYOUT_RUN) flow/write_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }
	$(PYTHON) scripts/scan_chains.py $(SCAN_DIR)/netlist.v --report $(SCAN_DIR)/chains.txt \
		--plusargs $(SCAN_DIR)/chains.f --order $(SCAN_DIR)/order.txt
	printf '%s\n' -nospecify $(CELL_MODELS) $(BANK_MODELS) $(SCAN_DIR)/netlist.v tests/scan/scan_tb.sv > $(SCAN_DIR)/files.f
	$(call CHECK_SIM,scan_tb,$(SCAN_DIR)/files.f) -f $(SCAN_DIR)/chains.f > $(SCAN_DIR)/sim.log 2>&1; \
		status=$$?; grep -E "^chain|SCAN PASS|ERROR" $(SCAN_DIR)/sim.log; \
		test $$status -eq 0 && grep -q "^SCAN PASS" $(SCAN_DIR)/sim.log

# One flop's scan enable tied low must fail the simulation, and one flop skipped in a chain
# must fail the trace.
check-scan-test:
	@test -f $(SCAN_DIR)/order.txt || { echo "check-scan-test: run check-scan first"; exit 1; }
	$(PYTHON) tests/scan/break_chain.py $(SCAN_DIR)/netlist.v $(SCAN_DIR)/order.txt $(SCAN_DIR)/bad_enable.v --fault enable
	sed "s|$(SCAN_DIR)/netlist.v|$(SCAN_DIR)/bad_enable.v|" $(SCAN_DIR)/files.f > $(SCAN_DIR)/bad_files.f
	! $(call CHECK_SIM,scan_tb,$(SCAN_DIR)/bad_files.f) -f $(SCAN_DIR)/chains.f > $(SCAN_DIR)/bad_enable.log 2>&1
	grep "^chain 3: length" $(SCAN_DIR)/bad_enable.log
	grep -q "chain 3 does not shift" $(SCAN_DIR)/bad_enable.log
	$(PYTHON) tests/scan/break_chain.py $(SCAN_DIR)/netlist.v $(SCAN_DIR)/order.txt $(SCAN_DIR)/bad_data.v --fault data --chain 5 --position 200
	! $(PYTHON) scripts/scan_chains.py $(SCAN_DIR)/bad_data.v > $(SCAN_DIR)/bad_data.txt
	grep FAIL $(SCAN_DIR)/bad_data.txt
	@echo "check-scan-test: both broken netlists fail"

# ----------------------------------------------------------------------------
# Four-state run of the RTL from unknown state

FOURSTATE_DIR := $(CHECKS)/fourstate
FOURSTATE_FILES = -nospecify +define+FUNCTIONAL $(CELL_MODELS) $(BANK_MODELS)

check-fourstate:
	rm -rf $(FOURSTATE_DIR) && mkdir -p $(FOURSTATE_DIR)
	echo "RTL of $(RTL_DIR)" > $(FOURSTATE_DIR)/source.txt
	printf '%s\n' $(FOURSTATE_FILES) +incdir+$(RTL_DIR) $(RTL_FILES) tests/fourstate/fourstate_tb.sv > $(FOURSTATE_DIR)/files.f
	$(call CHECK_SIM,fourstate_tb,$(FOURSTATE_DIR)/files.f) > $(FOURSTATE_DIR)/sim.log 2>&1; \
		status=$$?; tail -8 $(FOURSTATE_DIR)/sim.log; \
		test $$status -eq 0 && grep -q "^FOURSTATE PASS" $(FOURSTATE_DIR)/sim.log

# An RTL copy whose out_valid path loses one reset must fail, and so must one whose idle
# event flag loses its reset. That flag reaches no port but through IDLE_COUNT and IRQ_STATUS,
# so only the register reads can see it.
check-fourstate-test:
	rm -rf $(FOURSTATE_DIR)/bad && mkdir -p $(FOURSTATE_DIR)/bad
	cp $(RTL_DIR)/*.v $(wildcard $(RTL_DIR)/*.vh) $(FOURSTATE_DIR)/bad/
	sed -i '/^      word_run <= 1.b0;$$/d' $(FOURSTATE_DIR)/bad/rsd_out.v
	! cmp -s $(RTL_DIR)/rsd_out.v $(FOURSTATE_DIR)/bad/rsd_out.v
	printf '%s\n' $(FOURSTATE_FILES) +incdir+$(FOURSTATE_DIR)/bad $(FOURSTATE_DIR)/bad/*.v tests/fourstate/fourstate_tb.sv \
		> $(FOURSTATE_DIR)/bad_files.f
	! $(call CHECK_SIM,fourstate_tb,$(FOURSTATE_DIR)/bad_files.f) > $(FOURSTATE_DIR)/bad.log 2>&1
	grep -m 3 "control output unknown" $(FOURSTATE_DIR)/bad.log
	rm -rf $(FOURSTATE_DIR)/bad_idle && mkdir -p $(FOURSTATE_DIR)/bad_idle
	cp $(RTL_DIR)/*.v $(wildcard $(RTL_DIR)/*.vh) $(FOURSTATE_DIR)/bad_idle/
	sed -i '/^      ev_idle <= 1.b0;$$/d' $(FOURSTATE_DIR)/bad_idle/rsd_slot.v
	! cmp -s $(RTL_DIR)/rsd_slot.v $(FOURSTATE_DIR)/bad_idle/rsd_slot.v
	printf '%s\n' $(FOURSTATE_FILES) +incdir+$(FOURSTATE_DIR)/bad_idle $(FOURSTATE_DIR)/bad_idle/*.v tests/fourstate/fourstate_tb.sv \
		> $(FOURSTATE_DIR)/bad_idle_files.f
	! $(call CHECK_SIM,fourstate_tb,$(FOURSTATE_DIR)/bad_idle_files.f) > $(FOURSTATE_DIR)/bad_idle.log 2>&1
	grep -m 4 "register .* reads unknown" $(FOURSTATE_DIR)/bad_idle.log
	grep -q "register IDLE_COUNT reads unknown" $(FOURSTATE_DIR)/bad_idle.log
	@echo "check-fourstate-test: both RTL copies without a reset fail"

# ----------------------------------------------------------------------------
# Utilization of the latest DEF

UTILIZATION_DIR := $(CHECKS)/utilization
UTILIZATION_LEFS = $(TECH_LEF_FILE) $(STDCELL_LEF) $(SRAM_LEF)

# The base revision is held to 44%. The final revision, with the ranking logic, must fit the
# same outline at the hand-off sheet's expected 48%. It ships with its spares and is held to
# 48% at most with them counted, as release 1.3's tapeout database was. The fast revision,
# which has no spares, may go 2% over.
UTILIZATION_TARGET_base := --target 44
UTILIZATION_TARGET_final := --target 48 --ceiling --tolerance 0
UTILIZATION_TARGET_fast := --target 48 --ceiling
# Release 1.4's compact derivative is sized for about 60%, spares counted
UTILIZATION_TARGET_compact := --target 60

check-utilization:
	@test -n "$(CHECK_DEF)" || { echo "check-utilization: no DEF in $(RESULTS)"; exit 1; }
	mkdir -p $(UTILIZATION_DIR)
	echo "$(notdir $(CHECK_DEF)) of $(VARIANT)" > $(UTILIZATION_DIR)/source.txt
	$(PYTHON) scripts/utilization.py --def $(CHECK_DEF) --lef $(UTILIZATION_LEFS) $(UTILIZATION_TARGET_$(VARIANT)) \
		--pending signoff/pending --open-key utilization-$(VARIANT) --report $(UTILIZATION_DIR)/report.txt

# The cases' open-items list is the floorplan check's
UTILIZATION_CASE_OPEN = --pending tests/cases/floorplan/pending --open-key utilization-case

check-utilization-test:
	mkdir -p $(UTILIZATION_DIR)/cases
	$(PYTHON) tests/utilization/make_cases.py $(UTILIZATION_DIR)/cases
	$(PYTHON) scripts/utilization.py --def $(UTILIZATION_DIR)/cases/good.def --lef $(UTILIZATION_LEFS)
	! $(PYTHON) scripts/utilization.py --def $(UTILIZATION_DIR)/cases/cells_removed.def --lef $(UTILIZATION_LEFS)
	! $(PYTHON) scripts/utilization.py --def $(UTILIZATION_DIR)/cases/larger_core.def --lef $(UTILIZATION_LEFS)
	! $(PYTHON) scripts/utilization.py --def $(UTILIZATION_DIR)/cases/good.def --lef $(UTILIZATION_LEFS) --target 10 --ceiling
	$(PYTHON) scripts/utilization.py --def $(UTILIZATION_DIR)/cases/good.def --lef $(UTILIZATION_LEFS) --target 10 --ceiling \
		$(UTILIZATION_CASE_OPEN) > $(UTILIZATION_DIR)/cases/open.txt
	grep -q "^utilization: OPEN" $(UTILIZATION_DIR)/cases/open.txt
	! $(PYTHON) scripts/utilization.py --def $(UTILIZATION_DIR)/cases/good.def --lef $(UTILIZATION_LEFS) --target 10 --ceiling \
		--banks 15 $(UTILIZATION_CASE_OPEN) > $(UTILIZATION_DIR)/cases/open_banks.txt
	grep -q "^FAIL: 16 block macros, expected 15" $(UTILIZATION_DIR)/cases/open_banks.txt
	! $(PYTHON) scripts/utilization.py --def $(UTILIZATION_DIR)/cases/good.def --lef $(UTILIZATION_LEFS) \
		$(UTILIZATION_CASE_OPEN) > $(UTILIZATION_DIR)/cases/open_met.txt
	grep -q "utilization-case is listed open in signoff/pending, but the target is met" $(UTILIZATION_DIR)/cases/open_met.txt
	@echo "check-utilization-test: both bad layouts, and the good one under a low ceiling, fail; the good one"
	@echo "  under that ceiling is open where the cases' open-items list holds it, still fails there on a wrong"
	@echo "  bank count, and fails at its own target with the row listed"

# ----------------------------------------------------------------------------
# Logic that the ranking adds to the final revision, against the planned 8%

RANKING_DIR := build/scripts/ranking
RANKING_TABLES = --base build/synth/base/units/cells_by_unit.txt \
	--final build/synth/$(if $(filter fast compact,$(VARIANT)),$(VARIANT),final)/units/cells_by_unit.txt

check-ranking:
	mkdir -p $(RANKING_DIR)
	$(PYTHON) scripts/ranking_share.py $(RANKING_TABLES) --report $(RANKING_DIR)/report.txt

# A final table whose ranking unit is four times its size must fail.
check-ranking-test:
	mkdir -p $(RANKING_DIR)
	awk '$$1 == "rsd_eraloc" { $$3 = 4 * $$3; extra = $$3 * 3 / 4 } $$1 == "total" { $$2 += extra } { print }' \
		build/synth/final/units/cells_by_unit.txt > $(RANKING_DIR)/inflated.txt
	! $(PYTHON) scripts/ranking_share.py --base build/synth/base/units/cells_by_unit.txt \
		--final $(RANKING_DIR)/inflated.txt > $(RANKING_DIR)/inflated.log
	grep "above the planned 8%" $(RANKING_DIR)/inflated.log
	@echo "check-ranking-test: the inflated ranking fails"

# ----------------------------------------------------------------------------
# Clock arrival at registers, banks and port registers, at both corners

CLOCK_DIR := $(CHECKS)/clock
CLOCK_SPEF ?= $(wildcard $(RESULTS)/6_final.spef)

clock_report = ODB=$(1) CORNER=$(2) LIBS="$(3)" SDC=$(abspath $(FUNC_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) \
	REPORT=$(4) $(if $(CLOCK_SPEF),$(if $(findstring 6_final,$(CHECK_CLOCK_DB)),SPEF=$(CLOCK_SPEF))) $(5) \
	$(CHECK_LAYOUT_RUN) scripts/clock_report.tcl > $(4:.txt=.log) 2>&1

check-clocks:
	@test -n "$(CHECK_CLOCK_DB)" || { echo "check-clocks: no database with a clock tree in $(RESULTS)"; exit 1; }
	rm -rf $(CLOCK_DIR) && mkdir -p $(CLOCK_DIR)
	cp $(CHECK_CLOCK_DB) $(CLOCK_DIR)/layout.odb
	echo "$(notdir $(CHECK_CLOCK_DB)) of $(VARIANT)" > $(CLOCK_DIR)/source.txt
	status=0; \
	$(call clock_report,$(CLOCK_DIR)/layout.odb,slow,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB),$(CLOCK_DIR)/slow.txt) || status=1; \
	$(call clock_report,$(CLOCK_DIR)/layout.odb,fast,$(STDCELL_FAST_LIB) $(SRAM_FAST_LIB),$(CLOCK_DIR)/fast.txt) || status=1; \
	cat $(CLOCK_DIR)/slow.txt $(CLOCK_DIR)/fast.txt; exit $$status

# Two delay cells in front of one bank's read clock must fail the bank rule.
check-clocks-test:
	@test -f $(CLOCK_DIR)/layout.odb || { echo "check-clocks-test: run check-clocks first"; exit 1; }
	! $(call clock_report,$(CLOCK_DIR)/layout.odb,slow,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB),$(CLOCK_DIR)/delayed_bank.txt,SETUP_TCL=tests/clock/delay_bank_clock.tcl)
	grep FAIL $(CLOCK_DIR)/delayed_bank.txt
	@echo "check-clocks-test: the delayed bank clock fails"

# ----------------------------------------------------------------------------
# Capture flops within 50 um of their bank's read pins, in the revisions that place them there

CAPTURE_DIR := $(CHECKS)/capture
CAPTURE_LIMIT_UM := 50
capture_reach = ODB=$(1) MAX_UM=$(CAPTURE_LIMIT_UM) REPORT=$(2) $(3) $(CHECK_LAYOUT_RUN) scripts/capture_reach.tcl > $(2:.txt=.log) 2>&1

.PHONY: check-capture check-capture-test

check-capture:
	@test -n "$(CHECK_DB)" || { echo "check-capture: no placed or routed database in $(RESULTS)"; exit 1; }
	rm -rf $(CAPTURE_DIR) && mkdir -p $(CAPTURE_DIR)
	echo "$(notdir $(CHECK_DB)) of $(VARIANT)" > $(CAPTURE_DIR)/source.txt
	$(call capture_reach,$(CHECK_DB),$(CAPTURE_DIR)/report.txt) || { tail -5 $(CAPTURE_DIR)/report.log; exit 1; }
	tail -1 $(CAPTURE_DIR)/report.txt
	grep -q "PASS$$" $(CAPTURE_DIR)/report.txt

# One capture flop moved 60 um north of its place must fail.
check-capture-test:
	@test -n "$(CHECK_DB)" || { echo "check-capture-test: no placed or routed database in $(RESULTS)"; exit 1; }
	mkdir -p $(CAPTURE_DIR)
	$(call capture_reach,$(CHECK_DB),$(CAPTURE_DIR)/moved.txt,SETUP_TCL=tests/capture/move_flop.tcl)
	grep "^FAIL .*rd_word" $(CAPTURE_DIR)/moved.txt
	tail -1 $(CAPTURE_DIR)/moved.txt | grep -q "FAIL$$"
	@echo "check-capture-test: the moved flop fails"

# ----------------------------------------------------------------------------
# Targets against measured results, for the README

SIGNOFF_REPORT ?= build/signoff/$(DESIGN)-$(VARIANT)/report.json

TARGETS_ARGS_final := --utilization-target 48 --utilization-ceiling --utilization-tolerance 0 --ranking $(RANKING_DIR)
TARGETS_ARGS_fast := --utilization-target 48 --utilization-ceiling --ranking $(RANKING_DIR)
TARGETS_ARGS_compact := --utilization-target 60 --ranking $(RANKING_DIR)

targets:
	$(PYTHON) scripts/targets.py --report $(SIGNOFF_REPORT) --checks $(CHECKS) $(TARGETS_ARGS_$(VARIANT))

# A report without the sign-off figures must fail.
targets-test:
	mkdir -p $(CHECKS)/targets
	echo '{"name": "partial", "verdict": "PARTIAL", "figures": {"bench_latency_cycles": 40.0}, "checks": {}}' \
		> $(CHECKS)/targets/partial.json
	! $(PYTHON) scripts/targets.py --report $(CHECKS)/targets/partial.json --checks $(CHECKS) \
		> $(CHECKS)/targets/partial.txt 2>&1
	grep "MISSING: Sustained rate" $(CHECKS)/targets/partial.txt
	@echo "targets-test: the partial report fails"
