# Spare NAND2 of a weaker drive

read_db $::env(CHECK_ODB)
source tests/cases/targets/spare_edit.tcl
set nand [dict get [spare_cluster_with [spare_clusters] nand2_a] nand2_a]
spare_edit $nand {
  $nand swapMaster [[ord::get_db] findMaster NAND2xp5_ASAP7_75t_L]
}

source scripts/check_targets.tcl
