# Usage: GOOD=build/tdi_slice/3_place.v BAD=build/checks/bad/scan_open_enable.v
#        tclsh tests/cases/scan_shift_open_enable.tcl
# The scan enable of one flop in the middle of the netlist is tied low. The
# chain still traces through its scan input, but the flop takes its
# functional input while the chain shifts.

set file [open $::env(GOOD)]
set text [read $file]
close $file

set flops [regexp -all -indices -inline {\mSDFHx\d_ASAP7_75t_S?L\M} $text]
if {[llength $flops] < 2} {
    error "no scan flops in $::env(GOOD)"
}
set middle [expr {[llength $flops] / 2}]
set start [lindex $flops $middle 0]
set end [string first ";" $text $start]
if {![regexp -indices -start $start {\.SE\(([^()]*)\)} $text pin] || [lindex $pin 1] > $end} {
    error "scan flop $middle of $::env(GOOD) has no scan enable"
}
set text [string replace $text {*}$pin ".SE(1'b0)"]

file mkdir [file dirname $::env(BAD)]
set file [open $::env(BAD) w]
puts -nonewline $file $text
close $file
puts "tied the scan enable of scan flop $middle of [llength $flops] low"
