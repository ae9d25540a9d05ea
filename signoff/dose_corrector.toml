include = "signoff/dose_corrector.limits.toml"
design = "designs/dose_corrector.json"

[vars]
odb = "build/dose_corrector/6_final.odb"

[files]
synth = "build/dose_corrector/1_synth.v"
odb = "$odb"
gds = "build/dose_corrector/6_final.gds"

# coefficient memories, and the FIFO macros that the rest of the top's RTL holds
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/dose_corrector.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dose_corrector.shift.sdc"]

# port budgets, derived in doc/budgets.rst
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.77]
output_ns = [0.0, 0.72]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# the partition at its own ports, in cases that the top never creates
[[extra_bench]]
top = "dose_corrector_tb"
files = ["tb/dose_corrector_tb.sv"]
plusargs = ["+test=access", "+test=stream"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after synthesis, and scan_out is tied low in the RTL"

# Spare cells (spare_*, inputs on their group's tie cell, outputs open) have no
# [[allow]] row. Sign-off finds nothing on them, and a row that matches no
# finding fails the structure check.

# The planned size is half of cells, and the bar is twice the plan, so
# synthesis may hold cells itself and not the 1.5 times that size_ratio allows
[limits]
size_ratio = 1.0
