# Worst setup and hold slack through each pin that a change description
# names, on one stage at one corner in one mode, from the stage's own
# extraction. Run on the base and on the changed top to compare them.
source flow/common/open.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set ::clock_tree_built 1
read_stage $stage.odb
read_spef $build/$stage.spef
read_sdc constraints/$level.$mode.sdc
set sta_recovery_removal_checks_enabled 1

# pins of the change, in its order
set pins {}
set file [open $::env(CHANGE_FILE)]
while {[gets $file line] >= 0} {
    set fields [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[lindex $fields 0] eq "connect"} {
        set pin [lindex $fields 1]/[lindex $fields 2]
        if {$pin ni $pins} {
            lappend pins $pin
        }
    }
}
close $file

proc worst {pin delay} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return [list - -]
    }
    set path [lindex $paths 0]
    return [list [format %.1f [expr {[$path slack] * 1e12}]] [get_full_name [$path pin]]]
}

foreach pin $pins {
    if {[get_pins -quiet $pin] eq "" || [get_nets -quiet -of_objects [get_pins $pin]] eq ""} {
        puts [format "paths: %s %s %s %-22s unconnected" $stage $mode $corner $pin]
        continue
    }
    lassign [worst $pin max] setup setup_end
    lassign [worst $pin min] hold hold_end
    puts [format "paths: %s %s %s %-22s setup %7s ps (%s)  hold %7s ps (%s)" \
        $stage $mode $corner $pin $setup $setup_end $hold $hold_end]
}
