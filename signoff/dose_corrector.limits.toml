# Goldeneye-TDI dose corrector, hardened partition
kind = "block"
kit = "asap7"

# planned 13,430 cells, the first synthesis; the bar is twice that
cells = 26900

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

# outline at 54% utilization of the final area at RTL freeze (197.64 x 50.76 um die)
[[goal]]
figure = "die_area_um2"
max = 10033
