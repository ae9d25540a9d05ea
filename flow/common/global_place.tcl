source flow/common/open.tcl
read_stage 2_floorplan.odb
model_insertion $expected_insertion

global_placement -timing_driven -density $place_density

source flow/common/scan_stitch.tcl

# supplies of the cells that placement and stitching added
global_connect

model_insertion 0
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build/3_gpl.odb
