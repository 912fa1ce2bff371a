# Release 1.6: a swath-end marker acts only on a swath that runs, in the lanes and in the sequencer,
# and the status levels that the ring keeps sticky copies of are held until the ring has seen them.
# It is an ECO on release 1.5's routed databases: a metal-only one from the spares of release
# 1.4's lane, and one on release 1.5's top that adds the hold's cells. Its RTL and testbench
# changes are patches that go on top of release 1.5's, in a copy of their own.
R16     := $(BUILD)/r16
R16_SRC := $(R16)/src

$(R16_SRC)/rtl.applied: $(call content,r16_rtl,rtl/*.v eco/rtl.patch eco/r15_rtl.patch eco/r16_rtl.patch)
	rm -rf $(R16_SRC)/rtl && mkdir -p $(R16_SRC)
	cp -r rtl $(R16_SRC)/
	patch -s -d $(R16_SRC) -p1 < eco/rtl.patch
	patch -s -d $(R16_SRC) -p1 < eco/r15_rtl.patch
	patch -s -d $(R16_SRC) -p1 < eco/r16_rtl.patch
	touch $@

$(R16_SRC)/tb.applied: $(call content,r16_tb,tb/*.sv tb/*.svh tb/*/* eco/tb.patch eco/r15_tb.patch eco/r16_tb.patch)
	rm -rf $(R16_SRC)/tb && mkdir -p $(R16_SRC)
	cp -r tb $(R16_SRC)/
	patch -s -d $(R16_SRC) -p1 < eco/tb.patch
	patch -s -d $(R16_SRC) -p1 < eco/r15_tb.patch
	patch -s -d $(R16_SRC) -p1 < eco/r16_tb.patch
	touch $@

$(R16_SRC)/applied: $(R16_SRC)/rtl.applied $(R16_SRC)/tb.applied
	touch $@

.PHONY: r16-sources
r16-sources: $(R16_SRC)/applied

# The patched top synthesized at 7.14 ns as release 1.3's was, the reference of the top ECO's
# equivalence proof, and the patched lane likewise for the lane ECO
R16_SYNTH        := $(R16)/synth
R16_NETLIST      := $(R16_SYNTH)/cae_top.v
R16_TOP_RTL       = $(addprefix $(R16_SRC)/,$(TOP_RTL) rtl/cae_status_hold.v rtl/cae_lane.v)
R16_LANE_SYNTH   := $(R16)/lane/synth
R16_LANE_NETLIST := $(R16_LANE_SYNTH)/cae_lane.v
R16_LANE_RTL      = $(addprefix $(R16_SRC)/,$(LANE_RTL))

$(R16_NETLIST): export CORE_PERIOD := $(R13_PERIOD)
$(R16_NETLIST): $(R16_SRC)/rtl.applied $(call content,r16_synth,constraints/cae_top.func.sdc tools/synth.tcl)
	$(call synthesize,cae_top,$(R16_SYNTH),constraints/cae_top.func.sdc,$(R16_TOP_RTL),cae_lane)

$(R16_LANE_NETLIST): $(R16_SRC)/rtl.applied $(call content,r16_lane_synth,$(R13_LANE_SDC) tools/synth.tcl)
	$(call synthesize,cae_lane,$(R16_LANE_SYNTH),$(R13_LANE_SDC),$(R16_LANE_RTL))

# The top ECO's own logic, synthesized alone
R16_LOGIC := $(R16)/logic/cae_top_r16_eco.v

$(R16_LOGIC): $(R16_SRC)/rtl.applied $(call content,r16_logic,eco/cae_top_r16_eco.v eco/cae_top_r16_eco.sdc tools/synth.tcl)
	$(call synthesize,cae_top_r16_eco,$(dir $@),eco/cae_top_r16_eco.sdc,eco/cae_top_r16_eco.v \
	    $(addprefix $(R16_SRC)/rtl/,cae_status_hold.v cae_reset_sync.v))

.PHONY: r16-synth r16-logic
r16-synth: $(R16_NETLIST) $(R16_LANE_NETLIST)
r16-logic: $(R16_LOGIC)

# The lane ECO on a copy of release 1.4's routed lane, by release 1.5's metal-only ECO script with
# an edit list of its own, then the lane's report, GDS and views. Release 1.4's own folders are
# never written.
R16_LANE_FLOW    := $(CURDIR)/$(R16)/lane/flow
R16_LANE_RESULTS := $(R16_LANE_FLOW)/results/ihp-sg13g2/cae_lane/eco
R16_LANE_REPORTS := $(R16_LANE_FLOW)/reports/ihp-sg13g2/cae_lane/eco
R16_LANE_LOGS    := $(R16_LANE_FLOW)/logs/ihp-sg13g2/cae_lane/eco

$(R16_LANE_RESULTS)/6_1_fill.odb: $(R14_LANE_RESULTS)/6_final.gds $(call content,r16_lane_eco,flow/cae_top/eco_r15.tcl flow/cae_lane/eco_r16_edits.tcl)
	rm -rf $(R16_LANE_FLOW) && mkdir -p $(R16_LANE_RESULTS) $(R16_LANE_REPORTS) $(R16_LANE_LOGS)
	cp $(R14_LANE_RESULTS)/6_final.odb $(R16_LANE_RESULTS)/eco_start.odb
	cp $(R14_LANE_RESULTS)/6_final.sdc $(R16_LANE_RESULTS)/eco_start.sdc
	$(call flow_script,$(R14_LANE_CONFIG),$(R16_LANE_FLOW),$(CURDIR)/flow/cae_top/eco_r15.tcl,eco FLOW_VARIANT=eco \
	    ECO_EDITS=$(CURDIR)/flow/cae_lane/eco_r16_edits.tcl)
	cp $(R16_LANE_RESULTS)/eco_start.sdc $(R16_LANE_RESULTS)/6_1_fill.sdc
	cat $(R16_LANE_REPORTS)/eco.txt

$(R16_LANE_RESULTS)/6_final.gds: $(R16_LANE_RESULTS)/6_1_fill.odb $(R16_LANE_NETLIST)
	rm -f $(R16_LANE_RESULTS)/6_final.*
	$(call flow,$(R14_LANE_CONFIG),$(R16_LANE_FLOW),$(R16_LANE_RESULTS),$(R16_LANE_NETLIST),$(R14_LANE_SDC),do-6_report do-gds FLOW_VARIANT=eco)
	cp $(R16_LANE_RESULTS)/eco_start.sdc $(R16_LANE_RESULTS)/6_final.sdc

R16_LANE_SPEF  := $(foreach corner,slow typ fast,$(R16_LANE_RESULTS)/cae_lane_$(corner).spef)
R16_LANE_VIEWS := $(R16_LANE_RESULTS)/cae_lane.lef $(foreach corner,slow typ fast,$(R16_LANE_RESULTS)/cae_lane_$(corner).lib)

$(R16_LANE_SPEF) &: $(R16_LANE_RESULTS)/6_final.gds $(call content,r16_lane_spef,flow/write_spef.tcl)
	$(call flow_script,$(R14_LANE_CONFIG),$(R16_LANE_FLOW),$(CURDIR)/flow/write_spef.tcl,spef FLOW_VARIANT=eco)

$(R16_LANE_VIEWS) &: $(R16_LANE_SPEF) $(call content,r16_lane_views,flow/write_views.tcl)
	$(call flow_script,$(R14_LANE_CONFIG),$(R16_LANE_FLOW),$(CURDIR)/flow/write_views.tcl,views_slow FLOW_VARIANT=eco CORNERS=slow VIEW_STAGE=6_final)
	$(call flow_script,$(R14_LANE_CONFIG),$(R16_LANE_FLOW),$(CURDIR)/flow/write_views.tcl,views_typ FLOW_VARIANT=eco CORNERS=typ VIEW_STAGE=6_final)
	$(call flow_script,$(R14_LANE_CONFIG),$(R16_LANE_FLOW),$(CURDIR)/flow/write_views.tcl,views_fast FLOW_VARIANT=eco CORNERS=fast VIEW_STAGE=6_final)

$(R16_LANE_RESULTS)/cae_lane_timing.v: $(R16_LANE_RESULTS)/6_final.gds $(call content,r16_lane_netlist,flow/write_netlist.tcl)
	$(call flow_script,$(R14_LANE_CONFIG),$(R16_LANE_FLOW),$(CURDIR)/flow/write_netlist.tcl,netlist FLOW_VARIANT=eco)

.PHONY: r16-lane-eco r16-lane-final r16-lane-views
r16-lane-eco: $(R16_LANE_RESULTS)/6_1_fill.odb
r16-lane-final: $(R16_LANE_RESULTS)/6_final.gds
r16-lane-views: $(R16_LANE_VIEWS) $(R16_LANE_SPEF) $(R16_LANE_RESULTS)/cae_lane_timing.v

# The top ECO on a copy of release 1.5's routed top, then the variant's report and GDS over
# release 1.6's lane. Release 1.5's own folders are never written.
R16_TOP_CONFIG := $(CURDIR)/flow/cae_top/config_r16.mk
R16_TOP_FLOW   := $(CURDIR)/$(R16)/top/flow
R16_RESULTS    := $(R16_TOP_FLOW)/results/ihp-sg13g2/cae_top/eco
R16_REPORTS    := $(R16_TOP_FLOW)/reports/ihp-sg13g2/cae_top/eco
R16_LOGS       := $(R16_TOP_FLOW)/logs/ihp-sg13g2/cae_top/eco

$(R16_RESULTS)/6_1_fill.odb: $(R15_RESULTS)/6_final.gds $(R16_LANE_VIEWS) $(R16_LOGIC) $(R16_NETLIST) \
    $(call content,r16_eco,flow/cae_top/eco_r16.tcl flow/cae_top/config_r16.mk)
	rm -rf $(R16_TOP_FLOW) && mkdir -p $(R16_RESULTS) $(R16_REPORTS) $(R16_LOGS)
	cp $(R15_RESULTS)/6_final.odb $(R16_RESULTS)/eco_start.odb
	cp $(R15_RESULTS)/6_final.sdc $(R16_RESULTS)/eco_start.sdc
	$(call flow_script,$(R16_TOP_CONFIG),$(R16_TOP_FLOW),$(CURDIR)/flow/cae_top/eco_r16.tcl,eco FLOW_VARIANT=eco \
	    ECO_LOGIC=$(CURDIR)/$(R16_LOGIC) ECO_REFERENCE=$(CURDIR)/$(R16_NETLIST))
	cp $(R16_RESULTS)/eco_start.sdc $(R16_RESULTS)/6_1_fill.sdc
	head -5 $(R16_REPORTS)/eco.txt

$(R16_RESULTS)/6_final.gds: $(R16_RESULTS)/6_1_fill.odb $(R16_LANE_RESULTS)/6_final.gds $(R16_NETLIST)
	rm -f $(R16_RESULTS)/6_final.*
	$(call flow,$(R16_TOP_CONFIG),$(R16_TOP_FLOW),$(R16_RESULTS),$(R16_NETLIST),constraints/cae_top.func.sdc,do-6_report do-gds FLOW_VARIANT=eco)
	cp $(R16_RESULTS)/eco_start.sdc $(R16_RESULTS)/6_final.sdc

R16_SPEF := $(foreach corner,slow typ fast,$(R16_RESULTS)/cae_top_$(corner).spef)

$(R16_SPEF) &: $(R16_RESULTS)/6_final.gds $(call content,r16_spef,flow/write_spef.tcl)
	$(call flow_script,$(R16_TOP_CONFIG),$(R16_TOP_FLOW),$(CURDIR)/flow/write_spef.tcl,spef FLOW_VARIANT=eco)

$(R16_RESULTS)/cae_top_timing.v: $(R16_RESULTS)/6_final.gds $(call content,r16_netlist,flow/write_netlist.tcl)
	$(call flow_script,$(R16_TOP_CONFIG),$(R16_TOP_FLOW),$(CURDIR)/flow/write_netlist.tcl,netlist FLOW_VARIANT=eco)

.PHONY: r16-eco r16-final r16-views
r16-eco: $(R16_RESULTS)/6_1_fill.odb
r16-final: $(R16_RESULTS)/6_final.gds
r16-views: $(R16_SPEF) $(R16_RESULTS)/cae_top_timing.v

# Flat timing of release 1.6 over both levels, the lane budgets and the port registers' window,
# and the paths through the top ECO's cells at both corners in both modes
r16-flat-timing: export CORE_PERIOD := $(R13_PERIOD)
r16-flat-timing: $(R16_LANE_SPEF) $(R16_SPEF) $(R16_LANE_RESULTS)/cae_lane_timing.v $(R16_RESULTS)/cae_top_timing.v
	$(call flat_timing,$(R16)/flat,$(R16_RESULTS),$(R16_LANE_RESULTS))

r16-budget-checks: $(R16_LANE_SPEF) $(R16_SPEF) $(R16_LANE_RESULTS)/cae_lane_timing.v $(R16_RESULTS)/cae_top_timing.v
	$(call budget_checks,$(R16)/budgets,$(R16_LANE_RESULTS),$(R16_RESULTS),$(R14_LANE_SDC),$(R13_PERIOD))

R16_ECO_NETS := eco16_* u_status_hold.* u_status_reset.*

# Nets of the ECO that have no timed path in a mode, with the reason
define R16_ECO_UNTIMED
eco16_net_tap_test_mode * * test_mode is a constant in both modes
eco16_net_tap_scan_en_* shift * scan_en is held at 1 in shift mode
eco16_net_tap_ring_rst_n * min the ring reset pin has no hold check, only its maximum delay
eco16_net_status_rst_n shift min in shift mode the status reset follows the ring reset pin, which has no hold check
endef
export R16_ECO_UNTIMED

r16-eco-paths: export CORE_PERIOD := $(R13_PERIOD)
r16-eco-paths: $(R16_LANE_SPEF) $(R16_SPEF) $(R16_LANE_RESULTS)/cae_lane_timing.v $(R16_RESULTS)/cae_top_timing.v
	rm -rf $(R16)/eco_paths && mkdir -p $(R16)/eco_paths
	status=0; \
	for corner in slow fast; do \
	    for mode in func shift; do \
	        log=$(R16)/eco_paths/$${corner}_$$mode.log; \
	        FLAT_CORNER=$$corner FLAT_SDC=constraints/cae_top.$$mode.sdc ECO_MODE=$$mode ECO_OUT=$(R16)/eco_paths \
	        ECO_NETS='$(R16_ECO_NETS)' ECO_UNTIMED="$$R16_ECO_UNTIMED" LANE_RESULTS=$(R16_LANE_RESULTS) TOP_RESULTS=$(R16_RESULTS) \
	        PLATFORM_DIR=$(PLATFORM_DIR) sta -no_splash -exit scripts/eco_paths.tcl > $$log 2>&1 || status=1; \
	        grep '^ECO_PATH' $$log; \
	        tail -n 1 $$log | grep -q "^ECO_PATH PASS $$corner $$mode" || status=1; \
	    done; \
	done; \
	exit $$status

.PHONY: r16-flat-timing r16-budget-checks r16-eco-paths

# Release 1.4's targets that the sign-off does not give, on release 1.6: hold cells under 1,000 at
# the top and under 300 in the lane, flat setup met at the slow corner, flat hold of at least
# 0.10 ns, and the strips' routing use on the ECO's global routes
r16-release-targets: r16-flat-timing
	TARGETS_KEY=r16-targets SETUP_FLOOR=0.00 LANE_DEF=$(R16_LANE_RESULTS)/6_final.def LANE_HOLD_LIMIT=300 \
	    scripts/check_release_targets $(R16_RESULTS) $(R16_LANE_RESULTS)/cae_lane.lef $(R16)/flat

# Spares after the lane ECO: those that the edits name must be exactly those wired into live nets.
# The top's spares are as release 1.5 left them, and are reported against release 1.4's limits.
R16_SPARES := $(R16)/spares

r16-spares: $(R16_LANE_RESULTS)/6_final.gds $(R16_RESULTS)/6_final.gds
	$(call spare_check,$(R16_SPARES),lane,$(R16_LANE_RESULTS)/6_final.def,24,--eco-edits flow/cae_lane/eco_r16_edits.tcl)
	$(call spare_check,$(R16_SPARES),top,$(R16_RESULTS)/6_final.def,37,--eco-edits flow/cae_top/eco_r15_edits.tcl)

# Our own checks on release 1.6, on its patched RTL. Every spare register stays off the scan
# chains, and the pins are release 1.4's, whose placed lane the metal edits left as it was.
R16_CHECKS := $(R16)/checks

r16-own-checks: $(R16_SRC)/applied
	SCAN_OFF_CHAIN='spare_*' $(MAKE) --no-print-directory own-checks CHECKS=$(R16_CHECKS) TOP_RESULTS=$(R16_RESULTS) \
	    LANE_RESULTS=$(R16_LANE_RESULTS) LANE_PLACED_DEF=$(R14_LANE_RESULTS)/3_place.def \
	    TOP_SIGNOFF_REPORT=build/signoff/cae_top_r16/report.json \
	    LANE_SIGNOFF_REPORT=build/signoff/cae_lane_r16/report.json TOP_PLACED_DEF=$(R14_RESULTS)/3_place.def \
	    CHECK_RTL="$(addprefix $(R16_SRC)/,$(sort $(LANE_RTL) $(TOP_RTL) rtl/cae_status_hold.v))" \
	    TOP_SYNTH_NETLIST=$(R16_NETLIST) LANE_SYNTH_NETLIST=$(R16_LANE_NETLIST) \
	    PIN_ORDER_DIR=$(R16_CHECKS)/pins

.PHONY: r16-release-targets r16-spares r16-own-checks

# Mask layers that the lane ECO changes: a metal-only ECO, so no layer below Metal1 may change
R16_MASKS := $(R16)/masks

r16-masks: $(R14_LANE_RESULTS)/6_final.gds $(R16_LANE_RESULTS)/6_final.gds
	mkdir -p $(R16_MASKS)
	rm -f $(R16_MASKS)/changed_layers_lane.txt
	$(call masks_compare,$(R14_LANE_RESULTS)/6_final.gds,$(R16_LANE_RESULTS)/6_final.gds,$(R16_MASKS)/changed_layers_lane.txt,r14,r16)

# The kit's extra DRC rules on release 1.6's top, once, in a run of their own
r16-extra-rules: $(R16_RESULTS)/6_final.gds $(R16_SRC)/applied
	signoff run signoff/cae_top_r16_extra_rules.toml --only drc --out $(BUILD)/signoff-r16-extra-rules

# Release 1.6's RTL and testbench: the function checks and the early sign-off of both levels'
# synthesized netlists, for CI
ci-r16: $(R16_SRC)/applied $(R16_NETLIST) $(R16_LANE_NETLIST)
	signoff run signoff/cae_top_r16.toml --only lock,design,bench --out $(BUILD)/signoff-ci-cae_top_r16
	signoff run signoff/cae_lane_r16.toml --early $(R16_LANE_NETLIST) --out $(BUILD)/signoff-early-cae_lane_r16
	signoff run signoff/cae_top_r16.toml --early $(R16_NETLIST) --out $(BUILD)/signoff-early-cae_top_r16

# Both levels of release 1.6 to GDS and their sign-off, then our own checks
signoff-r16: r16-lane-views r16-views $(R16_SRC)/applied
	signoff run signoff/cae_lane_r16.toml
	signoff run signoff/cae_top_r16.toml
	$(MAKE) --no-print-directory r16-flat-timing r16-budget-checks r16-eco-paths r16-release-targets r16-spares \
	    r16-own-checks r16-masks

.PHONY: r16-masks r16-extra-rules ci-r16 signoff-r16

# Picture of release 1.6's top with the cells that the ECO added highlighted, reduced in size for
# the run record
R16_PICTURE_AREA := 0 0 1927.2 2458.48

r16-picture: $(R16_RESULTS)/6_final.gds
	DEF_FILE=$(R16_RESULTS)/6_final.def PNG_FILE=$(CURDIR)/$(R16)/eco.png EXTRA_LEFS=$(R16_LANE_RESULTS)/cae_lane.lef \
	    AREA="$(R16_PICTURE_AREA)" \
	    ADDED="$$(sed -n 's/^  \([^ ]*\) sg13g2_.*/\1/p' $(R16_REPORTS)/eco.txt | sed 's/\\\\//g')" \
	    QT_QPA_PLATFORM=offscreen openroad -gui scripts/save_r16_picture.tcl > $(R16)/picture.log 2>&1 \
	    && test -s $(R16)/eco.png || { tail $(R16)/picture.log; exit 1; }
	convert $(R16)/eco.png -resize 600x -colors 64 $(R16)/030-eco.png

.PHONY: r16-picture
