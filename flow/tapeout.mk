# Spare and decoupling stages of the tapeout layouts

# The final revision and revision compact are laid out from their own netlists to the timing
# ECO like any revision, and their spare and decoupling cells then go onto that routed
# database. The ECO's database is kept as 5_4_eco.odb, so that this stage can run again alone.
SPARE_VARIANTS := final compact
TAPEOUT_SETUP = PROJECT_DIR=$(CURDIR) RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5

# Cluster grid of each outline, columns by rows over the core (specification, section Spare
# and decoupling cells)
SPARE_COLUMNS_final := 7
SPARE_ROWS_final := 8
SPARE_COLUMNS_compact := 7
SPARE_ROWS_compact := 8
DECAP_CELLS := sg13g2_decap_8 sg13g2_decap_4
GAP_FILL_CELLS := sg13g2_fill_2 sg13g2_fill_1

ifneq ($(filter $(SPARE_VARIANTS),$(VARIANT)),)

SPARE_COLUMNS := $(SPARE_COLUMNS_$(VARIANT))
SPARE_ROWS := $(SPARE_ROWS_$(VARIANT))
SPARE_HASH := $(call content_hash,$(ECO_HASH) $(SPARE_COLUMNS) $(SPARE_ROWS) $(DECAP_CELLS) \
	$(GAP_FILL_CELLS),flow/spare_cells.tcl flow/fastroute.tcl)
SPARE_STAMP := $(STAMPS)/spare-$(SPARE_HASH)
GDS_BEFORE_HASH := $(SPARE_HASH)
GDS_BEFORE_STAMP = $(SPARE_STAMP)

.PHONY: spare
spare: $(SPARE_STAMP)

$(SPARE_STAMP): | $(ECO_STAMP)
	rm -f $(STAMPS)/spare-*
	grep -qx "$(ECO_HASH)" $(RESULTS)/5_4_eco.hash 2>/dev/null || \
		{ cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_eco.odb && echo "$(ECO_HASH)" > $(RESULTS)/5_4_eco.hash; }
	$(TAPEOUT_SETUP) START_DB=$(RESULTS)/5_4_eco.odb SPARE_COLUMNS=$(SPARE_COLUMNS) SPARE_ROWS=$(SPARE_ROWS) \
		DECAP_CELLS="$(DECAP_CELLS)" GAP_FILL_CELLS="$(GAP_FILL_CELLS)" \
		$(LAYOUT_RUN) flow/spare_cells.tcl > $(REPORTS)/5_5_spare.log 2>&1 || { tail -20 $(REPORTS)/5_5_spare.log; exit 1; }
	cat $(REPORTS)/spare_cells.txt | grep -v "^spare_"
	touch $@

endif

# The layout with every spare cell marked, and the spares that a metal fix used (its report
# metal_eco.txt, where there is one) in the second colour, for the run records (RUN=name);
# SPARE_AREA (x0 y0 x1 y1 in um) adds a close-up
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

# How far each placed cell lies from the nearest spare cluster (scripts/spare_reach.py)
.PHONY: spare-reach
spare-reach:
	$(PYTHON) scripts/spare_reach.py $(RESULTS)/6_final.def
