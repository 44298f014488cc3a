# Signal wire on M8

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set net [odb::dbNet_create $block extra_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint 100000 20016
$encoder addPoint 110000 20016
$encoder end

source scripts/check_targets.tcl
