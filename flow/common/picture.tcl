# boxes of the placed level for the layout picture, one line each:
# kind, then the corners in um
source flow/common/open.tcl
read_db $build/3_place.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $build/picture.txt w]

proc box_line {kind box} {
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {double($value) / $::dbu}]
    }]
    return "$kind $corners"
}

puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* $name]} {
        set kind tap
    } elseif {[regexp {^(SDF|DFF|ICG)} $name]} {
        set kind register
    } elseif {[regexp {^(BUF|HB|INV)} $name]} {
        set kind buffer
    } else {
        set kind logic
    }
    puts $out [box_line $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            puts $out [box_line pin $box]
        }
    }
}
close $out
