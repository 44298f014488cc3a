# Signal wire on M7 across the blocked band at 150 um

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set net [odb::dbNet_create $block extra_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
$encoder addPoint 148000 300000
$encoder addPoint 162000 300000
$encoder end

source scripts/check_targets.tcl
