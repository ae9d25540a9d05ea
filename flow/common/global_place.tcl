source flow/common/open.tcl
read_stage 2_floorplan.odb
model_insertion $expected_insertion

# The slice's channel reached 94% cell density in 5 um bins after its tree
# and hold repair, and its detailed routing did not converge, so placement
# spreads cells where its own congestion estimate runs high.
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $cell_padding -pad_right $cell_padding

# spare groups, fixed before stitching and repair
source flow/common/spare_cells.tcl

source flow/common/scan_stitch.tcl

# supplies of the cells that placement and stitching added
global_connect

model_insertion 0
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build/3_gpl.odb
