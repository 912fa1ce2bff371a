# Top level of the 1K derivative: release 1.4's top scripts at 118 MHz, on the derivative's taller
# lane

include $(PROJECT_DIR)/flow/cae_top/config_r14.mk
LANE_RESULTS = $(PROJECT_DIR)/build/1k/lane/flow/results/ihp-sg13g2/cae_lane/base

# The constraints read the core period from here
export CORE_PERIOD = 8.47

# Floorplan
# Release 1.0's column and strips around the derivative's lane, which is 1,835.04 x 657.72 um (174
# rows of 3.78 um). Across: west strip 60 um, lane 1,835.04 um, east strip 80.16 um, 1,975.2 um in
# all. From the south: strip 60.48 um, then four lanes and three channels of 30.24 um up to
# 60.48 + 4 x 657.72 + 3 x 30.24 = 2,782.08 um (736 rows), then the north strip of 130 um, which
# gives 2,912.08 um. The rows end at row 770 (2,910.6 um), 34 of them in the north strip as in
# release 1.0.
export DIE_AREA  = 0 0 1975.2 2912.08
export CORE_AREA = 0 0 1975.2 2910.6

# Pins
# The pins keep release 1.5's names, sides and order along each edge, which are release 1.0's. The
# outline is new, so each is placed where release 1.0's placement put it, scaled along its edge:
# within its lane's band on the west and east edges (release 1.0's lanes of 544.32 um from
# y = 1,784.16, 1,209.6, 635.04 and 60.48 um), and across the width on the north and south.
export RELEASE_DIE          = 1927.2 2458.48
export RELEASE_LANE_BOTTOMS = 1784.16 1209.6 635.04 60.48
export RELEASE_LANE_HEIGHT  = 544.32
export PRE_IO_PLACEMENT_TCL = $(TOP_DIR)/pins_scaled.tcl

# The lane's outputs lie in the upper 282 um of its east edge (358 to 640 um), too short a stretch
# of the east strip for a station of 357 registers at the placement density, so lane 0's station
# spills over the top of the lane into the north strip, as in release 1.4. With every output pin
# below lane 0's top, the spilled registers' wires turned back east through the rows just above
# the lane's corner, where global routing overflowed on 61 gcell edges. Tap 0's output pins may
# therefore run on up the east edge beside the north strip.
export PIX_OUT_NORTH = 1

# Placement
# The scan enable's tree is built before the setup repair, since the repair rebuffered its chain
# with inverter pairs on a trial and the tree step then left them.
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/post_place_1k.tcl

# Detailed route
# The post-route hold repair times the ports of clk against flat timing's mean with the sign of
# the output side corrected (post_route_1k.tcl)
export POST_DETAIL_ROUTE_TCL = $(TOP_DIR)/post_route_1k.tcl

# Spare cells
# 39 clusters: 7 in each of the west and east strips, 420 um apart, and 5 in each of the north and
# south bands and of the three channels, 350 um apart. The north band's middle lies at y = 2,846 um
# and the channels' at 733.3, 1,421.3 and 2,109.2 um. The two western clusters of the north band
# stand over the ring node and take ring_clk.
SPARE_STRIP_Y   = 200 620 1040 1460 1880 2300 2720
SPARE_BAND_X    = 250 600 950 1300 1650
SPARE_CHANNEL_Y = 733.3 1421.3 2109.2
export SPARE_POINTS = $(foreach y,$(SPARE_STRIP_Y),30,$(y),clk 1935,$(y),clk) \
    250,2846,ring_clk 600,2846,ring_clk 950,2846,clk 1300,2846,clk 1650,2846,clk \
    $(foreach x,$(SPARE_BAND_X),$(x),30,clk) \
    $(foreach y,$(SPARE_CHANNEL_Y),$(foreach x,$(SPARE_BAND_X),$(x),$(y),clk))

# Reset trees
# The status reset clears the lanes' status registers and the status hold, across the whole
# height of the block, so it gets a tree like the core and ring resets.
export RESET_TREES = u_core_reset u_ring_reset u_status_reset

# Placement
# The lanes' status registers go to their lanes' flag pins after global placement
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/lane_status_registers.tcl
