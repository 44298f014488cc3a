# Placement blockage over a spare cell

read_db $::env(CHECK_ODB)
source tests/cases/targets/spare_edit.tcl
set box [[dict get [spare_cluster_with [spare_clusters] xor2] xor2] getBBox]
odb::dbBlockage_create [ord::get_db_block] [$box xMin] [$box yMin] [$box xMax] [$box yMax]

source scripts/check_targets.tcl
