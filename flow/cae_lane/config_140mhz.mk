# Lane partition of the 140 MHz grade: release 1.0's outline, SRAM row and grid, with its own
# constraints, pins and clock structure

include $(PROJECT_DIR)/flow/cae_lane/config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/cae_lane_140mhz.func.sdc

# Pins
# The write port and the sequencer's ports leave the west edge for the east one, so that the
# top's write spine and status levels run in the east strip.
export LANE_EAST_PINS = pix_out_* seq_*

# Clock tree
# The memories come off the register tree before it is built and get a branch of their own,
# clocked ahead of the registers. Smaller cells drive the sink clusters.
export PRE_CTS_TCL = $(LANE_DIR)/sram_clock_detach.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
    -distance_between_buffers 450 -max_skew 0.15 -no_inverters \
    -buf_list {sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_buffer {sg13g2_buf_4} -max_slew 0.18
export POST_CTS_TCL = $(LANE_DIR)/post_cts_140mhz.tcl

# Detailed route
export POST_DETAIL_ROUTE_TCL = $(LANE_DIR)/post_route_140mhz.tcl
