# Clock gate without its spare register

read_db $::env(CHECK_ODB)
source tests/cases/targets/spare_edit.tcl
spare_destroy [dict get [spare_cluster_with [spare_clusters] reg_cg] reg_cg]

source scripts/check_targets.tcl
