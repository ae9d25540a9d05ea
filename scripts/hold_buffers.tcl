# Usage: [SLICE_DB=...] [CORRECTOR_DB=...] [TOP_DB=...] [HOLD_PREFIX=hold]
#        openroad -exit -no_init -threads 4 scripts/hold_buffers.tcl

source scripts/check_common.tcl

set limit 10.0
set prefixes [setting HOLD_PREFIX hold]
set causes {sram scan port shift other}
set cause_names {sram "SRAM inputs" scan "scan shift" port "partition ports" shift "shift mode on functional inputs" other other}
set name_width 16
file mkdir build/checks

proc um2 {master dbu} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc is_standard_cell {master} {
    if {[$master isBlock] || [$master isFiller]} {
        return 0
    }
    set type [$master getType]
    return [expr {$type ne "CORE_WELLTAP" && ![string match ENDCAP* $type]}]
}

proc is_repeater {master} {
    return [regexp {^(BUF|HB|INV)} [$master getName]]
}

# The ECO's shift pass renames its cells shift_*.
proc is_hold_buffer {inst} {
    regsub {^shift_} [lindex [split [$inst getName] /] end] "" name
    foreach prefix $::prefixes {
        if {[string match $prefix* $name]} {
            return 1
        }
    }
    return [string match HB* [[$inst getMaster] getName]]
}

proc input_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}

# The cause is read from what the buffer's repeater tree drives, and for
# ports also from what drives it.
proc cause {buffer} {
    set loads {}
    set queue [list [output_net $buffer]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            lappend loads [list port [$bterm getName]]
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set master [[$term getInst] getMaster]
            if {[is_repeater $master]} {
                lappend queue [output_net [$term getInst]]
            } elseif {[$master isBlock] && [string match fake* [$master getName]]} {
                lappend loads [list sram [$master getName]]
            } elseif {[$master isBlock] && [string match scan_in* [[$term getMTerm] getName]]} {
                lappend loads [list scan [$master getName]]
            } elseif {[$master isBlock]} {
                lappend loads [list port [$master getName]]
            } elseif {[string match SDF* [$master getName]] && [[$term getMTerm] getName] eq "SI"} {
                lappend loads [list scan [$master getName]]
            }
        }
    }

    set net [input_net $buffer]
    set source other
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            set source port
            break
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [[$term getInst] getMaster]
                set net [input_net [$term getInst]]
            }
        }
        if {$driver eq ""} break
        if {[$driver isBlock] && ![string match fake* [$driver getName]]} {
            set source port
        }
        if {![is_repeater $driver]} break
    }

    foreach kind {sram scan} {
        if {[lsearch -index 0 $loads $kind] >= 0} {
            return $kind
        }
    }
    if {[string match shift_* [lindex [split [$buffer getName] /] end]]} {
        return shift
    }
    if {[lsearch -index 0 $loads port] >= 0} {
        return port
    }
    return $source
}

proc measure {level path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set result [dict create cell_area 0.0 hold_count 0 hold_area 0.0 partitions {}]
    foreach kind $::causes {
        dict set result count_$kind 0
        dict set result area_$kind 0.0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && ![string match fake* [$master getName]]} {
            dict lappend result partitions [$master getName]
        }
        if {![is_standard_cell $master]} continue
        set area [um2 $master $dbu]
        dict set result cell_area [expr {[dict get $result cell_area] + $area}]
        if {![is_hold_buffer $inst]} continue
        set kind [cause $inst]
        dict incr result hold_count
        dict set result hold_area [expr {[dict get $result hold_area] + $area}]
        dict incr result count_$kind
        dict set result area_$kind [expr {[dict get $result area_$kind] + $area}]
    }
    odb::dbDatabase_destroy $db
    return $result
}

proc judge {name result} {
    global limit causes cause_names figures
    set share [expr {100.0 * [dict get $result hold_area] / [dict get $result cell_area]}]
    set by_cause [join [lmap kind $causes {
        format "%s %d (%.1f um2)" [dict get $cause_names $kind] [dict get $result count_$kind] [dict get $result area_$kind]
    }] ", "]
    report_item [expr {$share < $limit}] $name [format "%d buffers, %.1f of %.1f um2, %.2f%% (under %.0f%%): %s" \
        [dict get $result hold_count] [dict get $result hold_area] [dict get $result cell_area] $share $limit $by_cause]
    lappend figures [format "hold_buffer_pct_%s  %.2f%% of standard-cell area, limit %.0f%%" $name $share $limit]
}

puts "hold buffers: instances named [join [lmap prefix $prefixes {string cat $prefix*}] {, }] or of an HB master"

set results [dict create]
dict for {level path} $databases {
    if {![file readable $path]} {
        report_item 0 $level "can't read $path"
        continue
    }
    if {[catch {measure $level $path} result]} {
        report_item 0 $level "can't evaluate: $result"
        continue
    }
    dict set results $level $result
    judge $level $result
}

# flat, with each partition counted as often as the top places it
if {[dict size $results] == 3} {
    set flat [dict get $results tdi_feeder]
    set placed [dict get $flat partitions]
    foreach level {tdi_slice dose_corrector} {
        set copies [llength [lsearch -all -exact $placed $level]]
        set part [dict get $results $level]
        foreach key [dict keys $part] {
            if {$key ne "partitions"} {
                dict set flat $key [expr {[dict get $flat $key] + $copies * [dict get $part $key]}]
            }
        }
        puts [format "flat: %d x %s" $copies $level]
    }
    if {[llength [lsearch -all -exact $placed tdi_slice]] != 4 || [llength [lsearch -all -exact $placed dose_corrector]] != 1} {
        report_item 0 flat "the top places [llength $placed] partitions, not four slices and one corrector"
    } else {
        judge flat $flat
    }
} else {
    report_item 0 flat "needs all three databases"
}

finish_check hold_buffers
