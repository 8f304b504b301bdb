# Solver unit test against the Python model

ROOT := $(abspath ../..)
WIDTHS ?= 4 5 6 8 12 16
SEED ?= 1
SCALE ?= 40
PYTHON ?= python3
VERILATOR ?= verilator

ifeq ($(FINAL),1)
BUILD := $(ROOT)/build/final/solver
RTL_DIR ?= $(ROOT)/build/final/rtl
VARIANT := final
else
BUILD := $(ROOT)/build/solver
RTL_DIR := $(ROOT)/rtl
VARIANT := base
endif

RTL := $(addprefix $(RTL_DIR)/,rsd_eraloc.v rsd_bm.v rsd_chien.v rsd_gf_mul.v rsd_gf_inv.v rsd_gf_scale.v)
CLOCK_GATE := $(RTL_DIR)/rsd_clock_gate.v $(CURDIR)/../../tb/sg13g2_slgcp_1.v

# Every file of the copy comes with its rsd_eraloc.v, and changes with rtl/
RTL_DEPS := $(RTL_DIR)/rsd_eraloc.v $(wildcard $(ROOT)/rtl/*.v $(ROOT)/rtl/*.vh)
CASES := $(BUILD)/cases_$(VARIANT)_$(SEED).txt

# Solver interval at each width
interval = $(if $(filter 4,$(1)),16,$(if $(filter 5,$(1)),13,12))

.PHONY: test gf FORCE

test: gf $(addprefix width-,$(WIDTHS))

$(CASES): make_cases.py solver_model.py
	mkdir -p $(BUILD)
	$(PYTHON) make_cases.py --seed $(SEED) --scale $(SCALE) --variant $(VARIANT) --out $@

# The default copy is rebuilt from the patch; a copy named by RTL_DIR is taken as it is
$(ROOT)/build/final/rtl/rsd_eraloc.v: $(ROOT)/eco/final_rsd_eraloc.patch $(ROOT)/eco/apply_final.sh $(wildcard $(ROOT)/rtl/*.v $(ROOT)/rtl/*.vh)
	$(ROOT)/eco/apply_final.sh $(ROOT)/build/final/rtl

$(BUILD)/w%/Vsolver_top: $(RTL_DEPS) solver_top.v solver_harness.cpp ../../tb/sg13g2_slgcp_1.v
	mkdir -p $(BUILD)
	$(VERILATOR) --cc --exe --build -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style \
		--top-module solver_top -GCHIEN_W=$* -I$(RTL_DIR) \
		--Mdir $(BUILD)/w$* -o Vsolver_top \
		$(RTL) $(CLOCK_GATE) solver_top.v solver_harness.cpp > $(BUILD)/w$*.build.log 2>&1 \
		|| { tail -30 $(BUILD)/w$*.build.log; exit 1; }

width-%: $(BUILD)/w%/Vsolver_top $(CASES) FORCE
	@echo "CHIEN_W $*, codewords back to back"
	$(BUILD)/w$*/Vsolver_top $(CASES) --interval $(call interval,$*) --seed $(SEED)
	@echo "CHIEN_W $*, random gaps and a reset in mid-traffic"
	$(BUILD)/w$*/Vsolver_top $(CASES) --interval $(call interval,$*) --jitter 5 --reset-at 1000 --seed $(SEED)

# Exhaustive check of the multiplier and the inverse
$(BUILD)/gf/Vgf_check: $(ROOT)/rtl/rsd_gf_mul.v $(ROOT)/rtl/rsd_gf_inv.v gf_check.v gf_check.cpp
	mkdir -p $(BUILD)
	$(VERILATOR) --cc --exe --build -O2 -Wno-fatal -Wno-lint -Wno-style --top-module gf_check \
		--Mdir $(BUILD)/gf -o Vgf_check $^ > $(BUILD)/gf.build.log 2>&1 || { tail -30 $(BUILD)/gf.build.log; exit 1; }

gf: $(BUILD)/gf/Vgf_check
	$(BUILD)/gf/Vgf_check
FORCE:

.SECONDARY:
