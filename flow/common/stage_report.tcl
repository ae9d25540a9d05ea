# timing of a stage with the built tree, one corner a session, and the
# test controls held at 0 as the SDC has them
source flow/common/open.tcl
set stage $::env(STAGE)
set ::clock_tree_built 1
read_stage $stage.odb
set_clock_wire_rc $clock_estimate_layer
foreach port $test_controls {
    set_case_analysis 0 [get_ports $port]
}
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
} else {
    estimate_parasitics -placement
}

set reports $build/reports
file mkdir $reports
set prefix $reports/${stage}_$corner
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > ${prefix}_endpoints.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -digits 1 -format full_clock_expanded > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
report_clock_skew > ${prefix}_skew.rpt

proc summary {values} {
    set values [lsort -real $values]
    set total [tcl::mathop::+ {*}$values]
    return [format "min %.1f max %.1f mean %.1f (%d pins)" [lindex $values 0] [lindex $values end] \
        [expr {$total / [llength $values]}] [llength $values]]
}

# insertion by kind of sink
set gated_pins {}
set gate_outputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "direction == output"]
if {[llength $gate_outputs]} {
    set gated_pins [lmap pin [get_fanout -from $gate_outputs -endpoints_only -flat] {get_full_name $pin}]
}
set flops {}
set srams {}
set gated {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {[string match fakeram* [get_property $cell ref_name]]} {
        lappend srams $arrival
    } else {
        lappend flops $arrival
        if {[get_full_name $pin] in $gated_pins} {
            lappend gated $arrival
        }
    }
}
puts "figures: $stage $corner insertion at flops [summary $flops]"
if {[llength $srams]} {
    puts "figures: $stage $corner insertion at SRAM clock pins [summary $srams]"
}
if {[llength $gated]} {
    puts "figures: $stage $corner insertion at gated flops [summary $gated]"
}
if {[llength $pin_timed_ports]} {
    set port_registers {}
    foreach pin [get_fanin -to [get_ports $pin_timed_ports] -startpoints_only -flat] {
        if {[get_property $pin is_register_clock]} {
            lappend port_registers [get_property $pin arrival_max_rise]
        }
    }
    puts "figures: $stage $corner insertion at pin-timed port registers [summary $port_registers]"
}

set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
puts [format "figures: %s %s setup %.1f ps, tns %.1f ps, hold %.1f ps, hold tns %.1f ps" $stage $corner \
    [expr {$worst_setup * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {$worst_hold * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
report_design_area
