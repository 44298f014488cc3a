# Signal wire on M7

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set net [odb::dbNet_create $block extra_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
$encoder addPoint 20016 20000
$encoder addPoint 20016 40000
$encoder end

source scripts/check_targets.tcl
