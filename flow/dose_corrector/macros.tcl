# coefficient SRAMs at the west and east ends, pins facing each other
# across the lanes; memory A serves slices 0 and 1, memory B slices 2 and 3
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 2} {
    error "expected 2 coefficient SRAMs, found [llength $srams]"
}

set sram_width 33.25
set west_x $core_margin
set east_x [expr {$core_margin + $core_width - $sram_width}]
place_macro -macro_name [lindex $srams 0] -location [list $west_x $core_margin] -orientation MY
place_macro -macro_name [lindex $srams 1] -location [list $east_x $core_margin] -orientation R0
