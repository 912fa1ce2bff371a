# Sign-off of the 1K derivative's lane partition: 1024x32 run-code banks, 118 MHz
include = ["signoff/cae_lane_1k.limits.toml"]
name = "cae_lane_1k"
design = "designs/cae_lane_1k.json"

[vars]
lane = "build/1k/lane/flow/results/ihp-sg13g2/cae_lane/base"

[files]
synth = "build/1k/lane/synth/cae_lane.v"
def = "$lane/6_final.def"
gds = "$lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cae_lane_1k.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cae_lane.shift.sdc"]

# The spare clusters need no [[allow]], as in release 1.4 (run 021)

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# Port budgets: release 1.4's, as the lane's constraints give them, until they are derived again
# from the derivative's routed top
[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [-0.2, 2.2]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "seq_swap"
modes = ["func"]
input_ns = [-0.1, 2.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "seq_clear"
modes = ["func"]
input_ns = [-0.1, 2.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 4.8]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.8]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "pix_out_*"
modes = ["func"]
output_ns = [-0.1, 2.8]
load_ff = 20

[[timing.port]]
name = "seq_idle"
modes = ["func"]
output_ns = [0.0, 3.0]
load_ff = 20

[[timing.port]]
name = "seq_full*"
modes = ["func"]
output_ns = [-0.2, 3.0]
load_ff = 20

[[timing.port]]
name = "seq_error*"
modes = ["func"]
output_ns = [-0.2, 3.0]
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.8]
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sg13g2_buf_4"
load_ff = 20
