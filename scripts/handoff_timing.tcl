# Usage: FOLDER=build/handoff LEVEL=... MODE=func|shift CORNER=slow|fast SDC=... RESULT=...
#        sta -no_init -exit -threads 1 scripts/handoff_timing.tcl
#        LIBERTY=... LEVEL=... sta -no_init -exit -threads 1 scripts/handoff_timing.tcl
# Reads one level's delivered netlist, parasitics and SDC over the kit's
# libraries and, at the top, the delivered partition models, or else one
# delivered model alone.

if {[info exists ::env(LIBERTY)]} {
    puts "handoff_timing: liberty begin"
    read_liberty $::env(LIBERTY)
    puts "handoff_timing: liberty end"
    set cells [get_lib_cells -quiet */$::env(LEVEL)]
    if {[llength $cells] != 1} {
        error "$::env(LIBERTY) has [llength $cells] cells named $::env(LEVEL)"
    }
    puts "handoff_timing: area [get_property $cells area]"
    exit
}

set folder $::env(FOLDER)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7

# kit libraries of the corner, in shift with the clock gates passing the clock
source [file join [file dirname [info script]] kit_liberty.tcl]
read_kit_liberty $platform $process {fakeram7_64x256 fakeregfile_32x46} \
    [expr {$mode eq "shift" ? "[file dirname $::env(RESULT)]/liberty" : ""}]

# the partitions' models of the mode
if {$level eq "tdi_feeder"} {
    foreach partition {tdi_slice dose_corrector} {
        read_liberty $folder/${partition}_[expr {$mode eq "func" ? "" : "${mode}_"}]$corner.lib
    }
}

puts "handoff_timing: netlist begin"
read_verilog $folder/$level.v
link_design $level
puts "handoff_timing: netlist end"

puts "handoff_timing: parasitics begin"
read_spef $folder/$level.spef
puts "handoff_timing: parasitics end"

puts "handoff_timing: constraints begin"
read_sdc $::env(SDC)
puts "handoff_timing: constraints end"

# Only drivers of unloaded nets may go without parasitics, and no net may
# be annotated in part.
set report [file rootname $::env(RESULT)].annotation
report_parasitic_annotation -report_unannotated > $report
set file [open $report]
set lines [split [read $file] \n]
close $file
set unannotated {}
set partial -1
foreach line $lines {
    if {[regexp {^Found (\d+) partially unannotated} $line -> partial]} break
    if {[regexp {^Found} $line] || [string trim $line] eq ""} continue
    set pin [sta::find_pin [string trim $line]]
    if {$pin eq "NULL"} {
        error "can't find the unannotated driver [string trim $line]"
    }
    # an output with no net at all, such as a spare cell's
    if {[$pin net] eq "NULL"} continue
    foreach net [get_nets -of_objects $pin] {
        set loaded [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        foreach load [get_pins -of_objects $net] {
            if {$load ne $pin && [get_property $load direction] eq "input"} {
                set loaded 1
            }
        }
        if {$loaded} {
            lappend unannotated [get_full_name $net]
        }
    }
}
if {$partial < 0} {
    error "can't read the parasitic annotation report"
}

# every endpoint constrained
set report [file rootname $::env(RESULT)].unconstrained
check_setup -unconstrained_endpoints > $report
set file [open $report]
set text [string trim [read $file]]
close $file
if {$text eq ""} {
    set unconstrained 0
} elseif {![regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $text -> unconstrained]} {
    error "can't read the unconstrained endpoints: $text"
}

set file [open $::env(RESULT) w]
puts $file [list unannotated $unannotated partial $partial unconstrained $unconstrained \
    setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e12}]] \
    hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e12}]]]
close $file
