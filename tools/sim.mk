# Simulator commands for the testbench (Verilator and Poppy), from the project root

RTL_DIR ?= rtl
RTL_FILES ?= $(sort $(wildcard $(RTL_DIR)/*.v))
PYTHON ?= python3
THREADS ?= 4
REVISION ?= base

SIM_DIR ?= build/bench
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS := $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	$(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_FILES := tb/sg13g2_slgcp_1.v tb/ondes_rsd_tb.sv
BENCH_INCLUDES := $(wildcard tb/*.svh)
BENCH_TOP := ondes_rsd_tb
CLK_PERIOD_NS ?= 7.518

BENCH_RUNS := workload skew rate decode stall datasets registers reset_core reset_fabric ranking slots corners
BENCH_CASES := tests/cases/decode.hex tests/cases/ranking.hex

VERILATOR ?= verilator
POPPY ?= poppy
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	--top-module $(BENCH_TOP) -I$(RTL_DIR) -Itb +define+FUNCTIONAL \
	--build-jobs $(THREADS) -Mdir $(SIM_DIR)/verilator
BENCH_EXE := $(SIM_DIR)/verilator/V$(BENCH_TOP)

.PHONY: bench bench-build bench-run bench-fourstate bench-cases model-selftest bench-final

model-selftest:
	$(PYTHON) model/rsd_model.py --selftest

bench-cases:
	$(PYTHON) tests/cases/gen_cases.py

$(BENCH_EXE): $(RTL_FILES) $(wildcard $(RTL_DIR)/*.vh) $(BENCH_FILES) $(BENCH_INCLUDES) tools/sim.mk
	mkdir -p $(SIM_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) $(SRAM_MODELS) $(RTL_FILES) $(BENCH_FILES) \
		> $(SIM_DIR)/verilator.log 2>&1 || { tail -40 $(SIM_DIR)/verilator.log; exit 1; }

bench-build: $(BENCH_EXE)

# Each run's log ends in BENCH PASS or BENCH FAIL; the summary lists every run.
bench: $(BENCH_EXE) $(BENCH_CASES)
	@mkdir -p $(SIM_DIR)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		start=$$(date +%s.%N); \
		$(BENCH_EXE) +test=$$run +revision=$(REVISION) +period_ns=$(CLK_PERIOD_NS) \
			> $(SIM_DIR)/logs/$$run.log 2>&1; \
		end=$$(date +%s.%N); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/logs/$$run.log | tail -1); \
		printf '%-14s %-12s %6.2f s\n' $$run "$$verdict" $$(echo "$$end - $$start" | bc); \
		grep -h '^FIGURE' $(SIM_DIR)/logs/$$run.log | sed 's/^/    /'; \
		test "$$verdict" = "BENCH PASS" || failed=1; \
	done; \
	exit $$failed

bench-run: $(BENCH_EXE) $(BENCH_CASES)
	$(BENCH_EXE) +test=$(RUN) +revision=$(REVISION) +period_ns=$(CLK_PERIOD_NS)

bench-fourstate: $(BENCH_CASES)
	@mkdir -p $(SIM_DIR)/poppy
	@printf '%s\n' +incdir+$(RTL_DIR) +incdir+tb +define+FUNCTIONAL $(SRAM_MODELS) $(RTL_FILES) $(BENCH_FILES) \
		> $(SIM_DIR)/poppy/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		$(POPPY) sim -f $(SIM_DIR)/poppy/files.f --top $(BENCH_TOP) --seed 1 \
			+test=$$run +revision=$(REVISION) +period_ns=$(CLK_PERIOD_NS) \
			> $(SIM_DIR)/poppy/$$run.log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/poppy/$$run.log | tail -1); \
		printf '%-14s %s\n' $$run "$$verdict"; \
		test "$$verdict" = "BENCH PASS" || failed=1; \
	done; \
	exit $$failed

# Final revision: the ECO patch applied to a copy of rtl/, then the final run list
FINAL_RTL_DIR ?= build/final/rtl
FINAL_RUNS ?= $(BENCH_RUNS)

bench-final:
	eco/apply_final.sh $(FINAL_RTL_DIR)
	$(MAKE) -f tools/sim.mk bench REVISION=final RTL_DIR=$(FINAL_RTL_DIR) \
		SIM_DIR=$(SIM_DIR)-final BENCH_RUNS="$(FINAL_RUNS)"

# Runs outside the sign-off list, which holds twelve: data-set numbers past 255 and four laps
# of the slots, with skew beyond the bound (laps, a listed miss) and within it (laps_aligned)
LONG_RUNS := laps laps_aligned hold_three

.PHONY: bench-long
bench-long:
	$(MAKE) -f tools/sim.mk bench BENCH_RUNS="$(LONG_RUNS)" SIM_DIR=$(SIM_DIR)

include tools/mutants.mk
