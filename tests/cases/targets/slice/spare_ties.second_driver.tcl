# Tie net with a second driver

read_db $::env(CHECK_ODB)
source tests/cases/targets/spare_edit.tcl
set members [spare_cluster_with [spare_clusters] inv_x1]
set inverter [dict get $members inv_x1]
spare_edit $inverter {
  [$inverter findITerm Y] connect [[[dict get $members tie_lo] findITerm L] getNet]
}

source scripts/check_targets.tcl
