# Partition clock feeds of the top. Each partition pin gets its own chain
# of repeaters from the clock port, around the other partitions, with the
# last repeater next to the pin, and the root of the top's register tree
# gets one too. The top's tree is then delayed at its root, and each feed
# padded, so that the registers inside every partition and those of the
# top are clocked at one time.

# mean clock arrival of a partition's registers from its clock pin, which
# the partition's views stage measures on its routed layout
proc view_insertion {master {view ""}} {
    if {$view eq ""} {
        set view [expr {$::corner eq "both" ? "slow" : $::corner}]
    }
    set path build/$master/${master}_${view}_clock.txt
    if {![file exists $path]} {
        error "no clock arrival file $path for $master"
    }
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -line {^registers_mean ([-0-9.]+)$} $text -> value]} {
        error "no registers_mean in $path"
    }
    return $value
}

proc pin_centre {iterm_or_bterm} {
    set box [$iterm_or_bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output
    return $output
}

# a blocked segment of a straight upright path from y0 to y1 at x
proc blocking_partition {x y0 y1} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && [$box yMax] > $y0 && [$box yMin] < $y1} {
            return $box
        }
    }
    return ""
}

# points of a path from the port to a pin: along the south edge, up a
# column clear of partitions, and along the channel under the pin
proc feed_path {port_x port_y pin_x pin_y} {
    global dbu feed_clearance
    set clearance [expr {int($feed_clearance * $dbu)}]
    set channel_y [expr {$pin_y - $clearance}]
    set column_x $pin_x
    set box [blocking_partition $pin_x $port_y $channel_y]
    if {$box ne ""} {
        set west [expr {[$box xMin] - $clearance}]
        set east [expr {[$box xMax] + $clearance}]
        set column_x [expr {abs($west - $pin_x) < abs($east - $pin_x) ? $west : $east}]
    }
    set lane_y [expr {$port_y + $clearance}]
    return [list [list $port_x $lane_y] [list $column_x $lane_y] [list $column_x $channel_y] [list $pin_x $channel_y]]
}

# repeater sites every feed_spacing, or the spacing given, along a path,
# the first at its start so that the clock port drives short wires only
proc repeater_sites {points {spacing ""}} {
    global dbu feed_spacing
    if {$spacing eq ""} {
        set spacing $feed_spacing
    }
    set step [expr {$spacing * $dbu}]
    set sites [list [lindex $points 0]]
    set carried 0.0
    lassign [lindex $points 0] x y
    foreach point [lrange $points 1 end] {
        lassign $point next_x next_y
        set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
        set position [expr {$step - $carried}]
        while {$position < $length} {
            set fraction [expr {$position / double($length)}]
            lappend sites [list [expr {int($x + $fraction * ($next_x - $x))}] [expr {int($y + $fraction * ($next_y - $y))}]]
            set position [expr {$position + $step}]
        }
        set carried [expr {$length - ($position - $step)}]
        set x $next_x
        set y $next_y
    }
    lappend sites [list $x $y]
    return $sites
}

proc register_mean {clock_name} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock_name] {
        set cell [get_cells -of_objects $pin]
        if {[string match fake* [get_property $cell ref_name]]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [mean $arrivals]
}

# one more delay stage in front of a chain's first repeater, at its place,
# so that every delay stage drives a short wire and the repeater the long one
proc delay_before {first name} {
    set block [ord::get_db_block]
    set inst [$block findInst $first]
    set input [$inst findITerm A]
    lassign [$inst getLocation] x y
    set delayed [new_buffer $name $::gate_delay_buffer $x $y [$input getNet]]
    $input disconnect
    $input connect $delayed
}

proc build_partition_feeds {clock_port partitions} {
    global block feed_buffer
    set port [$block findBTerm $clock_port]
    lassign [pin_centre $port] port_x port_y
    set port_net [$port getNet]
    set register_roots {}
    foreach term [$port_net getITerms] {
        lappend register_roots $term
    }

    # repeater chains
    set feeds {}
    foreach entry $partitions {
        lassign $entry name pin_name
        set inst [$block findInst $name]
        set term [$inst findITerm $pin_name]
        lassign [pin_centre $term] pin_x pin_y
        set net $port_net
        set index 0
        foreach site [repeater_sites [feed_path $port_x $port_y $pin_x $pin_y]] {
            set net [new_buffer ${name}_clock_feed_$index $feed_buffer {*}$site $net]
            incr index
        }
        $term connect $net
        lappend feeds [list $name $pin_name ${name}_clock_feed_0 [view_insertion [[$inst getMaster] getName]]]
        puts "cts: $name/$pin_name fed over $index repeaters"
    }
    detailed_placement
    estimate_parasitics -placement

    # root of the top's register tree
    # The tree's first buffer stands among the top's registers, far from the
    # port, so it gets a repeater chain of its own like the partitions', and
    # the root delay goes in front of that chain's first repeater.
    lassign [[[lindex $register_roots 0] getInst] getLocation] root_x root_y
    set net $port_net
    set index 0
    foreach site [repeater_sites [list [list $port_x $port_y] [list $root_x $port_y] [list $root_x $root_y]]] {
        set net [new_buffer ${clock_port}_root_feed_$index $feed_buffer {*}$site $net]
        incr index
    }
    foreach term $register_roots {
        $term disconnect
        $term connect $net
    }
    detailed_placement
    estimate_parasitics -placement

    # the common time: the latest partition register or the top's registers
    set target [register_mean $clock_port]
    foreach feed $feeds {
        lassign $feed name pin_name first insertion
        set reach [expr {[arrival [get_pins $name/$pin_name]] + $insertion}]
        set target [expr {max($target, $reach)}]
    }
    puts [format "cts: partitions and top registers aligned at %.1f ps" $target]

    # root delay
    set stages 0
    while {[register_mean $clock_port] < $target - $::feed_tolerance && $stages < $::feed_stage_limit} {
        delay_before ${clock_port}_root_feed_0 ${clock_port}_root_feed_0_delay_$stages
        incr stages
        detailed_placement
        estimate_parasitics -placement
    }
    puts [format "cts: top register tree fed over %d repeaters, %d root delay stages, registers at %.1f ps" \
        $index $stages [register_mean $clock_port]]

    # padding of each feed in front of its first repeater
    foreach feed $feeds {
        lassign $feed name pin_name first insertion
        set pin [get_pins $name/$pin_name]
        set stages 0
        while {[arrival $pin] + $insertion < $target - $::feed_tolerance && $stages < $::feed_stage_limit} {
            delay_before $first ${first}_delay_$stages
            incr stages
            detailed_placement
            estimate_parasitics -placement
        }
        puts [format "cts: %s/%s at %.1f ps with %d delay stages, registers inside at %.1f ps" \
            $name $pin_name [arrival $pin] $stages [expr {[arrival $pin] + $insertion}]]
    }
}
