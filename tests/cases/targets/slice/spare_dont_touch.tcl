# Spare XOR2 open to repair

read_db $::env(CHECK_ODB)
source tests/cases/targets/spare_edit.tcl
[dict get [spare_cluster_with [spare_clusters] xor2] xor2] setDoNotTouch 0

source scripts/check_targets.tcl
