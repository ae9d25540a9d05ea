# The views are written without the SDC's driving cells, because
# write_timing_model would count the clock port's driver into every arc.
source flow/common/open.tcl
rename set_driving_cell ""
proc set_driving_cell {args} {}
read_stage 3_place.odb
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
