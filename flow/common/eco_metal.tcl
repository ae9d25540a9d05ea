# A metal-only change on the routed top: spare cells and existing pins are
# connected as the change description says, and only the nets whose pins
# changed are routed again. No cell is added, moved or resized.
source flow/common/open.tcl
set ::clock_tree_built 1
read_stage $::env(STAGE_IN).odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# change description
set spares {}
set connections {}
set file [open $::env(CHANGE_FILE)]
while {[gets $file line] >= 0} {
    set fields [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    switch -- [lindex $fields 0] {
        "" {}
        spare {
            lassign $fields - name group
            if {![regexp "^spare_${group}_" $name]} {
                error "change: $name is not a spare of group $group"
            }
            lappend spares $name
        }
        connect {
            if {[llength $fields] < 5} {
                error "change: connect needs an instance, a pin, the old and the new net: $line"
            }
            lappend connections [lrange $fields 1 4]
        }
        default {
            error "change: unknown line: $line"
        }
    }
}
close $file

foreach name $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "change: no spare $name"
    }
    lassign [$inst getLocation] x y
    puts [format "change: %s (%s) at (%.2f, %.2f) um" $name [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    $inst setDoNotTouch 0
}

global_route -start_incremental

# Every pin must sit on the net that the description names as old, so a
# description written for another database stops here.
set touched [dict create]
foreach connection $connections {
    lassign $connection inst_name pin old_name new_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "change: no instance $inst_name"
    }
    if {[string match spare_* $inst_name] && $inst_name ni $spares} {
        error "change: $inst_name is not listed as a spare"
    }
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "change: no pin $inst_name/$pin"
    }
    set old_net [$term getNet]
    set current [expr {$old_net eq "NULL" ? "-" : [$old_net getName]}]
    if {$current ne $old_name} {
        error "change: $inst_name/$pin is on $current, not $old_name"
    }
    set new_net [$block findNet $new_name]
    if {$new_net eq "NULL"} {
        set new_net [odb::dbNet_create $block $new_name]
        puts "change: new net $new_name"
    }
    foreach net [list $old_net $new_net] {
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            dict set held [$net getName] $net
        }
    }
    $term disconnect
    $term connect $new_net
    puts "change: $inst_name/$pin $current -> $new_name"
    foreach net [list $old_net $new_net] {
        if {$net ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
}
if {[info exists held]} {
    dict for {name net} $held {
        $net setDoNotTouch 1
    }
}

# Only the touched nets lose their wires. PINS_AGAIN names nets of pins
# that an earlier attempt's router could not reach (DRT-1231).
set again [expr {[info exists ::env(PINS_AGAIN)] ? $::env(PINS_AGAIN) : ""}]
foreach pin_name [regexp -all -inline {\S+} $again] {
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "change: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"

set started [clock seconds]
global_route -end_incremental -congestion_report_file $build/reports/congestion_$::env(STAGE_OUT).rpt
# read_stage sets the signal layers, M2 to M7 at the top
detailed_route -output_drc $build/reports/route_$::env(STAGE_OUT)_drc.rpt -droute_end_iter 64 -verbose 1
puts "change: routed in [expr {[clock seconds] - $started}] s"
check_antennas -report_file $build/reports/antennas_$::env(STAGE_OUT).rpt
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
set out $::env(STAGE_OUT)
write_db $build/$out.odb
write_def $build/$out.def
write_verilog $build/$out.v
write_verilog -include_pwr_gnd $build/${out}_power.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$out.spef
