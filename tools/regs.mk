# Unit test of the register file on the final revision RTL (poppy), from the project root

PYTHON ?= python3
REGS_SIM_TOOL ?= poppy
REGS_THREADS ?= 1
REGS_DIR := build/scripts/regs
REGS_RTL := $(REGS_DIR)/rtl

# rsd_regs.v alone has no timescale, so the simulator is given the bench's
regs_sim = $(REGS_SIM_TOOL) sim -f $(1)/files.f --top regs_tb --seed 1 --threads $(REGS_THREADS) \
	--timescale 1ns/1ps > $(1)/sim.log 2>&1 < /dev/null

.PHONY: regs-rtl check-regs check-regs-test

# The test makes its own copy of the final revision RTL with eco/apply_final.sh, so that it
# always reads the current patches and not an older build/final.
regs-rtl:
	@mkdir -p $(REGS_DIR)
	eco/apply_final.sh $(REGS_RTL) > $(REGS_DIR)/rtl.log 2>&1 || { cat $(REGS_DIR)/rtl.log; exit 1; }

check-regs: regs-rtl
	rm -rf $(REGS_DIR)/good && mkdir -p $(REGS_DIR)/good
	printf '%s\n' $(REGS_RTL)/rsd_regs.v tests/regs/regs_tb.sv > $(REGS_DIR)/good/files.f
	@$(call regs_sim,$(REGS_DIR)/good); status=$$?; \
		tail -2 $(REGS_DIR)/good/sim.log; \
		test $$status -eq 0 && grep -q "^UNIT PASS" $(REGS_DIR)/good/sim.log

# Each mutant lets a write to REVISION reach one register. The test must fail on it and name
# that register.
check-regs-test: check-regs
	$(PYTHON) tests/regs/mutate.py --list > $(REGS_DIR)/mutants.txt
	@failed=0; \
	test -s $(REGS_DIR)/mutants.txt || failed=1; \
	while read name register; do \
		dir=$(REGS_DIR)/mutants/$$name; \
		rm -rf $$dir; \
		$(PYTHON) tests/regs/mutate.py $$name $(REGS_RTL)/rsd_regs.v $$dir > /dev/null || { failed=1; continue; }; \
		printf '%s\n' $$dir/rsd_regs.v tests/regs/regs_tb.sv > $$dir/files.f; \
		$(call regs_sim,$$dir); status=$$?; \
		verdict=$$(grep -E '^UNIT (PASS|FAIL)' $$dir/sim.log | tail -1); \
		printf '%-13s %-10s exit %s, %s errors\n' $$name "$${verdict:-no verdict}" $$status \
			"$$(grep -c 'expected' $$dir/sim.log)"; \
		grep -m 2 'expected' $$dir/sim.log | sed 's/^/    /'; \
		if test $$status -ne 0 && test "$$verdict" = "UNIT FAIL" && grep -qF "$$register (" $$dir/sim.log; then :; \
		else echo "    $$name: not caught at $$register"; failed=1; fi; \
	done < $(REGS_DIR)/mutants.txt; \
	test $$failed -eq 0 && echo "check-regs-test: every mutant fails and names its register"; \
	exit $$failed
