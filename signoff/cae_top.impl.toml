# Top level of the 118 MHz grade, releases 1.0 to 1.2: modes, the routed lane's views and the core
# scan ports

[[mode]]
name = "func"
sdc = ["constraints/cae_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cae_top.shift.sdc"]

# Routed lane and the SRAMs inside it
[[macro]]
name = "cae_lane"
lef = "build/cae_lane/flow/results/ihp-sg13g2/cae_lane/base/cae_lane.lef"
gds = "build/cae_lane/flow/results/ihp-sg13g2/cae_lane/base/6_final.gds"
lib = { slow = "build/cae_lane/flow/results/ihp-sg13g2/cae_lane/base/cae_lane_slow.lib", typical = "build/cae_lane/flow/results/ihp-sg13g2/cae_lane/base/cae_lane_typ.lib", fast = "build/cae_lane/flow/results/ihp-sg13g2/cae_lane/base/cae_lane_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Core scan ports in functional mode: the tester strobes at a quarter of the core period
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 2.12]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.12]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.12]
load_ff = 20
