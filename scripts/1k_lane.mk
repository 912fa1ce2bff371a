# Lane of the 1K derivative, from its synthesized netlist to GDS and views, with release 1.4's
# lane scripts and settings of its own (flow/cae_lane/config_1k.mk)
D1K_LANE_CONFIG  := $(CURDIR)/flow/cae_lane/config_1k.mk
D1K_LANE_FLOW    := $(CURDIR)/$(D1K)/lane/flow
D1K_LANE_RESULTS := $(D1K_LANE_FLOW)/results/ihp-sg13g2/cae_lane/base
D1K_LANE_REPORTS := $(D1K_LANE_FLOW)/reports/ihp-sg13g2/cae_lane/base
D1K_LANE_FLOW_FILES := $(R14_LANE_FLOW_FILES) $(D1K_LANE_SDC) flow/cae_lane/config_1k.mk

# $(call d1k_lane_flow,TARGETS)
d1k_lane_flow = $(call flow,$(D1K_LANE_CONFIG),$(D1K_LANE_FLOW),$(D1K_LANE_RESULTS),$(D1K_LANE_NETLIST),$(D1K_LANE_SDC),$(1))

$(D1K_LANE_RESULTS)/2_floorplan.odb: $(D1K_LANE_NETLIST) $(call content,1k_lane_flow,$(D1K_LANE_FLOW_FILES))
	rm -rf $(D1K_LANE_FLOW)
	$(call d1k_lane_flow,floorplan)

$(D1K_LANE_RESULTS)/3_place.odb: $(D1K_LANE_RESULTS)/2_floorplan.odb
	rm -f $(D1K_LANE_RESULTS)/[3456]_*
	$(call d1k_lane_flow,place)

$(D1K_LANE_RESULTS)/4_cts.odb: $(D1K_LANE_RESULTS)/3_place.odb $(call content,1k_lane_cts,flow/cts_repair.tcl \
    flow/cae_lane/sram_clock_detach.tcl flow/cae_lane/sram_clock.tcl flow/cae_lane/port_clock_delay.tcl \
    flow/cae_lane/pre_cts_1k.tcl flow/cae_lane/clock_gate_split.tcl flow/cae_lane/post_cts_1k.tcl \
    flow/cae_lane/register_tree_delay.tcl flow/cae_lane/input_clock_ahead.tcl)
	rm -f $(D1K_LANE_RESULTS)/[456]_*
	$(call d1k_lane_flow,cts)

$(D1K_LANE_RESULTS)/5_1_grt.odb: $(D1K_LANE_RESULTS)/4_cts.odb $(call content,1k_lane_grt,flow/antenna_repair.tcl flow/fastroute.tcl)
	rm -f $(D1K_LANE_RESULTS)/5_* $(D1K_LANE_RESULTS)/6_*
	$(call d1k_lane_flow,grt)

$(D1K_LANE_RESULTS)/5_route.odb: $(D1K_LANE_RESULTS)/5_1_grt.odb $(call content,1k_lane_route,flow/cae_lane/post_route_r14.tcl)
	rm -f $(D1K_LANE_RESULTS)/5_2_* $(D1K_LANE_RESULTS)/5_3_* $(D1K_LANE_RESULTS)/5_route.* $(D1K_LANE_RESULTS)/6_*
	$(call d1k_lane_flow,route)

$(D1K_LANE_RESULTS)/6_final.gds: $(D1K_LANE_RESULTS)/5_route.odb
	rm -f $(D1K_LANE_RESULTS)/6_*
	$(call d1k_lane_flow,finish)

# Parasitics per corner, then LEF and one Liberty file per corner, each corner in a session of
# its own, and the netlist for flat timing
D1K_LANE_SPEF  := $(foreach corner,slow typ fast,$(D1K_LANE_RESULTS)/cae_lane_$(corner).spef)
D1K_LANE_VIEWS := $(D1K_LANE_RESULTS)/cae_lane.lef $(foreach corner,slow typ fast,$(D1K_LANE_RESULTS)/cae_lane_$(corner).lib)

$(D1K_LANE_SPEF) &: $(D1K_LANE_RESULTS)/6_final.gds $(call content,1k_lane_spef,flow/write_spef.tcl)
	$(call flow_script,$(D1K_LANE_CONFIG),$(D1K_LANE_FLOW),$(CURDIR)/flow/write_spef.tcl,spef)

$(D1K_LANE_VIEWS) &: $(D1K_LANE_SPEF) $(call content,1k_lane_views,flow/write_views.tcl)
	$(call flow_script,$(D1K_LANE_CONFIG),$(D1K_LANE_FLOW),$(CURDIR)/flow/write_views.tcl,views_slow CORNERS=slow VIEW_STAGE=6_final)
	$(call flow_script,$(D1K_LANE_CONFIG),$(D1K_LANE_FLOW),$(CURDIR)/flow/write_views.tcl,views_typ CORNERS=typ VIEW_STAGE=6_final)
	$(call flow_script,$(D1K_LANE_CONFIG),$(D1K_LANE_FLOW),$(CURDIR)/flow/write_views.tcl,views_fast CORNERS=fast VIEW_STAGE=6_final)

$(D1K_LANE_RESULTS)/cae_lane_timing.v: $(D1K_LANE_RESULTS)/6_final.gds $(call content,1k_lane_netlist,flow/write_netlist.tcl)
	$(call flow_script,$(D1K_LANE_CONFIG),$(D1K_LANE_FLOW),$(CURDIR)/flow/write_netlist.tcl,netlist)

.PHONY: 1k-lane-floorplan 1k-lane-place 1k-lane-report 1k-lane-cts 1k-lane-grt 1k-lane-route 1k-lane-final \
        1k-lane-views 1k-lane-sram-clock 1k-lane-spares 1k-lane-picture
1k-lane-floorplan: $(D1K_LANE_RESULTS)/2_floorplan.odb
1k-lane-place: $(D1K_LANE_RESULTS)/3_place.odb
1k-lane-cts: $(D1K_LANE_RESULTS)/4_cts.odb
1k-lane-grt: $(D1K_LANE_RESULTS)/5_1_grt.odb
1k-lane-route: $(D1K_LANE_RESULTS)/5_route.odb
1k-lane-final: $(D1K_LANE_RESULTS)/6_final.gds
1k-lane-views: $(D1K_LANE_VIEWS) $(D1K_LANE_SPEF) $(D1K_LANE_RESULTS)/cae_lane_timing.v

# Timing by group, SRAM read paths and congestion of the placed lane
1k-lane-report: $(D1K_LANE_RESULTS)/3_place.odb
	$(call flow_script,$(D1K_LANE_CONFIG),$(D1K_LANE_FLOW),$(CURDIR)/flow/report_place.tcl,place_report)
	grep -q 'Final congestion report' $(D1K_LANE_FLOW)/place_report.log || { tail $(D1K_LANE_FLOW)/place_report.log; exit 1; }
	head -4 $(D1K_LANE_REPORTS)/place_timing.rpt

# Memory clock offsets and slacks of a saved stage (D1K_LANE_STAGE) at both corners
D1K_LANE_STAGE ?= 5_1_grt

1k-lane-sram-clock:
	$(MAKE) --no-print-directory r13-sram-clock R13_LANE_CONFIG=$(D1K_LANE_CONFIG) R13_LANE_FLOW=$(D1K_LANE_FLOW) \
	    R13_STAGE=$(D1K_LANE_STAGE)

# Spare cells of the routed lane: count, share of placed cells, distance to the registers, ties
1k-lane-spares: $(D1K_LANE_RESULTS)/6_final.gds
	$(call spare_check,$(D1K)/lane/spares,lane,$(D1K_LANE_RESULTS)/6_final.def,24)

# Pictures of the routed lane, and of its cells alone with the spare clusters highlighted
D1K_RUN_BANK_LEF := $(SRAM_DIR)/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef

1k-lane-picture: $(D1K_LANE_RESULTS)/6_final.gds
	DEF_FILE=$(D1K_LANE_RESULTS)/6_final.def PNG_FILE=$(D1K)/lane/lane_final.png EXTRA_LEFS=$(D1K_RUN_BANK_LEF) \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(THREADS) scripts/save_picture.tcl \
	    > $(D1K)/lane/lane_picture.log 2>&1 || { tail $(D1K)/lane/lane_picture.log; exit 1; }
	DEF_FILE=$(D1K_LANE_RESULTS)/6_final.def PNG_FILE=$(CURDIR)/$(D1K)/lane/lane_spares.png EXTRA_LEFS=$(D1K_RUN_BANK_LEF) \
	    QT_QPA_PLATFORM=offscreen openroad -gui scripts/save_spare_picture.tcl > $(D1K)/lane/lane_spares_picture.log 2>&1 \
	    && test -s $(D1K)/lane/lane_spares.png || { tail $(D1K)/lane/lane_spares_picture.log; exit 1; }
