# Tie net open to repair

read_db $::env(CHECK_ODB)
source tests/cases/targets/spare_edit.tcl
set register [dict get [spare_cluster_with [spare_clusters] reg] reg]
[[$register findITerm D] getNet] setDoNotTouch 0

source scripts/check_targets.tcl
