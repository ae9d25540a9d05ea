source flow/common/open.tcl
read_stage 3_place.odb
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# memory clock pins off the tree
# The tree builder would give the memories a tree of their own, balanced
# apart from the registers. They are taken off here and hung on the
# register tree after it is built. Hardened partitions get feeds of their
# own once the tree stands.
set memory_clock_pins {clk wclk rclk}
set memory_pins {}
set partition_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![string match fake* [$master getName]]} {
        lappend partition_pins [list [$inst getName] clk]
        [$inst findITerm clk] disconnect
        continue
    }
    foreach pin_name $memory_clock_pins {
        set term [$inst findITerm $pin_name]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
        set clock_port [lindex [[$term getNet] getBTerms] 0]
        if {$clock_port eq ""} {
            error "clock pin [$inst getName]/$pin_name is not driven by a port"
        }
        lappend memory_pins [list [$inst getName] $pin_name [$clock_port getName]]
        $term disconnect
    }
}

# capture registers off the tree
# A register that captures an input timed against the clock pin stands
# beside its pin, away from the tree, and gets a tap of its own once the
# tree stands. Left on the tree, the top's request register shared a leaf
# with a gearbox register 250 um south, and when it moved to its tap the
# leaf's split buffer stayed midway, 126 um from the register left on it.
set capture_cells [dict create]
foreach pattern $pin_timed_ports {
    foreach port [get_ports -quiet $pattern] {
        if {[get_property $port direction] ne "input"} continue
        foreach cell [get_fanout -from $port -endpoints_only -flat -only_cells] {
            set inst [sta::sta_to_db_inst $cell]
            set clock_pin [lindex [get_pins -of_objects $cell -filter "is_clock"] 0]
            set term [$inst findITerm [get_property $clock_pin lib_pin_name]]
            set clock_port [lindex [[$term getNet] getBTerms] 0]
            if {$clock_port eq ""} {
                error "clock pin of [$inst getName] is not driven by a port"
            }
            dict set capture_cells [get_full_name $cell] [list $term [$clock_port getName]]
            $term disconnect
        }
    }
}

# clock wires
set_clock_wire_rc $clock_estimate_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# tree
set_dont_use *_ASAP7_75t_SL
# The 64 row-buffer gates of a slice each root a tree over the whole
# channel, with their trunks at one x. At double spacing those trunks
# overflowed that column of the global route, so no net gets a wider rule.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance \
    -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# registers on far branches, on trunks and on long leaves
source flow/common/clock_leaves.tcl
source flow/common/partition_feeds.tcl
set clock_sink_reach 60
move_far_registers $clock_sink_reach
repair_clock_leaves
detailed_placement
estimate_parasitics -placement

# scan chains by leaf
source flow/common/scan_restitch.tcl
restitch_chains
estimate_parasitics -placement

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# taps on the register tree
# A buffer that must clock its sinks at a given time is fed from the
# ungated tree net whose driver leads that time by the buffer's own delay,
# found by measuring where it hangs now.
# The clock port's own net is a tap too, so that a shallow tree can still
# give its memories their lead.
set tap_drivers [dict create]
foreach clock_port [lsort -unique [lmap pin $memory_pins {lindex $pin 2}]] {
    set port_term [$block findBTerm $clock_port]
    set port_box [$port_term getBBox]
    dict set tap_drivers $clock_port [list [list [[$port_term getNet] getName] port:$clock_port \
        [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]
    set clock_nets [list [[$port_term getNet] getName]]
    while {[llength $clock_nets]} {
        set net [$block findNet [lindex $clock_nets 0]]
        set clock_nets [lrange $clock_nets 1 end]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![$term isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set output_net [[$inst findITerm Y] getNet]
            if {$output_net eq "NULL"} continue
            lappend clock_nets [$output_net getName]
            dict lappend tap_drivers $clock_port [list [$output_net getName] [$inst getName]/Y {*}[$inst getLocation]]
        }
    }
}

# The tap whose buffer would clock a sink at (x, y) nearest a target time,
# with the buffer next to the tap's driver. The buffer's delay is its own
# delay with no wire plus a delay per um of wire to the sink, and a late
# tap costs more than an early one, which delay stages can make up.
proc nearest_tap {clock_port target x y own_delay {excluded ""}} {
    global tap_drivers dbu
    set best ""
    set best_cost 1e9
    foreach driver [dict get $tap_drivers $clock_port] {
        lassign $driver net_name driver_pin driver_x driver_y
        if {$net_name eq $excluded} continue
        set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
        set predicted [expr {[arrival [tap_pin $driver_pin]] + $own_delay + $::tap_wire_delay * $distance}]
        set error [expr {$predicted - $target}]
        set cost [expr {($error > 0 ? $::tap_late_weight : 1.0) * abs($error) + $::tap_distance_weight * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net_name
        }
    }
    return [$::block findNet $best]
}

proc tap_pin {name} {
    if {[string match port:* $name]} {
        return [sta::get_port_pin [get_ports [string range $name 5 end]]]
    }
    return [get_pins $name]
}

# arrival at the driver of a net, a cell's output or a port
proc driver_arrival {net_name} {
    set drivers [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
    if {[llength $drivers]} {
        return [arrival [lindex $drivers 0]]
    }
    return [arrival [sta::get_port_pin [lindex [get_ports -of_objects [get_nets $net_name]] 0]]]
}

proc sink_arrival {buffer} {
    return [mean [lmap pin [tree_sinks [[$buffer findITerm Y] getNet]] {arrival $pin}]]
}

# the first sink below a buffer, through its repeaters
proc sink_location {buffer} {
    foreach term [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return [sink_location $inst]
        }
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "[$buffer getName] drives no sink"
}

# A tap is a buffer next to the tap's driver and a repeater next to the
# sink, so that the long wire between them neither loads the register tree
# nor gives the sink a slow edge. Returns the first buffer.
proc new_tap {name term tap_net} {
    global block
    set master [[ord::get_db] findMaster $::tap_buffer]
    set head [odb::dbInst_create $block $master ${name}_tap]
    set tail [odb::dbInst_create $block $master ${name}_tap_repeater]
    set box [$term getBBox]
    $tail setLocation [$box xMin] [$box yMin]
    $tail setPlacementStatus PLACED
    place_next_to_driver $head $tap_net
    set middle [odb::dbNet_create $block ${name}_tap_wire]
    $middle setSigType CLOCK
    set sink_net [odb::dbNet_create $block ${name}_tap_net]
    $sink_net setSigType CLOCK
    $term disconnect
    [$head findITerm A] connect $tap_net
    [$head findITerm Y] connect $middle
    [$tail findITerm A] connect $middle
    [$tail findITerm Y] connect $sink_net
    $term connect $sink_net
    return $head
}

# A tap wire longer than tap_repeat_length gets a repeater every
# tap_repeat_spacing um, on the path that the partition feeds take around
# partitions and macros. On the top, the capture register's tap ran
# 258 um from the clock port's delay stages at the south edge to its
# repeater beside the register at the north edge, and that repeater's
# input read a 479 ps slew at SS against the 320 ps limit. Returns the
# repeaters added.
proc repeat_tap_wire {head} {
    global block dbu
    set name [$head getName]
    set tail [$block findInst ${name}_repeater]
    lassign [$head getLocation] head_x head_y
    lassign [$tail getLocation] tail_x tail_y
    set length [expr {double(abs($tail_x - $head_x) + abs($tail_y - $head_y)) / $dbu}]
    if {$length <= $::tap_repeat_length} {
        return 0
    }
    set sites [lrange [repeater_sites [feed_path $head_x $head_y $tail_x $tail_y] $::tap_repeat_spacing] 1 end-1]
    set input [$tail findITerm A]
    set net [$input getNet]
    set index 0
    foreach site $sites {
        set net [new_buffer ${name}_hop_$index $::tap_buffer {*}$site $net]
        incr index
    }
    $input disconnect
    $input connect $net
    puts [format "cts: %s drives %.1f um over %d repeaters" $name $length $index]
    return $index
}

# The buffer's own delay is taken from its measured delay, less the wire
# to its sink at the modelled delay per um.
proc retap {buffer target clock_port} {
    global dbu
    set input [$buffer findITerm A]
    lassign [sink_location $buffer] x y
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {double(abs($buffer_x - $x) + abs($buffer_y - $y)) / $dbu}]
    set own_delay [expr {[sink_arrival $buffer] - [driver_arrival [[$input getNet] getName]] - $::tap_wire_delay * $distance}]
    set tap_net [nearest_tap $clock_port $target $x $y $own_delay [[[$buffer findITerm Y] getNet] getName]]
    if {$tap_net ne [$input getNet]} {
        $input disconnect
        $input connect $tap_net
        place_next_to_driver $buffer $tap_net
    }
}

# The buffer stands next to the tap's driver, so that its long wire to
# the macro loads the buffer and not the register tree.
proc place_next_to_driver {buffer net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            $buffer setLocation {*}[[$term getInst] getLocation]
            $buffer setPlacementStatus PLACED
            return
        }
    }
    foreach port [$net getBTerms] {
        set box [$port getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
    }
}

# Delay stages in front of clock drivers whose sinks are early, one stage
# a round for every such driver, until each is within the tolerance. An
# item is a driver, its clock input and output pins, and its target.
proc pad_drivers {items} {
    global block
    set added 0
    for {set round 0} {$round < $::tap_pad_limit} {incr round} {
        set early {}
        foreach item $items {
            lassign $item inst input_name output_name target
            set sinks [tree_sinks [[$inst findITerm $output_name] getNet]]
            if {[mean [lmap pin $sinks {arrival $pin}]] < $target - $::tap_tolerance} {
                lappend early $item
            }
        }
        if {![llength $early]} break
        foreach item $early {
            lassign $item inst input_name
            set input [$inst findITerm $input_name]
            set name [$inst getName]_pad_$round
            set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::gate_delay_buffer] $name]
            $pad setLocation {*}[$inst getLocation]
            $pad setPlacementStatus PLACED
            set padded [odb::dbNet_create $block ${name}_net]
            $padded setSigType CLOCK
            [$pad findITerm A] connect [$input getNet]
            $input disconnect
            $input connect $padded
            [$pad findITerm Y] connect $padded
            incr added
        }
        detailed_placement
        estimate_parasitics -placement
    }
    return $added
}

proc pad_taps {taps} {
    return [pad_drivers [lmap tap $taps {list [lindex $tap 0] A Y [lindex $tap 1]}]]
}

# register groups
# The trees under the clock gates are deeper than the free tree, so their
# registers come later, and no tap of the free tree is early enough to
# make up a whole gated tree. The registers' target is therefore the mean
# of the gated registers. Free leaves and gates whose registers lead it get
# delay stages in front, and a gate whose registers lag it by more than
# the tolerance is fed from an earlier tap of the free tree.
proc clock_of {pin} {
    return [get_property [lindex [get_property $pin clocks] 0] name]
}
set gated_pins {}
set gated_arrivals {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
    if {[clock_of [get_pins [get_full_name $gate]/CLK]] ne $balanced_clock} continue
    foreach pin [tree_sinks [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]] {
        dict set gated_pins [get_full_name $pin] 1
        lappend gated_arrivals [arrival $pin]
    }
}
set free_arrivals {}
foreach pin [all_registers -clock_pins -clock $balanced_clock] {
    if {[dict exists $gated_pins [get_full_name $pin]]} continue
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend free_arrivals [arrival $pin]
}
# A level may aim a tree without gates at a percentile of its registers
# rather than their mean (clock_target_percentile). On the top, one branch
# of the builder's tree drove 21 leaves and came 30 ps after the rest, and
# a mean target left that branch late.
if {[llength $gated_arrivals]} {
    set register_target [mean $gated_arrivals]
} elseif {[info exists clock_target_percentile]} {
    set sorted [lsort -real $free_arrivals]
    set index [expr {int($clock_target_percentile / 100.0 * ([llength $sorted] - 1))}]
    set register_target [expr {max([mean $free_arrivals], [lindex $sorted $index])}]
} else {
    set register_target [mean $free_arrivals]
}
puts [format "cts: free registers at %.1f ps, gated at %s, target %.1f ps" [mean $free_arrivals] \
    [expr {[llength $gated_arrivals] ? [format "%.1f ps" [mean $gated_arrivals]] : "none"}] $register_target]

# free leaves: buffers that drive registers outside the gated trees
set padded_drivers {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set registers 0
    foreach term [$output getITerms] {
        if {![$term isInputSignal]} continue
        set master [[$term getInst] getMaster]
        if {[$master isBlock] || [regexp {^(BUF|INV|ICG)} [$master getName]]} continue
        set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        if {[dict exists $gated_pins [get_full_name $pin]] || [clock_of $pin] ne $balanced_clock} continue
        incr registers
    }
    if {$registers} {
        lappend padded_drivers [list $inst A Y $register_target]
    }
}

# gates
set early_gates {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
    set gate_name [get_full_name $gate]
    set inst [sta::sta_to_db_inst $gate]
    set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
    set clock_port [clock_of [get_pins $gate_name/CLK]]
    if {$clock_port ne $balanced_clock} continue
    set lag [expr {[mean [lmap pin $sinks {arrival $pin}]] - $register_target}]
    if {$lag <= $tap_tolerance || ![dict exists $tap_drivers $clock_port]} {
        lappend padded_drivers [list $inst CLK GCLK $register_target]
        continue
    }
    set clock_term [$inst findITerm CLK]
    set gate_arrival [arrival [get_pins $gate_name/CLK]]
    set buffer [new_tap [$inst getName]_clock $clock_term [$clock_term getNet]]
    lappend early_gates [list $buffer [expr {$gate_arrival - $lag}] $clock_port]
}
detailed_placement
estimate_parasitics -placement
foreach pass {1 2} {
    foreach tap $early_gates {
        retap {*}$tap
    }
    detailed_placement
    estimate_parasitics -placement
}
set stages [pad_drivers $padded_drivers]
incr stages [pad_taps $early_gates]
puts [format "cts: %d leaves and gates padded toward the target, %d gates on earlier taps, %d delay stages" \
    [llength $padded_drivers] [llength $early_gates] $stages]

# memory clock pins
# Each clock pin hangs on a buffer of its own. Every memory pin of one
# clock port is clocked at one time, which leads the mean of the registers
# that launch their inputs. A memory with two clocks has its write inputs
# named w* and its read inputs r*.
set launch_arrivals [dict create]
foreach memory_pin $memory_pins {
    lassign $memory_pin name pin_name clock_port
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        set input_name [get_property $pin lib_pin_name]
        if {$input_name in $memory_clock_pins} continue
        if {$pin_name ne "clk" && [string index $input_name 0] ne [string index $pin_name 0]} continue
        lappend inputs $pin
    }
    set launch {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $pin is_register_clock]} {
            lappend launch [arrival $pin]
        }
    }
    if {![llength $launch]} {
        error "no register launches the inputs of $name/$pin_name"
    }
    dict lappend launch_arrivals $clock_port {*}$launch
}
set taps {}
foreach memory_pin $memory_pins {
    lassign $memory_pin name pin_name clock_port
    set inst [$block findInst $name]
    set target [expr {[mean [dict get $launch_arrivals $clock_port]] - $sram_tap_lead}]

    set box [[$inst findITerm $pin_name] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set tap_net [nearest_tap $clock_port $target $pin_x $pin_y $tap_delay]
    set buffer [new_tap ${name}_${pin_name} [$inst findITerm $pin_name] $tap_net]
    lappend taps [list $buffer $target $clock_port]
}
detailed_placement
estimate_parasitics -placement

# second and third choice of tap, with each buffer's delay as measured
foreach pass {1 2} {
    foreach tap $taps {
        retap {*}$tap
    }
    detailed_placement
    estimate_parasitics -placement
}

# Long tap wires get repeaters, and early taps delay stages in front.
proc finish_taps {taps kind} {
    set repeaters 0
    foreach tap $taps {
        incr repeaters [repeat_tap_wire [lindex $tap 0]]
    }
    if {$repeaters} {
        detailed_placement
        estimate_parasitics -placement
    }
    puts "cts: [pad_taps $taps] delay stages in front of the $kind taps"
    foreach tap $taps {
        lassign $tap buffer target clock_port
        set tap_net [[$buffer findITerm A] getNet]
        puts [format "cts: %s clocks its sinks at %.1f ps, target %.1f ps, on %s at %.1f ps" [$buffer getName] \
            [sink_arrival $buffer] $target [$tap_net getName] [driver_arrival [$tap_net getName]]]
    }
}
finish_taps $taps memory

# partition clock feeds
if {[llength $partition_pins]} {
    build_partition_feeds clk $partition_pins
}

# capture registers of ports timed against the clock pin
# Sign-off holds such a register to the mean arrival of the other port
# registers. Its tap is aimed at the mean of the registers less the
# level's capture lead, once the feeds and the root delay stand. It hangs
# on the clock port's own net, ahead of the root delay, and delay stages
# make up the rest: on the top the register stands alone at the north
# edge, no tree net runs within 150 um of it, and its repeated tap wire
# took 326 ps, which behind the root delay came 100 ps after its target.
set capture_taps {}
dict for {name entry} $capture_cells {
    lassign $entry term clock_port
    set register_arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock_port] {
        if {[dict exists $capture_cells [get_full_name [get_cells -of_objects $pin]]]} continue
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend register_arrivals [arrival $pin]
    }
    set target [expr {[mean $register_arrivals] - $capture_tap_lead}]
    set port_net [[$block findBTerm $clock_port] getNet]
    set buffer [new_tap [[$term getInst] getName]_clock $term $port_net]
    lappend capture_taps [list $buffer $target $clock_port]
}
if {[llength $capture_taps]} {
    detailed_placement
    estimate_parasitics -placement
    finish_taps $capture_taps capture
}

# timing with the built tree, setup at this corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
free_test_controls
estimate_parasitics -placement
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build/4_1_cts.odb
