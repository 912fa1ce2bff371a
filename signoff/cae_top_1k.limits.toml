# Top-level limits of the 1K derivative, from the Contagem-CAE specification:
# the 118 MHz part with 1024x32 run-code banks in its lanes. The outline joins
# these limits when the derivative's RTL is frozen.

kind = "block"
kit = "ihp-sg13g2"
cells = 30000                  # twice the 15,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.5              # the top's share of the 3% static drop per rail

[routing]
top_layer = "TopMetal1"        # top signals on Metal1 to TopMetal1
top_supply_layer = "TopMetal2" # TopMetal2 for power

[timing]
max_delay_ns = 8.47            # crossings between ring_clk and clk, one core period

# Scan shift: every clock at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.25]

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.47
uncertainty_ns = [0.05, 0.25]

# Register ring clock, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 25
uncertainty_ns = [0.05, 0.25]

# Pixel input, west edge
[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"

# Pixel output, east edge
[[timing.port]]
name = "pix_out_*"
modes = ["func"]
output_ns = [0.0, 4.2]
load_ff = 20

# Fetch port, north edge
[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

# Register ring, south edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 12.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 12.5]
load_ff = 20

# Clocks, resets and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan shift: tester strobes at a quarter of the 40 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput and latency, from the sustained workload run of the testbench
[[goal]]
figure = "bench_pixels_per_cycle"
min = 32

[[goal]]
figure = "bench_max_latency_cycles"
max = 6

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

[[goal]]
figure = "latency_drift_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0
