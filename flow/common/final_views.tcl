# views of the routed partition, one corner a session
source flow/common/open.tcl
source flow/common/view_outline.tcl
read_final_layout 0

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
