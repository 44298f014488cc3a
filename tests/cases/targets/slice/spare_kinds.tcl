# Cluster without its XOR2

read_db $::env(CHECK_ODB)
source tests/cases/targets/spare_edit.tcl
spare_destroy [dict get [spare_cluster_with [spare_clusters] xor2] xor2]

source scripts/check_targets.tcl
