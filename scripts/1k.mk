# The 1K derivative: release 1.6's function with 1024x32 run-code banks in every lane, at
# 118 MHz. Its RTL and testbench changes are patches that go on top of release 1.6's, in a copy
# of their own, and its levels are laid out anew with release 1.4's scripts and settings of their
# own. Its steps run as make signoff-1k.
D1K     := $(BUILD)/1k
D1K_SRC := $(D1K)/src

$(D1K_SRC)/rtl.applied: $(call content,1k_rtl,rtl/*.v eco/rtl.patch eco/r15_rtl.patch eco/r16_rtl.patch eco/1k_rtl.patch)
	rm -rf $(D1K_SRC)/rtl && mkdir -p $(D1K_SRC)
	cp -r rtl $(D1K_SRC)/
	patch -s -d $(D1K_SRC) -p1 < eco/rtl.patch
	patch -s -d $(D1K_SRC) -p1 < eco/r15_rtl.patch
	patch -s -d $(D1K_SRC) -p1 < eco/r16_rtl.patch
	patch -s -d $(D1K_SRC) -p1 < eco/1k_rtl.patch
	touch $@

$(D1K_SRC)/tb.applied: $(call content,1k_tb,tb/*.sv tb/*.svh tb/*/* eco/tb.patch eco/r15_tb.patch eco/r16_tb.patch eco/1k_tb.patch)
	rm -rf $(D1K_SRC)/tb && mkdir -p $(D1K_SRC)
	cp -r tb $(D1K_SRC)/
	patch -s -d $(D1K_SRC) -p1 < eco/tb.patch
	patch -s -d $(D1K_SRC) -p1 < eco/r15_tb.patch
	patch -s -d $(D1K_SRC) -p1 < eco/r16_tb.patch
	patch -s -d $(D1K_SRC) -p1 < eco/1k_tb.patch
	touch $@

$(D1K_SRC)/applied: $(D1K_SRC)/rtl.applied $(D1K_SRC)/tb.applied
	touch $@

.PHONY: 1k-sources 1k-rtl
1k-sources: $(D1K_SRC)/applied
1k-rtl: $(D1K_SRC)/rtl.applied

# Synthesis of both levels at 8.47 ns, the top with the lane as a black box
D1K_LANE_RTL  = $(addprefix $(D1K_SRC)/,$(subst cae_sram_512x32,cae_sram_1024x32,$(LANE_RTL)))
D1K_TOP_RTL   = $(addprefix $(D1K_SRC)/,$(TOP_RTL) rtl/cae_status_hold.v rtl/cae_lane.v)
D1K_LANE_SDC := constraints/cae_lane_1k.func.sdc

D1K_LANE_SYNTH   := $(D1K)/lane/synth
D1K_LANE_NETLIST := $(D1K_LANE_SYNTH)/cae_lane.v
D1K_TOP_SYNTH    := $(D1K)/top/synth
D1K_NETLIST      := $(D1K_TOP_SYNTH)/cae_top.v

$(D1K_LANE_NETLIST): export SYNTH_SRAMS := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
$(D1K_LANE_NETLIST): $(D1K_SRC)/rtl.applied $(call content,1k_lane_synth,$(D1K_LANE_SDC) tools/synth.tcl)
	$(call synthesize,cae_lane,$(D1K_LANE_SYNTH),$(D1K_LANE_SDC),$(D1K_LANE_RTL))

$(D1K_NETLIST): $(D1K_SRC)/rtl.applied $(call content,1k_top_synth,constraints/cae_top.func.sdc tools/synth.tcl)
	$(call synthesize,cae_top,$(D1K_TOP_SYNTH),constraints/cae_top.func.sdc,$(D1K_TOP_RTL),cae_lane)

.PHONY: 1k-synth 1k-counts
1k-synth: $(D1K_LANE_NETLIST) $(D1K_NETLIST)

# Cell counts of each level, the top's lane counted four times
1k-counts: $(D1K_LANE_NETLIST) $(D1K_NETLIST)
	python3 scripts/count_cells $(D1K_LANE_NETLIST) $(D1K_NETLIST):cae_lane=4 | tee $(D1K)/cell_counts.txt

-include scripts/1k_lane.mk
-include scripts/1k_top.mk

# Flat timing of the derivative over both levels at 8.47 ns, the lane budgets and the port
# registers' window at both corners
D1K_SRAMS := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
D1K_FLAT_INPUTS = $(D1K_LANE_SPEF) $(D1K_SPEF) $(D1K_LANE_RESULTS)/cae_lane_timing.v $(D1K_RESULTS)/cae_top_timing.v

.PHONY: 1k-flat-timing 1k-budget-checks 1k-release-targets 1k-spares 1k-own-checks signoff-1k

1k-flat-timing 1k-budget-checks: export FLAT_SRAMS := $(D1K_SRAMS)

1k-flat-timing: $(D1K_FLAT_INPUTS)
	$(call flat_timing,$(D1K)/flat,$(D1K_RESULTS),$(D1K_LANE_RESULTS))

1k-budget-checks: $(D1K_FLAT_INPUTS)
	$(call budget_checks,$(D1K)/budgets,$(D1K_LANE_RESULTS),$(D1K_RESULTS),$(D1K_LANE_SDC),)

# Fault input of flat timing: the derivative's levels with release 1.0's memories, whose run banks
# would be linked as black boxes, must fail on the missing Liberty
1k-flat-timing-fault: | $(D1K_FLAT_INPUTS)
	mkdir -p $(D1K)/faults/flat
	! env -u FLAT_SRAMS FLAT_CORNER=slow FLAT_OUT=$(D1K)/faults/flat FLAT_SDC=constraints/cae_top.func.sdc \
	    LANE_RESULTS=$(D1K_LANE_RESULTS) TOP_RESULTS=$(D1K_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    sta -no_splash -exit scripts/flat_timing.tcl > $(D1K)/faults/flat/slow.log 2>&1
	grep -x 'FLAT FAIL no Liberty for RM_IHPSG13_1P_1024x32_c2_bm_bist' $(D1K)/faults/flat/slow.log

check-own-faults: 1k-flat-timing-fault

.PHONY: 1k-flat-timing-fault

# Release 1.4's targets that the sign-off does not give: hold cells under 300 in the lane and
# under 1,000 at the top, flat setup met at the slow corner, flat hold of at least 0.10 ns and the
# strips' routing use
1k-release-targets: 1k-flat-timing
	TARGETS_KEY=1k-targets SETUP_FLOOR=0.00 LANE_DEF=$(D1K_LANE_RESULTS)/6_final.def LANE_HOLD_LIMIT=300 \
	    scripts/check_release_targets $(D1K_RESULTS) $(D1K_LANE_RESULTS)/cae_lane.lef $(D1K)/flat

# Spare cells of both routed levels, with release 1.4's rules
D1K_LANE_SPARE_CLUSTERS ?= 24
D1K_TOP_SPARE_CLUSTERS  ?= 39

1k-spares: $(D1K_LANE_RESULTS)/6_final.gds $(D1K_RESULTS)/6_final.gds
	$(call spare_check,$(D1K)/spares,lane,$(D1K_LANE_RESULTS)/6_final.def,$(D1K_LANE_SPARE_CLUSTERS))
	$(call spare_check,$(D1K)/spares,top,$(D1K_RESULTS)/6_final.def,$(D1K_TOP_SPARE_CLUSTERS))

# Our own checks on the derivative's levels, on its patched RTL, with its memories' models. The
# spare registers stay off every scan chain.
D1K_CHECKS := $(D1K)/checks

1k-own-checks: $(D1K_SRC)/applied
	SCAN_OFF_CHAIN='spare_*' TARGET_SRAMS='$(D1K_SRAMS)' $(MAKE) --no-print-directory own-checks CHECKS=$(D1K_CHECKS) TOP_RESULTS=$(D1K_RESULTS) \
	    LANE_RESULTS=$(D1K_LANE_RESULTS) TOP_SIGNOFF_REPORT=build/signoff/cae_top_1k/report.json \
	    LANE_SIGNOFF_REPORT=build/signoff/cae_lane_1k/report.json \
	    CHECK_RTL="$(sort $(D1K_LANE_RTL) $(D1K_TOP_RTL))" CHECK_SRAMS="$(D1K_SRAMS)" \
	    TOP_SYNTH_NETLIST=$(D1K_NETLIST) LANE_SYNTH_NETLIST=$(D1K_LANE_NETLIST) \
	    PIN_ORDER_DIR=$(D1K_CHECKS)/pins

# The derivative's sign-off: both levels, flat timing and our own checks. Every step runs, and
# the target fails if any of them failed.
signoff-1k: 1k-lane-views 1k-views $(D1K_SRC)/applied | $(R14_RESULTS)/6_final.gds
	rm -f $(D1K)/signoff.failed
	signoff run signoff/cae_lane_1k.toml || touch $(D1K)/signoff.failed
	signoff run signoff/cae_top_1k.toml || touch $(D1K)/signoff.failed
	$(MAKE) --no-print-directory 1k-flat-timing 1k-budget-checks 1k-release-targets 1k-spares \
	    || touch $(D1K)/signoff.failed
	$(MAKE) --no-print-directory 1k-own-checks || touch $(D1K)/signoff.failed
	! test -e $(D1K)/signoff.failed

# The derivative's sources, testbench and early sign-off of both levels on their synthesized
# netlists, for CI
ci-1k: $(D1K_SRC)/applied $(D1K_LANE_NETLIST) $(D1K_NETLIST)
	signoff run signoff/cae_top_1k.toml --only lock,design,bench --out $(BUILD)/signoff-ci-cae_top_1k
	signoff run signoff/cae_lane_1k.toml --early $(D1K_LANE_NETLIST) --out $(BUILD)/signoff-early-cae_lane_1k
	signoff run signoff/cae_top_1k.toml --early $(D1K_NETLIST) --out $(BUILD)/signoff-early-cae_top_1k

.PHONY: ci-1k

include tests/1k.mk

# The kit's extra DRC rules on the derivative's top, once, in a run of their own
1k-extra-rules: $(D1K_RESULTS)/6_final.gds $(D1K_SRC)/applied
	signoff run signoff/cae_top_1k_extra_rules.toml --only drc --out $(BUILD)/signoff-1k-extra-rules

.PHONY: 1k-extra-rules
