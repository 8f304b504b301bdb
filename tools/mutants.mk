# Surviving mutants, made by hand in copies of the RTL

MUTANT_DIR ?= build/mutants_tb
MUTANT_RTL := $(MUTANT_DIR)/rtl
MUTANT_FINAL_RTL := $(MUTANT_DIR)/final/rtl
# eqcheck ended INCONCLUSIVE after 770 to 1,000 s on mutants 3 and 92, because the mutated
# register differs only in states that no output reads, so the proofs use SymbiYosys
SBY ?= sby
PROOF_TIMEOUT ?= 1800

# Mutants that change an output, each with the run that must catch it, its revision and
# its RTL copy
CAUGHT_MUTANTS := 1 5 16 3f idle idlef
CAUGHT_1 := corners base m1
CAUGHT_5 := corners base m5
CAUGHT_16 := corners base m16
CAUGHT_3f := corners final m3f
CAUGHT_idle := reset_core base midle
CAUGHT_idlef := reset_core final midlef

.PHONY: mutants-tb mutant-copies mutants-caught mutants-proved

mutants-tb: mutants-caught mutants-proved

# The RTL of RTL_DIR, the final revision made from it as eco/apply_final.sh does, and the
# mutated copies
mutant-copies:
	rm -rf $(MUTANT_RTL) && mkdir -p $(MUTANT_RTL)
	cp -p $(RTL_DIR)/*.v $(RTL_DIR)/*.vh $(MUTANT_RTL)/
	rm -rf $(MUTANT_FINAL_RTL) && mkdir -p $(MUTANT_FINAL_RTL)
	cp -p $(MUTANT_RTL)/* $(MUTANT_FINAL_RTL)/
	for patch_file in eco/final_rsd_eraloc.patch eco/final_revision.patch; do \
		patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p2 -d $(MUTANT_FINAL_RTL) \
			< $$patch_file || exit 1; \
	done
	for number in 1 3 5 16 92 108 idle; do \
		tests/mutants/make_copy.sh $$number $(MUTANT_RTL) $(MUTANT_DIR)/m$$number/rtl || exit 1; \
	done
	tests/mutants/make_copy.sh 3 $(MUTANT_FINAL_RTL) $(MUTANT_DIR)/m3f/rtl
	tests/mutants/make_copy.sh idle $(MUTANT_FINAL_RTL) $(MUTANT_DIR)/midlef/rtl

# Each run passes on the RTL and fails on its mutant.
mutant_bench = $(MAKE) --no-print-directory -f tools/sim.mk bench-build RTL_DIR=$(1) SIM_DIR=$(2) \
	> $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
mutant_run = $(2)/verilator/V$(BENCH_TOP) +test=$(1) +revision=$(3) +period_ns=$(CLK_PERIOD_NS) > $(4) 2>&1; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(4) | tail -1)

mutants-caught: mutant-copies $(BENCH_CASES)
	$(call mutant_bench,$(MUTANT_RTL),$(MUTANT_DIR)/bench)
	$(call mutant_bench,$(MUTANT_FINAL_RTL),$(MUTANT_DIR)/bench-final)
	@failed=0; \
	for mutant in $(CAUGHT_MUTANTS); do \
		case $$mutant in 1) set -- $(CAUGHT_1);; 5) set -- $(CAUGHT_5);; 16) set -- $(CAUGHT_16);; 3f) set -- $(CAUGHT_3f);; \
			idle) set -- $(CAUGHT_idle);; idlef) set -- $(CAUGHT_idlef);; esac; \
		reference=$(MUTANT_DIR)/bench; test $$2 = final && reference=$(MUTANT_DIR)/bench-final; \
		$(call mutant_run,$$1,$$reference,$$2,$(MUTANT_DIR)/$$1-$$2.log); \
		printf '%-22s %s\n' "$$1 $$2 on the RTL" "$$verdict"; \
		test "$$verdict" = "BENCH PASS" || failed=1; \
		$(MAKE) --no-print-directory -f tools/sim.mk bench-build RTL_DIR=$(MUTANT_DIR)/$$3/rtl \
			SIM_DIR=$(MUTANT_DIR)/bench-$$3 > $(MUTANT_DIR)/bench-$$3.log 2>&1 || { tail -20 $(MUTANT_DIR)/bench-$$3.log; exit 1; }; \
		$(call mutant_run,$$1,$(MUTANT_DIR)/bench-$$3,$$2,$(MUTANT_DIR)/$$1-$$3.log); \
		printf '%-22s %s\n' "$$1 $$2 on mutant $$mutant" "$$verdict"; \
		grep -m 3 '^ERROR' $(MUTANT_DIR)/$$1-$$3.log | sed 's/^/    /'; \
		test "$$verdict" = "BENCH FAIL" || failed=1; \
	done; \
	exit $$failed

# Proofs that the other mutants change no output. Mutants 92 and 108 are proved through a
# property of the RTL's slot control that the proof file adds to a copy of it, mutant 3
# through a miter of the class path. Each proof must also fail on its bad input.
PROOF_DIR := $(MUTANT_DIR)/proofs
# SLOT_RTL_DIR=build/fast/rtl proves the slot properties on the fast revision's slot control,
# the only one that differs from rtl/
SLOT_RTL_DIR ?= $(MUTANT_RTL)
SLOT_PROOF_FILES := $(SLOT_RTL_DIR)/rsd_slot.v $(SLOT_RTL_DIR)/rsd_solver_timing.vh

proof_run = (cd $(1) && timeout $(PROOF_TIMEOUT) $(SBY) -f $(2) > $(basename $(2)).log 2>&1); \
	status=$$?; grep -E 'summary: .*(returned|failed assertion)|DONE' $(1)/$(basename $(2)).log | sed 's/^/    /'

# The slot control with a property file included before its endmodule
slot_with = sed '/^endmodule/i `include "$(1)"\n' $(2) > $(3)/rsd_slot.v

mutants-proved: mutant-copies
	rm -rf $(PROOF_DIR) && mkdir -p $(PROOF_DIR)/3 $(PROOF_DIR)/3bad $(PROOF_DIR)/92 $(PROOF_DIR)/92bad \
		$(PROOF_DIR)/108 $(PROOF_DIR)/108bad
	@failed=0; \
	for proof in 3 3bad; do \
		cp tests/mutants/class_path.sby tests/mutants/class_miter.sv tb/sg13g2_slgcp_1.v $(PROOF_DIR)/$$proof/; \
		cp $(MUTANT_RTL)/rsd_syndrome.v $(MUTANT_RTL)/rsd_eraloc.v $(MUTANT_RTL)/rsd_clock_gate.v $(PROOF_DIR)/$$proof/; \
	done; \
	cp $(MUTANT_DIR)/m3/rtl/rsd_syndrome.v $(PROOF_DIR)/3/rsd_syndrome_mutant.v; \
	sed "s/3'b110 : 3'b111);/3'b011 : 3'b111);/" $(MUTANT_DIR)/m3/rtl/rsd_syndrome.v > $(PROOF_DIR)/3bad/rsd_syndrome_mutant.v; \
	echo "mutant 3: base class path against the mutant"; \
	$(call proof_run,$(PROOF_DIR)/3,class_path.sby); test $$status -eq 0 || failed=1; \
	echo "mutant 3, bad input: bit 2 of the class cleared instead of bit 0"; \
	$(call proof_run,$(PROOF_DIR)/3bad,class_path.sby); test $$status -ne 0 || failed=1; \
	for proof in 92 92bad 108 108bad; do \
		cp $(SLOT_PROOF_FILES) tests/mutants/slot_entry_reads.vh tests/mutants/slot_read_reset.vh \
			tests/mutants/slot_property.sby $(PROOF_DIR)/$$proof/; \
	done; \
	$(call slot_with,slot_entry_reads.vh,$(SLOT_RTL_DIR)/rsd_slot.v,$(PROOF_DIR)/92); \
	sed 's/HISTORY_LEN \/ HANDOVER_INTERVAL + 1;/HISTORY_LEN \/ HANDOVER_INTERVAL;/' $(SLOT_RTL_DIR)/rsd_slot.v > $(PROOF_DIR)/92bad/short.v; \
	$(call slot_with,slot_entry_reads.vh,$(PROOF_DIR)/92bad/short.v,$(PROOF_DIR)/92bad); \
	echo "mutant 92: entry 0 of the release queue is never read while the mutant has rewritten it"; \
	$(call proof_run,$(PROOF_DIR)/92,slot_property.sby); test $$status -eq 0 || failed=1; \
	echo "mutant 92, bad input: a release queue of one entry fewer"; \
	$(call proof_run,$(PROOF_DIR)/92bad,slot_property.sby); test $$status -ne 0 || failed=1; \
	$(call slot_with,slot_read_reset.vh,$(SLOT_RTL_DIR)/rsd_slot.v,$(PROOF_DIR)/108); \
	sed 's/history\[4\], history\[2\]};/history[4], history[2] | handover};/' $(SLOT_RTL_DIR)/rsd_slot.v > $(PROOF_DIR)/108bad/early.v; \
	$(call slot_with,slot_read_reset.vh,$(PROOF_DIR)/108bad/early.v,$(PROOF_DIR)/108bad); \
	echo "mutant 108: no read data is taken after a core reset before a read has been issued"; \
	$(call proof_run,$(PROOF_DIR)/108,slot_property.sby); test $$status -eq 0 || failed=1; \
	echo "mutant 108, bad input: the first pass-1 descriptor issued with its read"; \
	$(call proof_run,$(PROOF_DIR)/108bad,slot_property.sby); test $$status -ne 0 || failed=1; \
	exit $$failed
