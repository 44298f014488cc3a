# Slices 2 and 3 moved 5 um west, into the sensor's site

read_db $::env(CHECK_ODB)
foreach name {u_slice2 u_slice3} {
  set slice [[ord::get_db_block] findInst $name]
  lassign [$slice getLocation] x y
  $slice setPlacementStatus PLACED
  $slice setLocation [expr {$x - 5000}] $y
  $slice setPlacementStatus FIRM
}

source scripts/check_targets.tcl
