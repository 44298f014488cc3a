# Sensor 2 um east of the die's centre

read_db $::env(CHECK_ODB)
set sensor [[ord::get_db_block] findInst u_sensor]
lassign [$sensor getLocation] x y
$sensor setPlacementStatus PLACED
$sensor setLocation [expr {$x + 2000}] $y
$sensor setPlacementStatus FIRM

source scripts/check_targets.tcl
