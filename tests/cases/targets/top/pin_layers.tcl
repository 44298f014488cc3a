# Lookup pin on M9

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set bterm [$block findBTerm lookup0_req_valid]
set box [$bterm getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
place_pin -pin_name lookup0_req_valid -layer M9 -location [list $x 0] -pin_size {0.08 0.4} -force_to_die_boundary

source scripts/check_targets.tcl
