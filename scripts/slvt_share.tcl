# Usage: [SLICE_DB=...] [CORRECTOR_DB=...] [TOP_DB=...]
#        openroad -exit -no_init -threads 4 scripts/slvt_share.tcl

set limit 25.0
set databases [dict create \
    tdi_slice [expr {[info exists ::env(SLICE_DB)] ? $::env(SLICE_DB) : "build/tdi_slice/6_final.odb"}] \
    dose_corrector [expr {[info exists ::env(CORRECTOR_DB)] ? $::env(CORRECTOR_DB) : "build/dose_corrector/6_final.odb"}] \
    tdi_feeder [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "build/tdi_feeder/7_final.odb"}]]
set failures 0
set figures {}
file mkdir build/checks

proc report_item {passed name detail} {
    if {!$passed} {
        incr ::failures
    }
    puts [format "%s  %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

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

set file [open build/checks/slvt_share.txt w]
puts $file [join $figures \n]
close $file
puts "slvt_share: [expr {$failures ? "FAIL, $failures item(s)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
