# Usage: GOOD=build/tdi_slice/3_place.odb BAD=build/checks/bad/spare_on_chain
#        openroad -exit -no_init tests/cases/scan_spare_on_chain.tcl
# The first spare flop is stitched into a chain in front of a chained flop,
# with that flop's scan enable, so the chain still shifts. Writes BAD.odb
# and BAD.v.

read_db $::env(GOOD)
set block [ord::get_db_block]
set spare [$block findInst spare_0_flop]
if {$spare eq "NULL"} {
    error "no spare_0_flop in $::env(GOOD)"
}

set target ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set target $inst
        break
    }
}
if {$target eq ""} {
    error "no chained flop in $::env(GOOD)"
}

set spare_si [$spare findITerm SI]
set spare_se [$spare findITerm SE]
set target_si [$target findITerm SI]
set chain_net [$target_si getNet]
[$spare_si getNet] setDoNotTouch 0
$spare_si disconnect
$spare_se disconnect
$spare_si connect $chain_net
$spare_se connect [[$target findITerm SE] getNet]
set link [odb::dbNet_create $block spare_0_flop_chain]
[$spare findITerm QN] connect $link
$target_si disconnect
$target_si connect $link
puts "stitched spare_0_flop in front of [$target getName]"

file mkdir [file dirname $::env(BAD)]
write_db $::env(BAD).odb
write_verilog $::env(BAD).v
