# Top level: files, modes, the lanes' views and the top's own settings

[files]
synth = "build/cae_top/synth/cae_top.v"
def = "build/cae_top/flow/results/ihp-sg13g2/cae_top/base/6_final.def"
gds = "build/cae_top/flow/results/ihp-sg13g2/cae_top/base/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# Scan ports in functional mode: the tester strobes at a quarter of each clock's period
[[timing.port]]
name = "scan_in[11]"
modes = ["func"]
input_ns = [0.0, 6.25]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out[11]"
modes = ["func"]
output_ns = [0.0, 6.25]
load_ff = 20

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
