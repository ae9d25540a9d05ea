# Usage: GOOD=build/tdi_feeder/3_place.odb BAD=build/checks/bad/wide_channel.odb
#        openroad -exit -no_init tests/cases/partition_area_wide_channel.tcl
# Slice 1 moves 4 um east, which widens its channel to slice 0 past 12 um.

read_db $::env(GOOD)
set block [ord::get_db_block]
set slice [$block findInst u_slice_1]
if {$slice eq "NULL"} {
    error "no u_slice_1 in $::env(GOOD)"
}
set step [expr {4 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x + $step}] $y
file mkdir [file dirname $::env(BAD)]
write_db $::env(BAD)
