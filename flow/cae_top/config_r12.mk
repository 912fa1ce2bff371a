# Top level of release 1.2: release 1.0's floorplan, grid, pins and trunk, laid out again on the
# patched RTL, with the strip taps clocked early or late on purpose in place of the lanes' delay
# chain and the hold cells at the ports and stations

include $(PROJECT_DIR)/flow/cae_top/config.mk

# Pins of release 1.0, from its placed top
export RELEASE_PINS = $(PROJECT_DIR)/build/cae_top/flow/results/ihp-sg13g2/cae_top/base/3_2_place_iop.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_DIR)/pins_r12.tcl

# Placement
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/post_place_r12.tcl

# Clock tree
# Smaller cells drive the sink clusters. The top's clusters span a few tens of microns in the
# strips, so a size 2 or 4 keeps the clock pins under 0.18 ns at the slow corner for a fraction
# of the power of the lane's sizes 8 and 16.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
    -distance_between_buffers 450 -max_skew 0.15 -no_inverters \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_buffer {sg13g2_buf_2 sg13g2_buf_4} -max_slew 0.18
export POST_CTS_TCL = $(TOP_DIR)/post_cts_r12.tcl


# Global route
# The flow's own repair after global routing is left out: the hook repairs once the strip taps are
# set on the global routes.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/post_grt_r12.tcl

# Detailed route
export POST_DETAIL_ROUTE_TCL = $(TOP_DIR)/post_route_r12.tcl
