# Usage: GOOD=build/tdi_slice/3_place.odb BAD=build/checks/bad/late_sram_clock.v
#        openroad -exit -no_init tests/cases/flat_timing_late_sram_clock.tcl
# Sixteen buffers in front of one history SRAM's clock pin make it late
# against every other sink of clk, in all four slices of the flat netlist.

read_db $::env(GOOD)
set block [ord::get_db_block]
set sram [$block findInst u_history_0.u_macro]
if {$sram eq "NULL"} {
    error "no u_history_0.u_macro in $::env(GOOD)"
}
set clock_pin [$sram findITerm clk]
set net [$clock_pin getNet]
$clock_pin disconnect
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set stage 0} {$stage < 16} {incr stage} {
    set buffer [odb::dbInst_create $block $master late_clock_$stage]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_net_$stage]
    [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
file mkdir [file dirname $::env(BAD)]
write_verilog $::env(BAD)
