# Usage: GOOD=build/tdi_slice/3_place.odb BAD=build/checks/bad/slvt_swap.odb
#        openroad -exit -no_init tests/cases/slvt_share_swap.tcl
# Every second LVT cell of the slice becomes its SLVT twin, about half of all cells.

read_db $::env(GOOD)
set db [ord::get_db]
set count 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} continue
    if {[incr count] % 2} continue
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
    }
}
puts "swapped $swapped cells to SLVT"
file mkdir [file dirname $::env(BAD)]
write_db $::env(BAD)
