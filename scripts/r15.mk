# Release 1.5: FLAGS bit 3 (MASKED) and REV 0x15, as a metal-only ECO on release 1.4's routed top
# made from its spare cells. Release 1.5's RTL and testbench changes are patches that go on top of
# release 1.1's, in a copy of their own.
R15     := $(BUILD)/r15
R15_SRC := $(R15)/src

$(R15_SRC)/rtl.applied: $(call content,r15_rtl,rtl/*.v eco/rtl.patch eco/r15_rtl.patch)
	rm -rf $(R15_SRC)/rtl && mkdir -p $(R15_SRC)
	cp -r rtl $(R15_SRC)/
	patch -s -d $(R15_SRC) -p1 < eco/rtl.patch
	patch -s -d $(R15_SRC) -p1 < eco/r15_rtl.patch
	touch $@

$(R15_SRC)/tb.applied: $(call content,r15_tb,tb/*.sv tb/*.svh tb/*/* eco/tb.patch eco/r15_tb.patch)
	rm -rf $(R15_SRC)/tb && mkdir -p $(R15_SRC)
	cp -r tb $(R15_SRC)/
	patch -s -d $(R15_SRC) -p1 < eco/tb.patch
	patch -s -d $(R15_SRC) -p1 < eco/r15_tb.patch
	touch $@

$(R15_SRC)/applied: $(R15_SRC)/rtl.applied $(R15_SRC)/tb.applied
	touch $@

.PHONY: r15-sources
r15-sources: $(R15_SRC)/applied

# The patched top synthesized at 7.14 ns as release 1.3's was: the reference of the ECO's
# equivalence proof
R15_SYNTH   := $(R15)/synth
R15_NETLIST := $(R15_SYNTH)/cae_top.v
R15_TOP_RTL  = $(addprefix $(R15_SRC)/,$(TOP_RTL) rtl/cae_lane.v)

$(R15_NETLIST): export CORE_PERIOD := $(R13_PERIOD)
$(R15_NETLIST): $(R15_SRC)/rtl.applied $(call content,r15_synth,constraints/cae_top.func.sdc tools/synth.tcl)
	$(call synthesize,cae_top,$(R15_SYNTH),constraints/cae_top.func.sdc,$(R15_TOP_RTL),cae_lane)

.PHONY: r15-synth
r15-synth: $(R15_NETLIST)

# The ECO on a copy of release 1.4's routed top, then the variant's report and GDS. Release 1.4's
# own folders are never written.
R15_TOP_FLOW := $(CURDIR)/$(R15)/top/flow
R15_RESULTS  := $(R15_TOP_FLOW)/results/ihp-sg13g2/cae_top/eco
R15_REPORTS  := $(R15_TOP_FLOW)/reports/ihp-sg13g2/cae_top/eco
R15_LOGS     := $(R15_TOP_FLOW)/logs/ihp-sg13g2/cae_top/eco

$(R15_RESULTS)/6_1_fill.odb: $(R14_RESULTS)/6_final.gds $(call content,r15_eco,flow/cae_top/eco_r15.tcl flow/cae_top/eco_r15_edits.tcl)
	rm -rf $(R15_TOP_FLOW) && mkdir -p $(R15_RESULTS) $(R15_REPORTS) $(R15_LOGS)
	cp $(R14_RESULTS)/6_final.odb $(R15_RESULTS)/eco_start.odb
	cp $(R14_RESULTS)/6_final.sdc $(R15_RESULTS)/eco_start.sdc
	$(call flow_script,$(R14_TOP_CONFIG),$(R15_TOP_FLOW),$(CURDIR)/flow/cae_top/eco_r15.tcl,eco FLOW_VARIANT=eco \
	    ECO_EDITS=$(CURDIR)/flow/cae_top/eco_r15_edits.tcl)
	cp $(R15_RESULTS)/eco_start.sdc $(R15_RESULTS)/6_1_fill.sdc
	cat $(R15_REPORTS)/eco.txt

$(R15_RESULTS)/6_final.gds: $(R15_RESULTS)/6_1_fill.odb $(R14_LANE_RESULTS)/6_final.gds $(R15_NETLIST)
	rm -f $(R15_RESULTS)/6_final.*
	$(call flow,$(R14_TOP_CONFIG),$(R15_TOP_FLOW),$(R15_RESULTS),$(R15_NETLIST),constraints/cae_top.func.sdc,do-6_report do-gds FLOW_VARIANT=eco)
	cp $(R15_RESULTS)/eco_start.sdc $(R15_RESULTS)/6_final.sdc

R15_SPEF := $(foreach corner,slow typ fast,$(R15_RESULTS)/cae_top_$(corner).spef)

$(R15_SPEF) &: $(R15_RESULTS)/6_final.gds $(call content,r15_spef,flow/write_spef.tcl)
	$(call flow_script,$(R14_TOP_CONFIG),$(R15_TOP_FLOW),$(CURDIR)/flow/write_spef.tcl,spef FLOW_VARIANT=eco)

$(R15_RESULTS)/cae_top_timing.v: $(R15_RESULTS)/6_final.gds $(call content,r15_netlist,flow/write_netlist.tcl)
	$(call flow_script,$(R14_TOP_CONFIG),$(R15_TOP_FLOW),$(CURDIR)/flow/write_netlist.tcl,netlist FLOW_VARIANT=eco)

.PHONY: r15-eco r15-final r15-views
r15-eco: $(R15_RESULTS)/6_1_fill.odb
r15-final: $(R15_RESULTS)/6_final.gds
r15-views: $(R15_SPEF) $(R15_RESULTS)/cae_top_timing.v

# Flat timing of release 1.5 over both levels, the lane budgets and port registers' window, and
# the ECO's own paths at both corners in both modes
r15-flat-timing: export CORE_PERIOD := $(R13_PERIOD)
r15-flat-timing: $(R14_LANE_SPEF) $(R15_SPEF) $(R14_LANE_RESULTS)/cae_lane_timing.v $(R15_RESULTS)/cae_top_timing.v
	$(call flat_timing,$(R15)/flat,$(R15_RESULTS),$(R14_LANE_RESULTS))

r15-budget-checks: $(R14_LANE_SPEF) $(R15_SPEF) $(R14_LANE_RESULTS)/cae_lane_timing.v $(R15_RESULTS)/cae_top_timing.v
	$(call budget_checks,$(R15)/budgets,$(R14_LANE_RESULTS),$(R15_RESULTS),$(R14_LANE_SDC),$(R13_PERIOD))

R15_ECO_NETS := eco15_* u_ring.masked

r15-eco-paths: export CORE_PERIOD := $(R13_PERIOD)
r15-eco-paths: $(R14_LANE_SPEF) $(R15_SPEF) $(R14_LANE_RESULTS)/cae_lane_timing.v $(R15_RESULTS)/cae_top_timing.v
	rm -rf $(R15)/eco_paths && mkdir -p $(R15)/eco_paths
	status=0; \
	for corner in slow fast; do \
	    for mode in func shift; do \
	        log=$(R15)/eco_paths/$${corner}_$$mode.log; \
	        FLAT_CORNER=$$corner FLAT_SDC=constraints/cae_top.$$mode.sdc ECO_MODE=$$mode ECO_OUT=$(R15)/eco_paths \
	        ECO_NETS='$(R15_ECO_NETS)' LANE_RESULTS=$(R14_LANE_RESULTS) TOP_RESULTS=$(R15_RESULTS) \
	        PLATFORM_DIR=$(PLATFORM_DIR) sta -no_splash -exit scripts/eco_paths.tcl > $$log 2>&1 || status=1; \
	        grep '^ECO_PATH' $$log; \
	        tail -n 1 $$log | grep -q "^ECO_PATH PASS $$corner $$mode" || status=1; \
	    done; \
	done; \
	exit $$status

.PHONY: r15-flat-timing r15-budget-checks r15-eco-paths

# Release 1.4's targets that the sign-off does not give, on release 1.5: hold cells under 1,000 at
# the top and under 300 in the lane, flat setup met at the slow corner, flat hold of at least
# 0.10 ns, and the strips' routing use on the ECO's global routes
r15-release-targets: r15-flat-timing
	TARGETS_KEY=r15-targets SETUP_FLOOR=0.00 LANE_DEF=$(R14_LANE_RESULTS)/6_final.def LANE_HOLD_LIMIT=300 \
	    scripts/check_release_targets $(R15_RESULTS) $(R14_LANE_RESULTS)/cae_lane.lef $(R15)/flat

# Spares after the ECO: those that the edits name must be exactly those wired into live nets;
# what is left is reported against release 1.4's limits without being judged. The fault input is
# the edit list without its last spare cell, so that the check finds a used spare that no edit
# names.
R15_SPARES := $(R15)/spares

r15-spares: $(R15_RESULTS)/6_final.gds
	$(call spare_check,$(R15_SPARES),top,$(R15_RESULTS)/6_final.def,37,--eco-edits flow/cae_top/eco_r15_edits.tcl)
	grep '^SPARES used spare_' $(R15_SPARES)/spares_top.log

r15-spares-fault: | $(R15_RESULTS)/6_final.def
	mkdir -p $(R15_SPARES)/faults
	grep -v 'spare_c13_mux2_0' flow/cae_top/eco_r15_edits.tcl > $(R15_SPARES)/faults/edits_short.tcl
	! $(call spare_check_run,$(R15_RESULTS)/6_final.def,top,37,$(R15_SPARES)/faults/spares.log,--eco-edits $(R15_SPARES)/faults/edits_short.tcl)
	grep -x 'SPARES FAIL used spare_c13_mux2_0 is wired into live nets, but no edit names it' $(R15_SPARES)/faults/spares.log

.PHONY: r15-release-targets r15-spares r15-spares-fault

# Our own checks on release 1.5's top, on its patched RTL. Every spare register, the one that
# holds MASKED too, stays off the scan chains, and the pins are release 1.4's.
R15_CHECKS := $(R15)/checks

r15-own-checks: $(R15_SRC)/applied
	SCAN_OFF_CHAIN='spare_*' $(MAKE) --no-print-directory own-checks CHECKS=$(R15_CHECKS) TOP_RESULTS=$(R15_RESULTS) \
	    LANE_RESULTS=$(R14_LANE_RESULTS) TOP_SIGNOFF_REPORT=build/signoff/cae_top_r15/report.json \
	    LANE_SIGNOFF_REPORT=build/signoff/cae_lane_r14/report.json TOP_PLACED_DEF=$(R14_RESULTS)/3_place.def \
	    CHECK_RTL="$(addprefix $(R15_SRC)/,$(sort $(LANE_RTL) $(TOP_RTL)))" \
	    TOP_SYNTH_NETLIST=$(R15_NETLIST) LANE_SYNTH_NETLIST=$(R14_LANE_NETLIST) \
	    PIN_ORDER_DIR=$(R15_CHECKS)/pins

r15-own-faults: r15-spares-fault r15-masks-fault

check-own-faults: r15-own-faults

.PHONY: r15-own-checks r15-own-faults

# The kit's extra DRC rules on release 1.5's top, once, in a run of their own
r15-extra-rules: $(R15_RESULTS)/6_final.gds $(R15_SRC)/applied
	signoff run signoff/cae_top_r15_extra_rules.toml --only drc --out $(BUILD)/signoff-r15-extra-rules

# Release 1.5's RTL and testbench: the function checks and the early sign-off of its synthesized
# top, for CI
ci-r15: $(R15_SRC)/applied $(R15_NETLIST)
	signoff run signoff/cae_top_r15.toml --only lock,design,bench --out $(BUILD)/signoff-ci-cae_top_r15
	signoff run signoff/cae_top_r15.toml --early $(R15_NETLIST) --out $(BUILD)/signoff-early-cae_top_r15

.PHONY: r15-extra-rules ci-r15

include scripts/r15_masks.mk
include tests/r15.mk

# Picture of the north-west of release 1.5's top with the used spares and the new nets
# highlighted, reduced in size for the run record
R15_PICTURE_AREA := 0 1750 1400 2458

r15-picture: $(R15_RESULTS)/6_final.gds
	DEF_FILE=$(R15_RESULTS)/6_final.def PNG_FILE=$(CURDIR)/$(R15)/eco.png EXTRA_LEFS=$(R14_LANE_RESULTS)/cae_lane.lef \
	    AREA="$(R15_PICTURE_AREA)" USED="$$(sed -n 's/^  \(spare_\S*\) .*/\1/p' $(R15_REPORTS)/eco.txt)" \
	    QT_QPA_PLATFORM=offscreen openroad -gui scripts/save_r15_picture.tcl > $(R15)/picture.log 2>&1 \
	    && test -s $(R15)/eco.png || { tail $(R15)/picture.log; exit 1; }
	convert $(R15)/eco.png -resize 600x -colors 64 $(R15)/025-eco.png

.PHONY: r15-picture

# The live nets that the ECO taps, timed through in release 1.4 and in release 1.5 at both
# corners in functional mode, for the run record's before and after
R15_LIVE_NETS = $(shell grep -o '{[^}]*}' flow/cae_top/eco_r15_edits.tcl | tr -d '{}' | grep -v '^u_ring.masked$$' | sort -u)

r15-live-paths: export CORE_PERIOD := $(R13_PERIOD)
r15-live-paths: $(R14_LANE_SPEF) $(R14_SPEF) $(R15_SPEF) $(R14_RESULTS)/cae_top_timing.v $(R15_RESULTS)/cae_top_timing.v
	rm -rf $(R15)/live_paths && mkdir -p $(R15)/live_paths/r14 $(R15)/live_paths/r15
	status=0; \
	for release in r14 r15; do \
	    results=$$(test $$release = r14 && echo $(R14_RESULTS) || echo $(R15_RESULTS)); \
	    for corner in slow fast; do \
	        log=$(R15)/live_paths/$$release/$$corner.log; \
	        FLAT_CORNER=$$corner FLAT_SDC=constraints/cae_top.func.sdc ECO_MODE=func ECO_OUT=$(R15)/live_paths/$$release \
	        ECO_NETS='$(R15_LIVE_NETS)' LANE_RESULTS=$(R14_LANE_RESULTS) TOP_RESULTS=$$results \
	        PLATFORM_DIR=$(PLATFORM_DIR) sta -no_splash -exit scripts/eco_paths.tcl > $$log 2>&1 || status=1; \
	        echo "$$release: $$(grep '^ECO_PATH' $$log | tr '\n' ' ')"; \
	    done; \
	done; \
	exit $$status

.PHONY: r15-live-paths
