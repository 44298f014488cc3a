# Lookup pin of slice 1 under slice 2

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set box [[$block findInst u_slice2] getBBox]
set x [expr {0.012 + round(([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron] / 0.048) * 0.048}]
place_pin -pin_name lookup1_req_valid -layer M5 -location [list $x 0] -pin_size {0.024 0.24} -force_to_die_boundary

source scripts/check_targets.tcl
