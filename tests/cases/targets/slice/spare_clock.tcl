# Spare register on an undriven clock net

read_db $::env(CHECK_ODB)
source tests/cases/targets/spare_edit.tcl
set clock [[dict get [spare_cluster_with [spare_clusters] reg] reg] findITerm CLK]
$clock disconnect
$clock connect [odb::dbNet_create [ord::get_db_block] case_floating_clock]

source scripts/check_targets.tcl
