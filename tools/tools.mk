# Tool bindings for synthesis, layout, equivalence and simulation

# Only tools/ names these tools. The root Makefile uses the variables and recipes below.
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := /usr/local/bin/laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy

# ORFS runs its OpenROAD stages through the layout tool.
OPENROAD_EXE := $(LAYOUT_TOOL)

# ----------------------------------------------------------------------------
# Synthesis

export SYNTH_TOP = $(DESIGN)
export SYNTH_FILES = $(abspath $(RTL_FILES))
export SYNTH_INCLUDE = $(abspath $(RTL_DIR))
export SYNTH_SDC = $(abspath $(FUNC_SDC))
export SYNTH_OUT = $(abspath $(SYNTH_DIR))
export SYNTH_THREADS = $(THREADS)
export SYNTH_LIBS = $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)
export SYNTH_TECH_LEF = $(TECH_LEF_FILE)
export SYNTH_CELL_LEFS = $(STDCELL_LEF) $(SRAM_LEF)
export SYNTH_DONT_USE = $(SYNTH_DONT_USE_CELLS)

SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v

# The flat netlist for layout, then a build with the hierarchy for the unit counts and the
# synchronizer list that the scan stitch reads
define synth_run
	$(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|^cells|^registers|^area|worst slack" $(SYNTH_DIR)/synth.log
	$(SYNTH_TOOL) tools/synth_units.tcl > $(SYNTH_DIR)/synth_units.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth_units.log; exit 1; }
	cp $(SYNTH_DIR)/units/cells_by_unit.txt $(SYNTH_DIR)/../cells_by_unit.txt
	cat $(SYNTH_DIR)/units/cells_by_unit.txt
endef

# ----------------------------------------------------------------------------
# Layout sessions outside the ORFS stages

LAYOUT_RUN = $(LAYOUT_TOOL) -no_init -threads $(THREADS) -exit

# layout_def: database to DEF, for signoff, openroad and the floorplan check
define layout_def
	ODB=$(1) DEF=$(2) $(LAYOUT_RUN) flow/write_def.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# layout_check: in each mode, every endpoint constrained, every constraint matching, legal
# macros and connected supplies
define layout_check
	mkdir -p $(2)
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
		mode=$$(basename $$sdc .sdc); \
		ODB=$(1) SDC=$(abspath .)/$$sdc LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)" REPORT_DIR=$(2) ASYNC_INPUTS="rst_n" \
			$(LAYOUT_RUN) flow/check_placed.tcl > $(2)/$$mode.txt 2>&1 || { grep FAIL $(2)/$$mode.txt | head -40; tail -3 $(2)/$$mode.txt; exit 1; }; \
		tail -1 $(2)/$$mode.txt; \
	done
endef

# layout_report: timing of a database at both corners, in the sign-off view of the SDC
define layout_report
	mkdir -p $(2)
	ODB=$(1) SDC=$(abspath $(FUNC_SDC)) REPORT_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) STAGE=$(or $(3),3_place) \
		SLOW_LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)" FAST_LIBS="$(STDCELL_FAST_LIB) $(SRAM_FAST_LIB)" \
		$(LAYOUT_RUN) flow/report_place.tcl > $(2)/report.log 2>&1 || { tail -20 $(2)/report.log; exit 1; }
	cat $(2)/summary.txt
endef

# layout_eco: timing repair on the routed database with flow/eco.tcl, from the router's
# database with fill (5_3_fillcell.odb) to the one that the final stage reads (5_route.odb)
define layout_eco
	RESULTS_DIR=$(1) REPORTS_DIR=$(dir $(2)) PLATFORM_DIR=$(PLATFORM_DIR) ONDES_SDC=$(abspath $(FUNC_SDC)) SCAN_MODE_FREE=1 \
		SLOW_LIB_FILES="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)" FAST_LIB_FILES="$(STDCELL_FAST_LIB) $(SRAM_FAST_LIB)" \
		DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" FILL_CELLS="$(FILL_CELLS)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		$(LAYOUT_RUN) flow/eco.tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	grep -E "worst slack|RSZ-|eco:" $(2) | tail -12
endef

# layout_eco_setup: the fast revision's setup repair on the routed database after the ECO,
# with flow/eco_setup.tcl, in place on 5_route.odb
define layout_eco_setup
	RESULTS_DIR=$(1) REPORTS_DIR=$(dir $(2)) PLATFORM_DIR=$(PLATFORM_DIR) ONDES_SDC=$(abspath $(FUNC_SDC)) \
		SLOW_LIB_FILES="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)" FAST_LIB_FILES="$(STDCELL_FAST_LIB) $(SRAM_FAST_LIB)" \
		DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" FILL_CELLS="$(FILL_CELLS)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) $(LAYOUT_RUN) flow/eco_setup.tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	grep -E "worst slack|RSZ-|LPN-" $(2) | tail -12
endef

# ----------------------------------------------------------------------------
# Equivalence

# equivalence_run: netlist of a database against the RTL, with scan held off and the scan
# outputs taken off both sides. eqcheck wants real paths and its inputs one folder down.
# With two clocks the job turns control_rule off, so glitches and crossings are not checked.
EQUIV_LIBS = $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)
empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIB_LIST = $(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))

define equivalence_run
	rm -rf $(2) && mkdir -p $(2)/in
	ODB=$(1) NETLIST=$(abspath $(2))/in/net.v REMOVE_PORTS="scan_out*" \
		$(LAYOUT_RUN) flow/write_netlist.tcl > $(2)/write_netlist.log 2>&1 || { tail -20 $(2)/write_netlist.log; exit 1; }
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) -I $(RTL_DIR) --remove-port scan_out \
		--findings $(2)/in/findings.txt -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" -e "s|@HINTS@|$(abspath $(SYNTH_DIR))/stages|" \
		-e "s|@THREADS@|$(THREADS)|" tools/eqcheck_job.yaml > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -15 eqcheck.log; \
		echo "eqcheck exit $$status"; exit $$status
endef
