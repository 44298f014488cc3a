# Spare NAND2 input on another cluster's tie

read_db $::env(CHECK_ODB)
source tests/cases/targets/spare_edit.tcl
lassign [dict values [spare_clusters]] first second
set nand [dict get $first nand2_a]
set other [[[dict get $second tie_lo] findITerm L] getNet]
spare_edit [list $nand $other] {
  set input [$nand findITerm A]
  $input disconnect
  $input connect $other
}

source scripts/check_targets.tcl
