# Trim of the clock on the routed layout. The feeds, the root delay and
# the taps were set with placement parasitics, and the routed wires
# differ, so each group is moved back to its time, read on the extracted
# parasitics. At the top that is the latest partition's pin arrival plus
# its register mean, and the top's registers move to it too, earlier or
# later, since the mask paths leave no room for a later time.
source flow/common/partition_feeds.tcl

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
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
set trim_cells {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
proc size_to_target {inst_name target measure} {
    set cell [get_cells $inst_name]
    set best [get_property $cell ref_name]
    set best_error 1e9
    foreach master $::trim_cells {
        replace_cell $cell $master
        set error [expr {abs([eval $measure] - $target)}]
        if {$error < $best_error} {
            set best $master
            set best_error $error
        }
    }
    replace_cell $cell $best
    return $best
}

proc trim_partition_feeds {clock_port step} {
    set block [ord::get_db_block]
    set groups [list [list top ${clock_port}_root_feed_0 [register_mean $clock_port]]]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [string match fake* [$master getName]]} continue
        set name [$inst getName]
        lappend groups [list $name ${name}_clock_feed_0 [partition_reach $name]]
    }
    set target [tcl::mathfunc::max {*}[lmap group [lrange $groups 1 end] {lindex $group 2}]]
    puts [format "eco: clock groups aligned to %.1f ps" $target]
    set changed 0
    foreach group $groups {
        lassign $group name first time
        if {[$block findInst $first] eq "NULL"} {
            error "no clock repeater $first"
        }
        set shift [expr {int(floor(($target - $time) / $step))}]
        set stages [delay_stages $first]
        set removed 0
        while {$shift < 0 && [llength $stages]} {
            remove_stage $first [lindex $stages 0]
            set stages [lrange $stages 1 end]
            incr shift
            incr removed
            incr changed
        }
        for {set index 0} {$index < $shift} {incr index} {
            delay_before $first ${first}_trim_[llength [delay_stages $first]]
            incr changed
        }
        if {$name eq "top"} {
            set measure [list register_mean $clock_port]
        } else {
            set measure [list partition_reach $name]
        }
        set cell [size_to_target $first $target $measure]
        incr changed
        puts [format "eco: %s at %.1f ps, %d stages removed, %d added, %s first, now at %.1f ps" $name $time $removed \
            [expr {max($shift, 0)}] $cell [eval $measure]]
    }
    return $changed
}

proc partition_reach {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [expr {[arrival [get_pins $name/clk]] + [view_insertion [$master getName]]}]
}

# clock sinks below a net, through buffers and inverters
proc tree_sinks {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend sinks {*}[tree_sinks $output]
            }
        } else {
            lappend sinks [get_pins [$inst getName]/[[$term getMTerm] getName]]
        }
    }
    return $sinks
}

proc sinks_mean {sinks} {
    return [mean [lmap pin $sinks {arrival $pin}]]
}

# Taps of memory clock pins and capture registers, trimmed by whole
# delay stages in front of the tap's first buffer to the registers' mean,
# less the lead for a memory. The stage next to the buffer goes first.
proc trim_taps {clock lead step} {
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
        set target [expr {$register_mean - ([string match fake* [get_property $sink_cell ref_name]] ? $lead : 0)}]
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
        set cell [size_to_target $name $target $measure]
        incr changed
        puts [format "eco: %s at %.1f ps, target %.1f ps, %d stages removed, %d added, %s, now at %.1f ps" $name $time \
            $target $removed [expr {max($shift, 0)}] $cell [eval $measure]]
    }
    return $changed
}
