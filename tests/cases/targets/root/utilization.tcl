# Floorplan with two register files more than the core was sized for

read_db $::env(CHECK_ODB)
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(CHECK_FLOORPLAN_ODB)
set start_block [[$start_db getChip] getBlock]

# Add the register files unplaced, which the utilization counts all the same
set master [$start_db findMaster fakeregfile_128x64]
odb::dbInst_create $start_block $master extra_regfile_0
odb::dbInst_create $start_block $master extra_regfile_1

source scripts/check_targets.tcl
