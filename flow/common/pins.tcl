# Pins go on routing tracks clear of the supply straps on their layer, so
# the edge is read from the grid that pdngen has just built.
suppress_message PPL 70

proc free_tracks {layer_name low high} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set layer [$tech findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set dbu [$tech getDbUnitsPerMicron]

    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer} continue
                if {$vertical} {
                    lappend straps [list [$box xMin] [$box xMax]]
                } else {
                    lappend straps [list [$box yMin] [$box yMax]]
                }
            }
        }
    }

    set grid [$block findTrackGrid $layer]
    set coordinates [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set tracks {}
    foreach coordinate $coordinates {
        set micron [expr {double($coordinate) / $dbu}]
        if {$micron < $low || $micron > $high} continue
        set blocked 0
        foreach strap $straps {
            lassign $strap strap_low strap_high
            if {$coordinate + $clearance > $strap_low && $coordinate - $clearance < $strap_high} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            lappend tracks $micron
        }
    }
    return $tracks
}

# Place each pin on the free track nearest its target along one edge,
# between low and high, keeping clear of tracks already taken.
proc place_on_tracks {pins targets edge low high layer_name {taken {}}} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set open [lmap track [free_tracks $layer_name $low $high] {
        expr {$track in $taken ? [continue] : $track}
    }]
    if {[llength $open] < [llength $pins]} {
        error "[llength $pins] pins need more than the [llength $open] free $layer_name tracks on the $edge edge"
    }
    set placed {}
    foreach pin $pins target $targets {
        set best ""
        foreach track $open {
            if {$best eq "" || abs($track - $target) < abs($best - $target)} {
                set best $track
            }
        }
        set open [lsearch -all -inline -not -exact $open $best]
        switch $edge {
            north { set location [list $best [expr {double([$die yMax]) / $dbu}]] }
            south { set location [list $best [expr {double([$die yMin]) / $dbu}]] }
            west  { set location [list [expr {double([$die xMin]) / $dbu}] $best] }
            east  { set location [list [expr {double([$die xMax]) / $dbu}] $best] }
        }
        set size [expr {$edge in {north south} ? {0.024 0.192} : {0.192 0.024}}]
        place_pin -pin_name $pin -layer $layer_name -location $location \
            -pin_size $size -force_to_die_boundary -placed_status
        lappend placed $best
    }
    return $placed
}

# Spread pins in list order between low and high, west to east or south
# to north, each at its even share of the edge.
proc spread_pins {pins edge low high layer_name {taken {}}} {
    set step [expr {double($high - $low) / [llength $pins]}]
    set targets {}
    for {set index 0} {$index < [llength $pins]} {incr index} {
        lappend targets [expr {$low + ($index + 0.5) * $step}]
    }
    return [place_on_tracks $pins $targets $edge $low $high $layer_name $taken]
}

proc bus_bits {name width {first 0} {count ""}} {
    if {$count eq ""} {
        set count $width
    }
    set bits {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
