# Top of the 1K derivative, from its synthesized netlist to GDS and views, on the derivative's lane,
# with release 1.4's top scripts and settings of its own (flow/cae_top/config_1k.mk)
D1K_TOP_CONFIG := $(CURDIR)/flow/cae_top/config_1k.mk
D1K_TOP_FLOW   := $(CURDIR)/$(D1K)/top/flow
D1K_RESULTS    := $(D1K_TOP_FLOW)/results/ihp-sg13g2/cae_top/base
D1K_REPORTS    := $(D1K_TOP_FLOW)/reports/ihp-sg13g2/cae_top/base
D1K_TOP_FLOW_FILES := $(R14_TOP_FLOW_FILES) flow/cae_top/config_1k.mk flow/cae_top/post_place_1k.tcl flow/cae_top/lane_status_registers.tcl \
    flow/cae_top/pins_scaled.tcl

# $(call d1k_top_flow,TARGETS)
d1k_top_flow = $(call flow,$(D1K_TOP_CONFIG),$(D1K_TOP_FLOW),$(D1K_RESULTS),$(D1K_NETLIST),constraints/cae_top.func.sdc,$(1))

$(D1K_RESULTS)/2_floorplan.odb: $(D1K_NETLIST) $(D1K_LANE_VIEWS) $(R12_PINS_FROM) $(call content,1k_top_flow,$(D1K_TOP_FLOW_FILES))
	rm -rf $(D1K_TOP_FLOW)
	$(call d1k_top_flow,floorplan)

$(D1K_RESULTS)/3_place.odb: $(D1K_RESULTS)/2_floorplan.odb
	rm -f $(D1K_RESULTS)/[3456]_*
	$(call d1k_top_flow,place)

$(D1K_RESULTS)/4_cts.odb: $(D1K_RESULTS)/3_place.odb $(call content,1k_top_cts,flow/cts_repair.tcl flow/cae_top/clock_trunk.tcl \
    flow/cae_top/clock_ahead.tcl flow/cae_top/clock_fanout.tcl flow/cae_top/lane_arrival.tcl flow/cae_top/post_cts_r12.tcl \
    flow/cae_top/post_cts_r14.tcl)
	rm -f $(D1K_RESULTS)/[456]_*
	$(call d1k_top_flow,cts)

$(D1K_RESULTS)/5_1_grt.odb: $(D1K_RESULTS)/4_cts.odb \
    $(call content,1k_top_grt,flow/cae_top/lane_antennas.tcl flow/cae_top/post_grt.tcl flow/cae_top/post_grt_r12.tcl \
    flow/cae_top/clock_offsets.tcl flow/cae_top/lane_arrival.tcl flow/cae_top/lane_outputs.tcl flow/antenna_repair.tcl \
    flow/fastroute.tcl)
	rm -f $(D1K_RESULTS)/5_* $(D1K_RESULTS)/6_*
	$(call d1k_top_flow,grt)

$(D1K_RESULTS)/5_route.odb: $(D1K_RESULTS)/5_1_grt.odb $(call content,1k_top_route,flow/cae_top/post_route_1k.tcl \
    flow/cae_top/lane_arrival.tcl)
	rm -f $(D1K_RESULTS)/5_2_* $(D1K_RESULTS)/5_3_* $(D1K_RESULTS)/5_route.* $(D1K_RESULTS)/6_*
	$(call d1k_top_flow,route)

# The lanes' GDS is merged in here
$(D1K_RESULTS)/6_final.gds: $(D1K_RESULTS)/5_route.odb $(D1K_LANE_RESULTS)/6_final.gds
	rm -f $(D1K_RESULTS)/6_*
	$(call d1k_top_flow,finish)

# Parasitics per corner and the netlist for flat timing
D1K_SPEF := $(foreach corner,slow typ fast,$(D1K_RESULTS)/cae_top_$(corner).spef)

$(D1K_SPEF) &: $(D1K_RESULTS)/6_final.gds $(call content,1k_top_spef,flow/write_spef.tcl)
	$(call flow_script,$(D1K_TOP_CONFIG),$(D1K_TOP_FLOW),$(CURDIR)/flow/write_spef.tcl,spef)

$(D1K_RESULTS)/cae_top_timing.v: $(D1K_RESULTS)/6_final.gds $(call content,1k_top_netlist,flow/write_netlist.tcl)
	$(call flow_script,$(D1K_TOP_CONFIG),$(D1K_TOP_FLOW),$(CURDIR)/flow/write_netlist.tcl,netlist)

.PHONY: 1k-floorplan 1k-place 1k-cts 1k-grt 1k-route 1k-final 1k-views 1k-route-use 1k-picture
1k-floorplan: $(D1K_RESULTS)/2_floorplan.odb
1k-place: $(D1K_RESULTS)/3_place.odb
	scripts/check_flow_reports $(D1K_REPORTS) $(D1K_TOP_FLOW)/logs/ihp-sg13g2/cae_top/base constraints/cae_top.func.sdc
1k-cts: $(D1K_RESULTS)/4_cts.odb
1k-grt: $(D1K_RESULTS)/5_1_grt.odb
1k-route: $(D1K_RESULTS)/5_route.odb
1k-final: $(D1K_RESULTS)/6_final.gds
1k-views: $(D1K_SPEF) $(D1K_RESULTS)/cae_top_timing.v

# Global-route use by layer in the strips and channels of the routed top
1k-route-use: $(D1K_RESULTS)/6_final.gds
	scripts/strip_route_use $(D1K_RESULTS) $(D1K_LANE_RESULTS)/cae_lane.lef > $(D1K)/top/route_use.txt 2>&1; \
	    status=$$?; cat $(D1K)/top/route_use.txt; exit $$status

# Pictures of the routed top, and of its cells alone with the spare clusters highlighted
1k-picture: $(D1K_RESULTS)/6_final.gds
	DEF_FILE=$(D1K_RESULTS)/6_final.def PNG_FILE=$(D1K)/top/top_final.png EXTRA_LEFS=$(D1K_LANE_RESULTS)/cae_lane.lef \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(THREADS) scripts/save_picture.tcl \
	    > $(D1K)/top/top_picture.log 2>&1 || { tail $(D1K)/top/top_picture.log; exit 1; }
	DEF_FILE=$(D1K_RESULTS)/6_final.def PNG_FILE=$(CURDIR)/$(D1K)/top/top_spares.png EXTRA_LEFS=$(D1K_LANE_RESULTS)/cae_lane.lef \
	    QT_QPA_PLATFORM=offscreen openroad -gui scripts/save_spare_picture.tcl > $(D1K)/top/top_spares_picture.log 2>&1 \
	    && test -s $(D1K)/top/top_spares.png || { tail $(D1K)/top/top_spares_picture.log; exit 1; }

