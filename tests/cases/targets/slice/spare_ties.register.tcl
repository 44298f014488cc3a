# Spare register's scan enable on the functional scan_en

read_db $::env(CHECK_ODB)
source tests/cases/targets/spare_edit.tcl
set register [dict get [spare_cluster_with [spare_clusters] reg] reg]
spare_edit $register {
  set enable [$register findITerm SE]
  $enable disconnect
  $enable connect [[[ord::get_db_block] findBTerm scan_en] getNet]
}

source scripts/check_targets.tcl
