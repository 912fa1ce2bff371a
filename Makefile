include tools/flow.mk

BUILD := build


LANE_RTL := rtl/cae_lane.v rtl/cae_run_decoder.v rtl/cae_lookahead_fifo.v rtl/cae_expander.v \
            rtl/cae_threshold_join.v rtl/cae_sram_512x32.v rtl/cae_sram_256x32.v rtl/cae_clock_gate.v
TOP_RTL  := rtl/cae_top.v rtl/cae_fetch.v rtl/cae_prefetch_arbiter.v rtl/cae_swath_sequencer.v \
            rtl/cae_ring_node.v rtl/cae_station.v rtl/cae_sync.v rtl/cae_reset_sync.v \
            rtl/cae_clock_gate.v

SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
             $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: r13-extra-rules r12-extra-rules early-r12 r12-picture r12-own-checks hold-groups power-groups release-targets release-targets-fault r12-floorplan r12-place r12-cts r12-grt r12-route r12-final r12-views r12-flat-timing \
        ci-eco eco-sources eco-difference eco-layout eco-final eco-views eco-flat-timing eco-own-checks eco-extra-rules eco-picture all ci ci-model ci-function synth-lane synth-top counts lane-floorplan lane-place lane-cts lane-grt lane-route lane-final lane-report lane-picture lane-views clock-report data-paths top-floorplan top-place top-cts top-grt top-route top-final top-picture top-clock-picture flat-timing lane-budgets signoff \
        check-floorplan check-faults ci-lane-place ci-lane-equiv early-lane early-top clean-lane

all: ci-lane-place

# Content stamps
# A stage is redone when the content of its sources changes, not their dates, so that a new
# checkout beside a kept build folder redoes nothing. Each stamp holds the sources' checksums and
# is written again only when they change. A missing stamp is written new, so its stage is redone.
# The stamps are refreshed under make -n too, so that a dry run lists only what would be redone.
STAMPS := $(BUILD)/stamps

.PHONY: FORCE
FORCE:

# $(call content,NAME,FILES)
content = $(STAMPS)/$(1).sha256$(eval $(call content_rule,$(1),$(2)))
define content_rule
$(STAMPS)/$(1).sha256: FORCE
	+@mkdir -p $(STAMPS)
	+@sha256sum $(2) > $$@.new
	+@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

include tests/verify.mk

# Release 1.1: the patched RTL and testbench
# Release 1.0's RTL and testbench stay as they are. The patches in eco/ are applied to a copy,
# from which the ECO on release 1.0's routed top is derived and signed off.
# The RTL's copy and the testbench's are made apart, so that a change of the testbench never
# redoes the layout.
ECO_SRC := $(BUILD)/eco/src

# $(call eco_copy,FOLDER,PATCH)
define eco_copy
	rm -rf $(ECO_SRC)/$(1) && mkdir -p $(ECO_SRC)
	cp -r $(1) $(ECO_SRC)/
	patch -s -d $(ECO_SRC) -p1 < $(2)
	touch $@
endef

$(ECO_SRC)/rtl.applied: $(call content,eco_rtl,rtl/*.v eco/rtl.patch)
	$(call eco_copy,rtl,eco/rtl.patch)

$(ECO_SRC)/tb.applied: $(call content,eco_tb,tb/*.sv tb/*.svh tb/*/* eco/tb.patch)
	$(call eco_copy,tb,eco/tb.patch)

$(ECO_SRC)/applied: $(ECO_SRC)/rtl.applied $(ECO_SRC)/tb.applied
	touch $@

eco-sources: $(ECO_SRC)/applied

# The patched top, synthesized as release 1.0 was: the reference of the ECO's equivalence proof
ECO_SYNTH   := $(BUILD)/eco/synth
ECO_TOP_RTL  = $(addprefix $(ECO_SRC)/,$(TOP_RTL) rtl/cae_lane.v)

$(ECO_SYNTH)/cae_top.v: $(ECO_SRC)/rtl.applied $(call content,eco_synth,constraints/cae_top.func.sdc tools/synth.tcl)
	$(call synthesize,cae_top,$(ECO_SYNTH),constraints/cae_top.func.sdc,$(ECO_TOP_RTL),cae_lane)

# The logic difference: the ring node of each release synthesized alone, and the ECO's own logic
ECO_DIFFERENCE := $(BUILD)/eco/difference
ECO_LOGIC      := $(BUILD)/eco/logic/cae_ring_node_eco.v

$(ECO_LOGIC): $(call content,eco_logic,eco/cae_ring_node_eco.v eco/cae_ring_node_eco.sdc tools/synth.tcl)
	$(call synthesize,cae_ring_node_eco,$(dir $@),eco/cae_ring_node_eco.sdc,eco/cae_ring_node_eco.v)

eco-difference: $(ECO_SRC)/rtl.applied $(ECO_LOGIC)
	$(call synthesize,cae_ring_node,$(ECO_DIFFERENCE)/release_1.0,eco/cae_ring_node_eco.sdc,rtl/cae_ring_node.v rtl/cae_sync.v rtl/cae_clock_gate.v)
	$(call synthesize,cae_ring_node,$(ECO_DIFFERENCE)/release_1.1,eco/cae_ring_node_eco.sdc,$(addprefix $(ECO_SRC)/rtl/,cae_ring_node.v cae_sync.v cae_clock_gate.v))
	python3 scripts/count_cells $(ECO_DIFFERENCE)/release_1.0/cae_ring_node.v $(ECO_DIFFERENCE)/release_1.1/cae_ring_node.v \
	    $(ECO_LOGIC) | tee $(ECO_DIFFERENCE)/counts.txt

# Continuous integration: the reference model, the testbench at both levels, the lane's flow
# through placement and its checks, the equivalence proof of its placed netlist, the fault inputs
# of the flow's checks, the early sign-off of both levels and the four-state check of the RTL,
# then release 1.1's testbench, coverage, mutants, early sign-off and fault input, and the early
# sign-off of releases 1.2, 1.3 and 1.4, the lock, testbench and early sign-off of releases 1.5
# and 1.6, and the 1K derivative's lock, testbench and early sign-off of both levels. The parts without a layout
# run side by side. The lane's flow follows on its own, since the layout flow's make runs its
# steps' side outputs as separate targets and fails under -j, and the mutant proofs last, since one
# of them needs 8 free cores.
CI_PARTS      := ci-model ci-function early-top four-state-rtl bench-fault-cut-beat ci-eco bench-fault-mask \
    early-r12 early-r13 early-r14 ci-r15 ci-r16 ci-1k
CI_FLOW_PARTS := ci-lane-place ci-lane-equiv check-faults early-lane
CI_JOBS       ?= 4

ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) -O $(CI_PARTS)
	$(MAKE) --no-print-directory $(CI_FLOW_PARTS)
	$(MAKE) --no-print-directory prove-mutants

# Reference model: unit tests and the lookahead depth check over the accepted range
ci-model:
	python3 -m pytest -q -p no:cacheprovider tests/model
	python3 -m model.depth --range 16 48 > $(BUILD)/depth_check.txt
	tail -1 $(BUILD)/depth_check.txt

# Testbench, coverage and mutants at both levels, each run in a folder of its own
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

ci-function:
	signoff run signoff/cae_top.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff-ci-cae_top
	signoff run signoff/cae_lane.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff-ci-cae_lane

# Release 1.1: testbench, coverage and mutants on the patched copy, and the early sign-off of its
# synthesized top
ci-eco: $(ECO_SRC)/applied $(ECO_SYNTH)/cae_top.v
	signoff run signoff/cae_top_eco.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff-ci-cae_top_eco
	signoff run signoff/cae_top_eco.toml --early $(ECO_SYNTH)/cae_top.v --out $(BUILD)/signoff-early-cae_top_eco

# Synthesis
LANE_SYNTH := $(BUILD)/cae_lane/synth
TOP_SYNTH  := $(BUILD)/cae_top/synth

$(LANE_SYNTH)/cae_lane.v: $(call content,lane_synth,$(LANE_RTL) constraints/cae_lane.func.sdc tools/synth.tcl)
	$(call synthesize,cae_lane,$(LANE_SYNTH),constraints/cae_lane.func.sdc,$(LANE_RTL))

$(TOP_SYNTH)/cae_top.v: $(call content,top_synth,$(TOP_RTL) rtl/cae_lane.v constraints/cae_top.func.sdc tools/synth.tcl)
	$(call synthesize,cae_top,$(TOP_SYNTH),constraints/cae_top.func.sdc,$(TOP_RTL) rtl/cae_lane.v,cae_lane)

synth-lane: $(LANE_SYNTH)/cae_lane.v
synth-top: $(TOP_SYNTH)/cae_top.v

# Cell counts of each level and of the whole design, the top's lane counted four times
counts: $(LANE_SYNTH)/cae_lane.v $(TOP_SYNTH)/cae_top.v
	python3 scripts/count_cells $(LANE_SYNTH)/cae_lane.v $(TOP_SYNTH)/cae_top.v:cae_lane=4 \
	    | tee $(BUILD)/cell_counts.txt

# Lane layout through placement
LANE_CONFIG  := $(CURDIR)/flow/cae_lane/config.mk
LANE_FLOW    := $(CURDIR)/$(BUILD)/cae_lane/flow
LANE_RESULTS := $(LANE_FLOW)/results/ihp-sg13g2/cae_lane/base
LANE_REPORTS := $(LANE_FLOW)/reports/ihp-sg13g2/cae_lane/base
LANE_LOGS    := $(LANE_FLOW)/logs/ihp-sg13g2/cae_lane/base
PLACE_SCRIPTS := $(addprefix flow/,make_tracks.tcl fastroute.tcl scan_swap.tcl scan_stitch.tcl resize.tcl \
                 place_repair.tcl stage_reports.tcl)
LANE_FLOW_FILES := $(addprefix flow/cae_lane/,config.mk macros.tcl pdn.tcl pins.tcl post_cts.tcl sram_hold.tcl) \
                   $(PLACE_SCRIPTS) constraints/cae_lane.func.sdc

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_SYNTH)/cae_lane.v $(call content,lane_flow,$(LANE_FLOW_FILES))
	rm -rf $(LANE_FLOW)
	$(call flow,$(LANE_CONFIG),$(LANE_FLOW),$(LANE_RESULTS),$(LANE_SYNTH)/cae_lane.v,constraints/cae_lane.func.sdc,floorplan)

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/2_floorplan.odb
	$(call flow,$(LANE_CONFIG),$(LANE_FLOW),$(LANE_RESULTS),$(LANE_SYNTH)/cae_lane.v,constraints/cae_lane.func.sdc,place)

lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place: $(LANE_RESULTS)/3_place.odb

# Lane layout from the clock tree to GDS, each stage saved
$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb \
    $(call content,lane_cts,flow/cts_repair.tcl flow/cae_lane/post_cts.tcl flow/cae_lane/sram_hold.tcl)
	$(call flow,$(LANE_CONFIG),$(LANE_FLOW),$(LANE_RESULTS),$(LANE_SYNTH)/cae_lane.v,constraints/cae_lane.func.sdc,cts)

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb $(call content,lane_grt,flow/antenna_repair.tcl flow/fastroute.tcl)
	$(call flow,$(LANE_CONFIG),$(LANE_FLOW),$(LANE_RESULTS),$(LANE_SYNTH)/cae_lane.v,constraints/cae_lane.func.sdc,grt)

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb
	$(call flow,$(LANE_CONFIG),$(LANE_FLOW),$(LANE_RESULTS),$(LANE_SYNTH)/cae_lane.v,constraints/cae_lane.func.sdc,route)

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/5_route.odb
	$(call flow,$(LANE_CONFIG),$(LANE_FLOW),$(LANE_RESULTS),$(LANE_SYNTH)/cae_lane.v,constraints/cae_lane.func.sdc,finish)

lane-cts: $(LANE_RESULTS)/4_cts.odb
lane-grt: $(LANE_RESULTS)/5_1_grt.odb
lane-route: $(LANE_RESULTS)/5_route.odb
lane-final: $(LANE_RESULTS)/6_final.gds

# Timing by group, SRAM read paths and congestion of the placed lane
lane-report: $(LANE_RESULTS)/3_place.odb
	$(call flow_script,$(LANE_CONFIG),$(LANE_FLOW),$(CURDIR)/flow/report_place.tcl,place_report)
	grep -q 'Final congestion report' $(LANE_FLOW)/place_report.log || { tail $(LANE_FLOW)/place_report.log; exit 1; }
	head -4 $(LANE_REPORTS)/place_timing.rpt

# Picture of the routed lane, drawn from its DEF
lane-picture: $(LANE_RESULTS)/6_final.gds
	DEF_FILE=$(LANE_RESULTS)/6_final.def PNG_FILE=$(BUILD)/cae_lane/final.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit -threads $(THREADS) scripts/save_picture.tcl \
	    > $(BUILD)/cae_lane/picture.log 2>&1 || { tail $(BUILD)/cae_lane/picture.log; exit 1; }

# Hand-off views of the routed lane: parasitics for each corner, then LEF and one Liberty file
# per corner, each corner in a session of its own so that no view takes another corner's delays
LANE_SPEF  := $(foreach corner,slow typ fast,$(LANE_RESULTS)/cae_lane_$(corner).spef)
LANE_VIEWS := $(LANE_RESULTS)/cae_lane.lef $(foreach corner,slow typ fast,$(LANE_RESULTS)/cae_lane_$(corner).lib)

$(LANE_SPEF) &: $(LANE_RESULTS)/6_final.gds $(call content,lane_spef,flow/write_spef.tcl)
	$(call flow_script,$(LANE_CONFIG),$(LANE_FLOW),$(CURDIR)/flow/write_spef.tcl,spef)

$(LANE_VIEWS) &: $(LANE_SPEF) $(call content,lane_views,flow/write_views.tcl)
	$(call flow_script,$(LANE_CONFIG),$(LANE_FLOW),$(CURDIR)/flow/write_views.tcl,views_slow CORNERS=slow VIEW_STAGE=6_final)
	$(call flow_script,$(LANE_CONFIG),$(LANE_FLOW),$(CURDIR)/flow/write_views.tcl,views_typ CORNERS=typ VIEW_STAGE=6_final)
	$(call flow_script,$(LANE_CONFIG),$(LANE_FLOW),$(CURDIR)/flow/write_views.tcl,views_fast CORNERS=fast VIEW_STAGE=6_final)

$(LANE_RESULTS)/cae_lane_timing.v: $(LANE_RESULTS)/6_final.gds $(call content,lane_netlist,flow/write_netlist.tcl)
	$(call flow_script,$(LANE_CONFIG),$(LANE_FLOW),$(CURDIR)/flow/write_netlist.tcl,netlist)

lane-views: $(LANE_VIEWS) $(LANE_SPEF) $(LANE_RESULTS)/cae_lane_timing.v

check-floorplan: $(LANE_RESULTS)/3_place.odb
	scripts/check_floorplan $(LANE_RESULTS)/3_place.def flow/cae_lane/config.mk

# CI: the lane through placement, held to its constraints, grid and floorplan
ci-lane-place: $(LANE_RESULTS)/3_place.odb
	scripts/check_flow_reports $(LANE_REPORTS) $(LANE_LOGS) constraints/cae_lane.func.sdc
	scripts/check_floorplan $(LANE_RESULTS)/3_place.def flow/cae_lane/config.mk

# Top layout through placement, on the lane's early views
TOP_CONFIG  := $(CURDIR)/flow/cae_top/config.mk
TOP_FLOW    := $(CURDIR)/$(BUILD)/cae_top/flow
TOP_RESULTS := $(TOP_FLOW)/results/ihp-sg13g2/cae_top/base
TOP_FLOW_FILES := $(addprefix flow/cae_top/,config.mk macros.tcl pdn.tcl pins.tcl post_place.tcl scan_enable_tree.tcl) $(PLACE_SCRIPTS) constraints/cae_top.func.sdc

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_SYNTH)/cae_top.v $(LANE_VIEWS) $(call content,top_flow,$(TOP_FLOW_FILES))
	rm -rf $(TOP_FLOW)
	$(call flow,$(TOP_CONFIG),$(TOP_FLOW),$(TOP_RESULTS),$(TOP_SYNTH)/cae_top.v,constraints/cae_top.func.sdc,floorplan)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(call flow,$(TOP_CONFIG),$(TOP_FLOW),$(TOP_RESULTS),$(TOP_SYNTH)/cae_top.v,constraints/cae_top.func.sdc,place)

top-picture: $(TOP_RESULTS)/6_final.gds
	DEF_FILE=$(TOP_RESULTS)/6_final.def PNG_FILE=$(BUILD)/cae_top/final.png EXTRA_LEFS=$(LANE_RESULTS)/cae_lane.lef \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(THREADS) scripts/save_picture.tcl \
	    > $(BUILD)/cae_top/picture.log 2>&1 || { tail $(BUILD)/cae_top/picture.log; exit 1; }

# The top's clock wiring alone, over the lanes' outlines
top-clock-picture: $(TOP_RESULTS)/6_final.gds
	DEF_FILE=$(TOP_RESULTS)/6_final.def PNG_FILE=$(CURDIR)/$(BUILD)/cae_top/clock.png EXTRA_LEFS=$(LANE_RESULTS)/cae_lane.lef \
	    QT_QPA_PLATFORM=offscreen openroad -exit scripts/save_clock_picture.tcl \
	    > $(BUILD)/cae_top/clock_picture.log 2>&1 && test -s $(BUILD)/cae_top/clock.png \
	    || { tail $(BUILD)/cae_top/clock_picture.log; exit 1; }

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
	scripts/check_flow_reports $(TOP_FLOW)/reports/ihp-sg13g2/cae_top/base \
	    $(TOP_FLOW)/logs/ihp-sg13g2/cae_top/base constraints/cae_top.func.sdc

# Top layout from the clock tree to GDS, the lanes' GDS merged in
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(call content,top_cts,flow/cts_repair.tcl \
    flow/cae_top/clock_trunk.tcl flow/cae_top/clock_balance.tcl flow/cae_top/post_cts.tcl)
	$(call flow,$(TOP_CONFIG),$(TOP_FLOW),$(TOP_RESULTS),$(TOP_SYNTH)/cae_top.v,constraints/cae_top.func.sdc,cts)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb \
    $(call content,top_grt,flow/cae_top/lane_antennas.tcl flow/cae_top/post_grt.tcl \
    flow/cae_top/lane_outputs.tcl flow/antenna_repair.tcl flow/fastroute.tcl)
	$(call flow,$(TOP_CONFIG),$(TOP_FLOW),$(TOP_RESULTS),$(TOP_SYNTH)/cae_top.v,constraints/cae_top.func.sdc,grt)

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(call flow,$(TOP_CONFIG),$(TOP_FLOW),$(TOP_RESULTS),$(TOP_SYNTH)/cae_top.v,constraints/cae_top.func.sdc,route)

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(LANE_RESULTS)/6_final.gds
	$(call flow,$(TOP_CONFIG),$(TOP_FLOW),$(TOP_RESULTS),$(TOP_SYNTH)/cae_top.v,constraints/cae_top.func.sdc,finish)

# Parasitics of the routed top for each corner, and its netlist for flat timing
TOP_SPEF := $(foreach corner,slow typ fast,$(TOP_RESULTS)/cae_top_$(corner).spef)

$(TOP_SPEF) &: $(TOP_RESULTS)/6_final.gds $(call content,top_spef,flow/write_spef.tcl)
	$(call flow_script,$(TOP_CONFIG),$(TOP_FLOW),$(CURDIR)/flow/write_spef.tcl,spef)

$(TOP_RESULTS)/cae_top_timing.v: $(TOP_RESULTS)/6_final.gds $(call content,top_netlist,flow/write_netlist.tcl)
	$(call flow_script,$(TOP_CONFIG),$(TOP_FLOW),$(CURDIR)/flow/write_netlist.tcl,netlist)

# Flat timing across both levels at the slow and fast corners; fails on a negative slack or a
# missing file
FLAT := $(BUILD)/flat

# $(call flat_timing,OUT_DIR,TOP_RESULTS[,LANE_RESULTS])
define flat_timing
	mkdir -p $(1)
	for corner in slow fast; do \
	    FLAT_CORNER=$$corner FLAT_OUT=$(1) FLAT_SDC=constraints/cae_top.func.sdc LANE_RESULTS=$(or $(3),$(LANE_RESULTS)) \
	    TOP_RESULTS=$(2) sta -no_splash -exit scripts/flat_timing.tcl > $(1)/$$corner.log 2>&1; \
	    status=$$?; grep '^FLAT' $(1)/$$corner.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^FLAT '$$corner' setup' $(1)/$$corner.log; then exit 1; fi; \
	done
endef

flat-timing: $(LANE_SPEF) $(TOP_SPEF) $(LANE_RESULTS)/cae_lane_timing.v $(TOP_RESULTS)/cae_top_timing.v
	$(call flat_timing,$(FLAT),$(TOP_RESULTS))

# Clock arrival by group at both levels and corners, with the clock path of the earliest and
# latest register of each group
CLOCK_REPORTS := $(BUILD)/clock

clock-report: $(LANE_SPEF) $(TOP_SPEF) $(LANE_RESULTS)/cae_lane_timing.v $(TOP_RESULTS)/cae_top_timing.v
	mkdir -p $(CLOCK_REPORTS)
	for corner in slow fast; do \
	    FLAT_CORNER=$$corner CLOCK_LEVEL=lane CLOCK_OUT=$(CLOCK_REPORTS) CLOCK_SDC=constraints/cae_lane.func.sdc \
	    LANE_RESULTS=$(LANE_RESULTS) sta -no_splash -exit scripts/clock_report.tcl \
	    > $(CLOCK_REPORTS)/lane_$$corner.log 2>&1 || exit 1; \
	    FLAT_CORNER=$$corner CLOCK_LEVEL=top CLOCK_OUT=$(CLOCK_REPORTS) FLAT_SDC=constraints/cae_top.func.sdc \
	    LANE_RESULTS=$(LANE_RESULTS) TOP_RESULTS=$(TOP_RESULTS) sta -no_splash -exit scripts/clock_report.tcl \
	    > $(CLOCK_REPORTS)/top_$$corner.log 2>&1 || exit 1; \
	    grep -q '^CLOCK top '$$corner $(CLOCK_REPORTS)/top_$$corner.log || exit 1; \
	done
	head -30 $(CLOCK_REPORTS)/clock_top_slow.txt

# Span and slow-corner slack of the top's long data paths: the write spine, the commit word and
# the ring
data-paths: $(LANE_SPEF) $(TOP_SPEF) $(LANE_RESULTS)/cae_lane_timing.v $(TOP_RESULTS)/cae_top_timing.v
	mkdir -p $(FLAT)
	DEF_FILE=$(TOP_RESULTS)/6_final.def LANE_LEF=$(LANE_RESULTS)/cae_lane.lef \
	    openroad -exit scripts/path_spans.tcl > $(FLAT)/path_spans.log 2>&1 || { tail $(FLAT)/path_spans.log; exit 1; }
	FLAT_CORNER=slow FLAT_SDC=constraints/cae_top.func.sdc LANE_RESULTS=$(LANE_RESULTS) TOP_RESULTS=$(TOP_RESULTS) \
	    sta -no_splash -exit scripts/path_slacks.tcl > $(FLAT)/path_slacks.log 2>&1 || { tail $(FLAT)/path_slacks.log; exit 1; }
	grep '^SPAN' $(FLAT)/path_spans.log
	grep '^SLACK' $(FLAT)/path_slacks.log
	test $$(grep -c '^SPAN' $(FLAT)/path_spans.log) -eq 7 && test $$(grep -c '^SLACK' $(FLAT)/path_slacks.log) -eq 7

# The top's side of each lane port, for the lane's port budgets
lane-budgets: $(LANE_SPEF) $(TOP_SPEF) $(LANE_RESULTS)/cae_lane_timing.v $(TOP_RESULTS)/cae_top_timing.v
	mkdir -p $(FLAT)
	FLAT_CORNER=slow FLAT_SDC=constraints/cae_top.func.sdc LANE_RESULTS=$(LANE_RESULTS) TOP_RESULTS=$(TOP_RESULTS) \
	    sta -no_splash -exit scripts/lane_budgets.tcl > $(FLAT)/lane_budgets.log 2>&1 \
	    || { grep -E '^(BUDGET|FLAT)' $(FLAT)/lane_budgets.log; exit 1; }
	grep -A13 '^ports' $(FLAT)/lane_budgets.log | tee $(FLAT)/lane_budgets.txt

# Release 1.1: the ECO on release 1.0's routed top, then its report, GDS and views as the top's
# finishing stage writes them. The flow's own variant folder keeps it apart from release 1.0.
ECO_FLOW    := $(CURDIR)/$(BUILD)/eco/flow
ECO_RESULTS := $(ECO_FLOW)/results/ihp-sg13g2/cae_top/eco
ECO_REPORTS := $(ECO_FLOW)/reports/ihp-sg13g2/cae_top/eco

$(ECO_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.gds $(ECO_LOGIC) $(ECO_SYNTH)/cae_top.v \
    $(call content,eco_layout,flow/cae_top/eco.tcl)
	rm -rf $(ECO_FLOW) && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_FLOW)/logs/ihp-sg13g2/cae_top/eco
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	$(call flow_script,$(TOP_CONFIG),$(ECO_FLOW),$(CURDIR)/flow/cae_top/eco.tcl,eco FLOW_VARIANT=eco \
	    ECO_LOGIC=$(CURDIR)/$(ECO_LOGIC) ECO_REFERENCE=$(CURDIR)/$(ECO_SYNTH)/cae_top.v)
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/6_final.sdc
	cat $(ECO_REPORTS)/eco.txt | head -5

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb $(LANE_RESULTS)/6_final.gds
	$(call flow,$(TOP_CONFIG),$(ECO_FLOW),$(ECO_RESULTS),$(ECO_SYNTH)/cae_top.v,constraints/cae_top.func.sdc,do-6_report do-gds FLOW_VARIANT=eco)

eco-layout: $(ECO_RESULTS)/6_1_fill.odb
eco-final: $(ECO_RESULTS)/6_final.gds

# Parasitics and timing netlist of the ECO'd top, and flat timing of both levels over it
ECO_SPEF := $(foreach corner,slow typ fast,$(ECO_RESULTS)/cae_top_$(corner).spef)

$(ECO_SPEF) &: $(ECO_RESULTS)/6_final.gds $(call content,eco_spef,flow/write_spef.tcl)
	$(call flow_script,$(TOP_CONFIG),$(ECO_FLOW),$(CURDIR)/flow/write_spef.tcl,spef FLOW_VARIANT=eco)

$(ECO_RESULTS)/cae_top_timing.v: $(ECO_RESULTS)/6_final.gds $(call content,eco_netlist,flow/write_netlist.tcl)
	$(call flow_script,$(TOP_CONFIG),$(ECO_FLOW),$(CURDIR)/flow/write_netlist.tcl,netlist FLOW_VARIANT=eco)

eco-views: $(ECO_SPEF) $(ECO_RESULTS)/cae_top_timing.v

eco-flat-timing: $(LANE_SPEF) $(ECO_SPEF) $(LANE_RESULTS)/cae_lane_timing.v $(ECO_RESULTS)/cae_top_timing.v
	$(call flat_timing,$(BUILD)/eco/flat,$(ECO_RESULTS))

# Our own checks on the ECO'd layout and the patched RTL. The pins are frozen, so their order
# comes from release 1.0's placed top.
ECO_CHECKS := $(BUILD)/eco/checks

eco-own-checks: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory own-checks CHECKS=$(ECO_CHECKS) TOP_RESULTS=$(ECO_RESULTS) \
	    TOP_PLACED_DEF=$(TOP_RESULTS)/3_place.def TOP_SIGNOFF_REPORT=build/signoff/cae_top_eco/report.json \
	    CHECK_RTL="$(addprefix $(ECO_SRC)/,$(sort $(LANE_RTL) $(TOP_RTL)))" \
	    TOP_SYNTH_NETLIST=$(ECO_SYNTH)/cae_top.v PIN_ORDER_DIR=$(ECO_CHECKS)/pins

# Our own checks on release 1.2's top, on the patched RTL
R12_CHECKS := $(BUILD)/r12/checks

r12-own-checks: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory own-checks CHECKS=$(R12_CHECKS) TOP_RESULTS=$(R12_RESULTS) \
	    TOP_SIGNOFF_REPORT=build/signoff/cae_top_r12/report.json \
	    CHECK_RTL="$(addprefix $(ECO_SRC)/,$(sort $(LANE_RTL) $(TOP_RTL)))" \
	    TOP_SYNTH_NETLIST=$(ECO_SYNTH)/cae_top.v PIN_ORDER_DIR=$(R12_CHECKS)/pins

top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds

# Release 1.2: the patched RTL laid out again on release 1.0's floorplan, grid and pins, with the
# strip taps clocked early or late on purpose (flow/cae_top/config_r12.mk). It starts from the
# same synthesized netlist as the ECO's reference, and release 1.0's lane.
R12_CONFIG  := $(CURDIR)/flow/cae_top/config_r12.mk
R12_FLOW    := $(CURDIR)/$(BUILD)/r12/flow
R12_RESULTS := $(R12_FLOW)/results/ihp-sg13g2/cae_top/base
R12_REPORTS := $(R12_FLOW)/reports/ihp-sg13g2/cae_top/base
R12_NETLIST := $(ECO_SYNTH)/cae_top.v
R12_FLOW_FILES := $(TOP_FLOW_FILES) flow/cae_top/config_r12.mk flow/cae_top/pins_r12.tcl \
    flow/cae_top/post_place_r12.tcl flow/cae_top/reset_tree.tcl

# Release 1.0's placed top gives the pins
R12_PINS_FROM := $(TOP_FLOW)/results/ihp-sg13g2/cae_top/base/3_place.odb

$(R12_RESULTS)/2_floorplan.odb: $(R12_NETLIST) $(LANE_VIEWS) $(R12_PINS_FROM) $(call content,r12_flow,$(R12_FLOW_FILES))
	rm -rf $(R12_FLOW)
	$(call flow,$(R12_CONFIG),$(R12_FLOW),$(R12_RESULTS),$(R12_NETLIST),constraints/cae_top.func.sdc,floorplan)

$(R12_RESULTS)/3_place.odb: $(R12_RESULTS)/2_floorplan.odb
	rm -f $(R12_RESULTS)/[3456]_*
	$(call flow,$(R12_CONFIG),$(R12_FLOW),$(R12_RESULTS),$(R12_NETLIST),constraints/cae_top.func.sdc,place)

$(R12_RESULTS)/4_cts.odb: $(R12_RESULTS)/3_place.odb $(call content,r12_cts,flow/cts_repair.tcl \
    flow/cae_top/clock_trunk.tcl flow/cae_top/clock_ahead.tcl flow/cae_top/clock_fanout.tcl flow/cae_top/lane_arrival.tcl flow/cae_top/post_cts_r12.tcl)
	rm -f $(R12_RESULTS)/[456]_*
	$(call flow,$(R12_CONFIG),$(R12_FLOW),$(R12_RESULTS),$(R12_NETLIST),constraints/cae_top.func.sdc,cts)

$(R12_RESULTS)/5_1_grt.odb: $(R12_RESULTS)/4_cts.odb \
    $(call content,r12_grt,flow/cae_top/lane_antennas.tcl flow/cae_top/post_grt.tcl flow/cae_top/post_grt_r12.tcl \
    flow/cae_top/clock_offsets.tcl flow/cae_top/lane_arrival.tcl flow/cae_top/lane_outputs.tcl flow/antenna_repair.tcl flow/fastroute.tcl)
	rm -f $(R12_RESULTS)/5_* $(R12_RESULTS)/6_*
	$(call flow,$(R12_CONFIG),$(R12_FLOW),$(R12_RESULTS),$(R12_NETLIST),constraints/cae_top.func.sdc,grt)

$(R12_RESULTS)/5_route.odb: $(R12_RESULTS)/5_1_grt.odb $(call content,r12_route,flow/cae_top/post_route_r12.tcl flow/cae_top/lane_arrival.tcl)
	rm -f $(R12_RESULTS)/5_2_* $(R12_RESULTS)/5_3_* $(R12_RESULTS)/5_route.* $(R12_RESULTS)/6_*
	$(call flow,$(R12_CONFIG),$(R12_FLOW),$(R12_RESULTS),$(R12_NETLIST),constraints/cae_top.func.sdc,route)

$(R12_RESULTS)/6_final.gds: $(R12_RESULTS)/5_route.odb $(LANE_RESULTS)/6_final.gds
	rm -f $(R12_RESULTS)/6_*
	$(call flow,$(R12_CONFIG),$(R12_FLOW),$(R12_RESULTS),$(R12_NETLIST),constraints/cae_top.func.sdc,finish)

R12_SPEF := $(foreach corner,slow typ fast,$(R12_RESULTS)/cae_top_$(corner).spef)

$(R12_SPEF) &: $(R12_RESULTS)/6_final.gds $(call content,r12_spef,flow/write_spef.tcl)
	$(call flow_script,$(R12_CONFIG),$(R12_FLOW),$(CURDIR)/flow/write_spef.tcl,spef)

$(R12_RESULTS)/cae_top_timing.v: $(R12_RESULTS)/6_final.gds $(call content,r12_netlist,flow/write_netlist.tcl)
	$(call flow_script,$(R12_CONFIG),$(R12_FLOW),$(CURDIR)/flow/write_netlist.tcl,netlist)

r12-floorplan: $(R12_RESULTS)/2_floorplan.odb
r12-place: $(R12_RESULTS)/3_place.odb
	scripts/check_flow_reports $(R12_REPORTS) $(R12_FLOW)/logs/ihp-sg13g2/cae_top/base constraints/cae_top.func.sdc
r12-cts: $(R12_RESULTS)/4_cts.odb
r12-grt: $(R12_RESULTS)/5_1_grt.odb
r12-route: $(R12_RESULTS)/5_route.odb
r12-final: $(R12_RESULTS)/6_final.gds
r12-views: $(R12_SPEF) $(R12_RESULTS)/cae_top_timing.v

# Pictures of release 1.2's routed top, whole and its clock wiring alone
r12-picture: $(R12_RESULTS)/6_final.gds
	DEF_FILE=$(R12_RESULTS)/6_final.def PNG_FILE=$(BUILD)/r12/final.png EXTRA_LEFS=$(LANE_RESULTS)/cae_lane.lef \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(THREADS) scripts/save_picture.tcl \
	    > $(BUILD)/r12/picture.log 2>&1 || { tail $(BUILD)/r12/picture.log; exit 1; }
	DEF_FILE=$(R12_RESULTS)/6_final.def PNG_FILE=$(CURDIR)/$(BUILD)/r12/clock.png EXTRA_LEFS=$(LANE_RESULTS)/cae_lane.lef \
	    QT_QPA_PLATFORM=offscreen openroad -exit scripts/save_clock_picture.tcl \
	    > $(BUILD)/r12/clock_picture.log 2>&1 && test -s $(BUILD)/r12/clock.png \
	    || { tail $(BUILD)/r12/clock_picture.log; exit 1; }

r12-flat-timing: $(LANE_SPEF) $(R12_SPEF) $(LANE_RESULTS)/cae_lane_timing.v $(R12_RESULTS)/cae_top_timing.v
	$(call flat_timing,$(BUILD)/r12/flat,$(R12_RESULTS))

# Hold-repair cells of a routed top by endpoint group (release 1.2's by default)
HOLD_RESULTS ?= $(R12_RESULTS)

hold-groups:
	TOP_DEF=$(HOLD_RESULTS)/6_final.def LANE_LEF=$(LANE_RESULTS)/cae_lane.lef \
	    openroad -no_init -no_splash -exit scripts/hold_groups.tcl > $(BUILD)/hold_groups.log 2>&1 \
	    || { tail $(BUILD)/hold_groups.log; exit 1; }
	grep '^HOLD ' $(BUILD)/hold_groups.log

# Power of a signed-off level by group, from its sign-off report (release 1.2's top by default)
POWER_REPORT ?= build/signoff/cae_top_r12

power-groups:
	python3 scripts/power_groups $(POWER_REPORT)

# Release 1.2's targets that the sign-off does not give, on its routed top and flat timing.
# Release 1.0's top, with 2,142 hold cells and flat hold of +0.090 ns, must miss them.
release-targets: r12-flat-timing
	scripts/check_release_targets $(R12_RESULTS) $(LANE_RESULTS)/cae_lane.lef $(BUILD)/r12/flat

release-targets-fault: flat-timing
	! scripts/check_release_targets $(TOP_RESULTS) $(LANE_RESULTS)/cae_lane.lef $(FLAT) > $(BUILD)/release_targets_fault.log 2>&1
	grep '^FAIL hold cells: 2142, not under 1000$$' $(BUILD)/release_targets_fault.log
	grep '^FAIL flat hold at fast: 0.090 ns, under 0.10$$' $(BUILD)/release_targets_fault.log

# Each check of our own must reject its fault input (tests/faults)
FAULTS := $(CURDIR)/$(BUILD)/faults
FAULT_FLOW := $(FAULTS)/cae_lane/flow
FAULT_RESULTS := $(FAULT_FLOW)/results/ihp-sg13g2/cae_lane/base

check-faults: $(LANE_RESULTS)/3_place.odb
	rm -rf $(FAULTS) && mkdir -p $(FAULTS)
	sed -f tests/faults/sram_facing_south.sed $(LANE_RESULTS)/3_place.def > $(FAULTS)/sram_facing_south.def
	! cmp -s $(LANE_RESULTS)/3_place.def $(FAULTS)/sram_facing_south.def
	! scripts/check_floorplan $(FAULTS)/sram_facing_south.def flow/cae_lane/config.mk > $(FAULTS)/floorplan.txt
	grep 'u_run_bank1.u_macro is R0, pins not facing north' $(FAULTS)/floorplan.txt
	sed -f tests/faults/sdc_unmatched_port.sed constraints/cae_lane.func.sdc > $(FAULTS)/cae_lane.func.sdc
	! cmp -s constraints/cae_lane.func.sdc $(FAULTS)/cae_lane.func.sdc
	$(call flow,$(LANE_CONFIG),$(FAULT_FLOW),$(FAULT_RESULTS),$(LANE_SYNTH)/cae_lane.v,$(FAULTS)/cae_lane.func.sdc,place)
	! scripts/check_flow_reports $(FAULT_FLOW)/reports/ihp-sg13g2/cae_lane/base \
	    $(FAULT_FLOW)/logs/ihp-sg13g2/cae_lane/base > $(FAULTS)/reports.txt
	grep "port 'scan_enable' not found" $(FAULTS)/reports.txt
	@echo "check-faults: every check rejected its fault input"

# CI: the placed netlist proved equal to the RTL, scan held off
ci-lane-equiv: $(LANE_RESULTS)/3_place.odb
	$(call equivalence,cae_lane,$(BUILD)/cae_lane/equiv,$(LANE_RESULTS)/3_place.v,$(LANE_RTL),$(LANE_SYNTH)/stages,$(SLOW_LIBS))

# Early sign-off of each level's constraints
early-lane: $(LANE_RESULTS)/3_place.odb
	signoff run signoff/cae_lane.toml --early $(LANE_RESULTS)/3_place.def --out $(BUILD)/signoff-early-cae_lane

# Release 1.2 has release 1.1's RTL and testbench, so CI adds only the early sign-off of its
# configuration on the patched top's netlist
early-r12: $(ECO_SYNTH)/cae_top.v
	signoff run signoff/cae_top_r12.toml --early $(ECO_SYNTH)/cae_top.v --out $(BUILD)/signoff-early-cae_top_r12

early-top: $(TOP_SYNTH)/cae_top.v
	signoff run signoff/cae_top.toml --early $(TOP_SYNTH)/cae_top.v --out $(BUILD)/signoff-early-cae_top

clean-lane:
	rm -rf $(BUILD)/cae_lane

# Sign-off: both levels of release 1.0 rebuilt to GDS from the checkout, the ECO of release 1.1
# on its top, release 1.2's top, both levels of releases 1.3 and 1.4, release 1.4's metal-only
# rehearsals and release 1.5's ECO on release 1.4's top, the sign-off command at each level
# of each release, flat timing and our own checks of every release. Every step runs, and the target
# fails if any of them failed.
ifneq ($(wildcard scripts/checks.mk),)
include scripts/checks.mk
OWN_CHECKS := own-checks
endif

signoff: lane-views top-final eco-views r12-views r13-lane-views r13-views r14-lane-views r14-views \
    r14-rehearsal-lane r14-rehearsal-top r15-views r15-sources r16-lane-views r16-views r16-sources $(ECO_SRC)/applied
	rm -f $(BUILD)/signoff.failed
	signoff run signoff/cae_lane.toml || touch $(BUILD)/signoff.failed
	signoff run signoff/cae_top.toml || touch $(BUILD)/signoff.failed
	$(MAKE) --no-print-directory flat-timing || touch $(BUILD)/signoff.failed
	$(if $(OWN_CHECKS),$(MAKE) --no-print-directory $(OWN_CHECKS) || touch $(BUILD)/signoff.failed)
	signoff run signoff/cae_top_eco.toml || touch $(BUILD)/signoff.failed
	$(MAKE) --no-print-directory eco-flat-timing || touch $(BUILD)/signoff.failed
	$(if $(OWN_CHECKS),$(MAKE) --no-print-directory eco-own-checks || touch $(BUILD)/signoff.failed)
	signoff run signoff/cae_top_r12.toml || touch $(BUILD)/signoff.failed
	$(MAKE) --no-print-directory r12-flat-timing release-targets || touch $(BUILD)/signoff.failed
	$(if $(OWN_CHECKS),$(MAKE) --no-print-directory r12-own-checks || touch $(BUILD)/signoff.failed)
	signoff run signoff/cae_lane_140mhz.toml || touch $(BUILD)/signoff.failed
	signoff run signoff/cae_top_140mhz.toml || touch $(BUILD)/signoff.failed
	$(MAKE) --no-print-directory r13-flat-timing r13-budget-checks r13-release-targets || touch $(BUILD)/signoff.failed
	$(if $(OWN_CHECKS),$(MAKE) --no-print-directory r13-own-checks || touch $(BUILD)/signoff.failed)
	signoff run signoff/cae_lane_r14.toml || touch $(BUILD)/signoff.failed
	signoff run signoff/cae_top_r14.toml || touch $(BUILD)/signoff.failed
	$(MAKE) --no-print-directory r14-flat-timing r14-budget-checks r14-release-targets r14-spares || touch $(BUILD)/signoff.failed
	$(if $(OWN_CHECKS),$(MAKE) --no-print-directory r14-own-checks || touch $(BUILD)/signoff.failed)
	signoff run signoff/cae_lane_r14_rehearsal.toml || touch $(BUILD)/signoff.failed
	signoff run signoff/cae_top_r14_rehearsal.toml || touch $(BUILD)/signoff.failed
	signoff run signoff/cae_top_r15.toml || touch $(BUILD)/signoff.failed
	$(MAKE) --no-print-directory r15-flat-timing r15-budget-checks r15-eco-paths r15-release-targets r15-spares r15-masks \
	    || touch $(BUILD)/signoff.failed
	$(if $(OWN_CHECKS),$(MAKE) --no-print-directory r15-own-checks || touch $(BUILD)/signoff.failed)
	signoff run signoff/cae_lane_r16.toml || touch $(BUILD)/signoff.failed
	signoff run signoff/cae_top_r16.toml || touch $(BUILD)/signoff.failed
	$(MAKE) --no-print-directory r16-flat-timing r16-budget-checks r16-eco-paths r16-release-targets r16-spares r16-masks \
	    || touch $(BUILD)/signoff.failed
	$(if $(OWN_CHECKS),$(MAKE) --no-print-directory r16-own-checks || touch $(BUILD)/signoff.failed)
	! test -e $(BUILD)/signoff.failed

# The north-west corner of the top, where the ring node's logic lies, before and after the ECO,
# the added cells highlighted
ECO_PICTURE_AREA := 0 1650 460 2458

eco-picture: $(ECO_RESULTS)/6_final.gds
	DEF_FILE=$(TOP_RESULTS)/6_final.def PNG_FILE=$(BUILD)/eco/ring_before.png EXTRA_LEFS=$(LANE_RESULTS)/cae_lane.lef \
	    AREA="$(ECO_PICTURE_AREA)" QT_QPA_PLATFORM=offscreen openroad -gui scripts/save_eco_picture.tcl \
	    > $(BUILD)/eco/picture_before.log 2>&1 && test -s $(BUILD)/eco/ring_before.png
	DEF_FILE=$(ECO_RESULTS)/6_final.def PNG_FILE=$(BUILD)/eco/ring_after.png EXTRA_LEFS=$(LANE_RESULTS)/cae_lane.lef \
	    AREA="$(ECO_PICTURE_AREA)" ECO_RECORD=$(ECO_REPORTS)/eco.txt QT_QPA_PLATFORM=offscreen \
	    openroad -gui scripts/save_eco_picture.tcl > $(BUILD)/eco/picture_after.log 2>&1 && test -s $(BUILD)/eco/ring_after.png

# The kit's extra DRC rules on the ECO'd top, once, in a run of its own
eco-extra-rules: $(ECO_RESULTS)/6_final.gds $(ECO_SRC)/applied
	signoff run signoff/cae_top_eco_extra_rules.toml --only drc --out $(BUILD)/signoff-eco-extra-rules

# The kit's extra DRC rules on release 1.2's top, once, in a run of its own
r12-extra-rules: $(R12_RESULTS)/6_final.gds $(ECO_SRC)/applied
	signoff run signoff/cae_top_r12_extra_rules.toml --only drc --out $(BUILD)/signoff-r12-extra-rules


# Release 1.3: the 140 MHz grade of release 1.2. The lane is laid out again on release 1.0's
# outline with its own constraints, pins and clock structure, and the top on release 1.0's
# floorplan and pins with release 1.2's scripts at the shorter period. Both start from the
# patched RTL, synthesized at 7.14 ns.
R13_PERIOD := 7.14
R13        := $(BUILD)/r13

R13_LANE_SYNTH   := $(R13)/lane/synth
R13_LANE_SDC     := constraints/cae_lane_140mhz.func.sdc
R13_LANE_CONFIG  := $(CURDIR)/flow/cae_lane/config_140mhz.mk
R13_LANE_FLOW    := $(CURDIR)/$(R13)/lane/flow
R13_LANE_RESULTS := $(R13_LANE_FLOW)/results/ihp-sg13g2/cae_lane/base
R13_LANE_REPORTS := $(R13_LANE_FLOW)/reports/ihp-sg13g2/cae_lane/base
R13_LANE_RTL      = $(addprefix $(ECO_SRC)/,$(LANE_RTL))
R13_LANE_FLOW_FILES := $(LANE_FLOW_FILES) $(R13_LANE_SDC) flow/cae_lane/config_140mhz.mk

$(R13_LANE_SYNTH)/cae_lane.v: $(ECO_SRC)/rtl.applied $(call content,r13_lane_synth,$(R13_LANE_SDC) tools/synth.tcl)
	$(call synthesize,cae_lane,$(R13_LANE_SYNTH),$(R13_LANE_SDC),$(R13_LANE_RTL))

$(R13_LANE_RESULTS)/2_floorplan.odb: $(R13_LANE_SYNTH)/cae_lane.v $(call content,r13_lane_flow,$(R13_LANE_FLOW_FILES))
	rm -rf $(R13_LANE_FLOW)
	$(call flow,$(R13_LANE_CONFIG),$(R13_LANE_FLOW),$(R13_LANE_RESULTS),$(R13_LANE_SYNTH)/cae_lane.v,$(R13_LANE_SDC),floorplan)

$(R13_LANE_RESULTS)/3_place.odb: $(R13_LANE_RESULTS)/2_floorplan.odb
	rm -f $(R13_LANE_RESULTS)/[3456]_*
	$(call flow,$(R13_LANE_CONFIG),$(R13_LANE_FLOW),$(R13_LANE_RESULTS),$(R13_LANE_SYNTH)/cae_lane.v,$(R13_LANE_SDC),place)

$(R13_LANE_RESULTS)/4_cts.odb: $(R13_LANE_RESULTS)/3_place.odb $(call content,r13_lane_cts,flow/cts_repair.tcl \
    flow/cae_lane/sram_clock_detach.tcl flow/cae_lane/sram_clock.tcl flow/cae_lane/post_cts_140mhz.tcl)
	rm -f $(R13_LANE_RESULTS)/[456]_*
	$(call flow,$(R13_LANE_CONFIG),$(R13_LANE_FLOW),$(R13_LANE_RESULTS),$(R13_LANE_SYNTH)/cae_lane.v,$(R13_LANE_SDC),cts)

$(R13_LANE_RESULTS)/5_1_grt.odb: $(R13_LANE_RESULTS)/4_cts.odb $(call content,r13_lane_grt,flow/antenna_repair.tcl flow/fastroute.tcl)
	rm -f $(R13_LANE_RESULTS)/5_* $(R13_LANE_RESULTS)/6_*
	$(call flow,$(R13_LANE_CONFIG),$(R13_LANE_FLOW),$(R13_LANE_RESULTS),$(R13_LANE_SYNTH)/cae_lane.v,$(R13_LANE_SDC),grt)

$(R13_LANE_RESULTS)/5_route.odb: $(R13_LANE_RESULTS)/5_1_grt.odb $(call content,r13_lane_route,flow/cae_lane/post_route_140mhz.tcl)
	rm -f $(R13_LANE_RESULTS)/5_2_* $(R13_LANE_RESULTS)/5_3_* $(R13_LANE_RESULTS)/5_route.* $(R13_LANE_RESULTS)/6_*
	$(call flow,$(R13_LANE_CONFIG),$(R13_LANE_FLOW),$(R13_LANE_RESULTS),$(R13_LANE_SYNTH)/cae_lane.v,$(R13_LANE_SDC),route)

$(R13_LANE_RESULTS)/6_final.gds: $(R13_LANE_RESULTS)/5_route.odb
	rm -f $(R13_LANE_RESULTS)/6_*
	$(call flow,$(R13_LANE_CONFIG),$(R13_LANE_FLOW),$(R13_LANE_RESULTS),$(R13_LANE_SYNTH)/cae_lane.v,$(R13_LANE_SDC),finish)

R13_LANE_SPEF  := $(foreach corner,slow typ fast,$(R13_LANE_RESULTS)/cae_lane_$(corner).spef)
R13_LANE_VIEWS := $(R13_LANE_RESULTS)/cae_lane.lef $(foreach corner,slow typ fast,$(R13_LANE_RESULTS)/cae_lane_$(corner).lib)

$(R13_LANE_SPEF) &: $(R13_LANE_RESULTS)/6_final.gds $(call content,r13_lane_spef,flow/write_spef.tcl)
	$(call flow_script,$(R13_LANE_CONFIG),$(R13_LANE_FLOW),$(CURDIR)/flow/write_spef.tcl,spef)

$(R13_LANE_VIEWS) &: $(R13_LANE_SPEF) $(call content,r13_lane_views,flow/write_views.tcl)
	$(call flow_script,$(R13_LANE_CONFIG),$(R13_LANE_FLOW),$(CURDIR)/flow/write_views.tcl,views_slow CORNERS=slow VIEW_STAGE=6_final)
	$(call flow_script,$(R13_LANE_CONFIG),$(R13_LANE_FLOW),$(CURDIR)/flow/write_views.tcl,views_typ CORNERS=typ VIEW_STAGE=6_final)
	$(call flow_script,$(R13_LANE_CONFIG),$(R13_LANE_FLOW),$(CURDIR)/flow/write_views.tcl,views_fast CORNERS=fast VIEW_STAGE=6_final)

$(R13_LANE_RESULTS)/cae_lane_timing.v: $(R13_LANE_RESULTS)/6_final.gds $(call content,r13_lane_netlist,flow/write_netlist.tcl)
	$(call flow_script,$(R13_LANE_CONFIG),$(R13_LANE_FLOW),$(CURDIR)/flow/write_netlist.tcl,netlist)

# Memory clock offsets of a saved lane stage at both corners (R13_STAGE, the routed lane by default)
R13_STAGE ?= 5_1_grt

r13-sram-clock:
	for corner in slow fast; do \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(R13_LANE_CONFIG) \
	        WORK_HOME=$(R13_LANE_FLOW) PROJECT_DIR=$(CURDIR) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	        RUN_SCRIPT=$(CURDIR)/flow/report_sram_clock.tcl RUN_LOG_NAME_STEM=sram_clock_$$corner \
	        REPORT_STAGE=$(R13_STAGE) REPORT_CORNER=$$corner run > $(R13_LANE_FLOW)/sram_clock_$$corner.log 2>&1 || exit 1; \
	    grep '^SRAMCLK' $(R13_LANE_FLOW)/sram_clock_$$corner.log | tee $(R13_LANE_FLOW)/sram_clock_$(R13_STAGE)_$$corner.txt; \
	    test $$(grep -c '^SRAMCLK' $(R13_LANE_FLOW)/sram_clock_$$corner.log) -eq 5 || exit 1; \
	done

.PHONY: r13-sram-clock r13-lane-synth r13-lane-place r13-lane-cts r13-lane-grt r13-lane-route r13-lane-final r13-lane-views
r13-lane-synth: $(R13_LANE_SYNTH)/cae_lane.v
r13-lane-place: $(R13_LANE_RESULTS)/3_place.odb
r13-lane-cts: $(R13_LANE_RESULTS)/4_cts.odb
r13-lane-grt: $(R13_LANE_RESULTS)/5_1_grt.odb
r13-lane-route: $(R13_LANE_RESULTS)/5_route.odb
r13-lane-final: $(R13_LANE_RESULTS)/6_final.gds
r13-lane-views: $(R13_LANE_VIEWS) $(R13_LANE_SPEF) $(R13_LANE_RESULTS)/cae_lane_timing.v

# Top of the 140 MHz grade, on the routed lane of that grade
R13_TOP_SYNTH   := $(R13)/top/synth
R13_TOP_CONFIG  := $(CURDIR)/flow/cae_top/config_140mhz.mk
R13_TOP_FLOW    := $(CURDIR)/$(R13)/top/flow
R13_RESULTS     := $(R13_TOP_FLOW)/results/ihp-sg13g2/cae_top/base
R13_REPORTS     := $(R13_TOP_FLOW)/reports/ihp-sg13g2/cae_top/base
R13_NETLIST     := $(R13_TOP_SYNTH)/cae_top.v
R13_TOP_FLOW_FILES := $(R12_FLOW_FILES) flow/cae_top/config_140mhz.mk

$(R13_NETLIST): export CORE_PERIOD := $(R13_PERIOD)
$(R13_NETLIST): $(ECO_SRC)/rtl.applied $(call content,r13_top_synth,constraints/cae_top.func.sdc tools/synth.tcl)
	$(call synthesize,cae_top,$(R13_TOP_SYNTH),constraints/cae_top.func.sdc,$(ECO_TOP_RTL),cae_lane)

$(R13_RESULTS)/2_floorplan.odb: $(R13_NETLIST) $(R13_LANE_VIEWS) $(R12_PINS_FROM) $(call content,r13_top_flow,$(R13_TOP_FLOW_FILES))
	rm -rf $(R13_TOP_FLOW)
	$(call flow,$(R13_TOP_CONFIG),$(R13_TOP_FLOW),$(R13_RESULTS),$(R13_NETLIST),constraints/cae_top.func.sdc,floorplan)

$(R13_RESULTS)/3_place.odb: $(R13_RESULTS)/2_floorplan.odb
	rm -f $(R13_RESULTS)/[3456]_*
	$(call flow,$(R13_TOP_CONFIG),$(R13_TOP_FLOW),$(R13_RESULTS),$(R13_NETLIST),constraints/cae_top.func.sdc,place)

$(R13_RESULTS)/4_cts.odb: $(R13_RESULTS)/3_place.odb $(call content,r13_cts,flow/cts_repair.tcl \
    flow/cae_top/clock_trunk.tcl flow/cae_top/clock_ahead.tcl flow/cae_top/clock_fanout.tcl flow/cae_top/lane_arrival.tcl flow/cae_top/post_cts_r12.tcl)
	rm -f $(R13_RESULTS)/[456]_*
	$(call flow,$(R13_TOP_CONFIG),$(R13_TOP_FLOW),$(R13_RESULTS),$(R13_NETLIST),constraints/cae_top.func.sdc,cts)

$(R13_RESULTS)/5_1_grt.odb: $(R13_RESULTS)/4_cts.odb \
    $(call content,r13_grt,flow/cae_top/lane_antennas.tcl flow/cae_top/post_grt.tcl flow/cae_top/post_grt_r12.tcl \
    flow/cae_top/clock_offsets.tcl flow/cae_top/lane_arrival.tcl flow/cae_top/lane_outputs.tcl flow/antenna_repair.tcl flow/fastroute.tcl)
	rm -f $(R13_RESULTS)/5_* $(R13_RESULTS)/6_*
	$(call flow,$(R13_TOP_CONFIG),$(R13_TOP_FLOW),$(R13_RESULTS),$(R13_NETLIST),constraints/cae_top.func.sdc,grt)

$(R13_RESULTS)/5_route.odb: $(R13_RESULTS)/5_1_grt.odb $(call content,r13_route,flow/cae_top/post_route_r12.tcl flow/cae_top/lane_arrival.tcl)
	rm -f $(R13_RESULTS)/5_2_* $(R13_RESULTS)/5_3_* $(R13_RESULTS)/5_route.* $(R13_RESULTS)/6_*
	$(call flow,$(R13_TOP_CONFIG),$(R13_TOP_FLOW),$(R13_RESULTS),$(R13_NETLIST),constraints/cae_top.func.sdc,route)

$(R13_RESULTS)/6_final.gds: $(R13_RESULTS)/5_route.odb $(R13_LANE_RESULTS)/6_final.gds
	rm -f $(R13_RESULTS)/6_*
	$(call flow,$(R13_TOP_CONFIG),$(R13_TOP_FLOW),$(R13_RESULTS),$(R13_NETLIST),constraints/cae_top.func.sdc,finish)

R13_SPEF := $(foreach corner,slow typ fast,$(R13_RESULTS)/cae_top_$(corner).spef)

$(R13_SPEF) &: $(R13_RESULTS)/6_final.gds $(call content,r13_spef,flow/write_spef.tcl)
	$(call flow_script,$(R13_TOP_CONFIG),$(R13_TOP_FLOW),$(CURDIR)/flow/write_spef.tcl,spef)

$(R13_RESULTS)/cae_top_timing.v: $(R13_RESULTS)/6_final.gds $(call content,r13_netlist,flow/write_netlist.tcl)
	$(call flow_script,$(R13_TOP_CONFIG),$(R13_TOP_FLOW),$(CURDIR)/flow/write_netlist.tcl,netlist)

.PHONY: r13-synth r13-floorplan r13-place r13-cts r13-grt r13-route r13-final r13-views r13-flat-timing
r13-synth: $(R13_NETLIST)
r13-floorplan: $(R13_RESULTS)/2_floorplan.odb
r13-place: $(R13_RESULTS)/3_place.odb
	scripts/check_flow_reports $(R13_REPORTS) $(R13_TOP_FLOW)/logs/ihp-sg13g2/cae_top/base constraints/cae_top.func.sdc
r13-cts: $(R13_RESULTS)/4_cts.odb
r13-grt: $(R13_RESULTS)/5_1_grt.odb
r13-route: $(R13_RESULTS)/5_route.odb
r13-final: $(R13_RESULTS)/6_final.gds
r13-views: $(R13_SPEF) $(R13_RESULTS)/cae_top_timing.v

# Pictures of release 1.3's routed lane and top, and of the top's clock wiring alone
r13-picture: $(R13_LANE_RESULTS)/6_final.gds $(R13_RESULTS)/6_final.gds
	DEF_FILE=$(R13_LANE_RESULTS)/6_final.def PNG_FILE=$(R13)/lane_final.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit -threads $(THREADS) scripts/save_picture.tcl \
	    > $(R13)/lane_picture.log 2>&1 || { tail $(R13)/lane_picture.log; exit 1; }
	DEF_FILE=$(R13_RESULTS)/6_final.def PNG_FILE=$(R13)/top_final.png EXTRA_LEFS=$(R13_LANE_RESULTS)/cae_lane.lef \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(THREADS) scripts/save_picture.tcl \
	    > $(R13)/top_picture.log 2>&1 || { tail $(R13)/top_picture.log; exit 1; }
	DEF_FILE=$(R13_RESULTS)/6_final.def PNG_FILE=$(CURDIR)/$(R13)/top_clock.png EXTRA_LEFS=$(R13_LANE_RESULTS)/cae_lane.lef \
	    QT_QPA_PLATFORM=offscreen openroad -exit scripts/save_clock_picture.tcl \
	    > $(R13)/top_clock_picture.log 2>&1 && test -s $(R13)/top_clock.png \
	    || { tail $(R13)/top_clock_picture.log; exit 1; }

.PHONY: r13-picture

# The kit's extra DRC rules on release 1.3's top, once, in a run of its own
r13-extra-rules: $(R13_RESULTS)/6_final.gds $(ECO_SRC)/applied
	signoff run signoff/cae_top_140mhz_extra_rules.toml --only drc --out $(BUILD)/signoff-r13-extra-rules

# Flat timing of the 140 MHz grade over both levels
r13-flat-timing: export CORE_PERIOD := $(R13_PERIOD)
r13-flat-timing: $(R13_LANE_SPEF) $(R13_SPEF) $(R13_LANE_RESULTS)/cae_lane_timing.v $(R13_RESULTS)/cae_top_timing.v
	$(call flat_timing,$(R13)/flat,$(R13_RESULTS),$(R13_LANE_RESULTS))

# Our own checks on release 1.3's levels, on the patched RTL
R13_CHECKS := $(R13)/checks

r13-own-checks: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory own-checks CHECKS=$(R13_CHECKS) TOP_RESULTS=$(R13_RESULTS) \
	    LANE_RESULTS=$(R13_LANE_RESULTS) TOP_SIGNOFF_REPORT=build/signoff/cae_top_140mhz/report.json \
	    LANE_SIGNOFF_REPORT=build/signoff/cae_lane_140mhz/report.json \
	    CHECK_RTL="$(addprefix $(ECO_SRC)/,$(sort $(LANE_RTL) $(TOP_RTL)))" \
	    TOP_SYNTH_NETLIST=$(R13_NETLIST) LANE_SYNTH_NETLIST=$(R13_LANE_SYNTH)/cae_lane.v \
	    PIN_ORDER_DIR=$(R13_CHECKS)/pins

.PHONY: r13-own-checks r13-release-targets

# Release 1.3's targets that the sign-off does not give: hold cells under 1,000, flat setup met
# at the slow corner, flat hold of at least 0.10 ns and the strips' routing use
r13-release-targets: r13-flat-timing
	TARGETS_KEY=r13-targets SETUP_FLOOR=0.00 scripts/check_release_targets $(R13_RESULTS) \
	    $(R13_LANE_RESULTS)/cae_lane.lef $(R13)/flat

# Release 1.3's RTL and testbench are release 1.1's, so CI adds only the early sign-off of both
# levels of the 140 MHz grade on their netlists synthesized at 7.14 ns
early-r13: $(R13_LANE_SYNTH)/cae_lane.v $(R13_NETLIST)
	signoff run signoff/cae_lane_140mhz.toml --early $(R13_LANE_SYNTH)/cae_lane.v --out $(BUILD)/signoff-early-cae_lane_140mhz
	signoff run signoff/cae_top_140mhz.toml --early $(R13_NETLIST) --out $(BUILD)/signoff-early-cae_top_140mhz

.PHONY: early-r13

# Lane budgets and the port registers' window on flat timing of the 140 MHz grade, both corners
include scripts/budgets.mk

r13-budget-checks: $(R13_LANE_SPEF) $(R13_SPEF) $(R13_LANE_RESULTS)/cae_lane_timing.v $(R13_RESULTS)/cae_top_timing.v
	$(call budget_checks,$(R13)/budgets,$(R13_LANE_RESULTS),$(R13_RESULTS),$(R13_LANE_SDC),$(R13_PERIOD))

.PHONY: r13-budget-checks

# Release 1.4: release 1.3's function and grade with spare cells in both levels. The lane is laid
# out again from release 1.3's synthesized lane with spare clusters, its output registers clocked
# after its mean and the run banks' offset centred; the top is laid out again on it.
R14 := $(BUILD)/r14

R14_LANE_CONFIG  := $(CURDIR)/flow/cae_lane/config_r14.mk
R14_LANE_FLOW    := $(CURDIR)/$(R14)/lane/flow
R14_LANE_RESULTS := $(R14_LANE_FLOW)/results/ihp-sg13g2/cae_lane/base
R14_LANE_REPORTS := $(R14_LANE_FLOW)/reports/ihp-sg13g2/cae_lane/base
R14_LANE_NETLIST := $(R13_LANE_SYNTH)/cae_lane.v
R14_LANE_SDC     := constraints/cae_lane_r14.func.sdc
R14_LANE_FLOW_FILES := $(R13_LANE_FLOW_FILES) $(R14_LANE_SDC) flow/cae_lane/config_r14.mk flow/cae_lane/post_gpl_r14.tcl flow/spares.tcl

$(R14_LANE_RESULTS)/2_floorplan.odb: $(R14_LANE_NETLIST) $(call content,r14_lane_flow,$(R14_LANE_FLOW_FILES))
	rm -rf $(R14_LANE_FLOW)
	$(call flow,$(R14_LANE_CONFIG),$(R14_LANE_FLOW),$(R14_LANE_RESULTS),$(R14_LANE_NETLIST),$(R14_LANE_SDC),floorplan)

$(R14_LANE_RESULTS)/3_place.odb: $(R14_LANE_RESULTS)/2_floorplan.odb
	rm -f $(R14_LANE_RESULTS)/[3456]_*
	$(call flow,$(R14_LANE_CONFIG),$(R14_LANE_FLOW),$(R14_LANE_RESULTS),$(R14_LANE_NETLIST),$(R14_LANE_SDC),place)

$(R14_LANE_RESULTS)/4_cts.odb: $(R14_LANE_RESULTS)/3_place.odb $(call content,r14_lane_cts,flow/cts_repair.tcl \
    flow/cae_lane/sram_clock_detach.tcl flow/cae_lane/sram_clock.tcl flow/cae_lane/post_cts_r14.tcl flow/cae_lane/port_clock_delay.tcl)
	rm -f $(R14_LANE_RESULTS)/[456]_*
	$(call flow,$(R14_LANE_CONFIG),$(R14_LANE_FLOW),$(R14_LANE_RESULTS),$(R14_LANE_NETLIST),$(R14_LANE_SDC),cts)

$(R14_LANE_RESULTS)/5_1_grt.odb: $(R14_LANE_RESULTS)/4_cts.odb $(call content,r14_lane_grt,flow/antenna_repair.tcl flow/fastroute.tcl)
	rm -f $(R14_LANE_RESULTS)/5_* $(R14_LANE_RESULTS)/6_*
	$(call flow,$(R14_LANE_CONFIG),$(R14_LANE_FLOW),$(R14_LANE_RESULTS),$(R14_LANE_NETLIST),$(R14_LANE_SDC),grt)

$(R14_LANE_RESULTS)/5_route.odb: $(R14_LANE_RESULTS)/5_1_grt.odb $(call content,r14_lane_route,flow/cae_lane/post_route_r14.tcl)
	rm -f $(R14_LANE_RESULTS)/5_2_* $(R14_LANE_RESULTS)/5_3_* $(R14_LANE_RESULTS)/5_route.* $(R14_LANE_RESULTS)/6_*
	$(call flow,$(R14_LANE_CONFIG),$(R14_LANE_FLOW),$(R14_LANE_RESULTS),$(R14_LANE_NETLIST),$(R14_LANE_SDC),route)

$(R14_LANE_RESULTS)/6_final.gds: $(R14_LANE_RESULTS)/5_route.odb
	rm -f $(R14_LANE_RESULTS)/6_*
	$(call flow,$(R14_LANE_CONFIG),$(R14_LANE_FLOW),$(R14_LANE_RESULTS),$(R14_LANE_NETLIST),$(R14_LANE_SDC),finish)

R14_LANE_SPEF  := $(foreach corner,slow typ fast,$(R14_LANE_RESULTS)/cae_lane_$(corner).spef)
R14_LANE_VIEWS := $(R14_LANE_RESULTS)/cae_lane.lef $(foreach corner,slow typ fast,$(R14_LANE_RESULTS)/cae_lane_$(corner).lib)

$(R14_LANE_SPEF) &: $(R14_LANE_RESULTS)/6_final.gds $(call content,r14_lane_spef,flow/write_spef.tcl)
	$(call flow_script,$(R14_LANE_CONFIG),$(R14_LANE_FLOW),$(CURDIR)/flow/write_spef.tcl,spef)

$(R14_LANE_VIEWS) &: $(R14_LANE_SPEF) $(call content,r14_lane_views,flow/write_views.tcl)
	$(call flow_script,$(R14_LANE_CONFIG),$(R14_LANE_FLOW),$(CURDIR)/flow/write_views.tcl,views_slow CORNERS=slow VIEW_STAGE=6_final)
	$(call flow_script,$(R14_LANE_CONFIG),$(R14_LANE_FLOW),$(CURDIR)/flow/write_views.tcl,views_typ CORNERS=typ VIEW_STAGE=6_final)
	$(call flow_script,$(R14_LANE_CONFIG),$(R14_LANE_FLOW),$(CURDIR)/flow/write_views.tcl,views_fast CORNERS=fast VIEW_STAGE=6_final)

$(R14_LANE_RESULTS)/cae_lane_timing.v: $(R14_LANE_RESULTS)/6_final.gds $(call content,r14_lane_netlist,flow/write_netlist.tcl)
	$(call flow_script,$(R14_LANE_CONFIG),$(R14_LANE_FLOW),$(CURDIR)/flow/write_netlist.tcl,netlist)

.PHONY: r14-lane-place r14-lane-cts r14-lane-grt r14-lane-route r14-lane-final r14-lane-views r14-sram-clock hold-causes
r14-lane-place: $(R14_LANE_RESULTS)/3_place.odb
r14-lane-cts: $(R14_LANE_RESULTS)/4_cts.odb
r14-lane-grt: $(R14_LANE_RESULTS)/5_1_grt.odb
r14-lane-route: $(R14_LANE_RESULTS)/5_route.odb
r14-lane-final: $(R14_LANE_RESULTS)/6_final.gds
r14-lane-views: $(R14_LANE_VIEWS) $(R14_LANE_SPEF) $(R14_LANE_RESULTS)/cae_lane_timing.v

# Memory clock offsets of a saved stage of release 1.4's lane (R14_STAGE) at both corners
R14_STAGE ?= 5_1_grt

r14-sram-clock:
	$(MAKE) --no-print-directory r13-sram-clock R13_LANE_CONFIG=$(R14_LANE_CONFIG) R13_LANE_FLOW=$(R14_LANE_FLOW) R13_STAGE=$(R14_STAGE)

# Hold cells of a routed lane by endpoint group, cause and the stage that placed them, at the fast
# corner (HOLD_LANE: r13 or r14)
HOLD_LANE ?= r14
HOLD_LANE_CONFIG = $(if $(filter r13,$(HOLD_LANE)),$(R13_LANE_CONFIG),$(R14_LANE_CONFIG))
HOLD_LANE_FLOW   = $(if $(filter r13,$(HOLD_LANE)),$(R13_LANE_FLOW),$(R14_LANE_FLOW))
HOLD_CAUSES      = $(BUILD)/hold-causes-$(HOLD_LANE)

hold-causes:
	mkdir -p $(HOLD_CAUSES)
	$(call flow_script,$(HOLD_LANE_CONFIG),$(HOLD_LANE_FLOW),$(CURDIR)/scripts/hold_causes.tcl,hold_list_cts HOLD_LIST_STAGE=4_cts)
	grep '^HOLDNAME' $(HOLD_LANE_FLOW)/hold_list_cts.log > $(HOLD_CAUSES)/cts.txt || true
	$(call flow_script,$(HOLD_LANE_CONFIG),$(HOLD_LANE_FLOW),$(CURDIR)/scripts/hold_causes.tcl,hold_list_grt HOLD_LIST_STAGE=5_1_grt)
	grep '^HOLDNAME' $(HOLD_LANE_FLOW)/hold_list_grt.log > $(HOLD_CAUSES)/grt.txt || true
	$(call flow_script,$(HOLD_LANE_CONFIG),$(HOLD_LANE_FLOW),$(CURDIR)/scripts/hold_causes.tcl,hold_causes \
	    HOLD_CTS_LIST=$(CURDIR)/$(HOLD_CAUSES)/cts.txt HOLD_GRT_LIST=$(CURDIR)/$(HOLD_CAUSES)/grt.txt VERBOSE=1)
	grep -E '^HOLD(CELL|GROUP|CAUSE|ROW|TOTAL)' $(HOLD_LANE_FLOW)/hold_causes.log > $(HOLD_CAUSES)/causes.txt
	grep -E '^HOLD(GROUP|CAUSE|TOTAL)' $(HOLD_CAUSES)/causes.txt
	grep -q '^HOLDTOTAL' $(HOLD_CAUSES)/causes.txt

# Top of release 1.4, on release 1.4's lane, from release 1.3's synthesized top
R14_TOP_CONFIG  := $(CURDIR)/flow/cae_top/config_r14.mk
R14_TOP_FLOW    := $(CURDIR)/$(R14)/top/flow
R14_RESULTS     := $(R14_TOP_FLOW)/results/ihp-sg13g2/cae_top/base
R14_REPORTS     := $(R14_TOP_FLOW)/reports/ihp-sg13g2/cae_top/base
R14_NETLIST     := $(R13_NETLIST)
R14_TOP_FLOW_FILES := $(R13_TOP_FLOW_FILES) flow/cae_top/config_r14.mk flow/cae_top/post_gpl_r14.tcl flow/spares.tcl

$(R14_RESULTS)/2_floorplan.odb: $(R14_NETLIST) $(R14_LANE_VIEWS) $(R12_PINS_FROM) $(call content,r14_top_flow,$(R14_TOP_FLOW_FILES))
	rm -rf $(R14_TOP_FLOW)
	$(call flow,$(R14_TOP_CONFIG),$(R14_TOP_FLOW),$(R14_RESULTS),$(R14_NETLIST),constraints/cae_top.func.sdc,floorplan)

$(R14_RESULTS)/3_place.odb: $(R14_RESULTS)/2_floorplan.odb
	rm -f $(R14_RESULTS)/[3456]_*
	$(call flow,$(R14_TOP_CONFIG),$(R14_TOP_FLOW),$(R14_RESULTS),$(R14_NETLIST),constraints/cae_top.func.sdc,place)

$(R14_RESULTS)/4_cts.odb: $(R14_RESULTS)/3_place.odb $(call content,r14_cts,flow/cts_repair.tcl flow/cae_top/clock_trunk.tcl \
    flow/cae_top/clock_ahead.tcl flow/cae_top/clock_fanout.tcl flow/cae_top/lane_arrival.tcl flow/cae_top/post_cts_r12.tcl \
    flow/cae_top/post_cts_r14.tcl)
	rm -f $(R14_RESULTS)/[456]_*
	$(call flow,$(R14_TOP_CONFIG),$(R14_TOP_FLOW),$(R14_RESULTS),$(R14_NETLIST),constraints/cae_top.func.sdc,cts)

$(R14_RESULTS)/5_1_grt.odb: $(R14_RESULTS)/4_cts.odb \
    $(call content,r14_grt,flow/cae_top/lane_antennas.tcl flow/cae_top/post_grt.tcl flow/cae_top/post_grt_r12.tcl \
    flow/cae_top/clock_offsets.tcl flow/cae_top/lane_arrival.tcl flow/cae_top/lane_outputs.tcl flow/antenna_repair.tcl flow/fastroute.tcl)
	rm -f $(R14_RESULTS)/5_* $(R14_RESULTS)/6_*
	$(call flow,$(R14_TOP_CONFIG),$(R14_TOP_FLOW),$(R14_RESULTS),$(R14_NETLIST),constraints/cae_top.func.sdc,grt)

$(R14_RESULTS)/5_route.odb: $(R14_RESULTS)/5_1_grt.odb $(call content,r14_route,flow/cae_top/post_route_r12.tcl flow/cae_top/lane_arrival.tcl)
	rm -f $(R14_RESULTS)/5_2_* $(R14_RESULTS)/5_3_* $(R14_RESULTS)/5_route.* $(R14_RESULTS)/6_*
	$(call flow,$(R14_TOP_CONFIG),$(R14_TOP_FLOW),$(R14_RESULTS),$(R14_NETLIST),constraints/cae_top.func.sdc,route)

$(R14_RESULTS)/6_final.gds: $(R14_RESULTS)/5_route.odb $(R14_LANE_RESULTS)/6_final.gds
	rm -f $(R14_RESULTS)/6_*
	$(call flow,$(R14_TOP_CONFIG),$(R14_TOP_FLOW),$(R14_RESULTS),$(R14_NETLIST),constraints/cae_top.func.sdc,finish)

R14_SPEF := $(foreach corner,slow typ fast,$(R14_RESULTS)/cae_top_$(corner).spef)

$(R14_SPEF) &: $(R14_RESULTS)/6_final.gds $(call content,r14_spef,flow/write_spef.tcl)
	$(call flow_script,$(R14_TOP_CONFIG),$(R14_TOP_FLOW),$(CURDIR)/flow/write_spef.tcl,spef)

$(R14_RESULTS)/cae_top_timing.v: $(R14_RESULTS)/6_final.gds $(call content,r14_netlist,flow/write_netlist.tcl)
	$(call flow_script,$(R14_TOP_CONFIG),$(R14_TOP_FLOW),$(CURDIR)/flow/write_netlist.tcl,netlist)

.PHONY: r14-place r14-cts r14-grt r14-route r14-final r14-views r14-flat-timing r14-budget-checks
r14-place: $(R14_RESULTS)/3_place.odb
r14-cts: $(R14_RESULTS)/4_cts.odb
r14-grt: $(R14_RESULTS)/5_1_grt.odb
r14-route: $(R14_RESULTS)/5_route.odb
r14-final: $(R14_RESULTS)/6_final.gds
r14-views: $(R14_SPEF) $(R14_RESULTS)/cae_top_timing.v

# Flat timing of release 1.4 over both levels, and the lane budgets and port registers' window
r14-flat-timing: export CORE_PERIOD := $(R13_PERIOD)
r14-flat-timing: $(R14_LANE_SPEF) $(R14_SPEF) $(R14_LANE_RESULTS)/cae_lane_timing.v $(R14_RESULTS)/cae_top_timing.v
	$(call flat_timing,$(R14)/flat,$(R14_RESULTS),$(R14_LANE_RESULTS))

r14-budget-checks: $(R14_LANE_SPEF) $(R14_SPEF) $(R14_LANE_RESULTS)/cae_lane_timing.v $(R14_RESULTS)/cae_top_timing.v
	$(call budget_checks,$(R14)/budgets,$(R14_LANE_RESULTS),$(R14_RESULTS),$(R14_LANE_SDC),$(R13_PERIOD))

# Spare cells of release 1.4's routed levels: count by kind, share of placed cells, the distance
# rule and the ties, with the spare list for the hand-off, and the check's fault inputs (a lane
# without one cluster fails the count, a top without a west strip cluster the distance rule)
include scripts/spares.mk

R14_SPARES := $(R14)/spares

.PHONY: r14-spares r14-spares-fault
r14-spares: $(R14_LANE_RESULTS)/6_final.gds $(R14_RESULTS)/6_final.gds
	$(call spare_check,$(R14_SPARES),lane,$(R14_LANE_RESULTS)/6_final.def,24)
	$(call spare_check,$(R14_SPARES),top,$(R14_RESULTS)/6_final.def,37)

r14-spares-fault: | $(R14_LANE_RESULTS)/6_final.def $(R14_RESULTS)/6_final.def
	$(call spare_fault,$(R14_SPARES)/faults,lane,$(R14_LANE_RESULTS)/6_final.def,24,07,^SPARES FAIL count 23 complete clusters)
	$(call spare_fault,$(R14_SPARES)/faults,top,$(R14_RESULTS)/6_final.def,37,02,^SPARES FAIL distance .* limit 300 um)

# Metal-only rehearsals on copies of release 1.4's routed levels: a spare inverter pair put into
# one live net with metal and via edits alone, then the variant's report and GDS. Each is signed
# off by a configuration of its own whose [frozen] table holds every cell, the base layers, the
# pins and the outline to the release.
include scripts/rehearsal.mk

R14_LANE_REHEARSAL := $(R14_LANE_FLOW)/results/ihp-sg13g2/cae_lane/rehearsal
R14_TOP_REHEARSAL  := $(R14_TOP_FLOW)/results/ihp-sg13g2/cae_top/rehearsal

# The live nets: a lookahead FIFO entry's output in the lane, with 3.6 ns of setup at the slow
# corner, beside cluster 7; at the top, a ring node staging register's output in the ring_clk
# domain (25 ns), beside cluster 12 in the north band
R14_LANE_REHEARSAL_NET     := u_fifo.gen_entry\[36\].entry\[20\]
R14_LANE_REHEARSAL_CLUSTER := spare_c07
R14_TOP_REHEARSAL_NET      := u_ring.g_staging\[14\].value\[1\]
R14_TOP_REHEARSAL_CLUSTER  := spare_c12

$(R14_LANE_REHEARSAL)/6_final.gds: $(R14_LANE_RESULTS)/6_final.gds $(call content,r14_lane_rehearsal,flow/rehearsal.tcl scripts/rehearsal.mk)
	$(call rehearsal,$(R14_LANE_CONFIG),$(R14_LANE_FLOW),$(R14_LANE_REHEARSAL),$(R14_LANE_RESULTS),$(R14_LANE_NETLIST),$(R14_LANE_SDC),$(R14_LANE_REHEARSAL_NET),$(R14_LANE_REHEARSAL_CLUSTER))

$(R14_TOP_REHEARSAL)/6_final.gds: $(R14_RESULTS)/6_final.gds $(call content,r14_top_rehearsal,flow/rehearsal.tcl scripts/rehearsal.mk)
	$(call rehearsal,$(R14_TOP_CONFIG),$(R14_TOP_FLOW),$(R14_TOP_REHEARSAL),$(R14_RESULTS),$(R14_NETLIST),constraints/cae_top.func.sdc,$(R14_TOP_REHEARSAL_NET),$(R14_TOP_REHEARSAL_CLUSTER))

.PHONY: r14-rehearsal-lane r14-rehearsal-top
r14-rehearsal-lane: $(R14_LANE_REHEARSAL)/6_final.gds
r14-rehearsal-top: $(R14_TOP_REHEARSAL)/6_final.gds

# Our own checks on release 1.4's levels, on the patched RTL. The spare registers stay off every
# scan chain.
R14_CHECKS := $(R14)/checks

r14-own-checks: $(ECO_SRC)/applied
	SCAN_OFF_CHAIN='spare_*' $(MAKE) --no-print-directory own-checks CHECKS=$(R14_CHECKS) TOP_RESULTS=$(R14_RESULTS) \
	    LANE_RESULTS=$(R14_LANE_RESULTS) TOP_SIGNOFF_REPORT=build/signoff/cae_top_r14/report.json \
	    LANE_SIGNOFF_REPORT=build/signoff/cae_lane_r14/report.json \
	    CHECK_RTL="$(addprefix $(ECO_SRC)/,$(sort $(LANE_RTL) $(TOP_RTL)))" \
	    TOP_SYNTH_NETLIST=$(R14_NETLIST) LANE_SYNTH_NETLIST=$(R14_LANE_NETLIST) \
	    PIN_ORDER_DIR=$(R14_CHECKS)/pins

# Release 1.4's targets that the sign-off does not give: hold cells under 300 in the lane and
# under 1,000 at the top, flat setup met at the slow corner, flat hold of at least 0.10 ns and the
# strips' routing use. The fault input is release 1.3's lane, with 551 hold cells.
r14-release-targets: r14-flat-timing
	TARGETS_KEY=r14-targets SETUP_FLOOR=0.00 LANE_DEF=$(R14_LANE_RESULTS)/6_final.def LANE_HOLD_LIMIT=300 \
	    scripts/check_release_targets $(R14_RESULTS) $(R14_LANE_RESULTS)/cae_lane.lef $(R14)/flat

r14-release-targets-fault: | $(R13_LANE_RESULTS)/6_final.def
	mkdir -p $(R14)/faults
	! TARGETS_KEY=r14-targets SETUP_FLOOR=0.00 LANE_DEF=$(R13_LANE_RESULTS)/6_final.def LANE_HOLD_LIMIT=300 \
	    scripts/check_release_targets $(R14_RESULTS) $(R14_LANE_RESULTS)/cae_lane.lef $(R14)/flat \
	    > $(R14)/faults/release_targets.log 2>&1
	grep '^FAIL lane hold cells: 551, not under 300$$' $(R14)/faults/release_targets.log

# The scan trace without the spare registers named must fail on them
r14-scan-off-chain-fault: | $(R14_LANE_RESULTS)/6_final.gds
	mkdir -p $(R14)/faults/scan
	$(MAKE) --no-print-directory $(R14_CHECKS)/cells/netlist_cells.v CHECKS=$(R14_CHECKS)
	! env -u SCAN_OFF_CHAIN SCAN_SYNC_FIRST_STAGES='*stage1*' scripts/scan_shift $(R14)/faults/scan \
	    $(R14_CHECKS)/cells/netlist_cells.v "0:clk 1:clk" $(R14_LANE_RESULTS)/6_final.v > $(R14)/faults/scan/chains.txt
	grep '^FAIL clk: 2620 flops, 2596 of them on its chains$$' $(R14)/faults/scan/chains.txt

# The fault inputs of release 1.4's own checks
r14-own-faults: r14-spares-fault r14-release-targets-fault r14-scan-off-chain-fault

# Release 1.4's RTL and testbench are release 1.1's, so CI adds only the early sign-off of both
# levels on their synthesized netlists, which are release 1.3's
early-r14: $(R14_LANE_NETLIST) $(R14_NETLIST)
	signoff run signoff/cae_lane_r14.toml --early $(R14_LANE_NETLIST) --out $(BUILD)/signoff-early-cae_lane_r14
	signoff run signoff/cae_top_r14.toml --early $(R14_NETLIST) --out $(BUILD)/signoff-early-cae_top_r14

# The kit's extra DRC rules on release 1.4's top, once, in a run of its own
r14-extra-rules: $(R14_RESULTS)/6_final.gds $(ECO_SRC)/applied
	signoff run signoff/cae_top_r14_extra_rules.toml --only drc --out $(BUILD)/signoff-r14-extra-rules

# Pictures of release 1.4's routed lane and top, and of each with its spare clusters highlighted,
# reduced in size for the run records
r14-picture: $(R14_LANE_RESULTS)/6_final.gds $(R14_RESULTS)/6_final.gds
	DEF_FILE=$(R14_LANE_RESULTS)/6_final.def PNG_FILE=$(R14)/lane_final.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit -threads $(THREADS) scripts/save_picture.tcl \
	    > $(R14)/lane_picture.log 2>&1 || { tail $(R14)/lane_picture.log; exit 1; }
	DEF_FILE=$(R14_RESULTS)/6_final.def PNG_FILE=$(R14)/top_final.png EXTRA_LEFS=$(R14_LANE_RESULTS)/cae_lane.lef \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(THREADS) scripts/save_picture.tcl \
	    > $(R14)/top_picture.log 2>&1 || { tail $(R14)/top_picture.log; exit 1; }
	DEF_FILE=$(R14_LANE_RESULTS)/6_final.def PNG_FILE=$(CURDIR)/$(R14)/lane_spares.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui scripts/save_spare_picture.tcl > $(R14)/lane_spares_picture.log 2>&1 && test -s $(R14)/lane_spares.png \
	    || { tail $(R14)/lane_spares_picture.log; exit 1; }
	DEF_FILE=$(R14_RESULTS)/6_final.def PNG_FILE=$(CURDIR)/$(R14)/top_spares.png EXTRA_LEFS=$(R14_LANE_RESULTS)/cae_lane.lef \
	    QT_QPA_PLATFORM=offscreen openroad -gui scripts/save_spare_picture.tcl > $(R14)/top_spares_picture.log 2>&1 \
	    && test -s $(R14)/top_spares.png || { tail $(R14)/top_spares_picture.log; exit 1; }
	convert $(R14)/lane_spares.png -resize 600x -colors 64 $(R14)/021-lane-spares.png
	convert $(R14)/top_spares.png -resize 400x -colors 64 $(R14)/022-top-spares.png

.PHONY: r14-own-checks r14-release-targets r14-release-targets-fault r14-scan-off-chain-fault r14-own-faults early-r14 r14-extra-rules r14-picture

check-own-faults: r14-own-faults

# Sign-off of release 1.4's rehearsals, each after the level that it starts from
r14-rehearsal-signoff: $(R14_LANE_REHEARSAL)/6_final.gds $(R14_TOP_REHEARSAL)/6_final.gds
	signoff run signoff/cae_lane_r14_rehearsal.toml
	signoff run signoff/cae_top_r14_rehearsal.toml

.PHONY: r14-rehearsal-signoff

include scripts/r15.mk
include scripts/r16.mk
include tests/r16.mk
include scripts/handoff.mk
include scripts/1k.mk
