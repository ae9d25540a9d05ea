# Usage: GOOD=build/tdi_slice/3_gpl.odb BAD=build/check_floorplan/bad_slice.odb
#        openroad -exit -no_init tests/cases/floorplan_bad_slice.tcl
read_db $::env(GOOD)
set block [ord::get_db_block]

# turn the first history SRAM so that its pins face the west edge
set sram [$block findInst u_history_0.u_macro]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setPlacementStatus FIRM

# swap the shapes of two mask pins
set first [lindex [[$block findBTerm {mask_bits[4]}] getBPins] 0]
set second [lindex [[$block findBTerm {mask_bits[5]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set shapes {}
foreach box [list $first_box $second_box] {
    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
odb::dbBPin_destroy $first
odb::dbBPin_destroy $second
foreach name {{mask_bits[4]} {mask_bits[5]}} shape [lreverse $shapes] {
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $pin {*}$shape
    $pin setPlacementStatus FIRM
}

# open one scan chain in the middle, on a flop that is no spare
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] &&
        [[$inst findITerm SI] getNet] ne "NULL"} {
        [$inst findITerm SI] disconnect
        break
    }
}

file mkdir [file dirname $::env(BAD)]
write_db $::env(BAD)
