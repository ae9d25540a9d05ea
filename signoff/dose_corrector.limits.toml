# Goldeneye-TDI dose corrector, hardened partition
kind = "block"
kit = "asap7"

# planned 19,000 cells; the bar is twice that
cells = 38000

[limits]
# 3% per rail in total, 1% of it inside the partition
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 4.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.01, 0.03]
