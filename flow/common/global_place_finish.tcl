# After global placement: the level's scan stitching, then any spare clusters

source $::env(SCAN_STITCH_TCL)

# Place spares only on SPARE_CELLS=1. The top's configuration does not include the partitions' settings, so
# there the variable is unset, and unset means none.
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)} {
  if {[catch {source $::env(COMMON_DIR)/spares.tcl} message]} {
    puts $::errorInfo
    error $message
  }
} else {
  puts "Spare clusters: none, SPARE_CELLS is 0"
}
