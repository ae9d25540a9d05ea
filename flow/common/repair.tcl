# Setup and hold repair with the slow and fast corners loaded together,
# so that hold buffers for the fast corner are weighed against setup at
# the slow one.
source flow/common/open.tcl
set ::clock_tree_built 1
read_stage $::env(STAGE_IN).odb
set_clock_wire_rc $clock_estimate_layer
estimate_parasitics -placement
set block [ord::get_db_block]

source flow/common/partition_outputs.tcl
if {[buffer_partition_outputs 25]} {
    detailed_placement
    estimate_parasitics -placement
}

# The platform bars the delay cells with the other *xp* cells. They give
# about twice the hold delay of a buffer for the same area.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 30
puts "repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added by hold repair"

detailed_placement
check_placement -verbose
global_connect
write_db $build/$::env(STAGE_OUT).odb
