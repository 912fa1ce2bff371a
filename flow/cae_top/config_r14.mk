# Top level of release 1.4: release 1.3's top with spare cells, on the lane of release 1.4

include $(PROJECT_DIR)/flow/cae_top/config_140mhz.mk
LANE_RESULTS = $(PROJECT_DIR)/build/r14/lane/flow/results/ihp-sg13g2/cae_lane/base

# Spare cells
# 37 clusters in the top's own rows: 6 in each of the west and east strips, 420 um apart, and 5 in
# each of the north and south bands and of the three channels between lanes, 350 um apart. The
# two north clusters over the ring node, which lies in the north band between x = 200 and
# 1,000 um, take ring_clk. They are placed after the first global
# placement, once the scan chains are stitched, so that no chain takes a spare register.
SPARE_STRIP_Y   = 200 620 1040 1460 1880 2300
SPARE_BAND_X    = 250 600 950 1300 1650
SPARE_CHANNEL_Y = 619.9 1194.5 1769.0
export SPARE_POINTS = $(foreach y,$(SPARE_STRIP_Y),30,$(y),clk 1887,$(y),clk) \
    250,2393,ring_clk 600,2393,ring_clk 950,2393,clk 1300,2393,clk 1650,2393,clk \
    $(foreach x,$(SPARE_BAND_X),$(x),30,clk) \
    $(foreach y,$(SPARE_CHANNEL_Y),$(foreach x,$(SPARE_BAND_X),$(x),$(y),clk))
export SPARE_ROW_WIDTH = 20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/post_gpl_r14.tcl

# Clock tree
export POST_CTS_TCL = $(TOP_DIR)/post_cts_r14.tcl

# Global route
# The post-route repair undid its rounds on the crowded strips and left the west stations' port
# paths at 0.075 ns of flat hold, so the repair after global routing already holds every end to
# the post-route margin of 0.13 ns.
export HOLD_SLACK_MARGIN = 0.13

# Detailed route
export POST_ROUTE_ROUNDS = 6
