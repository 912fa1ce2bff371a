# Lane partition limits of the 1K derivative, from the Contagem-CAE
# specification: the 118 MHz part with 1024x32 run-code banks. The outline
# joins these limits when the derivative's RTL is frozen.
# Port budgets of the partition are derived from the top floorplan and live in
# the project's own configuration, not here.

kind = "block"
kit = "ihp-sg13g2"
cells = 30000                  # twice the 15,000-cell estimate of one lane

[limits]
ir_drop_pct = 1.5              # the lane's share of the 3% static drop per rail

[routing]
top_layer = "Metal5"           # partition signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # Metal5 and TopMetal1 for the partition grid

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
