# Chains are stitched by location within each clock domain. Each domain's
# flops are split into equal vertical strips, one chain a strip, and a
# chain climbs the west half of its strip and comes back down the east
# half, so that both of its ends lie near the south edge where the scan
# ports are. SDFH has only QN, so every stage inverts. A synchronizer's
# second stage always follows its first, so that the first stage drives
# nothing else and no chain ends on it.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band_height 5.4

proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc serpentine {flops ascending} {
    global band_height dbu
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set band [expr {int($y / ($band_height * $dbu))}]
        lappend keyed [list $band $x $flop]
    }
    set order [expr {$ascending ? "-increasing" : "-decreasing"}]
    set keyed [lsort -integer -index 0 $order $keyed]
    set result {}
    set band ""
    set row {}
    set forward 1
    foreach entry [concat $keyed [list {end 0 {}}]] {
        if {[lindex $entry 0] ne $band} {
            if {[llength $row]} {
                set row [lsort -integer -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] $row]
                foreach item $row {
                    lappend result [lindex $item 2]
                }
                set forward [expr {!$forward}]
            }
            set band [lindex $entry 0]
            set row {}
        }
        lappend row $entry
    }
    return $result
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {flop} {
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan]
        $qn connect $net
    }
    return $net
}

# The scan-out port keeps the buffer that synthesis put on its tie, and
# the buffer takes the chain's end. A bare tie gets a new buffer.
proc connect_scan_out {name net} {
    set block [ord::get_db_block]
    set port [port_net $name]
    set driver ""
    foreach term [$port getITerms] {
        if {[$term isOutputSignal]} {
            set driver $term
        }
    }
    if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $net
    } else {
        if {$driver ne ""} {
            $driver disconnect
        }
        set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
        set buffer [odb::dbInst_create $block $master ${name}_scan_buffer]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port
    }
}

# scan flops by clock domain, spares aside
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "cannot trace the clock of [$inst getName]"
    }
    dict lappend domains $clock $inst
}

lassign $synchronizer_stages first_stage second_stage
set chain_index $scan_port_offset
foreach {clock chain_count} $scan_chains {
    if {![dict exists $domains $clock]} {
        error "no scan flops on $clock"
    }
    set flops [dict get $domains $clock]
    set followers [dict create]
    set keyed {}
    foreach flop $flops {
        set name [$flop getName]
        if {$first_stage ne "" && [string match *.$second_stage* $name]} {
            set leader [string map [list .$second_stage .$first_stage] $name]
            dict set followers $leader $flop
            continue
        }
        lappend keyed [list [lindex [$flop getLocation] 0] $flop]
    }
    set flops [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set total [llength $flops]

    for {set strip 0} {$strip < $chain_count} {incr strip} {
        set first [expr {$strip * $total / $chain_count}]
        set last [expr {($strip + 1) * $total / $chain_count - 1}]
        set members [lrange $flops $first $last]
        set half [expr {[llength $members] / 2}]
        set chain [concat \
            [serpentine [lrange $members 0 [expr {$half - 1}]] 1] \
            [serpentine [lrange $members $half end] 0]]

        set linked {}
        foreach flop $chain {
            lappend linked $flop
            if {[dict exists $followers [$flop getName]]} {
                lappend linked [dict get $followers [$flop getName]]
                dict unset followers [$flop getName]
            }
        }
        set chain $linked

        set previous [port_net "scan_in\[$chain_index\]"]
        foreach flop $chain {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [output_net $flop]
        }
        connect_scan_out "scan_out\[$chain_index\]" $previous
        puts "scan: chain $chain_index on $clock, [llength $chain] flops"
        incr chain_index
    }
    if {[dict size $followers]} {
        error "synchronizer stages without a first stage: [dict keys $followers]"
    }
    dict unset domains $clock
}
if {[dict size $domains]} {
    error "scan flops on clocks without chains: [dict keys $domains]"
}

# ties left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loaded 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$term isOutputSignal] &&
            ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            set loaded 1
        }
    }
    if {!$loaded} {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                $term disconnect
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }
        odb::dbInst_destroy $inst
    }
}
