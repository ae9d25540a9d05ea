# Two shapes of the built tree give register clock pins a slow edge. A
# register left on a trunk net shares it with the next level's buffers, and
# the trees under the row-buffer gates end in leaves that run 40 um along
# the channel. Such a register moves to the nearest leaf of its trunk, and
# a long leaf is split among buffers of its own.

proc clock_sinks {net} {
    set buffers {}
    set registers {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set master [[$term getInst] getMaster]
        if {[$master isBlock]} continue
        if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
            lappend buffers [$term getInst]
        } else {
            lappend registers $term
        }
    }
    return [list $buffers $registers]
}

proc span {terms} {
    set xs {}
    set ys {}
    foreach term $terms {
        lassign [[$term getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# The net at the top of a chain of buffers and inverters: the clock
# port's net, or a clock gate's output for a gated tree.
proc clock_root {net} {
    while {1} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# net of the leaf, {x y net}, whose driver is nearest to a register
proc nearest_leaf {leaves term} {
    lassign [[$term getInst] getLocation] x y
    set best [lindex $leaves 0 2]
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y leaf_net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf_net
            set best_distance $distance
        }
    }
    return $best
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

# A register that the tree builder left alone on a branch far from every
# leaf is clocked through the wire repeaters that the builder then put on
# that branch. On the top, one register sat 160 um from its driver, with
# 124 ps of slew at TT and the latest arrival of the whole domain. Such a
# register moves to the nearest leaf under the same root, and the
# repeaters left without a load are removed.
proc move_far_registers {reach_um} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {$reach_um * $dbu}]
    set leaves {}
    set far {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
        lassign [clock_sinks $net] buffers registers
        if {![llength $registers]} continue
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        lassign [$driver getLocation] driver_x driver_y
        set root [clock_root $net]
        set alone {}
        foreach term $registers {
            lassign [[$term getInst] getLocation] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
                lappend alone $term
            }
        }
        if {[llength $alone] == [llength $registers] && [llength $registers] <= 2 && ![llength $buffers]} {
            foreach term $alone {
                lappend far [list $term $root $net]
            }
        } else {
            dict lappend leaves $root [list $driver_x $driver_y $net]
        }
    }
    set moved 0
    foreach item $far {
        lassign $item term root net
        if {![dict exists $leaves $root]} continue
        $term disconnect
        $term connect [nearest_leaf [dict get $leaves $root] $term]
        incr moved

        # repeaters left without a load
        while {[llength [$net getITerms]] == 1} {
            set driver [[lindex [$net getITerms] 0] getInst]
            if {![string match BUF* [[$driver getMaster] getName]]} break
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $input
        }
    }
    puts "cts: $moved registers moved from far branches to the nearest leaf"
}

proc repair_clock_leaves {} {
    global clock_leaf_span clock_leaf_buffer
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set limit [expr {$clock_leaf_span * $dbu}]
    set moved 0
    set split 0
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [llength [$net getBTerms]] == 0} {
            lappend nets $net
        }
    }
    foreach net $nets {
        lassign [clock_sinks $net] buffers registers
        if {![llength $registers]} continue

        # registers on a trunk
        if {[llength $buffers]} {
            set leaves {}
            foreach buffer $buffers {
                if {![string match BUF* [[$buffer getMaster] getName]]} continue
                set output [[$buffer findITerm Y] getNet]
                if {$output ne "NULL" && ![llength [lindex [clock_sinks $output] 0]]} {
                    lappend leaves [list {*}[$buffer getLocation] $output]
                }
            }
            if {![llength $leaves]} continue
            foreach term $registers {
                set best [nearest_leaf $leaves $term]
                $term disconnect
                $term connect $best
                incr moved
            }
            continue
        }

        # long leaves, cut along their longer side
        lassign [span $registers] width height
        set length [expr {max($width, $height)}]
        if {$length <= $limit} continue
        set axis [expr {$height > $width ? 1 : 0}]
        set keyed [lmap term $registers {list [lindex [[$term getInst] getLocation] $axis] $term}]
        set keyed [lsort -integer -index 0 $keyed]
        set groups [expr {int(ceil(double($length) / $limit))}]
        set count [llength $keyed]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $keyed [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
            if {![llength $members]} continue
            set sum_x 0
            set sum_y 0
            foreach member $members {
                lassign [[[lindex $member 1] getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            set name [$net getName]_split_$group
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_leaf_buffer] $name]
            $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $buffer setPlacementStatus PLACED
            set leaf [odb::dbNet_create $block ${name}_clock]
            $leaf setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $leaf
            foreach member $members {
                set term [lindex $member 1]
                $term disconnect
                $term connect $leaf
            }
        }
        incr split
    }
    puts "cts: $moved registers moved off trunks, $split long leaves split"
}
