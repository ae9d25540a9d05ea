# Goldeneye-TDI pattern feeder, top level
kind = "block"
kit = "asap7"

# planned 10,900 cells of its own, the first synthesis; the bar is twice that
cells = 21800

[limits]
# 3% per rail in total, 2% of it in the top's grid
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_32x46 = 1.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 1.333
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.01, 0.03]

# array interface, north edge: 650 ps as both maximum and minimum delay
# against array_vclk, whose source latency is 450 ps, restated against
# the clk pin edge
[[timing.port]]
name = ["arr_mask", "arr_entry", "arr_valid"]
modes = ["func"]
output_ns = [0.2, 0.2]
against = "pin"

[[timing.port]]
name = ["arr_shift_req"]
modes = ["func"]
input_ns = [1.1, 1.1]
against = "pin"

# data link, south edge: 530 ps as both maximum and minimum delay
[[timing.port]]
name = ["link_data", "link_valid"]
modes = ["func"]
input_ns = [0.53, 0.53]

[[timing.port]]
name = ["link_ready"]
modes = ["func"]
output_ns = [0.53, 0.53]

# apb, west edge: 5 ns as both maximum and minimum delay
[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata"]
modes = ["func"]
input_ns = [5.0, 5.0]

[[timing.port]]
name = ["prdata", "pready", "pslverr"]
modes = ["func"]
output_ns = [5.0, 5.0]

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# throughput: one image row per 32 core cycles, first mask within 8 cycles
[[goal]]
figure = "bench_cycles_per_row"
max = 32.0

[[goal]]
figure = "bench_mask_latency_cycles"
max = 8
