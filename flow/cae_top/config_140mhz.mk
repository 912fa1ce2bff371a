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

# The top's mean arrival at the slow corner came out at 2.059 ns in the sign-off, against the aim
# of 2.0 ns. The step's estimate was over release 1.2's price point of 1.93 ns in every choice, so
# a lower point changed nothing; each 10 ps over it is priced ten times as high instead.
export OFFSET_MEAN_WEIGHT = 10

# Detailed route
# Two rounds of the post-route repair left flat hold at 0.088 ns on the west stations' port paths,
# and four at release 1.2's margin of 0.12 ns left 0.095 ns. Four at 0.13 ns give 0.104 ns. At
# 0.15 ns the repair's rounds were undone, since the east strip's wires left it too little room.
export POST_ROUTE_ROUNDS = 4
export POST_ROUTE_HOLD_MARGIN = 0.13
