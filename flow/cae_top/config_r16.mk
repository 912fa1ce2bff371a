# Top level of release 1.6: release 1.5's top, on the lane of release 1.6

include $(PROJECT_DIR)/flow/cae_top/config_r14.mk
LANE_RESULTS = $(PROJECT_DIR)/build/r16/lane/flow/results/ihp-sg13g2/cae_lane/eco
