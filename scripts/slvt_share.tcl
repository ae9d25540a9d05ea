# Usage: [SLICE_DB=...] [CORRECTOR_DB=...] [TOP_DB=...]
#        openroad -exit -no_init -threads 4 scripts/slvt_share.tcl

source scripts/check_common.tcl

set limit 25.0
set name_width 16
file mkdir build/checks

# Standard cells exclude macros, taps, end caps, fill and decaps.
foreach {level path} $databases {
    if {![file readable $path]} {
        report_item 0 $level "can't read $path"
        continue
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set counts [dict create SL 0 L 0 other 0]
    foreach inst [[[$db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {[$master isBlock] || [$master isFiller] || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} continue
        if {[regexp {_ASAP7_75t_(SL|L)$} [$master getName] -> threshold]} {
            dict incr counts $threshold
        } else {
            dict incr counts other
        }
    }
    odb::dbDatabase_destroy $db

    set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts other]}]
    if {!$total} {
        report_item 0 $level "no standard cell in $path"
        continue
    }
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    report_item [expr {$share <= $limit}] $level [format "%.2f%% SLVT (at most %.0f%%): %d SLVT, %d LVT, %d other of %d cells" \
        $share $limit [dict get $counts SL] [dict get $counts L] [dict get $counts other] $total]
    lappend figures [format "slvt_pct_%s  %.2f%% of cells, limit %.0f%%" $level $share $limit]
}

finish_check slvt_share
