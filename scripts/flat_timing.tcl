# Usage: [SLICE_NETLIST=...] [CORRECTOR_NETLIST=...] [TOP_NETLIST=...]
#        [SLICE_SPEF=.../CORNER.spef, CORNER becoming SS or FF] [CORRECTOR_SPEF=...] [TOP_SPEF=...] [PARASITICS=none]
#        sta -no_init -exit scripts/flat_timing.tcl
# Without CORNER and MODE set, it starts a session of its own for each corner and mode.

set out build/checks/flat_timing
file mkdir $out
set insertion_limit 595.0
set skew_limit 100.0
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3}
set memories {fakeram7_64x256 fakeregfile_32x46}

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set netlists [list \
    [setting SLICE_NETLIST build/tdi_slice/6_final.v] \
    [setting CORRECTOR_NETLIST build/dose_corrector/6_final.v] \
    [setting TOP_NETLIST build/tdi_feeder/7_final.v]]
set with_parasitics [expr {[setting PARASITICS yes] ne "none"}]
set spef_patterns [dict create \
    top [setting TOP_SPEF build/signoff/tdi_feeder/parasitics/CORNER.spef] \
    slice [setting SLICE_SPEF build/signoff/tdi_slice/parasitics/CORNER.spef] \
    corrector [setting CORRECTOR_SPEF build/signoff/dose_corrector/parasitics/CORNER.spef]]

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

if {![info exists ::env(CORNER)]} {
    set failures 0
    proc report_item {passed name detail} {
        if {!$passed} {
            incr ::failures
        }
        puts [format "%s  %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    }

    # one session per corner and mode, four at a time on one thread each
    foreach corner {slow fast} {
        file delete $out/func_$corner.txt $out/shift_$corner.txt $out/arrival_$corner.txt
    }
    set sessions {}
    foreach corner {slow fast} {
        foreach mode {func shift} {
            set command "CORNER=$corner MODE=$mode sta -no_init -exit -threads 1 [info script] > $out/${mode}_$corner.log 2>&1"
            set channel [open |[list sh -c $command] r]
            lappend sessions [list $mode $corner $channel]
        }
    }
    set results [dict create]
    foreach session $sessions {
        lassign $session mode corner channel
        read $channel
        if {[catch {close $channel}] || ![file exists $out/${mode}_$corner.txt]} {
            set last [lindex [split [string trim [read_text $out/${mode}_$corner.log]] \n] end]
            report_item 0 "$mode $corner" "can't evaluate ($last), see $out/${mode}_$corner.log"
            continue
        }
        dict set results $mode $corner [read_text $out/${mode}_$corner.txt]
    }

    if {!$with_parasitics} {
        report_item 0 parasitics "none read: the figures are without parasitics and without a built tree"
    } else {
        dict for {mode corners} $results {
            dict for {corner result} $corners {
                set count [dict get $result unannotated]
                report_item [expr {$count == 0}] "parasitics $mode $corner" "$count loaded nets without or with partial parasitics"
            }
        }
    }
    set figures {}
    foreach mode {func shift} {
        foreach corner {slow fast} {
            if {![dict exists $results $mode $corner]} continue
            set result [dict get $results $mode $corner]
            set count [dict get $result unconstrained]
            report_item [expr {$count == 0}] "constrained $mode $corner" "$count unconstrained endpoints"
            foreach check {setup hold} {
                set slack [dict get $result ${check}_slack]
                report_item [expr {$slack >= 0}] "$check $mode $corner" [format "worst slack %.1f ps" $slack]
                lappend figures [format "flat_%s_slack_ps_%s_%s  %.1f ps" $check $mode $corner $slack]
            }
        }
    }
    foreach corner {slow fast} {
        if {![dict exists $results func $corner]} continue
        set result [dict get $results func $corner]
        set detail [format "%.1f ps at %s, %d sinks" [dict get $result insertion] [dict get $result latest] [dict get $result sinks]]
        if {$corner eq "slow"} {
            report_item [expr {[dict get $result insertion] <= $insertion_limit}] "insertion $corner" \
                "$detail (at most [format %.0f $insertion_limit] ps)"
            lappend figures [format "flat_insertion_ps  %.1f ps at slow, limit %.0f ps" [dict get $result insertion] $insertion_limit]
        } else {
            puts "      insertion $corner            $detail"
        }
        report_item [expr {[dict get $result skew] <= $skew_limit}] "skew $corner" [format "%.1f ps, from %.1f ps at %s (at most %.0f ps)" \
            [dict get $result skew] [dict get $result earliest_time] [dict get $result earliest] $skew_limit]
        lappend figures [format "flat_skew_ps_%s  %.1f ps, limit %.0f ps" $corner [dict get $result skew] $skew_limit]
    }

    # arrival report, both corners
    set inputs [join $netlists ", "]
    if {$with_parasitics} {
        append inputs " with the parasitics [string map {CORNER.spef {{SS,FF}.spef}} [join [dict values $spef_patterns] ", "]]"
    }
    set report "Generated by scripts/flat_timing.tcl from $inputs\n\n"
    foreach corner {slow fast} {
        if {[file exists $out/arrival_$corner.txt] && [dict exists $results func $corner]} {
            append report [read_text $out/arrival_$corner.txt] \n
        } else {
            report_item 0 "arrival report $corner" "not written"
        }
    }
    set file [open $out/arrival.txt w]
    puts -nonewline $file $report
    close $file
    puts "arrival report: $out/arrival.txt"

    set file [open build/checks/flat_timing.txt w]
    puts $file [join $figures \n]
    close $file
    puts "flat_timing: [expr {$failures ? "FAIL, $failures item(s)" : "PASS"}]"
    exit [expr {$failures ? 1 : 0}]
}

# one session: libraries of the corner
set corner $::env(CORNER)
set mode $::env(MODE)
set process [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] kit_liberty.tcl]
read_kit_liberty $platform $process $memories [expr {$mode eq "shift" ? "$out/liberty" : ""}]

# the partitions are linked as netlists, not as their abstracts
foreach netlist $netlists {
    read_verilog [file normalize $netlist]
}
link_design tdi_feeder

# The SDC's typical-only derates need the memory views, so they are checked here.
set ::clock_tree_built 1
source constraints/tdi_feeder.$mode.sdc
if {[llength $sram_views] != [llength $memories]} {
    error "the SDC derates [llength $sram_views] memory views, not [llength $memories]"
}

if {$with_parasitics} {
    proc spef {kind} {
        return [string map [list CORNER [dict get {slow SS fast FF} $::corner]] [dict get $::spef_patterns $kind]]
    }
    read_spef [spef top]
    foreach slice $slices {
        read_spef -path $slice [spef slice]
    }
    read_spef -path u_corrector [spef corrector]
}

set results [dict create \
    setup_slack [worst_slack -max] \
    hold_slack [worst_slack -min]]

# endpoints without a clock or a delay
check_setup -unconstrained_endpoints > $out/unconstrained_${mode}_$corner.txt
set text [string trim [read_text $out/unconstrained_${mode}_$corner.txt]]
if {$text eq ""} {
    dict set results unconstrained 0
} elseif {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $text -> count]} {
    dict set results unconstrained $count
} else {
    error "can't read the unconstrained endpoints: $text"
}

# worst endpoints and the worst path of each kind, for the run records
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $out/hold_${mode}_$corner.txt
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $out/hold_${mode}_$corner.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $out/setup_${mode}_$corner.txt
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $out/setup_${mode}_$corner.txt

# Only drivers of unloaded nets (unread memory bits, unused address bits)
# may go without parasitics, and no net may be annotated in part.
if {$with_parasitics} {
    report_parasitic_annotation -report_unannotated > $out/annotation_${mode}_$corner.txt
    set loaded 0
    set partial -1
    foreach line [split [read_text $out/annotation_${mode}_$corner.txt] \n] {
        if {[regexp {^Found (\d+) partially unannotated} $line -> partial]} break
        if {[regexp {^Found} $line] || [string trim $line] eq ""} continue
        set pin [sta::find_pin [string trim $line]]
        if {$pin eq "NULL"} {
            error "can't find the unannotated driver [string trim $line]"
        }
        # an output with no net at all, such as a spare cell's
        if {[$pin net] eq "NULL"} continue
        foreach net [get_nets -of_objects $pin] {
            foreach load [get_pins -of_objects $net] {
                if {$load ne $pin && [get_property $load direction] eq "input" && ![get_property $load is_hierarchical]} {
                    incr loaded
                    break
                }
            }
        }
    }
    if {$partial < 0} {
        error "can't read the parasitic annotation report"
    }
    dict set results unannotated [expr {$loaded + $partial}]
}

if {$mode eq "func"} {
    # late and early arrival of a clock's rising edge at a pin, in ps after its clock pin
    proc arrival {pin {clock clk}} {
        set times {}
        foreach side {max min} {
            set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
            if {$path eq "NULL" || ![regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock (prop|ideal)\\)" [$path tag]]} {
                return {}
            }
            lappend times [expr {[$path arrival] * 1e12 - [dict get $::sources $clock]}]
        }
        return $times
    }
    set sources [dict create clk 0.0 link_clk 0.0]
    foreach clock [dict keys $sources] {
        dict set sources $clock [lindex [arrival [sta::get_port_pin [get_ports $clock]] $clock] 0]
    }

    # every flop and memory clock pin of the clk domain
    set sinks [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    foreach memory $memories {
        foreach cell [get_cells -hierarchical -filter "ref_name == $memory"] {
            foreach pin [get_pins -of_objects $cell] {
                if {[get_property $pin is_clock]} {
                    dict set sinks [get_full_name $pin] $pin
                }
            }
        }
    }
    set latest ""
    set earliest ""
    set count 0
    dict for {name pin} $sinks {
        set times [arrival $pin]
        if {![llength $times]} continue
        set late [lindex $times 0]
        incr count
        if {$latest eq "" || $late > [lindex $latest 1]} {
            set latest [list $name $late]
        }
        if {$earliest eq "" || $late < [lindex $earliest 1]} {
            set earliest [list $name $late]
        }
    }
    if {!$count} {
        error "no sink of clk"
    }
    dict set results sinks $count
    dict set results insertion [lindex $latest 1]
    dict set results latest [lindex $latest 0]
    dict set results skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
    dict set results earliest [lindex $earliest 0]
    dict set results earliest_time [lindex $earliest 1]

    # arrival report
    proc line {name times} {
        if {![llength $times]} {
            error "no arrival of clk at $name"
        }
        return [format "  %-60s %8.1f %8.1f\n" $name {*}[lreverse $times]]
    }
    set report "Arrival of the clk edge at the $corner corner ($process), in ps after the clk pin\n"
    if {!$with_parasitics} {
        append report "Without parasitics and without a built tree\n"
    }
    append report [format "  %-60s %8s %8s\n" pin early late]

    append report "partition clock pins, at the cells that each pin drives\n"
    foreach partition [concat $slices u_corrector] {
        set early {}
        set late {}
        set loads 0
        foreach pin [get_pins -of_objects [get_nets $partition/clk]] {
            if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
            lassign [arrival $pin] late_time early_time
            if {$late_time eq ""} continue
            lappend late $late_time
            lappend early $early_time
            incr loads
        }
        if {!$loads} {
            error "$partition/clk reaches no clocked cell"
        }
        append report [line "$partition/clk ($loads loads)" [list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]]
    }

    # The row FIFO macros take link_clk on wclk, so every memory clock pin
    # is reported under the clock that reaches it.
    append report "memory clock pins\n"
    set write_clock_report ""
    foreach memory $memories {
        foreach cell [get_cells -hierarchical -filter "ref_name == $memory"] {
            foreach pin [get_pins -of_objects $cell] {
                if {![get_property $pin is_clock]} continue
                set name [get_full_name $pin]
                if {[llength [set times [arrival $pin]]]} {
                    append report [line $name $times]
                } elseif {[llength [set times [arrival $pin link_clk]]]} {
                    append write_clock_report [line $name $times]
                } else {
                    error "neither clk nor link_clk reaches $name"
                }
            }
        }
    }

    append report "array-port flops\n"
    set mask_ports [get_ports {arr_mask[*] arr_entry[*] arr_valid[*]}]
    set flops [get_fanin -to $mask_ports -startpoints_only -flat -only_cells]
    set capture [get_fanout -from [get_ports arr_shift_req] -endpoints_only -flat -only_cells]
    set clock_pins [dict create]
    foreach cell [concat $flops $capture] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_clock]} {
                dict set clock_pins [get_full_name $pin] $pin
            }
        }
    }
    if {[dict size $clock_pins] != [llength $mask_ports] + 1} {
        error "[dict size $clock_pins] array-port flops for [llength $mask_ports] array outputs and one request"
    }
    foreach name [lsort -dictionary [dict keys $clock_pins]] {
        append report [line $name [arrival [dict get $clock_pins $name]]]
    }

    if {$write_clock_report eq ""} {
        error "no memory clock pin of link_clk"
    }
    append report "\nArrival of the link_clk edge at the $corner corner ($process), in ps after the link_clk pin\n"
    append report [format "  %-60s %8s %8s\n" pin early late]
    append report "row FIFO write clock pins\n" $write_clock_report
    set file [open $out/arrival_$corner.txt w]
    puts -nonewline $file $report
    close $file
}

set file [open $out/${mode}_$corner.txt w]
puts -nonewline $file $results
close $file
