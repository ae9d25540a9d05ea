# Usage: [SLICE_DB=...] [CORRECTOR_DB=...] [TOP_DB=...]
#        openroad -exit -no_init -threads 4 scripts/partition_area.tcl

source scripts/check_common.tcl

set utilization_target 54.0
set utilization_tolerance 0.5
set channel_limit 12.0
set name_width 28
file mkdir build/checks

proc open_block {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

proc um {block value} {
    return [expr {double($value) / [[[$block getDb] getTech] getDbUnitsPerMicron]}]
}

# partitions
set outlines [dict create]
foreach level {tdi_slice dose_corrector} {
    set path [dict get $databases $level]
    if {![file readable $path]} {
        report_item 0 "$level utilization" "can't read $path"
        continue
    }
    set block [open_block $path]

    # as OpenROAD's report_design_area counts it: every instance but fill, over the core
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {$area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
    set utilization [expr {100.0 * $area / $core_area}]
    set distance [expr {$utilization - $utilization_target}]
    report_item [expr {abs($distance) < $utilization_tolerance}] "$level utilization" \
        [format "%.2f%% (%.0f of %.0f um2), %+.2f points from %.0f%%" $utilization $area $core_area $distance $utilization_target]
    lappend figures [format "utilization_pct_%s  %.2f%%, %+.2f points from %.0f%%" $level $utilization $distance $utilization_target]

    set die [$block getDieArea]
    dict set outlines $level [list [$die dx] [$die dy]]
    report_item [[$block getDieAreaPolygon] isRect] "$level outline" \
        [format "%.3f x %.3f um" [um $block [$die dx]] [um $block [$die dy]]]
}

# top
set path [dict get $databases tdi_feeder]
if {![file readable $path]} {
    report_item 0 "tdi_feeder channels" "can't read $path"
} else {
    set block [open_block $path]
    set die [$block getDieArea]
    report_item [[$block getDieAreaPolygon] isRect] "tdi_feeder outline" [format "%.3f x %.3f um, %.2f:1" \
        [um $block [$die dx]] [um $block [$die dy]] [expr {double([$die dx]) / [$die dy]}]]

    set partitions {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [string match fake* [$master getName]]} continue
        set box [$inst getBBox]
        lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set name [$master getName]
        if {[dict exists $outlines $name]} {
            set same [expr {[dict get $outlines $name] eq [list [$master getWidth] [$master getHeight]]}]
            report_item $same "[$inst getName] abstract" [format "%.3f x %.3f um, the partition's outline %s" \
                [um $block [$master getWidth]] [um $block [$master getHeight]] [expr {$same ? "matches" : "differs"}]]
        }
    }
    if {[llength $partitions] < 2} {
        report_item 0 "tdi_feeder channels" "[llength $partitions] partition placed"
    }

    # Two partitions are neighbours when their facing edges overlap and no
    # third partition stands in the gap between them.
    set widest 0.0
    set channels 0
    foreach first $partitions {
        foreach second $partitions {
            lassign $first name_a ax0 ay0 ax1 ay1
            lassign $second name_b bx0 by0 bx1 by1
            if {[string compare $name_a $name_b] >= 0} continue
            set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
            set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
            if {$overlap_x > 0 && $overlap_y > 0} {
                report_item 0 "$name_a $name_b" "outlines overlap"
                continue
            }
            if {$overlap_y > 0} {
                set gap [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
            } elseif {$overlap_x > 0} {
                set gap [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
            } else {
                continue
            }
            lassign $gap gx0 gy0 gx1 gy1
            set blocked 0
            foreach third $partitions {
                lassign $third name_c cx0 cy0 cx1 cy1
                if {$name_c in [list $name_a $name_b]} continue
                if {$cx0 < $gx1 && $cx1 > $gx0 && $cy0 < $gy1 && $cy1 > $gy0} {
                    set blocked 1
                }
            }
            if {$blocked} continue
            set width [um $block [expr {$overlap_y > 0 ? $gx1 - $gx0 : $gy1 - $gy0}]]
            set widest [expr {max($widest, $width)}]
            incr channels
            report_item [expr {$width <= $channel_limit}] "channel $name_a $name_b" \
                [format "%.3f um (at most %.0f um)" $width $channel_limit]
        }
    }
    if {[llength $partitions] >= 2 && !$channels} {
        report_item 0 "tdi_feeder channels" "no two partitions face each other"
    }
    lappend figures [format "channel_um_widest  %.3f um, limit %.0f um" $widest $channel_limit]
}

finish_check partition_area
