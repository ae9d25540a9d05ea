# history SRAMs in two columns facing the central channel, pins inward.
# The west column holds planes 0 to 2 from the south, the east column
# planes 3 and 4 above an open corner. Flips bring the read-data groups
# of planes 1 to 4 together at the boundary above plane 1 and plane 3,
# and plane 0 as close below as the stack allows.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 5} {
    error "expected 5 history SRAMs, found [llength $srams]"
}

set sram_width 33.25
set west_x $core_margin
set east_x [expr {$core_margin + $core_width - $sram_width}]

# place_macro puts the pins on tracks, which can lift a flipped macro by
# half a track, so each one stacks on the actual top of the one below
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set column_tops [dict create $west_x $core_margin $east_x $core_margin]
set sram_places [list \
    $west_x R180 \
    $west_x R180 \
    $west_x MY \
    $east_x MX \
    $east_x R0]

foreach name $srams {x orientation} $sram_places {
    set y [dict get $column_tops $x]
    if {$name eq [lindex $srams 3]} {
        # plane 3 starts level with plane 1, over the open corner
        set y [dict get $placed_bottoms [lindex $srams 1]]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set box [[[ord::get_db_block] findInst $name] getBBox]
    dict set placed_bottoms $name [expr {double([$box yMin]) / $dbu}]
    dict set column_tops $x [expr {double([$box yMax]) / $dbu + $macro_stack_gap}]
}
