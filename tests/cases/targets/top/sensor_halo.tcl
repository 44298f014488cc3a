# Cell 3 um west of the sensor

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set box [[$block findInst u_sensor] getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    $inst setLocation [expr {[$box xMin] - 3000}] [$box yMin]
    break
  }
}

source scripts/check_targets.tcl
