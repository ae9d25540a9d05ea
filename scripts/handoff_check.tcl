# Usage: tclsh scripts/handoff_check.tcl FOLDER
#        tclsh scripts/handoff_check.tcl FOLDER --case outline|liberty|sdc|manifest LEVEL FILE
# Reads the hand-off folder alone, with the kit, in fresh sessions of each
# tool. A case puts FILE in place of the delivered file of one item.

set folder [lindex $argv 0]
set case {}
if {[lindex $argv 1] eq "--case"} {
    set case [lrange $argv 2 end]
}
set levels {tdi_slice dose_corrector tdi_feeder}
set modes {func shift}
set corners {slow fast}
set jobs 4
set work build/handoff_check
file mkdir $work
set tech $::env(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# the commands every SDC may hold, and the object queries inside them
set sdc_commands {
    current_design set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay set_load
    set_driving_cell set_input_transition set_case_analysis set_timing_derate set_max_delay set_min_delay
    set_false_path set_multicycle_path set_max_transition set_max_capacitance set_max_fanout
    set_disable_timing set_logic_zero set_logic_one set_operating_conditions
}
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins list}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# items and the sessions each needs
set items {}
set sessions [dict create]
proc add_item {name kind arguments} {
    lappend ::items [list $name $kind $arguments]
}
proc add_session {key command} {
    dict set ::sessions $key $command
}

proc add_outline {level lef} {
    add_item "outline $level" outline [list $level]
    add_session outline_$level [list $::env(PYTHON_EXE) scripts/handoff_outline.py $lef $::folder/$level.gds $::tech]
}

proc add_liberty {level lib} {
    set name [file tail $lib]
    add_item "liberty $name" liberty [list $level $lib]
    add_session sta_$name [list env LIBERTY=$lib LEVEL=$level sta -no_init -exit -threads 1 scripts/handoff_timing.tcl]
    add_session yosys_$name [list yosys -p "read_liberty -lib $lib"]
}

proc add_sdc {level mode corner sdc} {
    set name [file tail $sdc]
    file delete $::work/$name.result
    add_item "sdc $name" sdc [list $level $sdc]
    add_session sdc_$name [list env FOLDER=$::folder LEVEL=$level MODE=$mode CORNER=$corner SDC=$sdc \
        RESULT=$::work/$name.result sta -no_init -exit -threads 1 scripts/handoff_timing.tcl]
}

if {[llength $case]} {
    lassign $case kind level file
    switch $kind {
        outline {add_outline $level $file}
        liberty {add_liberty $level $file}
        sdc {add_sdc $level func slow $file}
        manifest {add_item manifest manifest [list $file]}
        default {error "no case kind $kind"}
    }
} else {
    foreach level $levels {
        add_outline $level $folder/$level.lef
        set libs [lmap corner {slow typical fast} {file join $folder ${level}_$corner.lib}]
        foreach corner $corners {
            lappend libs $folder/${level}_shift_$corner.lib
        }
        foreach lib $libs {
            add_liberty $level $lib
        }
        foreach mode $modes {
            foreach corner $corners {
                add_sdc $level $mode $corner $folder/$level.$mode.$corner.sdc
            }
        }
    }
    add_item manifest manifest [list $folder/manifest.txt]
    foreach lib [glob -nocomplain $folder/*.lib $folder/*.sdc] {
        set name [file tail $lib]
        if {[lsearch -exact -index 0 $items "liberty $name"] < 0 && [lsearch -exact -index 0 $items "sdc $name"] < 0} {
            add_item "view $name" unexpected {}
        }
    }
}

# sessions, a few at a time
set queue [dict keys $sessions]
set running 0
set status [dict create]
proc start_sessions {} {
    while {$::running < $::jobs && [llength $::queue]} {
        set key [lindex $::queue 0]
        set ::queue [lrange $::queue 1 end]
        set command "[join [lmap word [dict get $::sessions $key] {format '%s' $word}]] > $::work/$key.log 2>&1; echo \$?"
        set channel [open |[list sh -c $command] r]
        fconfigure $channel -blocking 0
        fileevent $channel readable [list finish_session $key $channel]
        incr ::running
    }
    if {!$::running} {
        set ::finished 1
    }
}
proc finish_session {key channel} {
    append ::output($key) [read $channel]
    if {![eof $channel]} return
    fconfigure $channel -blocking 1
    catch {close $channel}
    dict set ::status $key [string trim $::output($key)]
    incr ::running -1
    start_sessions
}
start_sessions
if {$running} {
    vwait finished
}

# exit status and log of a session, and the tool's messages between two marks
proc session {key} {
    set log $::work/$key.log
    return [list [dict get $::status $key] [expr {[file exists $log] ? [read_text $log] : ""}]]
}
proc messages {log mark} {
    set inside 0
    set found {}
    foreach line [split $log \n] {
        if {$line eq "handoff_timing: $mark begin"} {
            set inside 1
        } elseif {$line eq "handoff_timing: $mark end"} {
            return $found
        } elseif {$inside && [regexp -nocase {^(\[)?(warning|error)} $line]} {
            lappend found $line
        }
    }
    return [list "no end of the $mark in the log"]
}
proc last_line {log} {
    return [lindex [split [string trim $log] \n] end]
}

# every file listed with its checksum, and no other file in the folder
proc check_manifest {manifest} {
    if {![file exists $manifest]} {
        return [list 0 "missing"]
    }
    set listed {}
    foreach line [split [read_text $manifest] \n] {
        if {[regexp {^([0-9a-f]{64})  (\S+)$} $line -> sum name]} {
            dict set listed $name $sum
        }
    }
    set present [lmap path [glob -nocomplain -types f $::folder/*] {file tail $path}]
    foreach name [lsort $present] {
        if {$name ne "manifest.txt" && ![dict exists $listed $name]} {
            return [list 0 "$name is not listed"]
        }
    }
    dict for {name sum} $listed {
        if {![file exists $::folder/$name]} {
            return [list 0 "$name is listed but missing"]
        }
        if {[lindex [exec sha256sum $::folder/$name] 0] ne $sum} {
            return [list 0 "$name differs from its checksum"]
        }
    }
    return [list 1 "[dict size $listed] files, every checksum matches"]
}

proc check_outline {level} {
    lassign [session outline_$level] code log
    set lines [split [string trim $log] \n]
    set passed [llength [lsearch -all $lines "PASS *"]]
    set failed [lsearch -inline $lines "FAIL *"]
    if {$code ne "0" || $failed ne "" || !$passed} {
        return [list 0 [expr {$failed ne "" ? [string range $failed 6 end] : "can't compare ([last_line $log])"}]]
    }
    return [list 1 "size and [expr {$passed - 1}] metal layers cover the layout's outline"]
}

proc check_liberty {level lib} {
    if {![file exists $lib]} {
        return [list 0 "missing"]
    }
    set number 0
    foreach line [split [read_text $lib] \n] {
        incr number
        regsub {/\*.*?\*/|//.*$} $line "" line
        if {[regexp {^\s*\w+\s*:\s*\S} $line] && ![regexp {;\s*$} $line]} {
            return [list 0 "line $number ends without its semicolon: [string trim $line]"]
        }
    }
    set text [read_text $lib]
    foreach net {VDD VSS} {
        if {[regexp "(^|\\s)pin\\(\"$net\"\\)" $text]} {
            return [list 0 "$net is a signal pin, not a supply pin"]
        }
        if {![regexp "(^|\\s)pg_pin\\(\"$net\"\\)" $text]} {
            return [list 0 "no supply pin $net"]
        }
    }
    set name [file tail $lib]
    lassign [session sta_$name] code log
    if {$code ne "0"} {
        return [list 0 "OpenSTA can't read it ([last_line $log])"]
    }
    if {[llength [set found [messages $log liberty]]]} {
        return [list 0 "OpenSTA: [lindex $found 0]"]
    }
    lassign [session yosys_$name] code log
    if {$code ne "0" || [regexp -line {^(ERROR|Warning)\M.*$} $log found]} {
        return [list 0 "Yosys: [expr {$code ne "0" ? [last_line $log] : $found}]"]
    }
    lassign [session sta_$name] code log
    regexp -line {^handoff_timing: area (\S+)} $log -> area
    if {![regexp -line {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} [read_text $::folder/$level.lef] -> width height]} {
        return [list 0 "no SIZE in $::folder/$level.lef"]
    }
    set outline [expr {$width * $height}]
    if {abs($area - $outline) > 0.01} {
        return [list 0 [format "area %.4f um2, not the outline's %.4f um2" $area $outline]]
    }
    return [list 1 [format "read by OpenSTA and Yosys, area %.4f um2 as the outline, VDD and VSS as supply pins" $area]]
}

proc check_sdc {level sdc} {
    if {![file exists $sdc]} {
        return [list 0 "missing"]
    }
    set command ""
    set number 0
    foreach line [split [read_text $sdc] \n] {
        incr number
        if {[regexp {^\s*(#|$)} $line] && $command eq ""} continue
        append command $line
        if {[string index $command end] eq "\\"} {
            set command [string range $command 0 end-1]
            continue
        }
        set word [lindex [regexp -inline {^\s*(\S+)} $command] 1]
        if {$word ni $::sdc_commands} {
            return [list 0 "line $number: $word is not a plain SDC command"]
        }
        regsub -all {\{[^{}]*\}} $command {{}} bare
        foreach {whole query} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
            if {$query ni $::sdc_queries} {
                return [list 0 "line $number: \[$query\] is computed, not a plain value"]
            }
        }
        if {[regexp {\$} $bare]} {
            return [list 0 "line $number: a variable is substituted"]
        }
        set command ""
    }
    set name [file tail $sdc]
    lassign [session sdc_$name] code log
    if {$code ne "0" || ![file exists $::work/$name.result]} {
        return [list 0 "OpenSTA stopped ([last_line $log])"]
    }
    # The kit's tap and filler cells have no Liberty and are linked as
    # empty boxes. Any other message while the netlist is linked fails.
    set found [lsearch -all -inline -not -regexp [messages $log netlist] \
        {module (TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|SL) not found\. Creating black box}]
    if {[llength $found]} {
        return [list 0 "[llength $found] messages while linking the netlist, first: [lindex $found 0]"]
    }
    foreach mark {parasitics constraints} {
        if {[llength [set found [messages $log $mark]]]} {
            return [list 0 "[llength $found] messages while reading the $mark, first: [lindex $found 0]"]
        }
    }
    set result [read_text $::work/$name.result]
    set unannotated [dict get $result unannotated]
    if {[llength $unannotated] || [dict get $result partial]} {
        return [list 0 "[llength $unannotated] loaded nets without parasitics (first [lindex $unannotated 0]),\
            [dict get $result partial] in part"]
    }
    if {[dict get $result unconstrained]} {
        return [list 0 "[dict get $result unconstrained] unconstrained endpoints"]
    }
    return [list 1 "read without a message, every loaded net annotated and every endpoint constrained,\
        worst setup [dict get $result setup] ps, hold [dict get $result hold] ps"]
}

set failures 0
foreach item $items {
    lassign $item name kind arguments
    switch $kind {
        outline {set verdict [check_outline {*}$arguments]}
        liberty {set verdict [check_liberty {*}$arguments]}
        sdc {set verdict [check_sdc {*}$arguments]}
        manifest {set verdict [check_manifest {*}$arguments]}
        unexpected {set verdict [list 0 "not a delivered view"]}
    }
    lassign $verdict passed detail
    if {!$passed} {
        incr failures
    }
    puts [format "%s  %-32s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}
puts "handoff-check: [expr {$failures ? "FAIL, $failures of [llength $items] items" : "PASS, [llength $items] items"}]"
exit [expr {$failures ? 1 : 0}]
