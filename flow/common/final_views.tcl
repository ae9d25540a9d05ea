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

source flow/common/view_outline.tcl
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
mend_model $build/${level}_$corner.lib flow/common/final_views.tcl
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
    cover_outline $build/$level.lef
}

# clock arrival inside the partition from its clock pin, which the top's
# feeds match: the mean of the registers, and the spread of registers and
# memory clock pins
set registers {}
set memories {}
foreach pin [all_registers -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend memories $time
    } else {
        lappend registers $time
    }
}
if {![llength $registers] || ![llength $memories]} {
    error "no register or memory clock pin found"
}
set file [open $build/${level}_${corner}_clock.txt w]
puts $file [format "registers_mean %.1f" [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]]
puts $file [format "registers_min %.1f" [tcl::mathfunc::min {*}$registers]]
puts $file [format "registers_max %.1f" [tcl::mathfunc::max {*}$registers]]
puts $file [format "memories_min %.1f" [tcl::mathfunc::min {*}$memories]]
puts $file [format "memories_max %.1f" [tcl::mathfunc::max {*}$memories]]
close $file
