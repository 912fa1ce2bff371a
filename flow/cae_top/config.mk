# Top level on IHP SG13G2, the four lanes as hardened blocks

export DESIGN_NAME     = cae_top
export DESIGN_NICKNAME = cae_top
export PLATFORM        = ihp-sg13g2

FLOW_DIR = $(PROJECT_DIR)/flow
TOP_DIR  = $(FLOW_DIR)/cae_top

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/,cae_top.v cae_fetch.v \
    cae_prefetch_arbiter.v cae_swath_sequencer.v cae_ring_node.v cae_station.v cae_sync.v \
    cae_reset_sync.v cae_clock_gate.v)
export SDC_FILE = $(PROJECT_DIR)/constraints/cae_top.func.sdc

# Routed lane from the lane's own flow: its abstract, one Liberty file per corner and its GDS
LANE_RESULTS ?= $(PROJECT_DIR)/build/cae_lane/flow/results/ihp-sg13g2/cae_lane/base
export ADDITIONAL_LEFS = $(LANE_RESULTS)/cae_lane.lef
export ADDITIONAL_GDS  = $(LANE_RESULTS)/6_final.gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(LANE_RESULTS)/cae_lane_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(LANE_RESULTS)/cae_lane_fast.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(LANE_RESULTS)/cae_lane_typ.lib
export LIB_FILES = $(SLOW_LIB_FILES)

export DONT_USE_CELLS = sg13g2_IOPad*

# Floorplan
# West strip 60 um, lanes 1,787.04 um, east strip 80.16 um. From the south: strip 60.48 um,
# four lanes of 544.32 um with channels of 30.24 um, north strip 130 um. Rows of 3.78 um run
# through the strips and channels, so every lane starts on a row.
export DIE_AREA  = 0 0 1927.2 2458.48
export CORE_AREA = 0 0 1927.2 2457.0
export MAKE_TRACKS   = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export REMOVE_ABC_BUFFERS = 1

# Scan: chains 8 to 10 hold clk flops by region, chain 11 the ring_clk flops
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS = 8:clk 9:clk 10:clk 11:ring_clk
export SCAN_SYNC_FIRST_STAGES = *.stage1*
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Lanes, pins and grid
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export IO_CONSTRAINTS       = $(TOP_DIR)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_DIR)/pins.tcl
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export MACRO_SUPPLY_LAYERS = TopMetal1-TopMetal2

# Placement
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/post_place.tcl

# Repair
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# Clock tree
# The trunk (clock_trunk.tcl) is built before the tree step, which then builds only the trees
# behind the clock gates and below the strip taps: clusters of 8 sinks at most under the
# library's fanout limit, buffers of 8 and 16 up to 450 um apart, and clock pins no slower than
# 0.18 ns at the slow corner (about 0.12 ns typical, under the 0.15 ns limit). Each strip tap is
# then delayed to its lane by clock_balance.tcl before timing repair.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
    -distance_between_buffers 450 -max_skew 0.15 -no_inverters -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -max_slew 0.18
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl

# Global route
# The lanes' abstracts carry no antenna values, so a diode stands beside each lane input and
# each gate that a lane drives before the nets are routed.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/lane_antennas.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/post_grt.tcl

# Fill cells alone: the kit's decaps break Metal1 spacing (M1.b)
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
