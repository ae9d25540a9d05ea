# Hold repair on the routed database with its extracted parasitics, both
# corners loaded. Only the nets that the repair or the legalizer touched
# lose their wires and are routed again.
source flow/common/open.tcl
set ::clock_tree_built 1
read_stage 5_route.odb
foreach view {slow fast} {
    read_spef -corner $view $build/6_final.spef
}
set block [ord::get_db_block]

proc net_signature {net} {
    set pins {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        lappend pins "[$inst getName]/[[$term getMTerm] getName] [$inst getLocation] [$inst getOrient]"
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
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added by hold repair"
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
puts "eco: $touched nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
detailed_route -output_drc $build/reports/route_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/antennas_eco.rpt
write_db $build/5_route.odb
