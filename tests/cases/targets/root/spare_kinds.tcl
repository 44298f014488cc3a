# Spare XOR2 of a weaker drive

read_db $::env(CHECK_ODB)
source tests/cases/targets/spare_edit.tcl
set xor [dict get [spare_cluster_with [spare_clusters] xor2] xor2]
spare_edit $xor {
  $xor swapMaster [[ord::get_db] findMaster XOR2xp5_ASAP7_75t_L]
}

source scripts/check_targets.tcl
