# Spare register closed to the tree builder

read_db $::env(CHECK_ODB)
source tests/cases/targets/spare_edit.tcl
[dict get [spare_cluster_with [spare_clusters] reg] reg] setDoNotTouch 1

source scripts/check_targets.tcl
