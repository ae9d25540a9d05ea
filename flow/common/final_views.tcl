# Views of the routed partition, one corner a session, from the extracted
# parasitics and without the SDC's driving cells, which write_timing_model
# would count into every arc.
source flow/common/open.tcl
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_stage 6_final.odb
foreach port $test_controls {
    set_case_analysis 0 [get_ports $port]
}
read_spef $build/6_final.spef

write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
