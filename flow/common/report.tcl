# slow-corner timing with the SDC's derates and uncertainty, and the test
# controls held at 0 as the SDC has them
foreach port $test_controls {
    set_case_analysis 0 [get_ports $port]
}
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > $reports/place_endpoints.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -fields {fanout cap slew} -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area

set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
set total_negative [sta::total_negative_slack_cmd max]

# cells by threshold
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "figures: setup %.1f ps, wns %.1f ps, tns %.1f ps, hold %.1f ps, cells %d, slvt %d (%.1f%%)" \
    [expr {$worst_setup * 1e12}] [expr {min(0, $worst_setup) * 1e12}] [expr {$total_negative * 1e12}] \
    [expr {$worst_hold * 1e12}] $cells $slvt [expr {100.0 * $slvt / $cells}]]

# margin left for the tree in front of ports timed against the clock pin
if {[llength $pin_timed_ports]} {
    set pin_timed_slack 1.0
    foreach port [get_ports $pin_timed_ports] {
        set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach path [find_timing_paths $direction $port -path_delay max] {
            set pin_timed_slack [expr {min($pin_timed_slack, [$path slack])}]
        }
    }
    puts [format "figures: pin-timed ports %.1f ps of slack before insertion" [expr {$pin_timed_slack * 1e12}]]
}

# the same with the insertion that the tree is expected to add at those ports
if {[llength $pin_timed_ports] && $expected_insertion != 0} {
    model_insertion $expected_insertion
    set modelled_setup [sta::worst_slack_cmd max]
    set modelled_total [sta::total_negative_slack_cmd max]
    model_insertion 0
    puts [format "figures: with %d ps of insertion at pin-timed ports: setup %.1f ps, tns %.1f ps" \
        $expected_insertion [expr {$modelled_setup * 1e12}] [expr {$modelled_total * 1e12}]]
}
