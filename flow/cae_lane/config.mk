# Lane partition on IHP SG13G2

export DESIGN_NAME     = cae_lane
export DESIGN_NICKNAME = cae_lane
export PLATFORM        = ihp-sg13g2

FLOW_DIR = $(PROJECT_DIR)/flow
LANE_DIR = $(FLOW_DIR)/cae_lane

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/,cae_lane.v cae_run_decoder.v \
    cae_lookahead_fifo.v cae_expander.v cae_threshold_join.v cae_sram_512x32.v \
    cae_sram_256x32.v cae_clock_gate.v)
export SDC_FILE = $(PROJECT_DIR)/constraints/cae_lane.func.sdc

# Memories and corners
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS  = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export LIB_FILES = $(TYP_LIB_FILES)

# Pads are no buffers; the platform adds its own list to this one.
export DONT_USE_CELLS = sg13g2_IOPad*

# Floorplan
# Core of 3,681 sites by 138 rows, from the synthesized area at 53% utilization: SRAMs
# 258,417 um2, cells 153,952 um2 without buffers, 37,681 um2 more as scan flops and 20% for
# the tree, repair and ties. The SRAM row and two 20 um end rows set the width.
export DIE_AREA  = 0 0 1787.04 544.32
export CORE_AREA = 10.08 11.34 1776.96 532.98
export MAKE_TRACKS   = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1

# Scan flops replace plain ones right after the floorplan, before the grid
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS = 0:clk 1:clk
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Macros, pins and grid
export MACRO_PLACEMENT_TCL = $(LANE_DIR)/macros.tcl
# The macros are placed by script, with keep-outs of their own, so the macro placer adds no halo.
export MACRO_PLACE_HALO = 0 0
export IO_CONSTRAINTS      = $(LANE_DIR)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(LANE_DIR)/pins.tcl
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4
export PLACE_PINS_ARGS = -exclude top:* -exclude bottom:*
export PDN_TCL = $(LANE_DIR)/pdn.tcl
export MACRO_SUPPLY_LAYERS = Metal4-Metal5

# Placement
# Timing-driven global placement is off, as scan stitching on this platform needs.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# Repair
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# Clock tree
# The library's fanout limit of 8 binds clock nets too, so leaf clusters hold 8 sinks at most.
# Buffers of 8 and 16 alone, up to 450 um apart, reach the far end of the lane from its west pin
# in 7 or 8 levels (1.36 ns at the slow corner, against 1.87 ns with the stock inverter pairs
# every 160 um). Skew is bounded, since the port registers must stay near the mean arrival that
# the budgets count from. After timing repair, the memories' inputs get hold padding of their own.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
    -distance_between_buffers 450 -max_skew 0.15 -no_inverters -buf_list {sg13g2_buf_8 sg13g2_buf_16}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_DIR)/post_cts.tcl

# Global route
# Antennas are repaired right after global routing with a 30% margin on the ratio, in place of
# the flow's own pass without one.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antenna_repair.tcl

# Fill cells alone: the kit's decaps break Metal1 spacing (M1.b)
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
