# Register and macro pins whose func setup slack at the slow corner is
# under eco_guarded_slack, with that slack, read before a pass in another
# mode. Such a pass times setup against its own period, so it cannot see
# what its hold cells take from func.
source flow/common/open.tcl
set ::clock_tree_built 1
set stage_in $::env(STAGE_IN)
read_stage $stage_in.odb
foreach view {slow fast} {
    read_spef -corner $view $build/$stage_in.spef
}
read_sdc $::env(SDC_FILE)
foreach port [get_ports -quiet {scan_en scan_mode}] {
    set_case_analysis 0 $port
}

set endpoints {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $eco_guarded_slack] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} continue
    lappend endpoints [list [get_full_name $pin] [get_property $path slack]]
}
set file [open $::env(CRITICAL_FILE) w]
foreach endpoint $endpoints {
    puts $file [format "%s %.1f" {*}$endpoint]
}
close $file
puts "eco: [llength $endpoints] endpoints under $eco_guarded_slack ps of func setup slack"
