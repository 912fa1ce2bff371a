# Lane partition of release 1.6: release 1.4's lane with the swath-end mend, from its spares;
# modes, macros, scan and port budgets
include = ["signoff/cae_lane_140mhz.limits.toml"]
design = "designs/cae_lane_r16.json"

[[mode]]
name = "func"
sdc = ["constraints/cae_lane_r14.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cae_lane.shift.sdc"]

# The spare clusters need no [[allow]]: the structure check finds nothing in them to list, and an
# entry that matches nothing fails (run 021)

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# Port budgets: the top's side of each lane port, from the mean clock arrival, in flat timing of
# a routed 140 MHz top over its four lanes (make r13-budget-checks), as the lane's constraints give
# them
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

# Release 1.4's targets that the sign-off measures
[[goal]]
figure = "ir_drop_pct"
max = 1.5
