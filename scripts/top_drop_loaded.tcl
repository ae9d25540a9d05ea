# Usage: [TOP_DB=...] [TOP_POWER=.../instances.tsv] [SLICE_REPORT=...] [CORRECTOR_REPORT=...]
#        [OUT=build/checks/top_drop_loaded] openroad -no_init -exit scripts/top_drop_loaded.tcl
# Static drop of the top's grid with every partition drawing the power of its
# own sign-off run, where sign-off's own analysis may give a partition none.

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set database [setting TOP_DB build/tdi_feeder/7_final.odb]
set top_power [setting TOP_POWER build/signoff/tdi_feeder/power/instances.tsv]
set partition_reports [dict create \
    tdi_slice [setting SLICE_REPORT build/signoff/tdi_slice/report.json] \
    dose_corrector [setting CORRECTOR_REPORT build/signoff/dose_corrector/report.json]]
set out [setting OUT build/checks/top_drop_loaded]
set platform $::env(FLOW_HOME)/platforms/asap7
set supply_volts 0.7
file mkdir $out

proc read_text {path} {
    if {![file readable $path]} {
        error "can't read $path"
    }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# partition power from each partition's own run
set partition_watts [dict create]
dict for {master report} $partition_reports {
    set text [read_text $report]
    if {![regexp {"name":\s*"([^"]+)"} $text -> name] || $name ne $master} {
        error "$report is not a sign-off report of $master"
    }
    if {![regexp {"power_mw":\s*([0-9.eE+-]+)\s*[,\}]} $text -> milliwatts] || $milliwatts <= 0} {
        error "$report gives no power for $master"
    }
    regexp {"verdict":\s*"([A-Z]+)"} $text -> verdict
    puts "partition $master: $milliwatts mW from $report ($verdict)"

    # Sign-off counts a block at 0 W once its own run no longer matches its
    # GDS. This estimate keeps the last run's power and says so.
    foreach {- gds hash} [regexp -all -inline {"([^"]+\.gds)":\s*"([0-9a-f]{64})"} $text] {
        if {[file readable $gds] && [lindex [exec sha256sum $gds] 0] ne $hash} {
            puts "note: $report judged an older $gds"
        }
    }
    dict set partition_watts $master [expr {$milliwatts / 1000.0}]
}

# assumed macro power, added to Liberty's as sign-off does
set macro_watts [dict create]
set in_table 0
foreach line [split [read_text signoff/tdi_feeder.limits.toml] \n] {
    if {[regexp {^\s*\[(.*)\]} $line -> table]} {
        set in_table [expr {$table eq "power.macro_mw"}]
    } elseif {$in_table && [regexp {^\s*(\w+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
        dict set macro_watts $master [expr {$milliwatts / 1000.0}]
    }
}
if {![dict size $macro_watts]} {
    error "no power.macro_mw in signoff/tdi_feeder.limits.toml"
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# instance power of the top's own sign-off run
set lines [lrange [split [string trim [read_text $top_power]] \n] 1 end]
if {[llength $lines] < 1000} {
    error "$top_power holds [llength $lines] instances"
}
set db_names [dict create]
foreach inst [$block getInsts] {
    dict set db_names [string map {\\ {}} [$inst getName]] [$inst getName]
}
set total 0.0
set loaded {}
foreach line $lines {
    lassign [split $line \t] name master - - - watts
    if {![dict exists $db_names $name]} {
        error "$name of $top_power is not in $database"
    }
    if {[dict exists $partition_watts $master]} {
        set watts [dict get $partition_watts $master]
        lappend loaded $name
    } elseif {[dict exists $macro_watts $master]} {
        set watts [expr {$watts + [dict get $macro_watts $master]}]
    }
    if {$watts > 0} {
        set_pdnsim_inst_power -inst [dict get $db_names $name] -power $watts
        set total [expr {$total + $watts}]
    }
}
if {[llength $loaded] != 5} {
    error "expected 5 partitions in $top_power, found [llength $loaded]"
}
puts [format "power: %.2f mW, partitions %s" [expr {$total * 1000}] [lsort $loaded]]

# sheet and cut resistances from the kit's wire RC, which gives kilohms per
# um of minimum-width wire and per cut. It gives none above M7, and M8 and
# M9 take M7's sheet value, as in sign-off's own analysis.
foreach line [split [read_text $platform/setRC.tcl] \n] {
    if {[regexp {set_layer_rc -layer (M\d) -resistance ([0-9.eE+-]+)} $line -> name kilohms_per_um]} {
        set layer [$tech findLayer $name]
        $layer setResistance [expr {$kilohms_per_um * 1000.0 * [$layer getWidth] / double($dbu)}]
    } elseif {[regexp {set_layer_rc -via (V\d) -resistance ([0-9.eE+-]+)} $line -> name kilohms]} {
        [$tech findLayer $name] setResistance [expr {$kilohms * 1000.0}]
    }
}
foreach name {M8 M9} {
    [$tech findLayer $name] setResistance [[$tech findLayer M7] getResistance]
}
[$tech findLayer V9] setResistance [[$tech findLayer V8] getResistance]

# bump feed points, one square of strap width on the M9 strap under each
set bumps [read_text signoff/tdi_feeder.bumps.toml]
set m9 [$tech findLayer M9]
foreach name {VDD VSS} {
    if {![regexp "sources\\.$name = (\[^\n\]+)" $bumps -> points]} {
        error "no $name sources in signoff/tdi_feeder.bumps.toml"
    }
    set straps {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set boxes {}
    foreach {- x y} [regsub -all {[\[\],]} $points { }] {
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set found 0
        foreach strap $straps {
            lassign $strap x_min y_min x_max y_max
            if {$x < $x_min || $x > $x_max || $y < $y_min || $y > $y_max} continue
            set half [expr {($x_max - $x_min) / 2}]
            lappend boxes [list $x_min [expr {$y - $half}] $x_max [expr {$y + $half}]]
            set found 1
            break
        }
        if {!$found} {
            error "$name feed point ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) is on no M9 strap of $name"
        }
    }
    dict set sources $name $boxes
}

foreach net [$block getNets] {
    switch [$net getSigType] {
        POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $supply_volts }
        GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
    }
}

# The solver feeds a net at all of its pins, so the grid's pins become
# plain wires and the feed points become the only pins.
set figures {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
        set port [odb::dbBTerm_create $net ${name}_feed]
    }
    set pin [odb::dbBPin_create $port]
    foreach box [dict get $sources $name] {
        odb::dbBox_create $pin $m9 {*}$box
    }
    $pin setPlacementStatus FIRM

    set voltage_file $out/$name.voltage.csv
    file delete $voltage_file
    analyze_power_grid -net $name -voltage_file $voltage_file

    # worst pin voltage, counted from the supply of each rail
    set worst -1.0
    set file [open $voltage_file]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst - - x y volts
        set drop [expr {$name eq "VDD" ? $supply_volts - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set where "$inst ($x, $y)"
        }
    }
    close $file
    if {$worst < 0} {
        error "no pin voltages in $voltage_file"
    }
    lappend figures $name [expr {100.0 * $worst / $supply_volts}] [expr {1000.0 * $worst}] $where
}

foreach {name percent millivolts where} $figures {
    puts [format "top_drop_loaded_pct_%s %.2f" $name $percent]
    puts [format "  %.1f mV at %s" $millivolts $where]
}
