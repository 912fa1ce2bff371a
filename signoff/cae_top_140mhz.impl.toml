# Top level of the 140 MHz grade (release 1.3): release 1.2's function, outline and pins, on the
# lane laid out again for 7.14 ns
include = ["signoff/cae_top_140mhz.limits.toml", "signoff/cae_top.common.toml", "signoff/cae_top.status_levels.toml"]
design = "designs/cae_top_140mhz.json"

[vars]
lane = "build/r13/lane/flow/results/ihp-sg13g2/cae_lane/base"
top = "build/r13/top/flow/results/ihp-sg13g2/cae_top/base"

[files]
synth = "build/r13/top/synth/cae_top.v"
def = "$top/6_final.def"
gds = "$top/6_final.gds"

# Both modes read the constraints of the 118 MHz grade at the shorter period
[[mode]]
name = "func"
sdc = ["constraints/cae_top.func.sdc"]
vars = { CORE_PERIOD = "7.14" }

[[mode]]
name = "shift"
sdc = ["constraints/cae_top.shift.sdc"]
vars = { CORE_PERIOD = "7.14" }

# Routed lane of the 140 MHz grade and the SRAMs inside it
[[macro]]
name = "cae_lane"
lef = "$lane/cae_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/cae_lane_slow.lib", typical = "$lane/cae_lane_typ.lib", fast = "$lane/cae_lane_fast.lib" }
report = "build/signoff/cae_lane_140mhz/report.json"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Core scan ports in functional mode: the tester strobes at a quarter of the core period
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 1.78]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.78]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.78]
load_ff = 20

# The chip sees release 1.0's outline and pins, in the same order
[frozen]
start = "build/cae_top/flow/results/ihp-sg13g2/cae_top/base/6_final.def"
keep = ["pins", "pin_order", "outline"]

# Mean arrival of the top's registers at the slow corner
[[goal]]
figure = "clock_arrival_clk_func_slow_1p08V_125C_ns"
max = 2.0

# Fault inputs of the testbench that releases 1.1 to 1.3 share
[[fault]]
patch = "tests/faults/eco_mask_ignored.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/faults/eco_cut_beat_dropped.patch"
fails = "bench:run/test=core_reset"
