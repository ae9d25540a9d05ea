source flow/common/open.tcl
read_stage 3_gpl.odb
model_insertion $expected_insertion
estimate_parasitics -placement

# electrical repair in LVT only
set_dont_use *_ASAP7_75t_SL
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement

# SLVT only where a path needs it
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

model_insertion 0
write_db $build/3_place.odb
write_verilog $build/3_place.v
source flow/common/report.tcl
