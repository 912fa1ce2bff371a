# Testbench fault runs

include tools/verify.mk

BENCH_FAULTS ?= $(BUILD)/bench_faults

.PHONY: bench-fault-cut-beat

# Testbench fault inputs
BENCH_SRAM_MODELS := $(foreach sram,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                     RM_IHPSG13_1P_core_behavioral_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(sram).v)
BENCH_RTL_FILES    = $(notdir $(sort $(LANE_RTL) $(TOP_RTL)))

# $(call rtl_copy,DIR,PATCHES)
define rtl_copy
	rm -rf $(1) && mkdir -p $(1)/rtl
	cp rtl/*.v $(1)/rtl/
	for patch in $(2); do patch -s -d $(1) -p1 < $$patch || exit 1; done
endef

# The beat cut short by a core reset: the bench must fail on the check of that beat, and first.
# The bench's own exit status is 0 either way, so only its last line and errors are read.
bench-fault-cut-beat:
	$(call rtl_copy,$(BENCH_FAULTS)/cut_beat,tests/faults/bench_cut_beat_dropped.patch)
	$(call bench_build,$(BENCH_FAULTS)/cut_beat,tb/scan/clock_gate_cells.v $(BENCH_SRAM_MODELS) \
	    $(addprefix $(BENCH_FAULTS)/cut_beat/rtl/,$(BENCH_RTL_FILES)) tb/cae_top_tb.sv)
	timeout 120 $(BENCH_FAULTS)/cut_beat/obj/bench +test=core_reset +period_ns=8.47 \
	    > $(BENCH_FAULTS)/cut_beat/run.log 2>&1 || true
	grep -m1 '^ERROR' $(BENCH_FAULTS)/cut_beat/run.log | grep 'cut by the core reset, differ'
	grep '^BENCH FAIL' $(BENCH_FAULTS)/cut_beat/run.log

check-own-faults: bench-fault-cut-beat
