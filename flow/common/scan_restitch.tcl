# Chains are stitched by location before the tree exists, so many shift
# paths join registers on different leaves. SDFH keeps an SI hold check
# in the functional mode too, so each of those paths needs hold delay for
# the skew between its leaves. Once the tree is built, every chain keeps
# its registers and ports but visits them leaf by leaf.

proc shift_driver {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [list port $net]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            error "scan net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list flop $inst]
        }
        if {![regexp {^(BUF|HB)} $master]} {
            error "scan net [$net getName] is driven by $master"
        }
        set net [[$inst findITerm A] getNet]
    }
    error "scan input [[$iterm getInst] getName] is open"
}

proc reaches_scan_out {iterm} {
    while {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set net [[[$iterm getInst] findITerm Y] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return 1
            }
        }
        set loads {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                lappend loads $term
            }
        }
        if {[llength $loads] != 1} {
            return 0
        }
        set iterm [lindex $loads 0]
    }
    return 0
}

# nearest-neighbour walk over items {x y payload} from a start point
proc walk {items x y} {
    set order {}
    while {[llength $items]} {
        set best 0
        set best_distance 1e18
        set index 0
        foreach item $items {
            lassign $item item_x item_y
            set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lassign $item x y
        lappend order [lindex $item 2]
    }
    return $order
}

proc remove_unloaded_buffers {} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
            set input [[$inst findITerm A] getNet]
            if {$input ne "NULL" && [$input getSigType] eq "CLOCK"} continue
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set found 1
        }
    }
    return $removed
}

proc restitch_chains {} {
    set block [ord::get_db_block]

    # chains as they stand, spares aside
    set successor [dict create]
    set heads {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        lassign [shift_driver [$inst findITerm SI]] kind source
        if {$kind eq "port"} {
            lappend heads [list $inst [[$inst findITerm SI] getNet]]
        } else {
            dict set successor [$source getName] $inst
        }
    }

    foreach head $heads {
        lassign $head first head_net
        set chain [list $first]
        while {[dict exists $successor [[lindex $chain end] getName]]} {
            lappend chain [dict get $successor [[lindex $chain end] getName]]
        }

        set tail ""
        foreach term [[[[lindex $chain end] findITerm QN] getNet] getITerms] {
            if {[$term isInputSignal] && [reaches_scan_out $term]} {
                set tail $term
            }
        }
        if {$tail eq ""} {
            error "chain from [$first getName] reaches no scan-out port"
        }

        # A synchronizer's second stage stays right behind its first.
        set followers [dict create]
        set leaves [dict create]
        foreach flop $chain {
            if {[llength $::synchronizer_stages] &&
                [string match "*.[lindex $::synchronizer_stages 1]*" [$flop getName]]} {
                set leader [lindex [shift_driver [$flop findITerm SI]] 1]
                dict set followers [$leader getName] $flop
                continue
            }
            # a register off the tree, as a capture register is until its
            # tap is built, is a leaf of its own
            set clock_net [[$flop findITerm CLK] getNet]
            dict lappend leaves [expr {$clock_net eq "NULL" ? [$flop getName] : [$clock_net getName]}] $flop
        }

        # leaves in a walk from the chain's first register, and the
        # registers of each leaf in a walk from where the last one ended
        set leaf_items {}
        dict for {leaf flops} $leaves {
            set sum_x 0
            set sum_y 0
            foreach flop $flops {
                lassign [$flop getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength $flops]
            lappend leaf_items [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf]
        }
        lassign [$first getLocation] x y
        set order {}
        foreach leaf [walk $leaf_items $x $y] {
            set items [lmap flop [dict get $leaves $leaf] {list {*}[$flop getLocation] $flop}]
            foreach flop [walk $items $x $y] {
                lappend order $flop
                if {[dict exists $followers [$flop getName]]} {
                    lappend order [dict get $followers [$flop getName]]
                }
            }
            lassign [[lindex $order end] getLocation] x y
        }
        if {[llength $order] != [llength $chain]} {
            error "chain from [$first getName] lost registers while reordering"
        }

        set previous $head_net
        foreach flop $order {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$flop findITerm QN] getNet]
        }
        $tail disconnect
        $tail connect $previous
        puts "scan: chain from [[lindex $order 0] getName] relinked over [dict size $leaves] leaves, [llength $order] registers"
    }
    puts "scan: [remove_unloaded_buffers] buffers left without loads removed"
}
