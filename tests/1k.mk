# Mutants of the 1K derivative's changed units (tests/mutants/1k_*.patch), each a single bug in
# build/1k/src/rtl: the arbiter's twelve jobs and their order, the upper half's base, wr_last, the
# 10-bit write and read addresses and their wrap, and REV. For each, `make 1k-mutants` copies
# build/1k/src, applies the patch, builds the bench with the 1024x32 memory's model and runs the
# one run that must catch it, at 8.47 ns. It prints one line for each mutant and fails unless every
# run ends in BENCH FAIL. The same runs must first pass on the unmutated copy (1k-mutants-base).
# Include after scripts/1k.mk and tests/verify.mk.

K1_MUTANT_DIR    ?= $(BUILD)/1k/mutants
K1_MUTANT_PERIOD ?= 8.47

# mutant:run
K1_MUTANTS := \
    jobs_eleven:workload \
    jobs_thirteen:registers \
    lanes_out_of_turn:workload \
    halves_swapped:workload \
    upper_base_or:workload \
    upper_base_carry16:workload \
    last_upper_dropped:workload \
    last_threshold_dropped:registers \
    write_bit9_dropped:workload \
    read_wraps_at_511:workload \
    read_stops_at_1023:cases \
    resume_bit9_dropped:workload \
    rev_left_at_15:registers

K1_MUTANT_NAMES   := $(foreach mutant,$(K1_MUTANTS),$(firstword $(subst :, ,$(mutant))))
K1_MUTANT_RUNS    := $(sort $(foreach mutant,$(K1_MUTANTS),$(lastword $(subst :, ,$(mutant)))))
K1_MUTANT_TARGETS := $(addprefix 1k-mutant-,$(K1_MUTANT_NAMES))
k1_mutant_run      = $(lastword $(subst :, ,$(filter $(1):%,$(K1_MUTANTS))))

K1_SRAM_MODELS := $(foreach sram,RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                  RM_IHPSG13_1P_core_behavioral_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(sram).v)
K1_RTL_FILES    = $(subst cae_sram_512x32,cae_sram_1024x32,$(BENCH_RTL_FILES)) cae_status_hold.v

# $(call k1_mutant_bench,DIR): the bench of the copy in DIR
define k1_mutant_bench
	$(call bench_build,$(1),tb/scan/clock_gate_cells.v $(K1_SRAM_MODELS) \
	    $(addprefix $(1)/rtl/,$(K1_RTL_FILES)) $(1)/tb/cae_top_tb.sv,$(1)/tb)
endef

.PHONY: 1k-mutants 1k-mutants-base $(K1_MUTANT_TARGETS)

1k-mutants: $(K1_MUTANT_TARGETS)
	@status=0; \
	for mutant in $(K1_MUTANT_NAMES); do \
	    cat $(K1_MUTANT_DIR)/$$mutant/verdict; \
	    grep -q '^caught' $(K1_MUTANT_DIR)/$$mutant/verdict || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "1k-mutants: all $(words $(K1_MUTANT_NAMES)) mutants caught"; \
	else echo "1k-mutants: a mutant survived"; fi; \
	exit $$status

# Without a mutant, every run that catches one passes
1k-mutants-base: $(D1K_SRC)/applied
	rm -rf $(K1_MUTANT_DIR)/base && mkdir -p $(K1_MUTANT_DIR)/base
	cp -r $(D1K_SRC)/rtl $(D1K_SRC)/tb $(K1_MUTANT_DIR)/base/
	$(call k1_mutant_bench,$(K1_MUTANT_DIR)/base)
	status=0; \
	for run in $(K1_MUTANT_RUNS); do \
	    timeout 300 $(K1_MUTANT_DIR)/base/obj/bench +test=$$run +period_ns=$(K1_MUTANT_PERIOD) \
	        > $(K1_MUTANT_DIR)/base/$$run.log 2>&1; \
	    if [ "$$(tail -n 20 $(K1_MUTANT_DIR)/base/$$run.log | grep '^BENCH')" = "BENCH PASS" ]; then \
	        echo "no mutant, run $$run: BENCH PASS"; \
	    else \
	        echo "no mutant, run $$run: does not pass, see $(K1_MUTANT_DIR)/base/$$run.log"; status=1; \
	    fi; \
	done; \
	exit $$status

$(K1_MUTANT_TARGETS): 1k-mutant-%: 1k-mutants-base
	rm -rf $(K1_MUTANT_DIR)/$* && mkdir -p $(K1_MUTANT_DIR)/$*
	cp -r $(D1K_SRC)/rtl $(D1K_SRC)/tb $(K1_MUTANT_DIR)/$*/
	patch -s -d $(K1_MUTANT_DIR)/$* -p4 < tests/mutants/1k_$*.patch
	$(call k1_mutant_bench,$(K1_MUTANT_DIR)/$*)
	run=$(call k1_mutant_run,$*); log=$(K1_MUTANT_DIR)/$*/$$run.log; \
	timeout 300 $(K1_MUTANT_DIR)/$*/obj/bench +test=$$run +period_ns=$(K1_MUTANT_PERIOD) > $$log 2>&1; \
	if grep -q '^BENCH FAIL' $$log; then \
	    echo "caught    $* (run $$run): $$(grep '^BENCH FAIL' $$log), first $$(grep -m1 '^ERROR' $$log)"; \
	else \
	    echo "SURVIVED  $* (run $$run): $$(grep '^BENCH' $$log || echo 'no verdict, see '$$log)"; \
	fi > $(K1_MUTANT_DIR)/$*/verdict
