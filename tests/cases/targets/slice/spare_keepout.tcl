# Spare cell 1 um from a memory

read_db $::env(CHECK_ODB)
source tests/cases/targets/spare_edit.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    break
  }
}

# Beside the memory's edge that faces the core's middle
set member [dict get [spare_cluster_with [spare_clusters] inv_x1] inv_x1]
set width [[$member getMaster] getWidth]
if {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax]} {
  set x [expr {[$box xMax] + $dbu}]
} else {
  set x [expr {[$box xMin] - $dbu - $width}]
}
$member setLocation $x [expr {([$box yMin] + [$box yMax]) / 2}]

source scripts/check_targets.tcl
