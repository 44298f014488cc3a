# Spare cell 2 um east of the sensor

read_db $::env(CHECK_ODB)
source tests/cases/targets/spare_edit.tcl
set box [[[ord::get_db_block] findInst u_sensor] getBBox]
set member [dict get [spare_cluster_with [spare_clusters] inv_x1] inv_x1]
$member setLocation [expr {[$box xMax] + 2000}] [expr {([$box yMin] + [$box yMax]) / 2}]

source scripts/check_targets.tcl
