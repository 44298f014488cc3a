# Stage summary without clock figures

read_db $::env(CHECK_ODB)
set ::env(CHECK_SUMMARY) /dev/null

source scripts/check_targets.tcl
