# Every DFFHQN becomes the SDFH of the same drive and threshold, with its
# scan enable on the scan_en port. Scan inputs stay open until the chains
# are stitched by location after global placement. No scan flop has an
# asynchronous reset, so the reset synchronizers' first two stages stay
# plain flops; scan_mode bypasses them.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }

    set name [$inst getName]
    set placement [list [$inst getPlacementStatus] [$inst getOrient] [$inst getLocation]]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    lassign $placement status orientation location
    if {$status ne "NONE"} {
        $scan_inst setOrient $orientation
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
    }
    incr swapped
}

set remaining 0
set asynchronous 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master_name]} {
        incr asynchronous
    } elseif {[regexp {^DFF} $master_name]} {
        incr remaining
    }
}
puts "scan: $swapped flops swapped, $asynchronous with asynchronous reset left out"
if {$remaining} {
    error "$remaining plain flops left after the scan swap"
}
