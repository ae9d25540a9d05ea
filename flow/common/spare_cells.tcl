# cells of one spare group
# The kit has no mux cell, so AO22 with one of the inverters on its select
# serves as one.
set spare_mix {
    inv_0 INVx1_ASAP7_75t_L
    inv_1 INVx1_ASAP7_75t_L
    buf BUFx2_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2 NOR2x1_ASAP7_75t_L
    aoi21 AOI21x1_ASAP7_75t_L
    oai21 OAI21x1_ASAP7_75t_L
    ao22 AO22x1_ASAP7_75t_L
    flop SDFHx1_ASAP7_75t_L
    tie TIELOx1_ASAP7_75t_L
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# group footprint
# The legalizer's check wants the padding of both neighbours between two
# cells, so the gap is twice the level's padding.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gap [expr {2 * $cell_padding * $site_width}]
set group_width $gap
set group_area 0.0
foreach {kind master_name} $spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare master $master_name is missing"
    }
    incr group_width [expr {[$master getWidth] + $gap}]
    set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# rows, with the fixed cells in each
set ceiling [expr {[$core yMax] - round($spare_north_band * $dbu)}]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $ceiling} continue
    lappend rows [list [$row getName] [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 1 $rows]
set rows_at [dict create]
foreach row $rows {
    dict lappend rows_at [lindex $row 1] $row
}
set row_height [expr {[lindex $rows 0 2] - [lindex $rows 0 1]}]
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        if {![dict exists $rows_at $y]} continue
        foreach row [dict get $rows_at $y] {
            lassign $row name y0 y1 x0 x1
            if {[$box xMin] < $x1 && [$box xMax] > $x0} {
                dict lappend taken $name [list [$box xMin] [$box xMax]]
            }
        }
    }
}

# sample points about 3 um apart where a group fits
set step [expr {3 * $dbu}]
set row_stride [expr {int(ceil(3.0 * $dbu / $row_height))}]
set samples {}
dict for {y row_list} $rows_at {
    if {(($y - [lindex $rows 0 1]) / $row_height) % $row_stride} continue
    foreach row $row_list {
        lassign $row name y0 y1 x0 x1
        for {set x $x0} {$x + $group_width <= $x1} {incr x $step} {
            lappend samples [list [expr {$x + $group_width / 2}] [expr {($y0 + $y1) / 2}]]
        }
    }
}
# Only places among the level's registers are kept, with at least four
# of them in the square of three buckets around. Spare flops elsewhere are
# clock sinks that widen the tree: in the top's first build with spares,
# groups in the channels between slices took the top's register tree from
# 346 to 494 ps before its feeds.
set bucket [expr {int($spare_register_reach * $dbu)}]
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict incr occupied [expr {$x / $bucket}],[expr {$y / $bucket}]
    }
}
set near_registers {}
foreach point $samples {
    lassign $point x y
    set column [expr {$x / $bucket}]
    set line [expr {$y / $bucket}]
    set count 0
    foreach neighbour {{-1 -1} {-1 0} {-1 1} {0 -1} {0 0} {0 1} {1 -1} {1 0} {1 1}} {
        set key [expr {$column + [lindex $neighbour 0]}],[expr {$line + [lindex $neighbour 1]}]
        if {[dict exists $occupied $key]} {
            incr count [dict get $occupied $key]
        }
    }
    if {$count >= 4} {
        lappend near_registers $point
    }
}
puts "spares: [llength $near_registers] of [llength $samples] places lie among registers"
set samples $near_registers
if {[llength $samples] < $spare_groups} {
    error "[llength $samples] places for $spare_groups spare groups"
}

# index of the point of a list nearest (x, y), the first among equals
proc nearest_index {points x y} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach point $points {
        lassign $point point_x point_y
        set distance [expr {double($x - $point_x) ** 2 + double($y - $point_y) ** 2}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# Group centres by k-means over the sample points, which spreads them
# evenly over the free rows.
set centers {}
for {set group 0} {$group < $spare_groups} {incr group} {
    lappend centers [lindex $samples [expr {int(($group + 0.5) * [llength $samples] / $spare_groups)}]]
}
for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $spare_groups {0 0 0}]
    foreach point $samples {
        lassign $point x y
        set best [nearest_index $centers $x $y]
        lassign [lindex $sums $best] sum_x sum_y count
        lset sums $best [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
    }
    set moved {}
    foreach center $centers sum $sums {
        lassign $sum sum_x sum_y count
        lappend moved [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : $center}]
    }
    set centers $moved
}

# each centre on its nearest place, which a centre between two clusters
# of registers would miss
set centers [lmap center $centers {
    lindex $samples [nearest_index $samples {*}$center]
}]

# The free slot nearest each centre, on a site of a row, clear of fixed
# cells and of the groups already placed.
proc spare_slot {center_x center_y} {
    global rows taken group_width site_width
    set best ""
    set best_cost 1e30
    foreach row $rows {
        lassign $row name y0 y1 x0 x1
        set distance_y [expr {abs(($y0 + $y1) / 2 - $center_y)}]
        if {$distance_y >= $best_cost} continue
        set blocked [expr {[dict exists $taken $name] ? [lsort -integer -index 0 [dict get $taken $name]] : {}}]
        set start $x0
        foreach span [concat $blocked [list [list $x1 $x1]]] {
            lassign $span left right
            set last [expr {min($left, $x1) - $group_width}]
            set wanted [expr {$center_x - $group_width / 2}]
            set x [expr {min(max($wanted, $start), $last)}]
            set x [expr {$x0 + (($x - $x0 + $site_width - 1) / $site_width) * $site_width}]
            if {$x >= $start && $x <= $last} {
                set cost [expr {abs($x + $group_width / 2 - $center_x) + $distance_y}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $row $x]
                }
            }
            set start [expr {max($start, $right)}]
        }
    }
    return $best
}

# groups
set clock_net [[$block findBTerm $spare_clock] getNet]
if {$clock_net eq "NULL"} {
    error "spare flops: no net on $spare_clock"
}
set centers [lsort -integer -index 1 [lsort -integer -index 0 $centers]]
set held {}
set group 0
foreach center $centers {
    set slot [spare_slot {*}$center]
    if {$slot eq ""} {
        error "no free slot for spare group $group"
    }
    lassign $slot row x
    lassign $row row_name y0 y1 x0 x1 orient
    dict lappend taken $row_name [list $x [expr {$x + $group_width}]]

    set tie_net [odb::dbNet_create $block spare_${group}_low]
    lappend held $tie_net
    set cursor [expr {$x + $gap}]
    foreach {kind master_name} $spare_mix {
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master spare_${group}_$kind]
        $inst setOrient $orient
        $inst setLocation $cursor $y0
        $inst setPlacementStatus FIRM
        incr cursor [expr {[$master getWidth] + $gap}]
        foreach term [$inst getITerms] {
            if {$kind eq "flop" && [[$term getMTerm] getName] eq "CLK"} {
                $term connect $clock_net
            } elseif {[$term isInputSignal] || ($kind eq "tie" && [$term isOutputSignal])} {
                $term connect $tie_net
            }
        }
        if {$kind ne "flop"} {
            lappend held $inst
        }
    }
    puts [format "spares: group %d at (%.2f, %.2f) um in %s" $group \
        [expr {double($x) / $dbu}] [expr {double($y0) / $dbu}] $row_name]
    incr group
}

# Supplies go on before dont_touch, which global_connect respects. A
# dont_touch sink stops the tree builder (ODB-0370), so the flops are held
# by their placement status alone.
global_connect
foreach object $held {
    $object setDoNotTouch 1
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match spare_* [$inst getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "spares: %d groups of %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
    $group [expr {[llength $spare_mix] / 2}] [expr {$group * $group_area}] \
    [expr {100.0 * $group * $group_area / $cell_area}] $cell_area]
