# Sign-off of the 1K derivative's top: four lanes with 1024x32 run-code banks, 118 MHz
include = ["signoff/cae_top_1k.limits.toml"]
name = "cae_top_1k"
design = "designs/cae_top_1k.json"

[vars]
lane = "build/1k/lane/flow/results/ihp-sg13g2/cae_lane/base"
top = "build/1k/top/flow/results/ihp-sg13g2/cae_top/base"

[files]
synth = "build/1k/top/synth/cae_top.v"
def = "$top/6_final.def"
gds = "$top/6_final.gds"

# The kit's extra DRC rules take over half an hour on a top of this size, so they run as at a
# release here
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/cae_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cae_top.shift.sdc"]

# Routed lane of the derivative and the SRAMs inside it
[[macro]]
name = "cae_lane"
lef = "$lane/cae_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/cae_lane_slow.lib", typical = "$lane/cae_lane_typ.lib", fast = "$lane/cae_lane_fast.lib" }
report = "build/signoff/cae_lane_1k/report.json"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# The ring chain's scan ports in functional mode: the tester strobes at a quarter of ring_clk's period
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

# Resets and the crossings between clk and ring_clk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "the core reset pin is asserted at once and released through the two-flop reset synchronizer of clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
modes = ["func"]
reason = "the ring reset pin is asserted at once and released through the two-flop reset synchronizer of ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.commit_req", "u_ring.snapshot_req", "u_sequencer.commit_ack", "u_sequencer.snapshot_ack"]
reason = "four-phase commit and snapshot handshakes: each request and acknowledge is a level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["lane_error_port", "u_arbiter.fill_busy", "u_fetch.error", "u_sequencer.ready", "u_sequencer.core_up"]
reason = "core status levels read by the ring node through its two-flop status synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.commit_data"]
to = ["u_sequencer.config_copy", "u_sequencer.next_swath"]
reason = "the commit word is held by the ring node while its request is up, and the core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.snapshot_count"]
to = ["u_ring.swath_count"]
reason = "the swath count is held by the core while its acknowledge is up, and the ring node loads it only on the synchronized acknowledge"

# Mean arrival of the top's registers at the slow corner, release 1.2's goal (design review G1)
[[goal]]
figure = "clock_arrival_clk_func_slow_1p08V_125C_ns"
max = 2.0
