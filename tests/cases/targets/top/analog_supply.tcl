# Sensor's VDDA pin on VSS

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
[[$block findInst u_sensor] findITerm VDDA] connect [$block findNet VSS]

source scripts/check_targets.tcl
