# Functional ECO of the final revision (final_eco, release 1.1)

ifeq ($(VARIANT),final_eco)

# The start is release 1.0 of the final revision, which make signoff builds first
ECO_START_DIR := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/final
ECO_START_DB := $(ECO_START_DIR)/5_route.odb
ECO_START_DEF := $(ECO_START_DIR)/6_final.def
ECO_START_NETLIST := $(BUILD)/synth/final/$(DESIGN).v
ECO_REGISTERS := eco/final_eco_registers.txt

# Setup margin of the patch's repair on placement estimates, for the wires still to come
ECO_SETUP_MARGIN := 0.3

PATCH_HASH := $(call content_hash,$(SYNTH_HASH) $(ECO_SETUP_MARGIN),flow/eco_patch.tcl flow/fastroute.tcl scripts/eco_cones.py \
	$(ECO_REGISTERS) $(ECO_START_DB) $(ECO_START_DEF) $(ECO_START_NETLIST))
PATCH_STAMP := $(STAMPS)/patch-$(PATCH_HASH)

# The ECO stage follows the patch directly, so this variant never runs floorplan,
# placement, clock tree or routing
ECO_BEFORE_HASH := $(PATCH_HASH)
ECO_BEFORE_STAMP = $(PATCH_STAMP)

# The ECO stage reads the patched database and keeps the placement of unchanged cells
export ECO_INPUT := 5_3_eco_patch.odb
export ECO_SCOPE := 5_3_eco_patch.scope
export ECO_KEEP_PLACEMENT := 1

.PHONY: patch
patch: $(PATCH_STAMP)

$(PATCH_STAMP): | $(SYNTH_STAMP)
	@test -f $(ECO_START_DB) || { echo "patch: no start database $(ECO_START_DB); build the final revision first"; exit 1; }
	rm -f $(STAMPS)/patch-*
	mkdir -p $(RESULTS) $(REPORTS)
	cp $(ECO_START_DIR)/5_route.sdc $(ECO_START_DIR)/ondes_rsd_common.sdc $(ECO_START_DIR)/ondes_rsd_period.sdc \
		$(ECO_START_DIR)/pin_order.txt $(RESULTS)/
	$(PYTHON) scripts/eco_cones.py --netlist $(SYNTH_NETLIST) --start-netlist $(ECO_START_NETLIST) \
		--liberty $(STDCELL_SLOW_LIB) --registers $(ECO_REGISTERS) --start-def $(ECO_START_DEF) \
		--out $(REPORTS)/eco_patch_data.tcl --report $(REPORTS)/eco_cones.txt
	START_DB=$(ECO_START_DB) PATCH_DATA=$(REPORTS)/eco_patch_data.tcl RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) \
		PROJECT_DIR=$(CURDIR) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 PLATFORM_DIR=$(PLATFORM_DIR) \
		ONDES_SDC=$(abspath $(FUNC_SDC)) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" \
		SLOW_LIB_FILES="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)" FAST_LIB_FILES="$(STDCELL_FAST_LIB) $(SRAM_FAST_LIB)" \
		$(LAYOUT_RUN) flow/eco_patch.tcl > $(REPORTS)/eco_patch.log 2>&1 || { tail -20 $(REPORTS)/eco_patch.log; exit 1; }
	grep -v "^  removed" $(REPORTS)/eco_patch.txt
	touch $@

endif

# The routed layout with the cells that the patch and its repair added highlighted, for the
# run record (RUN=name)
.PHONY: eco-picture
eco-picture:
	test -n "$(RUN)"
	$(PYTHON) scripts/eco_added.py --start $(ECO_START_DEF) --final $(RESULTS)/6_final.def > $(REPORTS)/eco_added.txt
	$(IMAGE_ENV) DEF=$(RESULTS)/6_final.def IMAGE=$(REPORTS)/eco.png IMAGE_WIDTH=900 MARK=$(REPORTS)/eco_added.txt \
		openroad -no_splash -gui flow/image.tcl > $(REPORTS)/eco_picture.log 2>&1
	convert $(REPORTS)/eco.png -strip -colors 64 runs/$(RUN).png

# The [frozen] except list of the configuration: the cells that the patch removed, as the
# patch report lists them
.PHONY: eco-except
eco-except:
	@grep "^  removed " $(REPORTS)/eco_patch.txt | awk '{ printf "%s\"%s\",", (NR % 8 == 1 ? "\n  " : " "), $$2 } END { print "" }'
