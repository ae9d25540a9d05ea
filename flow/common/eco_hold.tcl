# Hold repair on the routed database with its extracted parasitics, both
# corners loaded, in one mode a session. Only the nets that the repair or
# the legalizer touched lose their wires and are routed again.
source flow/common/open.tcl
set ::clock_tree_built 1
set stage_in $::env(STAGE_IN)
set mode $::env(MODE)
read_stage $stage_in.odb
foreach view {slow fast} {
    read_spef -corner $view $build/$stage_in.spef
}

# The port budgets stand on the mean clock arrival, which the SDC takes
# when it is read, so it is read again over the extracted parasitics. The
# shift mode keeps its test controls, since its hold paths exist only with
# scan_en high.
read_sdc $::env(SDC_FILE)
if {$mode eq "func"} {
    free_test_controls
}
set block [ord::get_db_block]

proc net_signature {net} {
    set pins {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        lappend pins "[$inst getName]/[[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    return [lsort $pins]
}
set signatures {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set signatures [$net getName] [net_signature $net]
    }
}

global_route -start_incremental

# clock groups and taps back to their times on the routed wires, after
# the incremental route starts so that it routes the new stages
if {$mode eq "func"} {
    source flow/common/clock_trim.tcl
    set changed 0
    if {[info exists feed_buffer]} {
        incr changed [trim_top_feed $balanced_clock $clock_stage_delay]
    }
    incr changed [trim_taps $balanced_clock $sram_tap_lead $capture_tap_lead $clock_stage_delay]
    if {[info exists feed_buffer]} {
        incr changed [trim_partition_feeds $balanced_clock $clock_stage_delay]
    }
    if {$changed} {
        detailed_placement
        read_sdc $::env(SDC_FILE)
        free_test_controls
    }
}

# Slew and capacitance on the extracted wires, with room for the wires
# that the ECO routes again. With a margin of 10%, the slice's scan-enable
# net read 330 ps at SS after the ECO's route had lengthened it.
source flow/common/partition_outputs.tcl
buffer_partition_outputs 20
repair_design -slew_margin 20 -cap_margin 20

# Hold is repaired with the test controls held again, as sign-off holds
# them in every mode. Free, scan_en took hold cells in front of the SE
# pins, whose slew then broke the limit.
if {$mode eq "func"} {
    foreach port $test_controls {
        set_case_analysis 0 [get_ports $port]
    }
}

# Setup on the extracted wires, before hold. The first release build with
# spares missed at sign-off by up to 10.2 ps on the slice's mask outputs
# and 1.7 ps on a corrector input, paths that placement had sized on its
# estimated wires and the hold passes leave alone.
if {$mode eq "func"} {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
}

# endpoints with little func setup slack, left out of another mode's repair
set guarded [dict create]
if {[file exists $::env(CRITICAL_FILE)]} {
    set file [open $::env(CRITICAL_FILE)]
    foreach line [split [string trim [read $file]] \n] {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 2} {
            if {![llength [get_pins -quiet [lindex $fields 0]]]} {
                error "eco: no pin [lindex $fields 0]"
            }
            dict set guarded {*}$fields
        } elseif {[llength $fields]} {
            error "eco: unreadable line in $::env(CRITICAL_FILE): $line"
        }
    }
    close $file
} elseif {$mode ne "func"} {
    error "eco: no list of func-critical endpoints for the $mode pass"
}
if {[dict size $guarded]} {
    set_false_path -hold -to [get_pins [dict keys $guarded]]
}
puts "eco: [dict size $guarded] endpoints under $eco_guarded_slack ps of func setup slack left out of repair"

unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set names_before [dict create]
foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
}
set cells_before [dict size $names_before]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added by hold repair"

# Repair gives up on a few endpoints (RSZ-0064), such as the register
# behind an input port, whose path has no cell to resize. Each endpoint
# still inside the margin at the fast corner gets a delay cell in front of
# it alone. The cell stays only where the endpoint keeps its setup margin
# at the slow corner with the cell in place, since the cell itself takes
# about 50 ps there; otherwise the next smaller cell is tried. The new net
# has no parasitics yet, and sign-off read such a path 7 ps worse, so the
# margin is wider than the flow's. The
# endpoints are read out first, since a later timing query frees the paths.
set endpoints {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $eco_hold_margin] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
}
proc setup_slack {pin} {
    set paths [find_timing_paths -path_delay max -corner slow -to [get_pins $pin]]
    if {![llength $paths]} {
        return 1e6
    }
    return [get_property [lindex $paths 0] slack]
}
# Input ports that a level lists keep a wider hold margin. The flat
# timing counts the top's scan inputs from the mean of the whole clk
# domain, which the partitions' registers set, and the top's own
# registers come later than that mean at FF.
set port_endpoints {}
if {$mode eq "func" && [info exists input_hold_ports]} {
    foreach path [find_timing_paths -path_delay min -corner fast -from [get_ports $input_hold_ports] \
        -group_path_count 200 -endpoint_path_count 1 -slack_max $input_hold_margin] {
        set pin [get_full_name [get_property $path endpoint]]
        if {$pin ni $endpoints} {
            lappend port_endpoints $pin
        }
    }
}
proc hold_slack {pin} {
    set paths [find_timing_paths -path_delay min -corner fast -to [get_pins $pin]]
    if {![llength $paths]} {
        return 1e6
    }
    return [get_property [lindex $paths 0] slack]
}
set port_cells 0
foreach pin $port_endpoints {
    for {set count 0} {$count < 3 && [hold_slack $pin] < $input_hold_margin && [setup_slack $pin] >= $eco_setup_margin} {incr count} {
        set load [get_pins $pin]
        insert_buffer -buffer_cell $input_hold_cell -net [get_nets -of_objects $load] -load_pins $load \
            -buffer_name eco_port_delay_$port_cells -net_name eco_port_delay_net_$port_cells
        incr port_cells
    }
}
puts "eco: $port_cells delay cells on [llength $port_endpoints] input port endpoints"

set delay_cells 0
foreach pin $endpoints {
    foreach cell $eco_delay_cells {
        if {[setup_slack $pin] < $eco_setup_margin} break
        set load [get_pins $pin]
        set net [get_nets -of_objects $load]
        set original [[sta::sta_to_db_pin $load] getNet]
        insert_buffer -buffer_cell $cell -net $net -load_pins $load \
            -buffer_name eco_hold_delay_$delay_cells -net_name eco_hold_delay_net_$delay_cells
        if {[setup_slack $pin] >= $eco_setup_margin} {
            incr delay_cells
            break
        }
        set term [sta::sta_to_db_pin $load]
        set delayed [$term getNet]
        set inst ""
        foreach driver [$delayed getITerms] {
            if {[$driver isOutputSignal]} {
                set inst [$driver getInst]
            }
        }
        if {$inst eq ""} {
            error "eco: no delay cell drives $pin"
        }
        $term disconnect
        $term connect $original
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $delayed
    }
}
puts "eco: $delay_cells delay cells in front of single endpoints"

# Each guarded endpoint short of the hold margin gets delay cells one at a
# time, the smallest that restores the margin, or else the largest whose
# delay at the slow corner its func slack can still pay, up to three.
proc delay_cost {pin cell name} {
    set load [get_pins $pin]
    set before [setup_slack $pin]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $load] -load_pins $load \
        -buffer_name $name -net_name ${name}_net
    return [list [expr {$before - [setup_slack $pin]}] [hold_slack $pin]]
}
proc remove_delay {pin} {
    set term [sta::sta_to_db_pin [get_pins $pin]]
    set delayed [$term getNet]
    foreach driver [$delayed getITerms] {
        if {[$driver isOutputSignal]} {
            set inst [$driver getInst]
        }
    }
    set original [[$inst findITerm A] getNet]
    $term disconnect
    $term connect $original
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $delayed
}
set guarded_cells 0
if {[dict size $guarded]} {
    unset_path_exceptions -hold -to [get_pins [dict keys $guarded]]
}
dict for {pin func_slack} $guarded {
    set budget [expr {$func_slack - $eco_setup_margin}]
    for {set count 0} {$count < 3 && [hold_slack $pin] < $eco_hold_margin} {incr count} {
        set chosen ""
        foreach cell $eco_guarded_cells {
            lassign [delay_cost $pin $cell eco_guarded_delay_$guarded_cells] cost hold
            remove_delay $pin
            if {$cost > $budget} break
            set chosen [list $cell $cost]
            if {$hold >= $eco_hold_margin} break
        }
        if {$chosen eq ""} break
        lassign $chosen cell cost
        delay_cost $pin $cell eco_guarded_delay_$guarded_cells
        set budget [expr {$budget - $cost}]
        incr guarded_cells
        puts [format "eco: %s before %s, %.1f ps at SS, %.1f ps of func setup slack left, hold %.1f ps" $cell $pin \
            $cost [expr {$budget + $eco_setup_margin}] [hold_slack $pin]]
    }
}
puts "eco: $guarded_cells delay cells in front of guarded endpoints"

# Cells of a pass in another mode than func keep its name, so that the
# hold-buffer count can tell them apart.
if {$mode ne "func"} {
    set added 0
    foreach inst [$block getInsts] {
        if {![dict exists $names_before [$inst getName]]} {
            $inst rename ${mode}_[$inst getName]
            incr added
        }
    }
    puts "eco: $added cells of the $mode pass renamed ${mode}_*"
}
detailed_placement
check_placement -verbose
global_connect

set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
# Nets of the pins that an earlier attempt could not reach. The names are
# split on blanks, since a list would drop the escapes of the database.
set extra_pins [expr {[info exists ::env(ECO_EXTRA_PINS)] ? $::env(ECO_EXTRA_PINS) : ""}]
foreach pin_name [regexp -all -inline {\S+} $extra_pins] {
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "eco: no instance for $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}

# The router cuts a wire at each worker's edge, and the database keeps the
# cut as two collinear pieces. Where a cut lies on the net's own M2 pin
# shape, a few nm past the access point, the router reads the pin as wired
# at the cut, and a later worker whose edge falls there finds the pin with
# no access point inside its box (DRT-1231). Such nets lose their wires
# and are routed again.
set cut_nets 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    set ends [dict create]
    set vias [dict create]
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
            $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set previous {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous]} {
                set direction [expr {[lindex $previous 0] == [lindex $point 0] ? "vertical" : "horizontal"}]
                dict lappend ends [list $layer {*}$previous] $direction
                dict lappend ends [list $layer {*}$point] $direction
            }
            set previous $point
        } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
            set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            set bottom [[$via getBottomLayer] getName]
            set top [[$via getTopLayer] getName]
            dict set vias [list $bottom {*}$previous] 1
            dict set vias [list $top {*}$previous] 1
            set layer [expr {$layer eq $bottom ? $top : $bottom}]
        }
    }
    set cut 0
    dict for {end directions} $ends {
        if {[dict exists $vias $end]} continue
        if {[llength [lsearch -all $directions horizontal]] < 2 && [llength [lsearch -all $directions vertical]] < 2} continue
        lassign $end layer x y
        foreach term [$net getITerms] {
            foreach shape [$term getGeometries] {
                lassign $shape shape_layer rect
                if {[$shape_layer getName] eq $layer && [$rect xMin] <= $x && $x <= [$rect xMax]
                    && [$rect yMin] <= $y && $y <= [$rect yMax]} {
                    puts "eco: [$net getName] cut at ($x, $y) on $layer over [[$term getInst] getName]/[[$term getMTerm] getName]"
                    set cut 1
                }
            }
        }
    }
    if {$cut} {
        odb::dbWire_destroy [$net getWire]
        incr cut_nets
        incr touched
    }
}
puts "eco: $cut_nets nets cut on their own pins"
puts "eco: $touched nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_$::env(STAGE_OUT).rpt
detailed_route -output_drc $build/reports/route_$::env(STAGE_OUT)_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/antennas_$::env(STAGE_OUT).rpt
write_db $build/$::env(STAGE_OUT).odb
