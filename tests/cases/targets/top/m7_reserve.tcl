# One M7 band of the chip's mesh left open

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box xMin] == 150000} {
    odb::dbObstruction_destroy $obstruction
  }
}

source scripts/check_targets.tcl
