# Usage: BAD=build/checks/bad/rtl_unknown_pslverr tclsh tests/cases/reset_xstate_unknown_pslverr.tcl
# A copy of the RTL in which the APB reset loads pslverr with an unknown
# value, which it keeps until the first transfer. Simply dropping the reset
# is not enough in RTL, because the case statement's default branch clears
# pslverr while the state is still unknown.

set bad $::env(BAD)
file delete -force $bad
file mkdir $bad
foreach source [glob rtl/*] {
    file copy $source $bad
}

set file [open rtl/apb_slave.v]
set text [read $file]
close $file
set reset [string first "if (!rst_n) begin" $text]
set end [string first "end else begin" $text $reset]
set clear [string first "pslverr <= 1'b0;" $text $reset]
if {$reset < 0 || $clear < 0 || $clear > $end} {
    error "rtl/apb_slave.v has no reset of pslverr to change"
}
set text [string replace $text $clear [expr {$clear + 15}] "pslverr <= 1'bx;"]
set file [open $bad/apb_slave.v w]
puts -nonewline $file $text
close $file
