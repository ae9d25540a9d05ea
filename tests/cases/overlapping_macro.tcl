# history SRAM 1 moved half onto SRAM 0
set sram [[ord::get_db_block] findInst u_history_1.u_macro]
$sram setPlacementStatus PLACED
lassign [$sram getLocation] x y
$sram setLocation $x [expr {$y - 20000}]
