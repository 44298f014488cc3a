# Command pin on M7

read_db $::env(CHECK_ODB)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_pin -pin_name cmd_valid -layer M7 -location [list 20.016 [expr {[$die yMax] / double($dbu)}]] \
  -pin_size {0.032 0.24} -force_to_die_boundary

source scripts/check_targets.tcl
