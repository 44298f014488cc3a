# Lookup pin on the north edge

read_db $::env(CHECK_ODB)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_pin -pin_name {lookup_req_data[5]} -layer M5 -location [list 35.004 [expr {[$die yMax] / double($dbu)}]] \
  -pin_size {0.024 0.24} -force_to_die_boundary

source scripts/check_targets.tcl
