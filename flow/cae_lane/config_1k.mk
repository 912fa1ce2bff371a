# Lane partition of the 1K derivative: release 1.4's lane scripts with 1024x32 run-code banks,
# at 118 MHz

include $(PROJECT_DIR)/flow/cae_lane/config_r14.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/cae_lane_1k.func.sdc

# Memories and corners
# The run banks become the 1024x32 macro, 145.12 um taller than the 512x32. The LEF, GDS and
# Liberty lists of every corner follow from this list.
SRAMS = RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# Floorplan
# Height from the synthesized area at 53% utilization: SRAMs 2 x 416.64 x 336.46 + 2 x 416.64 x
# 118.78 = 379,342 um2, cells 154,452 um2 without buffers, 37,783 um2 more as scan flops (2,603
# flops) and 20% for the tree, repair and ties give (379,342 + 230,682) / 0.53 = 1,150,990 um2.
# At release 1.0's core width of 1,766.88 um that is 173 rows and a lane of 2.64:1, under the
# 2.7:1 that the outline check holds "about 3:1" to. The core is 48 um wider instead, 24 um more
# at each end of the SRAM row, where the west end takes the input and write registers and the east
# end the output registers: 1,814.88 um (3,781 sites) by 168 rows of 3.78 um (635.04 um), 52.9%
# used, in release 1.0's margins. The lane is 1,835.04 x 657.72 um, 2.79:1.
export DIE_AREA  = 0 0 1835.04 657.72
export CORE_AREA = 10.08 11.34 1824.96 646.38

# Spare cells
# 24 clusters as in release 1.4: three rows of six over the logic band, which starts above the
# run banks at y = 348 um, and two rows of three in the pocket over the threshold banks, which
# reaches down to y = 130 um. No register is then more than about 220 um from a cluster.
SPARE_ROWS           = 400 505 610
SPARE_COLUMNS        = 157 452 746 1041 1335 1630
SPARE_POCKET_ROWS    = 190 290
SPARE_POCKET_COLUMNS = 1041 1335 1630
export SPARE_POINTS = $(foreach y,$(SPARE_ROWS),$(foreach x,$(SPARE_COLUMNS),$(x),$(y),clk)) \
    $(foreach y,$(SPARE_POCKET_ROWS),$(foreach x,$(SPARE_POCKET_COLUMNS),$(x),$(y),clk))

# Clock tree
# The pixel pipeline's registers sit near the west pins and their gates' other registers at the
# east end, so three gates are split at x = 1,100 um before the tree is built. The register tree
# then starts one sg13g2_buf_8 after the pin, and the input registers' gate moves one level up
# the tree, as the pixel inputs' paths from the pins are short.
export PRE_CTS_TCL = $(LANE_DIR)/pre_cts_1k.tcl
export CLOCK_SPLIT_GATES = u_join.u_join_gate.u_cell u_out_gate.u_cell u_expander.u_stage_gate.u_cell
export CLOCK_SPLIT_X = 1100
export POST_CTS_TCL = $(LANE_DIR)/post_cts_1k.tcl
export REGISTER_TREE_DELAY_CELL = sg13g2_buf_8
export INPUT_CLOCK_PORTS = pix_in_*
export INPUT_CLOCK_LEVELS = 1
