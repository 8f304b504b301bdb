# Spare, decoupling and metal-fix stages of the tapeout databases

# final_spare and final_metal start from a routed database and run no floorplan, placement,
# clock tree, routing or timing ECO. Their stage takes the place of the ECO stage.
TAPEOUT_VARIANTS := final_spare final_metal
METAL_CHANGES_FILE := eco/final_metal_changes.txt
TAPEOUT_SETUP = PROJECT_DIR=$(CURDIR) RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5

# The files of a routed start that the final stage reads besides the database
define tapeout_start_files
	mkdir -p $(RESULTS) $(REPORTS)
	cp $(1)/5_route.sdc $(1)/ondes_rsd_common.sdc $(1)/ondes_rsd_period.sdc $(1)/pin_order.txt $(RESULTS)/
endef

ifeq ($(VARIANT),final_spare)

# Final 1.1's netlist and RTL: the synthesis folder is final 1.1's, copied
SPARE_START_DIR := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/final_eco
SPARE_START_DB := $(SPARE_START_DIR)/6_final.odb
SPARE_SYNTH_DIR := $(BUILD)/synth/final_eco

# Cluster grid: 7 columns and 8 rows over the core (specification, section Spare and
# decoupling cells)
SPARE_COLUMNS := 7
SPARE_ROWS := 8
DECAP_CELLS := sg13g2_decap_8 sg13g2_decap_4
GAP_FILL_CELLS := sg13g2_fill_2 sg13g2_fill_1

ECO_HASH := $(call content_hash,$(SPARE_COLUMNS) $(SPARE_ROWS) $(DECAP_CELLS) $(GAP_FILL_CELLS),flow/spare_cells.tcl \
	flow/fastroute.tcl $(SPARE_START_DB) $(SPARE_START_DIR)/5_route.sdc $(SPARE_SYNTH_DIR)/$(DESIGN).v)
ECO_STAMP := $(STAMPS)/spare-$(ECO_HASH)

$(ECO_STAMP):
	@test -f $(SPARE_START_DB) || { echo "spare: no start database $(SPARE_START_DB); build final 1.1 first"; exit 1; }
	rm -f $(STAMPS)/spare-*
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR) $(STAMPS)
	cp -r $(SPARE_SYNTH_DIR)/. $(SYNTH_DIR)/
	$(call tapeout_start_files,$(SPARE_START_DIR))
	$(TAPEOUT_SETUP) START_DB=$(SPARE_START_DB) SPARE_COLUMNS=$(SPARE_COLUMNS) SPARE_ROWS=$(SPARE_ROWS) \
		DECAP_CELLS="$(DECAP_CELLS)" GAP_FILL_CELLS="$(GAP_FILL_CELLS)" \
		$(LAYOUT_RUN) flow/spare_cells.tcl > $(REPORTS)/5_4_spare.log 2>&1 || { tail -20 $(REPORTS)/5_4_spare.log; exit 1; }
	cat $(REPORTS)/spare_cells.txt | grep -v "^spare_"
	touch $@

endif

ifeq ($(VARIANT),final_metal)

# The change list maps the patched RTL onto final_spare's spares; the patched RTL is
# synthesized for the equivalence proof
METAL_START_DIR := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/final_spare
METAL_START_DB := $(METAL_START_DIR)/6_final.odb
METAL_CHANGES := $(METAL_CHANGES_FILE)

ECO_HASH := $(call content_hash,$(SYNTH_HASH),flow/metal_eco.tcl flow/fastroute.tcl $(METAL_CHANGES) \
	$(METAL_START_DB) $(METAL_START_DIR)/5_route.sdc)
ECO_STAMP := $(STAMPS)/metal-$(ECO_HASH)

$(ECO_STAMP): | $(SYNTH_STAMP)
	@test -f $(METAL_START_DB) || { echo "metal: no start database $(METAL_START_DB); build final_spare first"; exit 1; }
	rm -f $(STAMPS)/metal-*
	$(call tapeout_start_files,$(METAL_START_DIR))
	$(TAPEOUT_SETUP) START_DB=$(METAL_START_DB) CHANGES=$(METAL_CHANGES) \
		$(LAYOUT_RUN) flow/metal_eco.tcl > $(REPORTS)/5_4_metal.log 2>&1 || { tail -20 $(REPORTS)/5_4_metal.log; exit 1; }
	cat $(REPORTS)/metal_eco.txt
	touch $@

endif

ifeq ($(VARIANT),compact)

# Revision compact is laid out from its own netlist to the timing ECO like any revision,
# and its spare and decoupling cells then go onto that routed database as in final_spare.
# The ECO's database is kept as 5_4_eco.odb, so that this stage can run again alone.
COMPACT_SPARE_COLUMNS := 7
COMPACT_SPARE_ROWS := 8
COMPACT_DECAP_CELLS := sg13g2_decap_8 sg13g2_decap_4
COMPACT_GAP_FILL_CELLS := sg13g2_fill_2 sg13g2_fill_1

SPARE_HASH := $(call content_hash,$(ECO_HASH) $(COMPACT_SPARE_COLUMNS) $(COMPACT_SPARE_ROWS) $(COMPACT_DECAP_CELLS) \
	$(COMPACT_GAP_FILL_CELLS),flow/spare_cells.tcl flow/fastroute.tcl)
SPARE_STAMP := $(STAMPS)/spare-$(SPARE_HASH)
GDS_BEFORE_HASH := $(SPARE_HASH)
GDS_BEFORE_STAMP = $(SPARE_STAMP)

.PHONY: spare
spare: $(SPARE_STAMP)

$(SPARE_STAMP): | $(ECO_STAMP)
	rm -f $(STAMPS)/spare-*
	grep -qx "$(ECO_HASH)" $(RESULTS)/5_4_eco.hash 2>/dev/null || \
		{ cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_eco.odb && echo "$(ECO_HASH)" > $(RESULTS)/5_4_eco.hash; }
	$(TAPEOUT_SETUP) START_DB=$(RESULTS)/5_4_eco.odb SPARE_COLUMNS=$(COMPACT_SPARE_COLUMNS) SPARE_ROWS=$(COMPACT_SPARE_ROWS) \
		DECAP_CELLS="$(COMPACT_DECAP_CELLS)" GAP_FILL_CELLS="$(COMPACT_GAP_FILL_CELLS)" \
		$(LAYOUT_RUN) flow/spare_cells.tcl > $(REPORTS)/5_5_spare.log 2>&1 || { tail -20 $(REPORTS)/5_5_spare.log; exit 1; }
	cat $(REPORTS)/spare_cells.txt | grep -v "^spare_"
	touch $@

endif

# The ECO stage must stop on a bad change list before it changes anything: a logic cell on a
# spare line, a line with a field missing, a spare that does not exist, a spare input on a
# clock net, a logic cell's scan input moved, another cluster's tie, and the good list again
# on final_metal's own layout, whose spares are in use.
METAL_TEST := $(BUILD)/flow/metal_eco_test
METAL_TEST_SPARE_DB := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/final_spare/6_final.odb
METAL_TEST_METAL_DB := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/final_metal/6_final.odb
metal_eco_case = $(TAPEOUT_SETUP) RESULTS_DIR=$(abspath $(METAL_TEST)) REPORTS_DIR=$(abspath $(METAL_TEST)) \
	START_DB=$(2) CHANGES=$(METAL_TEST)/$(1).txt $(LAYOUT_RUN) flow/metal_eco.tcl > $(METAL_TEST)/$(1).log 2>&1

.PHONY: metal-eco-test
metal-eco-test:
	@test -f $(METAL_TEST_SPARE_DB) -a -f $(METAL_TEST_METAL_DB) || { echo "metal-eco-test: build final_spare and final_metal first"; exit 1; }
	rm -rf $(METAL_TEST) && mkdir -p $(METAL_TEST)
	printf '%s\n' 'spare u_regs.reg_rdata\[3\]$$_DFFE_PP_ D metal_rdata_3' > $(METAL_TEST)/logic_cell.txt
	printf '%s\n' 'spare spare_31_nor2_1_0 A' > $(METAL_TEST)/short_line.txt
	printf '%s\n' 'spare spare_99_nor2_1_0 A u_ahb.reg_req' > $(METAL_TEST)/missing_spare.txt
	printf '%s\n' 'spare spare_33_buf_2_0 A clknet_leaf_183_clk' > $(METAL_TEST)/clock_net.txt
	printf '%s\n' 'spare spare_33_buf_2_0 A u_ahb.reg_req' 'spare spare_33_buf_2_0 X metal_test' \
		'load u_regs.reg_rdata\[3\]$$_DFFE_PP_ SCD metal_test' > $(METAL_TEST)/scan_pin.txt
	printf '%s\n' 'spare spare_31_nor2_1_0 A spare_05_lo0' > $(METAL_TEST)/other_tie.txt
	cp $(METAL_CHANGES_FILE) $(METAL_TEST)/used_spares.txt
	! $(call metal_eco_case,logic_cell,$(METAL_TEST_SPARE_DB))
	grep "ERROR line 1: u_regs.reg_rdata.*is not a spare" $(METAL_TEST)/logic_cell.log
	! $(call metal_eco_case,short_line,$(METAL_TEST_SPARE_DB))
	grep "ERROR line 1: expected" $(METAL_TEST)/short_line.log
	! $(call metal_eco_case,missing_spare,$(METAL_TEST_SPARE_DB))
	grep "ERROR line 1: no cell spare_99_nor2_1_0" $(METAL_TEST)/missing_spare.log
	! $(call metal_eco_case,clock_net,$(METAL_TEST_SPARE_DB))
	grep "ERROR line 1: clknet_leaf_183_clk is a clock net" $(METAL_TEST)/clock_net.log
	! $(call metal_eco_case,scan_pin,$(METAL_TEST_SPARE_DB))
	grep "ERROR line 3: .*SCD is a clock, scan or reset pin" $(METAL_TEST)/scan_pin.log
	! $(call metal_eco_case,other_tie,$(METAL_TEST_SPARE_DB))
	grep "ERROR line 1: spare_05_lo0 is another cluster's tie" $(METAL_TEST)/other_tie.log
	! $(call metal_eco_case,used_spares,$(METAL_TEST_METAL_DB))
	grep "ERROR line .*: spare spare_31_nor2_1_0 is already in use" $(METAL_TEST)/used_spares.log
	test ! -e $(METAL_TEST)/5_route.odb
	@echo "metal-eco-test: all seven bad lists stop the ECO before any change"

# The layout with every spare cell marked, and the spares that the metal fix used in the
# second colour, for the run records (RUN=name); SPARE_AREA (x0 y0 x1 y1 in um) adds a
# close-up
.PHONY: spare-picture
spare-picture:
	test -n "$(RUN)"
	sed -n 's/^used \([^ ]*\) .*/\1/p' $(wildcard $(REPORTS)/metal_eco.txt) /dev/null > $(REPORTS)/spare_used.txt
	grep -o "^ *- spare_[^ ]* sg13g2_" $(RESULTS)/6_final.def | awk '{ print $$2 }' | grep -v -x -F -f $(REPORTS)/spare_used.txt \
		> $(REPORTS)/spare_marked.txt
	$(IMAGE_ENV) DEF=$(RESULTS)/6_final.def IMAGE=$(REPORTS)/spare.png IMAGE_WIDTH=900 MARK=$(REPORTS)/spare_marked.txt \
		MARK_USED=$(REPORTS)/spare_used.txt openroad -no_splash -gui flow/image.tcl > $(REPORTS)/spare_picture.log 2>&1
	convert $(REPORTS)/spare.png -strip -colors 64 runs/$(RUN).png
	$(if $(SPARE_AREA),$(IMAGE_ENV) DEF=$(RESULTS)/6_final.def IMAGE=$(REPORTS)/spare_area.png IMAGE_WIDTH=900 \
		AREA="$(SPARE_AREA)" MARK=$(REPORTS)/spare_marked.txt MARK_USED=$(REPORTS)/spare_used.txt \
		openroad -no_splash -gui flow/image.tcl > $(REPORTS)/spare_area_picture.log 2>&1)
	$(if $(SPARE_AREA),convert $(REPORTS)/spare_area.png -strip -colors 64 runs/$(RUN)-area.png)

# The metal fix's paths in a sign-off run's layout (SPEED_RUN, the run's --out) at both
# corners, each in a session of its own
.PHONY: metal-paths
metal-paths:
	@test -f $(SPEED_RUN)/layout/final.odb || { echo "metal-paths: no sign-off layout in $(SPEED_RUN)"; exit 1; }
	for corner in slow fast; do \
		libs="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)"; test $$corner = fast && libs="$(STDCELL_FAST_LIB) $(SRAM_FAST_LIB)"; \
		RUN_DIR=$(SPEED_RUN) CORNER=$$corner LIBS="$$libs" SDC=$(abspath $(FUNC_SDC)) \
			$(TIMER_RUN) flow/metal_paths.tcl > $(SPEED_RUN)-metal-paths-$$corner.txt 2>&1 \
			|| { tail -20 $(SPEED_RUN)-metal-paths-$$corner.txt; exit 1; }; \
		grep "^metal paths\|^metal_" $(SPEED_RUN)-metal-paths-$$corner.txt; \
	done

# How far each placed cell lies from the nearest spare cluster (scripts/spare_reach.py)
.PHONY: spare-reach
spare-reach:
	$(PYTHON) scripts/spare_reach.py $(RESULTS)/6_final.def
