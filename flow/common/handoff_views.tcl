# The top's settings name its macros' views at the slow and fast corners
# alone. The typical session takes the partitions' typical models in their
# place, added as the settings are read, and a shift session takes the
# partitions' shift models from the hand-off.
set mode $::env(MODE)
set out $::env(HANDOFF)
proc adjust_macro_views {args} {
    if {![dict exists $::macro_libs typical]} {
        dict set ::macro_libs typical [lmap lib [dict get $::macro_libs slow] {string map {_slow.lib _typical.lib} $lib}]
    }
    if {$::mode eq "shift"} {
        dict for {view libs} $::macro_libs {
            dict set ::macro_libs $view [lmap lib $libs {regsub {^build/(\w+)/\1_(\w+)\.lib$} $lib "$::out/\\1_shift_\\2.lib"}]
        }
    }
}
trace add variable ::macro_libs write adjust_macro_views

source flow/common/open.tcl
source flow/common/view_outline.tcl
puts "macro views at $corner: [dict get $macro_libs $corner]"

# as in the partitions' views: extracted parasitics, no driving cells
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_stage 6_final.odb
set test_value [dict get {func 0 shift 1} $mode]
foreach port $test_controls {
    set_case_analysis $test_value [get_ports $port]
}
read_spef $build/6_final.spef

# written under temporary names, so that a session that stops leaves no view
set name [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
write_timing_model -library_name $name $out/$name.lib.part
mend_model_area $out/$name.lib.part
file rename -force $out/$name.lib.part $out/$name.lib
if {$mode eq "func" && $corner eq "slow" && [info exists ::env(WRITE_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef.part
    cover_outline $out/$level.lef.part
    file rename -force $out/$level.lef.part $out/$level.lef
}
