# Unit test of the AHB bridge across resets of one domain (poppy), from the project root

BRIDGE_SIM_TOOL ?= poppy
BRIDGE_THREADS ?= 1
BRIDGE_RTL_DIR ?= rtl
BRIDGE_PATCH ?= tests/bridge/unmended.patch
BRIDGE_DIR := build/scripts/bridge

# The bench names no RTL file: rsd_ahb and the synchronizers come from the folder given as $(2)
bridge_sim = printf '%s\n' tests/bridge/bridge_tb.sv -y $(2) +libext+.v > $(1)/files.f && \
	$(BRIDGE_SIM_TOOL) sim -f $(1)/files.f --top bridge_tb --seed 1 --threads $(BRIDGE_THREADS) \
	--timescale 1ns/1ps > $(1)/sim.log 2>&1 < /dev/null

.PHONY: check-bridge check-bridge-test

check-bridge:
	rm -rf $(BRIDGE_DIR)/current && mkdir -p $(BRIDGE_DIR)/current
	@$(call bridge_sim,$(BRIDGE_DIR)/current,$(BRIDGE_RTL_DIR)); status=$$?; \
		log=$(BRIDGE_DIR)/current/sim.log; \
		verdict=$$(grep -E '^UNIT (PASS|FAIL)' $$log | tail -1); \
		grep -m 20 '^FAIL' $$log; \
		grep '^bridge_tb:' $$log; \
		echo "check-bridge: $${verdict:-no verdict}, exit $$status, $(BRIDGE_RTL_DIR)/rsd_ahb.v"; \
		test $$status -eq 0 && test "$$verdict" = "UNIT PASS"

# The bridge before the repair is rebuilt from a patch on a copy of the repaired one. It has
# to fail with the stale OKAY of case 1 and the mid-cycle reg_req of case 2, or the test no
# longer shows the fault.
check-bridge-test: check-bridge
	@test -f $(BRIDGE_PATCH) || { echo "check-bridge-test: $(BRIDGE_PATCH) is missing"; exit 1; }
	@touched="$$(sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' $(BRIDGE_PATCH))"; \
		test "$${touched#*/}" = "rtl/rsd_ahb.v" || \
		{ echo "check-bridge-test: $(BRIDGE_PATCH) must touch rtl/rsd_ahb.v only, it touches: $$touched"; exit 1; }
	rm -rf $(BRIDGE_DIR)/unmended && mkdir -p $(BRIDGE_DIR)/unmended/rtl
	cp -p $(BRIDGE_RTL_DIR)/*.v $(BRIDGE_DIR)/unmended/rtl/
	@patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p2 -d $(BRIDGE_DIR)/unmended/rtl \
		< $(BRIDGE_PATCH) > $(BRIDGE_DIR)/unmended/patch.log 2>&1 || \
		{ cat $(BRIDGE_DIR)/unmended/patch.log; rm -rf $(BRIDGE_DIR)/unmended/rtl; \
		echo "check-bridge-test: $(BRIDGE_PATCH) does not apply to $(BRIDGE_RTL_DIR)/rsd_ahb.v"; exit 1; }
	@$(call bridge_sim,$(BRIDGE_DIR)/unmended,$(BRIDGE_DIR)/unmended/rtl); status=$$?; \
		log=$(BRIDGE_DIR)/unmended/sim.log; \
		verdict=$$(grep -E '^UNIT (PASS|FAIL)' $$log | tail -1); \
		grep -m 3 '^FAIL case 1 .*ended OKAY' $$log; \
		grep -m 3 '^FAIL case 2 .*reg_req went' $$log; \
		grep '^bridge_tb:' $$log; \
		if test $$status -eq 0 && test "$$verdict" = "UNIT FAIL" && \
			grep -q '^FAIL case 1 .*ended OKAY' $$log && grep -q '^FAIL case 2 .*reg_req went' $$log; then \
			echo "check-bridge-test: the bridge before the repair fails cases 1 and 2"; \
		else \
			echo "check-bridge-test: the bridge before the repair was not caught (exit $$status, $${verdict:-no verdict})"; \
			exit 1; \
		fi
