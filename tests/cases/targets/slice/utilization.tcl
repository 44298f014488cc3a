# Floorplan with two memories more than the core was sized for

read_db $::env(CHECK_ODB)
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(CHECK_FLOORPLAN_ODB)
set start_block [[$start_db getChip] getBlock]

# Add the memories unplaced, which the utilization counts all the same
set master [$start_db findMaster fakeram_256x64]
odb::dbInst_create $start_block $master extra_memory_0
odb::dbInst_create $start_block $master extra_memory_1

source scripts/check_targets.tcl
