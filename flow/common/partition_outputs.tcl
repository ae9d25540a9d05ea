# Buffers at the output pins of hardened partitions
# Repair leaves a net alone when a partition's pin drives it, so a long
# net from such a pin keeps whatever edge the partition's view gives it.
# The corrector's coefficient read data crossed 70 um of the top that way
# and reached 347 ps of slew at SS against 320. Each such net whose slowest
# load comes within the margin of its limit gets a buffer just outside the
# pin, and repair then sizes the rest of the net as usual.

proc pin_slew {pin} {
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && $value > $slew} {
            set slew $value
        }
    }
    return $slew
}

# a point just outside the partition's edge nearest the pin, in dbu
proc outside_point {inst term clearance} {
    lassign [$term getAvgXY] found x y
    set box [$inst getBBox]
    set sides [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clearance}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clearance}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $clearance}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $clearance}]]]
    return [lrange [lindex [lsort -real -index 0 $sides] 0] 1 2]
}

set partition_output_buffer BUFx6f_ASAP7_75t_L
set partition_output_clearance 1.5

proc buffer_partition_outputs {margin_percent} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set clearance [expr {round($::partition_output_clearance * $dbu)}]
    set threshold [expr {[sta::max_slew_check_limit] * (1.0 - $margin_percent / 100.0)}]
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [string match fake* [$master getName]]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            set worst 0.0
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set worst [expr {max($worst, [pin_slew $load])}]
            }
            if {$worst >= $threshold} {
                lappend nets [list $inst [sta::sta_to_db_pin $pin] $net]
            }
        }
    }
    set count 0
    foreach item $nets {
        lassign $item inst term net
        lassign [outside_point $inst $term $clearance] x y
        set name [$inst getName]_[[$term getMTerm] getName]
        regsub -all {[^A-Za-z0-9_]} $name _ name
        set base $name
        for {set index 1} {[$block findInst ${name}_buffer] ne "NULL"} {incr index} {
            set name ${base}_$index
        }
        insert_buffer -buffer_cell $::partition_output_buffer -net $net \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${name}_buffer -net_name ${name}_buffered
        incr count
    }
    puts "partition outputs: $count nets buffered at the pin"
    return $count
}
