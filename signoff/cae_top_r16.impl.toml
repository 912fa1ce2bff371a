# Top level of release 1.6: release 1.5's routed top with the swath-end mend in the sequencer and
# the status hold added, on release 1.6's lane; shared by its sign-off and its run of the kit's
# extra DRC rules
include = ["signoff/cae_top_140mhz.limits.toml", "signoff/cae_top.common.toml", "signoff/cae_top.held_levels.toml"]
design = "designs/cae_top_r16.json"

# Both modes read the constraints of the 118 MHz grade at the shorter period
[[mode]]
name = "func"
sdc = ["constraints/cae_top.func.sdc"]
vars = { CORE_PERIOD = "7.14" }

[[mode]]
name = "shift"
sdc = ["constraints/cae_top.shift.sdc"]
vars = { CORE_PERIOD = "7.14" }

# Lane of release 1.6 and the SRAMs inside it
[[macro]]
name = "cae_lane"
lef = "$lane/cae_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/cae_lane_slow.lib", typical = "$lane/cae_lane_typ.lib", fast = "$lane/cae_lane_fast.lib" }
report = "build/signoff/cae_lane_r16/report.json"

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

# Mean arrival of the top's registers at the slow corner
[[goal]]
figure = "clock_arrival_clk_func_slow_1p08V_125C_ns"
max = 2.0

[[goal]]
figure = "ir_drop_pct"
max = 1.5
