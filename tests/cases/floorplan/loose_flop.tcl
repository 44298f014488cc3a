# Scan flop on no chain that is not a spare

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] u_extra/stored_reg]
set core [$block getCoreArea]
$flop setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
$flop setPlacementStatus PLACED

source scripts/check_floorplan.tcl
