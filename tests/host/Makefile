# Unit test of the register bridge and register file, built with Verilator

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/host
RTL_DIR ?= $(ROOT)/rtl
RTL := $(addprefix $(RTL_DIR)/,rsd_sync.v rsd_reset_sync.v rsd_ahb.v rsd_regs.v)
THREADS ?= 4

# Seed, hclk phase (ns) and clk period (ns) of each run
RUNS := 1,0.0,7.518 2,1.3,7.518 3,4.7,7.518 4,8.9,7.518 5,2.2,20.0 6,6.1,4.0

.PHONY: all lint sim bad

all: lint sim bad

lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module rsd_ahb $(RTL)
	verilator --lint-only -Wall --top-module rsd_regs $(RTL_DIR)/rsd_regs.v

$(BUILD)/Vhost_tb: host_tb.sv $(RTL)
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module host_tb \
		-Mdir $(BUILD)/obj -o $(BUILD)/Vhost_tb host_tb.sv $(RTL) > $(BUILD)/build.log 2>&1 \
		|| { tail -30 $(BUILD)/build.log; exit 1; }

# Every run must end with BENCH PASS
sim: $(BUILD)/Vhost_tb
	@status=0; \
	for run in $(RUNS); do \
		set -- $$(echo $$run | tr , ' '); \
		log=$(BUILD)/run_seed$$1.log; \
		$(BUILD)/Vhost_tb +seed=$$1 +phase=$$2 +clk_period=$$3 > $$log 2>&1; \
		result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
		echo "seed $$1 phase $$2 clk $$3: $${result:-no result} ($$(grep -E '^checks' $$log))"; \
		[ "$$result" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# Broken copies of the RTL, each of which the bench must fail
bad: $(BUILD)/Vhost_tb
	python3 bad_inputs.py --build $(BUILD)/bad --rtl $(RTL_DIR)
