# Top level of the 140 MHz grade: release 1.2's floorplan, pins and scripts at 7.14 ns, on the
# lane laid out again for that period

LANE_RESULTS = $(PROJECT_DIR)/build/r13/lane/flow/results/ihp-sg13g2/cae_lane/base
include $(PROJECT_DIR)/flow/cae_top/config_r12.mk

# The constraints read the core period from here
export CORE_PERIOD = 7.14

# The ring reset's test-mode path runs from the south pins to the ring node and must reach its
# registers within one core period in shift mode, so it gets a tree as the core reset does.
export RESET_TREES = u_core_reset u_ring_reset

# Clock offsets
# The strip taps keep their registers within 0.4 ns of flat timing's mean arrival at each corner,
# 0.1 ns inside the sign-off's window for port registers, which flat timing is held to.
export OFFSET_WINDOW_MEAN = flat
export OFFSET_WINDOW = 0.40 0.40

# Detailed route
# Flat timing read the fetch and pixel outputs' hold 0.02 to 0.03 ns under the post-route
# repair's margin of 0.12 ns (0.092 ns at fetch_req_addr), since its reference register sits
# before the mean at the fast corner, so this grade repairs to 0.15 ns.
export POST_ROUTE_HOLD_MARGIN = 0.15
