# Trim of the clock on the routed layout. The feeds, the root delay and
# the taps were set with placement parasitics, and the routed wires
# differ, so each group is moved back to its time, read on the extracted
# parasitics. At the top that is the latest partition's pin arrival plus
# its register mean, and the top's registers move to it too, earlier or
# later, since the mask paths leave no room for a later time.
source flow/common/partition_feeds.tcl
source flow/common/clock_leaves.tcl

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Late arrival at one corner. The pin property gives the latest over both
# corners, which is the slow one's, so the fast one is read from the
# vertex's path of that corner.
proc arrival {pin {view slow}} {
    if {$view eq "slow"} {
        return [get_property $pin arrival_max_rise]
    }
    set time ""
    set iterator [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$iterator has_next]} {
        set path [$iterator next]
        if {[lindex [$path tag] 1] eq $view} {
            set time [expr {[$path arrival] * 1e12}]
        }
    }
    $iterator finish
    if {$time eq ""} {
        error "no $view arrival at [get_full_name $pin]"
    }
    return $time
}

# delay stages in front of a chain's first repeater, latest first
proc delay_stages {first} {
    set stages {}
    set block [ord::get_db_block]
    for {set index 0} {[$block findInst ${first}_delay_$index] ne "NULL" || \
        [$block findInst ${first}_trim_$index] ne "NULL"} {incr index} {
        foreach name [list ${first}_delay_$index ${first}_trim_$index] {
            if {[$block findInst $name] ne "NULL"} {
                set stages [linsert $stages 0 $name]
            }
        }
    }
    return $stages
}

# the stage next to the repeater goes, and the repeater takes its input
proc remove_stage {first stage} {
    set block [ord::get_db_block]
    set inst [$block findInst $stage]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set term [[$block findInst $first] findITerm A]
    if {[$term getNet] ne $output_net} {
        error "$stage does not drive $first"
    }
    $term disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    $term connect $input_net
}

# Whole stages leave a group up to a stage off its target, so each group
# is first brought to within a stage before the target, and the buffer
# that drives its longest wire is then sized to close the rest. On the
# routed corrector that buffer set its memory pins over a range of 31 ps,
# from 113 ps with BUFx12f to 144 ps with BUFx2, in steps of 2 to 7 ps.
# A measure gives one time for each target, and the size with the least
# error at its worse corner is kept.
set trim_cells {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
proc size_to_target {inst_name targets measure} {
    set cell [get_cells $inst_name]
    set best [get_property $cell ref_name]
    set best_error 1e9
    foreach master $::trim_cells {
        replace_cell $cell $master
        set error [tcl::mathfunc::max {*}[lmap time [eval $measure] target $targets {expr {abs($time - $target)}}]]
        if {$error < $best_error} {
            set best $master
            set best_error $error
        }
    }
    replace_cell $cell $best
    return $best
}

# The top's registers and then the partitions are aligned to the latest
# partition at the slow corner, each to within a stage before that time
# and then by the size of its first repeater. The routed top's registers,
# behind longer wires than the partitions' feeds, come later against the
# partitions at the fast corner than at the slow one, and the alignment
# at the slow corner alone left the fast window 6 ps the wider. So each
# partition's size, with one stage less, as is or one more, is chosen
# again for the narrowest window of the whole domain at the worse of the
# two corners, and for the least error at the slow corner among equals.
# The top's taps are trimmed between the two steps, so that its earliest
# sinks are known.
proc partition_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && ![string match fake* [$master getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

proc trim_top_feed {clock_port step} {
    set target [tcl::mathfunc::max {*}[lmap name [partition_names] {slow_reach $name}]]
    set changed [floor_to_target ${clock_port}_root_feed_0 $target $step [list group_mean $clock_port]]
    set cell [size_to_target ${clock_port}_root_feed_0 [list $target] [list slow_mean $clock_port]]
    incr changed
    puts [format "eco: top registers aligned to %.1f ps, %s first, at %.1f / %.1f ps" $target $cell {*}[group_mean $clock_port]]
    return $changed
}

proc trim_partition_feeds {clock_port step} {
    set partitions [partition_names]
    set top_spans [top_spans $clock_port]

    # a top that cannot come earlier sets the time for the partitions
    set target [tcl::mathfunc::max [slow_mean $clock_port] {*}[lmap name $partitions {slow_reach $name}]]
    puts [format "eco: partitions aligned to %.1f ps at the slow corner" $target]
    set changed 0
    foreach name $partitions {
        set times [partition_reach $name]
        set first ${name}_clock_feed_0
        incr changed [floor_to_target $first $target $step [list partition_reach $name]]
        set cell [size_to_target $first [list $target] [list slow_reach $name]]
        incr changed
        puts [format "eco: %s at %.1f / %.1f ps, %s first, now at %.1f / %.1f ps" $name {*}$times $cell {*}[partition_reach $name]]
    }
    puts [format "eco: window %.1f / %.1f ps with the partitions aligned at the slow corner" \
        {*}[clock_windows $partitions $top_spans]]

    foreach pass {1 2} {
        foreach name $partitions {
            set first ${name}_clock_feed_0
            set cell [get_cells $first]
            set best {}
            set best_score 1e9
            foreach extra {-1 0 1} {
                if {$extra < 0} {
                    set stages [delay_stages $first]
                    if {![llength $stages]} continue
                    remove_stage $first [lindex $stages 0]
                } elseif {$extra > 0} {
                    delay_before $first ${first}_trim_[llength [delay_stages $first]]
                }
                foreach master $::trim_cells {
                    replace_cell $cell $master
                    set score [expr {[tcl::mathfunc::max {*}[clock_windows $partitions $top_spans]] + \
                        0.01 * abs([slow_reach $name] - $target)}]
                    if {$score < $best_score} {
                        set best [list $extra $master]
                        set best_score $score
                    }
                }
                if {$extra < 0} {
                    delay_before $first ${first}_trim_[llength [delay_stages $first]]
                } elseif {$extra > 0} {
                    remove_stage $first [lindex [delay_stages $first] 0]
                }
            }
            lassign $best extra master
            if {$extra < 0} {
                remove_stage $first [lindex [delay_stages $first] 0]
            } elseif {$extra > 0} {
                delay_before $first ${first}_trim_[llength [delay_stages $first]]
            }
            replace_cell $cell $master
            incr changed
            puts [format "eco: pass %d, %s %+d stage(s), %s first, at %.1f / %.1f ps, window %.1f / %.1f ps" \
                $pass $name $extra $master {*}[partition_reach $name] {*}[clock_windows $partitions $top_spans]]
        }
    }
    return $changed
}

# Delay stages in front of a chain's first repeater, removed or added to
# bring its group to within one stage before the target at the slow corner.
proc floor_to_target {first target step measure} {
    if {[[ord::get_db_block] findInst $first] eq "NULL"} {
        error "no clock repeater $first"
    }
    set shift [expr {int(floor(($target - [lindex [eval $measure] 0]) / $step))}]
    set stages [delay_stages $first]
    set changed 0
    while {$shift < 0 && [llength $stages]} {
        remove_stage $first [lindex $stages 0]
        set stages [lrange $stages 1 end]
        incr shift
        incr changed
    }
    for {set index 0} {$index < $shift} {incr index} {
        delay_before $first ${first}_trim_[llength [delay_stages $first]]
        incr changed
    }
    return $changed
}

# earliest and latest sink of the top's own, at each corner
proc top_spans {clock_port} {
    set sinks {}
    foreach pin [all_registers -clock_pins -clock $clock_port] {
        if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] || \
            [string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend sinks $pin
        }
    }
    set spans {}
    foreach view {slow fast} {
        set times [lmap pin $sinks {arrival $pin $view}]
        lappend spans [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    return $spans
}

# earliest and latest sink of a partition against its register mean
proc view_spread {master view} {
    set file [open build/$master/${master}_${view}_clock.txt]
    set figures [dict create {*}[read $file]]
    close $file
    set mean [dict get $figures registers_mean]
    return [list [expr {min([dict get $figures registers_min], [dict get $figures memories_min]) - $mean}] \
        [expr {max([dict get $figures registers_max], [dict get $figures memories_max]) - $mean}]]
}

# span of the whole domain at the slow and the fast corner
proc clock_windows {partitions top_spans} {
    set windows {}
    foreach view {slow fast} index {0 1} {
        lassign [lindex $top_spans $index] earliest latest
        foreach name $partitions {
            set time [lindex [partition_reach $name] $index]
            lassign [view_spread [[[[ord::get_db_block] findInst $name] getMaster] getName] $view] early late
            set earliest [expr {min($earliest, $time + $early)}]
            set latest [expr {max($latest, $time + $late)}]
        }
        lappend windows [expr {$latest - $earliest}]
    }
    return $windows
}

proc slow_mean {clock_port} {
    return [lindex [group_mean $clock_port] 0]
}

proc slow_reach {name} {
    return [lindex [partition_reach $name] 0]
}

# mean of the registers, and a partition's pin arrival plus its register
# mean, at the slow and the fast corner
proc group_mean {clock_port} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock $clock_port] {
        if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    return [list [sinks_mean $pins slow] [sinks_mean $pins fast]]
}

proc partition_reach {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set pin [get_pins $name/clk]
    return [list [expr {[arrival $pin slow] + [view_insertion [$master getName] slow]}] \
        [expr {[arrival $pin fast] + [view_insertion [$master getName] fast]}]]
}

proc sinks_mean {sinks {view slow}} {
    return [mean [lmap pin $sinks {arrival $pin $view}]]
}

# Taps of memory clock pins and capture registers, trimmed by whole
# delay stages in front of the tap's first buffer to the registers' mean,
# less the lead for a memory or a capture register. The stage next to the
# buffer goes first.
proc trim_taps {clock lead capture_lead step} {
    set block [ord::get_db_block]
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend arrivals [arrival $pin]
    }
    set register_mean [mean $arrivals]
    set changed 0
    foreach head [$block getInsts] {
        set name [$head getName]
        if {![string match *_tap $name] || [$block findInst ${name}_repeater] eq "NULL"} continue
        set sinks [tree_sinks [[$head findITerm Y] getNet]]
        set sink_cell [get_cells -of_objects [lindex $sinks 0]]
        if {[string match ICG* [get_property $sink_cell ref_name]]} continue
        if {[get_property [lindex [get_property [lindex $sinks 0] clocks] 0] name] ne $clock} continue
        set target [expr {$register_mean - ([string match fake* [get_property $sink_cell ref_name]] ? $lead : $capture_lead)}]
        set time [mean [lmap pin $sinks {arrival $pin}]]
        set shift [expr {int(floor(($target - $time) / $step))}]
        set removed 0
        while {$shift < 0} {
            set input_net [[$head findITerm A] getNet]
            set stage ""
            foreach term [$input_net getITerms] {
                set driver [[$term getInst] getName]
                if {[$term isOutputSignal] && ([string first ${name}_pad_ $driver] == 0 || [string first ${name}_trim_ $driver] == 0)} {
                    set stage $driver
                }
            }
            if {$stage eq ""} break
            remove_stage $name $stage
            incr shift
            incr removed
            incr changed
        }
        for {set index 0} {$index < $shift} {incr index} {
            set count 0
            while {[$block findInst ${name}_trim_$count] ne "NULL"} {
                incr count
            }
            delay_before $name ${name}_trim_$count
            incr changed
        }
        set measure [list sinks_mean $sinks]
        set cell [size_to_target $name [list $target] $measure]
        incr changed
        puts [format "eco: %s at %.1f ps, target %.1f ps, %d stages removed, %d added, %s, now at %.1f ps" $name $time \
            $target $removed [expr {max($shift, 0)}] $cell [eval $measure]]
    }
    return $changed
}
