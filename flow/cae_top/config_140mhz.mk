# Top level of the 140 MHz grade: release 1.2's floorplan, pins and scripts at 7.14 ns, on the
# lane laid out again for that period

LANE_RESULTS = $(PROJECT_DIR)/build/r13/lane/flow/results/ihp-sg13g2/cae_lane/base
include $(PROJECT_DIR)/flow/cae_top/config_r12.mk

# The constraints read the core period from here
export CORE_PERIOD = 7.14

# Placement
# The ring reset's test-mode path runs from the south pins to the ring node and must reach its
# registers within one core period in shift mode, so it gets a tree as the core reset does.
# Later repairs resized and chained that tree past the period, so every reset tree is kept as
# built.
export RESET_TREES = u_core_reset u_ring_reset
export RESET_TREE_KEEP = 1

# Clock tree
# The lane's outputs may change as soon as their budget at the fast corner allows, its mean
# arrival (about 0.55 ns after its pin in the view) and no later, so east stations that come more than
# 0.50 ns after their lane's pin at the fast corner start at the trunk's root.
export EAST_AHEAD_LIMIT = 0.50

# Clock offsets
# The strip taps keep their registers from 0.3 ns before to 0.4 ns after flat timing's mean
# arrival at each corner, inside the sign-off's window of 0.5 ns for port registers, which flat
# timing is held to. Routed west stations came up to 0.09 ns earlier than the step's estimate of
# that mean on the global routes, hence the narrower early side. The east
# stations are clocked so that they need of the lanes' outputs no more hold than the lanes'
# budgets give: ends behind lane outputs are priced with 0.10 ns more hold slack.
export OFFSET_WINDOW_MEAN = flat
export OFFSET_WINDOW = 0.30 0.40
export OFFSET_LANE_HOLD = 0.10
