# Gated spare register clocked ahead of its clock gate

read_db $::env(CHECK_ODB)
source tests/cases/targets/spare_edit.tcl
set members [spare_cluster_with [spare_clusters] {cg reg_cg}]
set clock [[dict get $members reg_cg] findITerm CLK]
$clock disconnect
$clock connect [[[dict get $members cg] findITerm CLK] getNet]

source scripts/check_targets.tcl
