# Root 3 um further from the slices

read_db $::env(CHECK_ODB)
set root [[ord::get_db_block] findInst u_root]
lassign [$root getLocation] x y
$root setPlacementStatus PLACED
$root setLocation $x [expr {$y + 3000}]
$root setPlacementStatus FIRM

source scripts/check_targets.tcl
