# Clusters pulled away from the southmost register or logic gate

read_db $::env(CHECK_ODB)
source tests/cases/targets/spare_edit.tcl
spare_pull_away [southmost_logic]

source scripts/check_targets.tcl
