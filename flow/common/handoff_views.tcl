# The top's settings name its macros' views at the slow and fast corners
# alone. The typical session takes the partitions' typical models in their
# place, added as the settings are read.
proc add_typical_views {args} {
    if {![dict exists $::macro_libs typical]} {
        dict set ::macro_libs typical [lmap lib [dict get $::macro_libs slow] {string map {_slow.lib _typical.lib} $lib}]
    }
}
trace add variable ::macro_libs write add_typical_views

source flow/common/open.tcl

# as in the partitions' views: extracted parasitics, no driving cells
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_stage 6_final.odb
foreach port $test_controls {
    set_case_analysis 0 [get_ports $port]
}
read_spef $build/6_final.spef

# written under temporary names, so that a session that stops leaves no view
set out $::env(HANDOFF)
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib.part
file rename -force $out/${level}_$corner.lib.part $out/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef.part
    file rename -force $out/$level.lef.part $out/$level.lef
}
