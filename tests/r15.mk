# Mutants of release 1.5's ring node (tests/mutants/r15_*.patch), each a single bug in the logic
# that release 1.5 adds to build/r15/src/rtl/cae_ring_node.v: MASKED, its clear, its resets, its
# read and REV. For each, `make r15-mutants` copies build/r15/src, applies the patch, builds the
# bench as tests/verify.mk's bench-fault-mask does and runs the one run that must catch it, at the
# sign-off's core period. It prints one line for each mutant and fails unless every one is caught,
# which means that its run ends in BENCH FAIL. The same runs must first pass on the unmutated copy
# (r15-mutants-base). The mutants are independent targets, so make -j runs them side by side.

R15_MUTANT_DIR    ?= $(BUILD)/r15/mutants
R15_MUTANT_PERIOD ?= 7.14

# mutant:run
R15_MUTANTS := \
    masked_lane3_dropped:errors \
    masked_lane1_unmasked:errors \
    masked_lanes12_swapped:errors \
    masked_lane2_missed_dropped:registers \
    masked_new_mask:core_reset \
    masked_clear_wins:core_reset \
    masked_clear_ignored:errors \
    masked_clear_bit2:registers \
    masked_no_ring_reset:ring_reset \
    masked_core_reset_clears:core_reset \
    rev_bit2_stuck0:registers \
    flags_bit3_live:errors \
    flags_bit4_masked:registers

R15_MUTANT_NAMES   := $(foreach mutant,$(R15_MUTANTS),$(firstword $(subst :, ,$(mutant))))
R15_MUTANT_RUNS    := $(sort $(foreach mutant,$(R15_MUTANTS),$(lastword $(subst :, ,$(mutant)))))
R15_MUTANT_TARGETS := $(addprefix r15-mutant-,$(R15_MUTANT_NAMES))
r15_mutant_run      = $(lastword $(subst :, ,$(filter $(1):%,$(R15_MUTANTS))))

# $(call r15_mutant_bench,DIR): the bench of the copy in DIR, with the cell and SRAM models of the
# testbench fault runs
define r15_mutant_bench
	$(call bench_build,$(1),tb/scan/clock_gate_cells.v $(BENCH_SRAM_MODELS) \
	    $(addprefix $(1)/rtl/,$(BENCH_RTL_FILES)) $(1)/tb/cae_top_tb.sv,$(1)/tb)
endef

.PHONY: r15-mutants r15-mutants-base $(R15_MUTANT_TARGETS)

r15-mutants: $(R15_MUTANT_TARGETS)
	@status=0; \
	for mutant in $(R15_MUTANT_NAMES); do \
	    cat $(R15_MUTANT_DIR)/$$mutant/verdict; \
	    grep -q '^caught' $(R15_MUTANT_DIR)/$$mutant/verdict || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "r15-mutants: all $(words $(R15_MUTANT_NAMES)) mutants caught"; \
	else echo "r15-mutants: a mutant survived"; fi; \
	exit $$status

# Without a mutant, every run that catches one passes
r15-mutants-base: $(R15_SRC)/applied
	rm -rf $(R15_MUTANT_DIR)/base && mkdir -p $(R15_MUTANT_DIR)/base
	cp -r $(R15_SRC)/rtl $(R15_SRC)/tb $(R15_MUTANT_DIR)/base/
	$(call r15_mutant_bench,$(R15_MUTANT_DIR)/base)
	status=0; \
	for run in $(R15_MUTANT_RUNS); do \
	    timeout 120 $(R15_MUTANT_DIR)/base/obj/bench +test=$$run +period_ns=$(R15_MUTANT_PERIOD) \
	        > $(R15_MUTANT_DIR)/base/$$run.log 2>&1; \
	    if [ "$$(tail -n 20 $(R15_MUTANT_DIR)/base/$$run.log | grep '^BENCH')" = "BENCH PASS" ]; then \
	        echo "no mutant, run $$run: BENCH PASS"; \
	    else \
	        echo "no mutant, run $$run: does not pass, see $(R15_MUTANT_DIR)/base/$$run.log"; status=1; \
	    fi; \
	done; \
	exit $$status

$(R15_MUTANT_TARGETS): r15-mutant-%: r15-mutants-base
	rm -rf $(R15_MUTANT_DIR)/$* && mkdir -p $(R15_MUTANT_DIR)/$*
	cp -r $(R15_SRC)/rtl $(R15_SRC)/tb $(R15_MUTANT_DIR)/$*/
	patch -s -d $(R15_MUTANT_DIR)/$* -p4 < tests/mutants/r15_$*.patch
	$(call r15_mutant_bench,$(R15_MUTANT_DIR)/$*)
	run=$(call r15_mutant_run,$*); log=$(R15_MUTANT_DIR)/$*/$$run.log; \
	timeout 120 $(R15_MUTANT_DIR)/$*/obj/bench +test=$$run +period_ns=$(R15_MUTANT_PERIOD) > $$log 2>&1; \
	if grep -q '^BENCH FAIL' $$log; then \
	    echo "caught    $* (run $$run): $$(grep '^BENCH FAIL' $$log), first $$(grep -m1 '^ERROR' $$log)"; \
	else \
	    echo "SURVIVED  $* (run $$run): $$(grep '^BENCH' $$log || echo 'no verdict, see '$$log)"; \
	fi > $(R15_MUTANT_DIR)/$*/verdict
