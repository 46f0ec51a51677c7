# Moves u_coh_ram1's macro onto u_coh_ram0's.
set block [ord::get_db_block]
set target [[$block findInst u_coh_ram0/u_mem] getBBox]
set moved [$block findInst u_coh_ram1/u_mem]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$target xMin] + 100000}] [$target yMin]
$moved setPlacementStatus FIRM
