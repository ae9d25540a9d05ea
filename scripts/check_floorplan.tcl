# Usage: LEVEL=tdi_slice DB=build/tdi_slice/3_gpl.odb [SETTINGS=flow/tdi_slice/settings.tcl]
#        openroad -exit -no_init scripts/check_floorplan.tcl

set level $::env(LEVEL)
set database $::env(DB)
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level/settings.tcl"}]
set results {}

proc report_item {name passed detail} {
    global results
    lappend results $passed
    puts [format "%s  %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

# An item that throws is reported as failed, with the error as its detail.
proc item {name body} {
    if {[catch {uplevel 1 $body} message]} {
        report_item $name 0 "can't evaluate: $message"
    }
}

# targets of the specification; the slices stand below the band of port
# buffer rows, 4.86 um from the north edge
set targets [dict create \
    tdi_slice [dict create utilization 54 signal_layer M6 supply_layer M6 chains {clk 4} \
        pins {mask_bits north mask_entry north mask_valid north * south} bit_order mask_bits] \
    dose_corrector [dict create utilization 54 signal_layer M6 supply_layer M6 chains {clk 2} \
        pins {pix_* south clk south out_* north * any}] \
    tdi_feeder [dict create signal_layer M7 supply_layer M9 chains {clk 2 link_clk 1 pclk 1} all_chains 22 \
        pins {arr_* north link_* south clk south rst_n south pclk west presetn west \
              paddr west psel west penable west pwrite west pwdata west prdata west pready west pslverr west \
              scan_* west} \
        channel 12 north_gap 4.9]]
if {![dict exists $targets $level]} {
    error "no targets for level $level"
}
set target [dict get $targets $level]

# flow settings
set settings [interp create]
$settings eval [list set platform $::env(FLOW_HOME)/platforms/asap7]
if {[catch {$settings eval [list source $settings_file]} message]} {
    report_item settings 0 "can't read $settings_file: $message"
}
proc setting {name} {
    global settings
    if {![$settings eval [list info exists $name]]} {
        error "the settings do not set $name"
    }
    return [$settings eval [list set $name]]
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_center_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set die_center_y [expr {([$die yMin] + [$die yMax]) / 2.0}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
proc is_memory {inst} {
    return [string match fake* [[$inst getMaster] getName]]
}

# utilization, where the specification sets one
if {[dict exists $target utilization]} {
    item utilization {
        set wanted [dict get $target utilization]
        set stated [setting utilization_target]
        set area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
        set percent [expr {100.0 * $area / $core_area}]
        report_item utilization [expr {$percent <= $wanted + 0.5 && $stated == $wanted}] \
            [format "%.1f%% of %.0f um2 (at most %s%%, settings %s%%)" $percent $core_area $wanted $stated]
    }
}

item core_size {
    set width [um [$core dx]]
    set height [um [$core dy]]
    set stated_width [setting core_width]
    set stated_height [setting core_height]
    set passed [expr {abs($width - $stated_width) < 0.01 && abs($height - $stated_height) < 0.01}]
    report_item core_size $passed [format "%.2f x %.2f um (settings %s x %s)" $width $height $stated_width $stated_height]
}

# macro keep-outs and legality
# Rows are cut around each memory, so no cell can be legalized into its halo. Cells themselves are
# judged only once they stand on the rows' sites, since global placement may still overlap the halo.
proc legalized {} {
    global block cells
    set origins {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set origins [$box yMin] [list [$box xMin] [[$row getSite] getWidth]]
    }
    foreach inst $cells {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        lassign [$inst getLocation] x y
        if {![dict exists $origins $y]} { return 0 }
        lassign [dict get $origins $y] start step
        if {($x - $start) % $step} { return 0 }
    }
    return 1
}

item macro_halo {
    set halo [setting macro_halo]
    set memories [lmap macro $macros { expr {[is_memory $macro] ? $macro : [list]} }]
    set memories [concat {*}$memories]
    if {![llength $memories]} {
        error "no memory is placed"
    }
    set reach [expr {round($halo * $dbu) - 1}]
    set rows {}
    set intruders {}
    set judged [legalized]
    foreach macro $memories {
        set box [$macro getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        foreach row [$block getRows] {
            set area [$row getBBox]
            if {[$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1} {
                lappend rows [$row getName]
            }
        }
        if {!$judged} continue
        foreach inst $cells {
            if {[[$inst getMaster] getType] ne "CORE"} continue
            set cell [$inst getBBox]
            if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
                lappend intruders [$inst getName]
            }
        }
    }
    set cells_said [expr {$judged ? "[llength $intruders] cells" : "cells not yet legalized"}]
    report_item macro_halo [expr {![llength $rows] && ![llength $intruders]}] \
        "[llength $rows] rows and $cells_said within $halo um of a memory [lrange [concat $rows $intruders] 0 2]"
}

item macro_legality {
    set faults {}
    set grid [$tech getManufacturingGrid]
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$macro getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {[string compare [$other getName] $name] <= 0} continue
            set second [$other getBBox]
            if {[$box xMax] > [$second xMin] && [$box xMin] < [$second xMax] && [$box yMax] > [$second yMin] && [$box yMin] < [$second yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    report_item macro_legality [expr {![llength $faults]}] \
        "[llength $macros] macros, [llength $faults] faults [lrange $faults 0 2]"
}

# macro orientation
item macro_orientation {
    set wrong {}
    set memories 0
    foreach macro $macros {
        if {![is_memory $macro]} continue
        incr memories
        set box [$macro getBBox]
        set center_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set center_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$macro getITerms] {
            if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
            set pin [$iterm getBBox]
            set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
            incr count
        }
        if {!$count} {
            error "[$macro getName] has no signal pins"
        }
        # The pins' side is the axis on which their centre lies furthest out, scaled by the macro's size.
        set offset_x [expr {($sum_x / $count - $center_x) / [$box getDX]}]
        set offset_y [expr {($sum_y / $count - $center_y) / [$box getDY]}]
        if {abs($offset_x) >= abs($offset_y)} {
            set facing [expr {$offset_x * ($die_center_x - $center_x) > 0}]
        } else {
            set facing [expr {$offset_y * ($die_center_y - $center_y) > 0}]
        }
        if {!$facing} {
            lappend wrong "[$macro getName] ([$macro getOrient])"
        }
    }
    if {!$memories} {
        error "no memory macro is placed"
    }
    report_item macro_orientation [expr {![llength $wrong]}] \
        "$memories memories, [llength $wrong] with pins away from the centre [lrange $wrong 0 2]"
}

# pin edges
proc edge_of {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

proc wanted_edge {bterm rules} {
    set name [regsub {\[\d+\]$} [$bterm getName] ""]
    dict for {pattern edge} $rules {
        if {[string match $pattern $name]} {
            return $edge
        }
    }
    error "no edge is given for [$bterm getName]"
}

item pin_edges {
    set rules [dict get $target pins]
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr count
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            lappend wrong "[$bterm getName] unplaced"
            continue
        }
        set edge [edge_of $bterm]
        set wanted [wanted_edge $bterm $rules]
        if {$wanted ne "any" && $edge ne $wanted} {
            lappend wrong "[$bterm getName] $edge"
        }
    }
    report_item pin_edges [expr {![llength $wrong]}] "$count pins, [llength $wrong] off their edge [lrange $wrong 0 2]"
}

# The clock enters at the middle of the south edge, within 2% of the die's width.
item clock_pin {
    set bterm [$block findBTerm clk]
    if {$bterm eq "NULL"} {
        error "no clk pin"
    }
    set box [$bterm getBBox]
    set off [um [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $die_center_x)}]]
    set allowed [expr {0.02 * [um [$die dx]]}]
    report_item clock_pin [expr {[edge_of $bterm] eq "south" && $off <= $allowed}] \
        [format "%s edge, %.2f um from the middle (at most %.2f)" [edge_of $bterm] $off $allowed]
}

if {[dict exists $target bit_order]} {
    item pin_order {
        set bus [dict get $target bit_order]
        set places {}
        for {set bit 0} {[set bterm [$block findBTerm "$bus\[$bit\]"]] ne "NULL"} {incr bit} {
            set box [$bterm getBBox]
            lappend places [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        if {[llength $places] < 2} {
            error "$bus has no bits"
        }
        set reversed {}
        for {set bit 1} {$bit < [llength $places]} {incr bit} {
            if {[lindex $places $bit] <= [lindex $places [expr {$bit - 1}]]} {
                lappend reversed $bit
            }
        }
        report_item pin_order [expr {![llength $reversed]}] \
            "$bus\[0:[expr {[llength $places] - 1}]\] west to east, [llength $reversed] out of order [lrange $reversed 0 2]"
    }
}

# partitions at the top
if {[dict exists $target channel]} {
    item partition_channels {
        set blocks {}
        foreach macro $macros {
            if {![is_memory $macro]} { lappend blocks $macro }
        }
        if {![llength $blocks]} {
            error "no partition is placed"
        }
        set places {}
        foreach one $blocks {
            if {[string match u_slice_* [$one getName]]} {
                lappend places [list [[$one getBBox] xMin] $one]
            }
        }
        set slices {}
        set names {}
        foreach place [lsort -integer -index 0 $places] {
            lappend slices [lindex $place 1]
            lappend names [[lindex $place 1] getName]
        }
        set faults {}
        if {$names ne {u_slice_0 u_slice_1 u_slice_2 u_slice_3}} {
            lappend faults "slices west to east are $names"
        }
        set widest 0.0
        foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
            set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
            set widest [expr {max($widest, $gap)}]
        }
        if {$widest > [dict get $target channel]} {
            lappend faults [format "a channel is %.2f um" $widest]
        }
        foreach slice $slices {
            set gap [um [expr {[$die yMax] - [[$slice getBBox] yMax]}]]
            if {$gap > [dict get $target north_gap]} {
                lappend faults [format "%s is %.2f um from the north edge" [$slice getName] $gap]
            }
        }
        report_item partition_channels [expr {![llength $faults]}] \
            [format "widest channel %.2f um (at most %s) %s" $widest [dict get $target channel] [join $faults "; "]]
    }
}

# scan chains
proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Follows buffers and inverters back to the driving flop, block pin or port.
proc source_of {net} {
    for {set depth 0} {$depth < 50} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "" || [string match *dbBTerm* $driver]} { return $driver }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return $driver
    }
    error "buffers without end behind [$net getName]"
}

proc clock_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        if {[string match *dbBTerm* $driver]} { return [$driver getName] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc is_scan_flop {inst} {
    return [regexp {^SDF} [[$inst getMaster] getName]]
}

item scan_chains {
    set wanted [dict get $target chains]
    set stated [setting scan_chains]
    set flops {}
    foreach inst $cells {
        if {[is_scan_flop $inst]} { dict set flops $inst 0 }
    }
    if {![dict size $flops]} {
        error "no scan flop in the database"
    }
    set faults {}
    set own {}
    set chains 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
        incr chains
        set domains {}
        set owned 0
        set point [source_of [$bterm getNet]]
        set last ""
        for {set step 0} {$step < 100000} {incr step} {
            if {$point eq ""} {
                lappend faults "chain $index is open"
                break
            }
            if {[string match *dbBTerm* $point]} {
                if {[$point getName] ne "scan_in\[$index\]"} {
                    lappend faults "chain $index starts at [$point getName]"
                }
                break
            }
            set inst [$point getInst]
            if {[[$inst getMaster] isBlock]} {
                if {![regexp {^scan_out\[(\d+)\]$} [[$point getMTerm] getName] -> inner]} {
                    lappend faults "chain $index passes [$inst getName] at [[$point getMTerm] getName]"
                    break
                }
                lappend domains [clock_of [$inst findITerm clk]]
                set point [source_of [[$inst findITerm "scan_in\[$inner\]"] getNet]]
                continue
            }
            if {![is_scan_flop $inst]} {
                lappend faults "chain $index passes [$inst getName], no scan flop"
                break
            }
            if {[dict get $flops $inst]} {
                lappend faults "chain $index meets [$inst getName] twice"
                break
            }
            dict set flops $inst 1
            if {$last eq ""} { set last [$inst getName] }
            set owned 1
            lappend domains [clock_of [$inst findITerm CLK]]
            set point [source_of [[$inst findITerm SI] getNet]]
        }
        set domains [lsort -unique $domains]
        if {[llength $domains] != 1 || $domains eq ""} {
            lappend faults "chain $index has clocks {$domains}"
        } elseif {$owned} {
            dict incr own [lindex $domains 0]
        }
        if {[regexp {first_stage|sync_stage} $last]} {
            lappend faults "chain $index ends on the synchronizer stage $last"
        }
    }
    # spares stay off the chains, every input on a tie cell
    set loose 0
    set spares 0
    dict for {inst seen} $flops {
        if {![string match spare_* [$inst getName]]} {
            if {!$seen} { incr loose }
            continue
        }
        if {$seen} {
            lappend faults "[$inst getName] is a spare on a chain"
            continue
        }
        foreach pin {D SI SE} {
            set driver [driver_of [[$inst findITerm $pin] getNet]]
            if {![string match *dbITerm* $driver] || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
                lappend faults "[$inst getName] is a spare with $pin off its tie"
            }
        }
        incr spares
    }
    if {$loose} {
        lappend faults "$loose scan flops on no chain"
    }
    if {[dict exists $target all_chains] && $chains != [dict get $target all_chains]} {
        lappend faults "$chains chains, not [dict get $target all_chains]"
    }
    foreach {clock count} $wanted {
        set found [expr {[dict exists $own $clock] ? [dict get $own $clock] : 0}]
        if {$found != $count} {
            lappend faults "$found chains on $clock, not $count"
        }
    }
    if {[lsort -stride 2 $stated] ne [lsort -stride 2 $wanted]} {
        lappend faults "settings give {$stated}"
    }
    report_item scan_chains [expr {![llength $faults]}] \
        "own chains {$own}, $chains in all, [expr {[dict size $flops] - $spares}] scan flops and $spares spares [join [lrange $faults 0 2] {; }]"
}

# routing layers
proc level_of {name} {
    global tech
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name"
    }
    return [$layer getRoutingLevel]
}

item signal_layers {
    set wanted [dict get $target signal_layer]
    set stated [setting max_routing_layer]
    set highest [level_of $wanted]
    set above {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $highest} {
                    lappend above "[$bterm getName] [[$box getTechLayer] getName]"
                }
            }
        }
    }
    report_item signal_layers [expr {![llength $above] && $stated eq $wanted}] \
        "pins up to $wanted, [llength $above] above [lrange $above 0 2] (settings $stated)"
}

item supply_layers {
    set wanted [dict get $target supply_layer]
    set highest [level_of $wanted]
    set layers {}
    if {$level eq "tdi_feeder"} {
        foreach net [$block getNets] {
            if {![$net isSpecial]} continue
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} continue
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
        set what "grid"
    } else {
        if {[setting supply_pin_layer] ne $wanted} {
            error "settings give supply pins on [setting supply_pin_layer]"
        }
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] ni {POWER GROUND}} continue
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
        set what "supply pins"
    }
    set layers [lsort -unique $layers]
    if {![llength $layers]} {
        error "no $what in the database"
    }
    if {$level eq "tdi_feeder"} {
        set passed [expr {[lindex [lsort -integer [lmap name $layers { level_of $name }]] end] <= $highest}]
    } else {
        set passed [expr {$layers eq [list $wanted]}]
    }
    report_item supply_layers $passed "$what on {$layers} (wanted $wanted)"
}

set failed [llength [lsearch -all $results 0]]
puts "check_floorplan $level: [llength $results] items, $failed failed"
exit [expr {$failed ? 1 : 0}]
