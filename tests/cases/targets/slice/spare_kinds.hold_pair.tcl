# Cluster with one hold buffer of two

read_db $::env(CHECK_ODB)
source tests/cases/targets/spare_edit.tcl
spare_destroy [dict get [spare_cluster_with [spare_clusters] {hold_a hold_b}] hold_b]

source scripts/check_targets.tcl
