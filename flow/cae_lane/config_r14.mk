# Lane partition of release 1.4: release 1.3's lane with spare cells, its output registers
# clocked after the mean and the run banks' offset centred

include $(PROJECT_DIR)/flow/cae_lane/config_140mhz.mk

# Spare cells
# 24 clusters in 4 rows and 6 columns over the logic band (full rows from y = 208 um), placed after the first global
# placement, once the scan chains are stitched, so that no chain takes a spare register.
SPARE_ROWS    = 245 325 405 485
SPARE_COLUMNS = 157 452 746 1041 1335 1630
export SPARE_POINTS = $(foreach y,$(SPARE_ROWS),$(foreach x,$(SPARE_COLUMNS),$(x),$(y),clk))
export SPARE_ROW_WIDTH = 20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_DIR)/post_gpl_r14.tcl

# Clock tree
export POST_CTS_TCL = $(LANE_DIR)/post_cts_r14.tcl
export PORT_CLOCK_DELAY_PORTS = pix_out_*
export PORT_CLOCK_LEAF_CELL = sg13g2_buf_2

# Detailed route
export POST_DETAIL_ROUTE_TCL = $(LANE_DIR)/post_route_r14.tcl

# Constraints
# The budgets are release 1.3's. The flow's repairs see every minimum given by corner eased by
# the first repair's hold margin, so that the ports are repaired to their budget, which already
# holds the flat margin, with the post-route repair's 0.02 ns over it as the only guard.
export SDC_FILE = $(PROJECT_DIR)/constraints/cae_lane_r14.func.sdc
export LANE_PORT_HOLD_CREDIT = 0.10
