# Mutants of release 1.6's new logic (tests/mutants/r16_*.patch), each a single bug in what release
# 1.6 adds to build/r16/src/rtl: the gated swath-end marker in the expander and the sequencer, the
# hold of the status levels, its resets and its wiring to the ring node, and REV. One more,
# masked_clear_wins, is release 1.5's mutant of that name on release 1.6's copy, for the level
# probe of the core_reset run, which the hold changed. For each, `make r16-mutants` copies
# build/r16/src, applies the patch, builds the bench as r15-mutants does, with the hold's file
# added, and runs the one run that must catch it, at the sign-off's core period. It prints one line
# for each mutant and fails unless every one is caught, which means that its run ends in BENCH
# FAIL. The same runs must first pass on the unmutated copy (r16-mutants-base). The mutants are
# independent targets, so make -j runs them side by side.

R16_MUTANT_DIR    ?= $(BUILD)/r16/mutants
R16_MUTANT_PERIOD ?= 7.14

# mutant:run
R16_MUTANTS := \
    finish_ungated:late_fill \
    stray_end_drops_map:core_reset \
    end_age_any_end:late_fill \
    own_end_ignored:workload \
    served_never_set:registers \
    released_at_first_tick:reset_min \
    release_only_at_tick:reset_min \
    marks_kept:errors \
    held_core_reset:reset_min \
    held_kept_in_ring_reset:reset_min \
    fetch_error_not_held:commit_fill \
    lane3_marker_not_held:errors \
    rev_left_at_15:registers \
    masked_clear_wins:core_reset

R16_MUTANT_NAMES   := $(foreach mutant,$(R16_MUTANTS),$(firstword $(subst :, ,$(mutant))))
R16_MUTANT_RUNS    := $(sort $(foreach mutant,$(R16_MUTANTS),$(lastword $(subst :, ,$(mutant)))))
R16_MUTANT_TARGETS := $(addprefix r16-mutant-,$(R16_MUTANT_NAMES))
r16_mutant_run      = $(lastword $(subst :, ,$(filter $(1):%,$(R16_MUTANTS))))

# shell: the plusargs of $$run as the sign-off gives them
R16_RUN_ARGS = case $$run in reset_min) args="+test=reset_min +seed=7 +verilator+rand+reset+2";; \
               *) args="+test=$$run";; esac

R16_RTL_FILES = $(BENCH_RTL_FILES) cae_status_hold.v

# $(call r16_mutant_bench,DIR): the bench of the copy in DIR
define r16_mutant_bench
	$(call bench_build,$(1),tb/scan/clock_gate_cells.v $(BENCH_SRAM_MODELS) \
	    $(addprefix $(1)/rtl/,$(R16_RTL_FILES)) $(1)/tb/cae_top_tb.sv,$(1)/tb)
endef

.PHONY: r16-mutants r16-mutants-base $(R16_MUTANT_TARGETS)

r16-mutants: $(R16_MUTANT_TARGETS)
	@status=0; \
	for mutant in $(R16_MUTANT_NAMES); do \
	    cat $(R16_MUTANT_DIR)/$$mutant/verdict; \
	    grep -q '^caught' $(R16_MUTANT_DIR)/$$mutant/verdict || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "r16-mutants: all $(words $(R16_MUTANT_NAMES)) mutants caught"; \
	else echo "r16-mutants: a mutant survived"; fi; \
	exit $$status

# Without a mutant, every run that catches one passes
r16-mutants-base: $(R16_SRC)/applied
	rm -rf $(R16_MUTANT_DIR)/base && mkdir -p $(R16_MUTANT_DIR)/base
	cp -r $(R16_SRC)/rtl $(R16_SRC)/tb $(R16_MUTANT_DIR)/base/
	$(call r16_mutant_bench,$(R16_MUTANT_DIR)/base)
	status=0; \
	for run in $(R16_MUTANT_RUNS); do \
	    $(R16_RUN_ARGS); \
	    timeout 120 $(R16_MUTANT_DIR)/base/obj/bench $$args +period_ns=$(R16_MUTANT_PERIOD) \
	        > $(R16_MUTANT_DIR)/base/$$run.log 2>&1; \
	    if [ "$$(tail -n 20 $(R16_MUTANT_DIR)/base/$$run.log | grep '^BENCH')" = "BENCH PASS" ]; then \
	        echo "no mutant, run $$run: BENCH PASS"; \
	    else \
	        echo "no mutant, run $$run: does not pass, see $(R16_MUTANT_DIR)/base/$$run.log"; status=1; \
	    fi; \
	done; \
	exit $$status

$(R16_MUTANT_TARGETS): r16-mutant-%: r16-mutants-base
	rm -rf $(R16_MUTANT_DIR)/$* && mkdir -p $(R16_MUTANT_DIR)/$*
	cp -r $(R16_SRC)/rtl $(R16_SRC)/tb $(R16_MUTANT_DIR)/$*/
	patch -s -d $(R16_MUTANT_DIR)/$* -p4 < tests/mutants/r16_$*.patch
	$(call r16_mutant_bench,$(R16_MUTANT_DIR)/$*)
	run=$(call r16_mutant_run,$*); log=$(R16_MUTANT_DIR)/$*/$$run.log; $(R16_RUN_ARGS); \
	timeout 120 $(R16_MUTANT_DIR)/$*/obj/bench $$args +period_ns=$(R16_MUTANT_PERIOD) > $$log 2>&1; \
	if grep -q '^BENCH FAIL' $$log; then \
	    echo "caught    $* (run $$run): $$(grep '^BENCH FAIL' $$log), first $$(grep -m1 '^ERROR' $$log)"; \
	else \
	    echo "SURVIVED  $* (run $$run): $$(grep '^BENCH' $$log || echo 'no verdict, see '$$log)"; \
	fi > $(R16_MUTANT_DIR)/$*/verdict
