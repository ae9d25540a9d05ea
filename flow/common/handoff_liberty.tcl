# write_timing_model gives the supply pins as signal inputs without arcs,
# which a parent netlist would leave floating. The hand-off gives them as
# the power and ground pins that the abstract has, at the library's voltage.
proc supply_pins {source target} {
    set file [open $source]
    set text [read $file]
    close $file
    if {![regexp -line {^(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;\s*$} $text line indent voltage]} {
        error "$source has no nominal voltage"
    }
    set map "$line\n${indent}voltage_map (VDD, $voltage);\n${indent}voltage_map (VSS, 0.0);"
    set text [string map [list $line $map] $text]
    foreach {net type} {VDD primary_power VSS primary_ground} {
        set pattern "(\\n\\s*)pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0.\]+;\\s*\\}"
        set count [regsub $pattern $text "\\1pg_pin(\"$net\") {\\1  voltage_name : $net;\\1  pg_type : $type;\\1}" text]
        if {$count != 1} {
            error "$source has no input pin $net to give as a supply pin"
        }
    }
    set file [open $target.[pid] w]
    puts -nonewline $file $text
    close $file
    file rename -force $target.[pid] $target
}

if {[info exists argv0] && [file tail $argv0] eq "handoff_liberty.tcl"} {
    supply_pins {*}$argv
}
