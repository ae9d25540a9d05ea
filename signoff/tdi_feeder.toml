# the bump feed points are generated from the top's grid by scripts/bump_sources.tcl
include = ["signoff/tdi_feeder.limits.toml", "signoff/tdi_feeder.bumps.toml"]
design = "design.json"
# the whole RTL is large: give every tool three times its usual time
patience = 3

[vars]
odb = "build/tdi_feeder/7_final.odb"
slice = "build/tdi_slice"
corrector = "build/dose_corrector"

# release 1.3: the synthesis of rtl/, and the metal-only change on
# release 1.2's routed top
[files]
synth = "build/tdi_feeder/7_synth.v"
odb = "$odb"
gds = "build/tdi_feeder/7_final.gds"

# Every cell, place, port, pin and clock-tree element of the base stays,
# and so do the wires and vias from V5 up. The netlist and logic items are
# left out, because the change alters both by design. M1 to M5 are left
# out, because the touched nets are routed again there, their pins reached
# through new VIA12 cuts on M1. A used spare keeps its name, since a
# renamed one counts as a removed cell.
[frozen]
start = "build/tdi_feeder/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.3 changes release 1.2's routed top in its metal layers alone, with one spare cell"

# row FIFO memories
[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

# memories inside the partitions
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# hardened partitions
[[macro]]
name = "tdi_slice"
lef = "$slice/tdi_slice.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$slice/tdi_slice_slow.lib", typical = "$slice/tdi_slice_typical.lib", fast = "$slice/tdi_slice_fast.lib" }

[[macro]]
name = "dose_corrector"
lef = "$corrector/dose_corrector.lef"
gds = "$corrector/6_final.gds"
lib = { slow = "$corrector/dose_corrector_slow.lib", typical = "$corrector/dose_corrector_typical.lib", fast = "$corrector/dose_corrector_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tdi_feeder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdi_feeder.shift.sdc"]

# scan chains in the functional mode, where they carry no data but stay timed
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "link_rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin is asserted at any time and released through a reset_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.hold_stage*", "u_apb_reset.hold_stage*"]
reason = "a synchronized reset is passed to another domain as a level through sync_2ff"

# row FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_link_input.write_gray*", "u_row_reader.read_gray*"]
reason = "FIFO pointers in Gray code, one bit changing per word"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_input.flush_request", "u_link_input.flush_ack", "u_row_reader.read_stop"]
reason = "levels of the flush handshake after a link reset, each held until the other side answers"

# register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_apb_bridge.ack"]
reason = "request and acknowledge levels of the four-phase bridge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_write", "u_apb_slave.request_address*", "u_apb_slave.request_data*",
        "u_apb_bridge.response_data*", "u_apb_bridge.response_error"]
reason = "request fields held from before the request rises, and the response held from before the acknowledge rises"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after synthesis, and scan_out is tied low in the RTL"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB addresses are word aligned, so the two lowest address bits are ignored"

# Spare cells (spare_*, inputs on their group's tie cell, outputs open) have no
# [[allow]] row. Sign-off finds nothing on them, and a row that matches no
# finding fails the structure check.

# The planned size is half of cells, and the bar is twice the plan, so
# synthesis may hold cells itself and not the 1.5 times that size_ratio allows
[limits]
size_ratio = 1.0
