# Usage: env [GROUPS="7"] [MARGIN_UM=5] [TARGET_UM="133.1 29.0"] [DB=build/tdi_feeder/6_final.odb]
#        [REPORT=build/checks/spare_tracks.txt] openroad -exit -no_init scripts/spare_tracks.tcl
# GROUPS must be passed through env, because bash drops an assignment to
# its own GROUPS variable in front of a command.

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set report [setting REPORT build/checks/spare_tracks.txt]

# A failure also overwrites the report, so that no earlier PASS is left
# standing.
proc fail {message} {
    set line "FAIL  spare tracks  $message"
    puts $line
    file mkdir [file dirname $::report]
    set file [open $::report w]
    puts $file $line
    close $file
    exit 1
}

set database [setting DB build/tdi_feeder/6_final.odb]
set margin_um [setting MARGIN_UM 5]
set target_um [setting TARGET_UM "133.1 29.0"]
set layer_names {M2 M3 M4 M5 M6 M7}
if {![string is double -strict $margin_um] || $margin_um < 0} {
    fail "MARGIN_UM must be a length in um, not '$margin_um'"
}
if {[llength $target_um] != 2 || ![string is double -strict [lindex $target_um 0]]
        || ![string is double -strict [lindex $target_um 1]]} {
    fail "TARGET_UM must be two numbers in um, not '$target_um'"
}
if {![file readable $database]} {
    fail "can't read $database"
}

set db [odb::dbDatabase_create]
odb::read_db $db $database
set block [[$db getChip] getBlock]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# layers and their preferred tracks
set direction [dict create]
set tracks [dict create]
foreach name $layer_names {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        fail "no routing layer $name in $database"
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        fail "$name has no track grid"
    }
    dict set direction $name [$layer getDirection]
    switch [$layer getDirection] {
        HORIZONTAL { set coordinates [$grid getGridY] }
        VERTICAL { set coordinates [$grid getGridX] }
        default { fail "$name has no preferred direction" }
    }
    if {[llength $coordinates] == 0} {
        fail "$name has an empty track grid"
    }
    # M2 has seven patterns, one per track position in a cell row, so their
    # merged list is sorted again.
    dict set tracks $name [lsort -integer -unique $coordinates]
}

# spare groups and hard blocks
set cells [dict create]
set hard_blocks {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        dict lappend cells $group $inst
    } elseif {[[$inst getMaster] isBlock]} {
        lappend hard_blocks $inst
    }
}
set groups [setting GROUPS [lsort -integer [dict keys $cells]]]
if {[llength $groups] == 0} {
    fail "no spare groups in $database"
}
lassign $target_um target_x target_y
set target_x [expr {round($target_x * $dbu)}]
set target_y [expr {round($target_y * $dbu)}]
set margin [expr {round($margin_um * $dbu)}]
set windows [dict create]
set routes [dict create]
foreach group $groups {
    if {![dict exists $cells $group] || [llength [dict get $cells $group]] != 10} {
        set found [expr {[dict exists $cells $group] ? [llength [dict get $cells $group]] : 0}]
        fail "group $group has $found cells named spare_${group}_*, not 10"
    }
    set x0 [$die xMax]
    set y0 [$die yMax]
    set x1 [$die xMin]
    set y1 [$die yMin]
    foreach inst [dict get $cells $group] {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    dict set windows $group [list \
        [expr {max($x0 - $margin, [$die xMin])}] [expr {max($y0 - $margin, [$die yMin])}] \
        [expr {min($x1 + $margin, [$die xMax])}] [expr {min($y1 + $margin, [$die yMax])}]]
    set center_x [expr {($x0 + $x1) / 2}]
    set center_y [expr {($y0 + $y1) / 2}]
    dict set routes $group [list [expr {min($center_x, $target_x)}] [expr {min($center_y, $target_y)}] \
        [expr {max($center_x, $target_x)}] [expr {max($center_y, $target_y)}]]
}

# reach of every window and route box
lassign [lindex [dict values $windows] 0] reach_x0 reach_y0 reach_x1 reach_y1
foreach box [concat [dict values $windows] [dict values $routes]] {
    lassign $box x0 y0 x1 y1
    set reach_x0 [expr {min($reach_x0, $x0)}]
    set reach_y0 [expr {min($reach_y0, $y0)}]
    set reach_x1 [expr {max($reach_x1, $x1)}]
    set reach_y1 [expr {max($reach_y1, $y1)}]
}

# Every shape is kept as a span on each track whose centre line it
# touches, because a wire on that track would short to it even where the
# shape only reaches the line with its edge.
proc keep_shape {name x0 y0 x1 y1} {
    global spans layer_names direction tracks reach_x0 reach_y0 reach_x1 reach_y1
    if {$name ni $layer_names} return
    if {$x1 < $reach_x0 || $x0 > $reach_x1 || $y1 < $reach_y0 || $y0 > $reach_y1} return
    if {[dict get $direction $name] eq "HORIZONTAL"} {
        lassign [list $y0 $y1 $x0 $x1] low high start end
    } else {
        lassign [list $x0 $x1 $y0 $y1] low high start end
    }
    set coordinates [dict get $tracks $name]
    set index [expr {[lsearch -integer -sorted -bisect $coordinates [expr {$low - 1}]] + 1}]
    while {$index < [llength $coordinates] && [lindex $coordinates $index] <= $high} {
        dict lappend spans $name,[lindex $coordinates $index] [list $start $end]
        incr index
    }
}

# The rail vias hold thousands of cuts, so the metal boxes of each via are
# read once and kept.
proc keep_via {via x y} {
    global via_metal layer_names
    if {![dict exists $via_metal $via]} {
        set metal {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni $layer_names} continue
            lappend metal [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set via_metal $via $metal
    }
    foreach box [dict get $via_metal $via] {
        lassign $box name x0 y0 x1 y1
        keep_shape $name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    }
}

# wire and via shapes of every net
set via_metal [dict create]
set spans [dict create]
set routed_nets 0
set special_boxes 0
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr routed_nets
        $walker begin $wire
        while {[$walker getNextPath $path]} {
            while {[$walker getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set outline [$via getBBox]
                    keep_via $via [expr {[$shape xMin] - [$outline xMin]}] [expr {[$shape yMin] - [$outline yMin]}]
                } else {
                    keep_shape [[$shape getTechLayer] getName] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            incr special_boxes
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                keep_via $via {*}[$box getViaXY]
            } else {
                keep_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}
if {$routed_nets == 0 || $special_boxes == 0 || [dict size $spans] == 0} {
    fail "$database holds $routed_nets routed nets and $special_boxes special wire boxes"
}

# spans of each track merged and sorted
set merged [dict create]
dict for {key track_spans} $spans {
    set starts {}
    set ends {}
    foreach span [lsort -integer -index 0 $track_spans] {
        lassign $span span_start span_end
        if {[llength $ends] && $span_start <= [lindex $ends end]} {
            lset ends end [expr {max([lindex $ends end], $span_end)}]
        } else {
            lappend starts $span_start
            lappend ends $span_end
        }
    }
    dict set merged $key [list $starts $ends]
}

# crossing and free tracks in a box
proc count_tracks {name x0 y0 x1 y1} {
    global direction tracks merged
    if {[dict get $direction $name] eq "HORIZONTAL"} {
        lassign [list $y0 $y1 $x0 $x1] low high start end
    } else {
        lassign [list $x0 $x1 $y0 $y1] low high start end
    }
    set coordinates [dict get $tracks $name]
    set first [expr {[lsearch -integer -sorted -bisect $coordinates [expr {$low - 1}]] + 1}]
    set last [lsearch -integer -sorted -bisect $coordinates $high]
    set free 0
    foreach track [lrange $coordinates $first $last] {
        if {![dict exists $merged $name,$track]} {
            incr free
            continue
        }
        lassign [dict get $merged $name,$track] starts ends
        set index [lsearch -integer -sorted -bisect $starts $end]
        if {$index < 0 || [lindex $ends $index] < $start} {
            incr free
        }
    }
    return [list [expr {max(0, $last - $first + 1)}] $free]
}

# tables
set lines {}
lappend lines [format "routed nets %d, special wire boxes %d, from %s" $routed_nets $special_boxes $database]
set summary {}
foreach group $groups {
    lassign [dict get $windows $group] x0 y0 x1 y1
    lassign [dict get $routes $group] route_x0 route_y0 route_x1 route_y1
    lappend lines ""
    lappend lines "group $group window ([um $x0], [um $y0]) to ([um $x1], [um $y1]) um, margin $margin_um um"
    lappend lines "group $group route box ([um $route_x0], [um $route_y0]) to ([um $route_x1], [um $route_y1]) um"
    foreach inst $hard_blocks {
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend lines "group $group window overlaps [$inst getName], whose own wiring is not counted"
        }
    }
    lappend lines [format "%-6s %-11s %7s %7s %7s   %12s %11s" \
        layer direction tracks free share "route tracks" "route free"]
    set row [format "%5s  (%7.2f, %6.2f)" $group [um $x0] [um $y0]]
    foreach name $layer_names {
        lassign [count_tracks $name $x0 $y0 $x1 $y1] crossing free
        if {$crossing == 0} {
            fail "group $group window holds no $name track"
        }
        set share [expr {100.0 * $free / $crossing}]
        lassign [count_tracks $name $route_x0 $route_y0 $route_x1 $route_y1] route_crossing route_free
        if {$route_crossing == 0} {
            set route_crossing none
            set route_free -
        }
        lappend lines [format "%-6s %-11s %7d %7d %6.1f%%   %12s %11s" \
            $name [string tolower [dict get $direction $name]] $crossing $free $share $route_crossing $route_free]
        append row [format "  %4d/%-4d" $free $crossing]
    }
    lappend summary $row
}

if {[llength $groups] > 1} {
    lappend lines ""
    lappend lines "free of crossing tracks per window"
    set header [format "%5s  %-17s" group "window corner um"]
    foreach name $layer_names {
        append header [format "  %-9s" $name]
    }
    lappend lines [string trimright $header]
    foreach row $summary {
        lappend lines [string trimright $row]
    }
}
lappend lines ""
lappend lines "PASS  spare tracks  groups $groups, layers $layer_names"

foreach line $lines {
    puts $line
}
file mkdir [file dirname $report]
set file [open $report w]
puts $file [join $lines \n]
close $file
