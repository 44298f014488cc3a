# Signal wire on M3 across the sensor

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set box [[$block findInst u_sensor] getBBox]
set net [odb::dbNet_create $block extra_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
$encoder addPoint [expr {[$box xMin] + 10008}] [expr {[$box yMin] - 2000}]
$encoder addPoint [expr {[$box xMin] + 10008}] [expr {[$box yMax] + 2000}]
$encoder end

source scripts/check_targets.tcl
